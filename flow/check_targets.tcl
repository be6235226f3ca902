set_thread_count 1
set level $::env(LEVEL)
set databases {rse_slice build/rse_slice/6_final.odb otaru_rse build/otaru_rse/6_final.odb}
set database [dict get $databases $level]
if {$level eq "rse_slice" && [info exists ::env(SLICE_ODB)]} {
  set database $::env(SLICE_ODB)
}
if {$level eq "otaru_rse" && [info exists ::env(TOP_ODB)]} {
  set database $::env(TOP_ODB)
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set results {}

proc result {name passed detail} {
  global results
  lappend results $passed
  puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

puts "target check of $database"

# slvt share
set slvt_limit 35.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] ||
      [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  incr cells
  if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result "SLVT share $level" [expr {$cells && $share <= $slvt_limit}] \
  [format "%.2f%% (limit %.0f%%), %d SLVT of %d standard cells without taps, fillers and macros" \
  $share $slvt_limit $slvt $cells]

# channels
# Rows and columns follow the slice names, because slices 0 and 1 form the
# north row and even slices the west column. A negative gap is an overlap.
if {$level eq "otaru_rse"} {
  set channel_limit 12.0
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rse_slice" && [regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
      dict set slices $index [$inst getBBox]
    }
  }
  set found [lsort -integer [dict keys $slices]]

  set channels {}
  if {$found eq {0 1 2 3 4 5 6 7}} {
    foreach column {0 1} {
      set north [dict get $slices $column]
      lappend channels "north edge above u_slice_$column" [um [expr {[$core yMax] - [$north yMax]}]]
      foreach row {1 2 3} {
        set upper [expr {2 * ($row - 1) + $column}]
        set lower [expr {2 * $row + $column}]
        lappend channels "u_slice_$upper over u_slice_$lower" \
          [um [expr {[[dict get $slices $upper] yMin] - [[dict get $slices $lower] yMax]}]]
      }
    }
    foreach row {0 1 2 3} {
      set west [expr {2 * $row}]
      set east [expr {2 * $row + 1}]
      lappend channels "u_slice_$west beside u_slice_$east" \
        [um [expr {[[dict get $slices $east] xMin] - [[dict get $slices $west] xMax]}]]
    }
  }
  set wide {}
  foreach {name width} $channels {
    puts [format "      %s: %.3f um" $name $width]
    if {$width < 0 || $width > $channel_limit} {
      lappend wide [format "%s %.3f um" $name $width]
    }
  }
  set widest [tcl::mathfunc::max -1 {*}[dict values $channels]]
  result channels [expr {[llength $channels] == 24 && ![llength $wide]}] [format \
    "widest %.3f um (limit %.1f um), %d of 12 channels within, slices found [join $found {, }]%s" \
    $widest $channel_limit [expr {[llength $channels] / 2 - [llength $wide]}] \
    [expr {[llength $wide] ? ", outside: [join $wide {, }]" : ""}]]
}

# utilization
# The basis is the placed slice, as at RTL freeze: cells, taps and memories
# as placed over the core area. The routed slice's figure on the same
# footing, fillers left out, is printed beside it.
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [list [expr {100 * $used / $core_area}] $core_area $used]
}
if {$level eq "rse_slice"} {
  set utilization_limit 56.0
  set sizing_target 52.0
  set placed_database [expr {[info exists ::env(SLICE_PLACED_ODB)] ? $::env(SLICE_PLACED_ODB) : "build/rse_slice/5_place.odb"}]
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $placed_database
  lassign [utilization [[$placed getChip] getBlock]] percent core_area used
  lassign [utilization $block] routed
  set note [expr {$percent > $sizing_target + 0.5 ? "above the 52% sizing target" : "at the 52% sizing target"}]
  # Revision B's limit holds after routing, so the routed figure on the same
  # footing is held to it too, in either outline.
  result "slice utilization" [expr {$percent <= $utilization_limit && $routed <= $utilization_limit}] [format \
    "%.2f%% placed (limit %.0f%%, %s) of the core's %.1f um2, cells, taps and memories as placed %.1f um2 in %s; %.2f%% routed (limit %.0f%%)" \
    $percent $utilization_limit $note $core_area $used $placed_database $routed $utilization_limit]
}

set failed [llength [lsearch -all $results 0]]
puts "targets $level: [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
