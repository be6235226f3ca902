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
