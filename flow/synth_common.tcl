# steps that both levels' synthesis share

proc read_cell_libraries {} {
  global cell_libs sram_lib
  set cell_libs [liberty_files slow]
  foreach lib $cell_libs {
    read_liberty -lib $lib
  }
  read_liberty -lib $sram_lib
}

# sources that this level uses
proc record_sources {out} {
  set modules [tee -q -s result.string select -list-mod *]
  set sources [open $out/1_synth.files w]
  set names {}
  foreach module [split [string trim $modules] "\n"] {
    regsub {\$.*} [string trimleft $module \\] {} module
    lappend names $module
  }
  foreach module [lsort -unique $names] {
    if {[file exists rtl/$module.sv]} {
      puts $sources rtl/$module.sv
    }
  }
  close $sources
}

# generic synthesis, every module kept for the count, and flops with a scan twin only
proc generic_synthesis {top} {
  global dont_use dont_use_args synth_flop_lib
  setattr -mod -set keep_hierarchy 1 *
  synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  chformal -remove
  delete t:\$print
  renames -wire
  opt -purge

  set dont_use_args {}
  foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
  }
  dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
  opt
  setundef -zero
}

proc write_abc_constraints {out} {
  global synth_driver synth_load
  set constraints [open $out/abc.constr w]
  puts $constraints "set_driving_cell $synth_driver"
  puts $constraints "set_load $synth_load"
  close $constraints
}

proc finish_mapping {} {
  global tie_high tie_low buffer_cell
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
  insbuf -buf $buffer_cell A Y
}

proc stat_libraries {} {
  global cell_libs sram_lib
  set stat_libs {}
  foreach lib [concat $cell_libs [list $sram_lib]] {
    lappend stat_libs -liberty $lib
  }
  return $stat_libs
}
