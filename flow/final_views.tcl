source flow/open.tcl
source flow/corners.tcl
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

# timing model of one corner, alone in its session, because with several
# corners loaded every view takes the slow clock-to-output
foreach file [concat [corner_libraries $view] [list $sram_lib]] {
  read_liberty $file
}
read_db $out/6_final.odb
read_spef $out/6_final.spef

# write_timing_model counts the clock port's driving cell into every arc, so
# the clock input has none.
# The model's input constraints are scalars at one input slew, and the
# slice's input paths start with hold cells whose delay grows with it: at SS,
# 0.34 ps for each ps of slew (slice-route-05: an input's setup slack 237.5 ps
# at 0 ps, 222.4 ps at 50 ps, 129.0 ps at 320 ps). The top drove slice inputs
# at up to 527 ps (revision-b-top-route-04), which the model does not see;
# flat timing saw -133 ps at one such input (top-eco-01). So the slow and typical models take the data inputs at
# the largest slew that the model allows them, view_input_slew, which each
# data input carries as its max_transition; the fast model, which the top's
# hold is judged on, takes them at 0 ps. At 80 ps the top's repairs added
# about 3,300 buffers, and revision A's top overflowed its global route (2,648
# in the column channel's south half, top-route-06); 120 ps leaves the 259 of
# 3,576 inputs that revision B's routed top drove slower than 100 ps to them.
set view_input_slew 120
set file [open flow/$level.sdc]
set constraints [read $file]
close $file
set input_drive [expr {$view eq "fast" ? "set_input_transition 0 \[all_inputs -no_clocks\]" :
  "set_input_transition $view_input_slew \[all_inputs -no_clocks\]"}]
if {![regsub -all -line {^\s*set_driving_cell\s.*\[all_inputs\]\s*$} $constraints $input_drive constraints]} {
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

# each data input's max_transition, which the top's repairs and its sign-off
# then hold it to (the model lists the supply pins as inputs too)
set lib $views/${level}_$view.lib
set file [open $lib]
set text [read $file]
close $file
set inputs [llength [get_ports -quiet [all_inputs -no_clocks]]]
set marked [regsub -all {(\n(\s*)pin\("(?!core_clk"|VDD"|VSS")[^"]*"\) \{\n\s*direction : input;\n)} $text \
  "\\1\\2  max_transition : $view_input_slew;\n" text]
if {$marked != $inputs} {
  error "views: max_transition set on $marked data inputs of $lib, the design has $inputs"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
