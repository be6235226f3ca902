source flow/settings.tcl
set_thread_count $threads
set level $::env(LEVEL)
set out $::env(BUILD_DIR)
suppress_message STA 1212

proc read_libraries {} {
  global sram_lib
  foreach lib [liberty_files slow] {
    read_liberty $lib
  }
  read_liberty $sram_lib
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
}

# Any warning while the constraints are read, such as a name that matches
# nothing, stops the stage.
proc read_constraints {} {
  global level
  sta::redirect_string_begin
  set failed [catch {read_sdc flow/$level.sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "constraints: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Hold repair may use the platform's delay cells, which its bar on weak (xp)
# cells would keep out: one HB4xp67 gives about 34 ps at the fast corner in
# 0.10 um2, where a BUFx2 gives 13 ps in 0.07 um2. In the slice they took the
# clock-tree stage's hold buffers from 4,981 to 2,130. They stay barred for
# every other repair.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {args} {
  global hold_delay_cells
  set cells [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
  unset_dont_use $cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $cells
  if {$failed} {
    error $message
  }
}

# A net named like an instance clashes in Yosys, and OpenSTA takes the SPEF
# nodes of such a net for the instance's pins, so that the net loses its
# wire. Every such net is renamed before extraction and before any netlist.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets named like an instance, renamed: $renamed"
  return $renamed
}
