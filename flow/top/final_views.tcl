source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
set slice_views $::env(SLICE_VIEWS)
set view $::env(VIEW)
set views $out/final_views
file mkdir $views

# abstract, its box the die's
if {$view eq "lef"} {
  source flow/abstract.tcl
  read_db $out/6_final.odb
  write_abstract [ord::get_db_block] $views/$level.lef
  exit
}

# timing model of one corner, alone in its session, with the slices' model
# of the same corner, because with several corners loaded every view takes
# the slow clock-to-output
foreach file [concat [corner_libraries $view] [list $sram_lib [slice_liberty $view]]] {
  read_liberty $file
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

# write_timing_model counts the clock ports' driving cell into every arc, so
# the drivers are kept on the other inputs only.
set file [open flow/$level.sdc]
set constraints [read $file]
close $file
if {![regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
  error "views: no set_driving_cell on all inputs found in flow/$level.sdc"
}
set view_sdc $views/${level}_$view.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $view_sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed || [regexp {\[WARNING STA-\d+\]} $log]} {
  error "views: constraints did not read cleanly: $message"
}

write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
