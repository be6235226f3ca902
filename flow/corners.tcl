# every library of a corner, by the releases that flow/settings.tcl names
proc corner_libraries {corner} {
  return [liberty_files $corner]
}

# The memory has one typical view, which serves every corner.
proc read_corners {corners} {
  global sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [corner_libraries $corner] [list $sram_lib]] {
      read_liberty -corner $corner $file
    }
  }
}

# setup at the slow corner and hold at the fast one, in ps
proc corner_slacks {} {
  set figures {}
  foreach {corner side} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0] {
      set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    lappend figures "$corner [dict get {max setup min hold} $side]: worst slack $slack ps, total negative slack [format %.1f $total] ps"
  }
  return $figures
}

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set others 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set others [expr {$others + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [format "area: %d cells of %.1f um2, utilization %.2f%% (cells, taps and memories over %.1f um2 of core)" \
    $count $cells [expr {100 * ($cells + $others) / $core_area}] $core_area]
}

proc write_summary {file lines} {
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
