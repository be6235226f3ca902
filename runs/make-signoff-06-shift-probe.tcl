# Probe behind make-signoff-06.rst (not part of the flow): the routed top of
# revision A or B, before its ECO, timed in shift with scan_en free at FF
# alone, and the hold and setup of the egress FIFO's scan registers. Run
# from the project's root, e.g.:
#   env LEVEL=otaru_rse BUILD_DIR=build/otaru_rse MODE=shift REVISION=A \
#     SLICE_VIEWS=build/rse_slice/final_views openroad -no_init -no_splash -exit runs/make-signoff-06-shift-probe.tcl
source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
suppress_msg 1010 1111 1140
set_thread_count 2
read_corners {fast}
read_liberty -corner fast [slice_liberty fast]
read_db $out/5_3_route.odb
read_spef -corner fast $out/5_3_route.spef
set ::clock_tree_built 1
read_constraints
foreach clock [all_clocks] { if {![get_property $clock is_propagated]} { set_propagated_clock $clock } }
set regs {}
foreach inst [[ord::get_db_block] getInsts] { if {[string match u_egress.fifo_entry* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} { lappend regs [get_cells [$inst getName]] } }
puts "fifo scan registers: [llength $regs]"
set dpins [get_pins -of_objects $regs -filter "direction == input && (name == SI || name == D)"]
report_checks -path_delay min -to $dpins -format end -group_path_count 5
report_checks -path_delay max -to $dpins -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 10
set n 0
foreach p [find_timing_paths -path_delay min -to $dpins -group_path_count 100000 -slack_max 0] { incr n }
puts "fifo D/SI hold endpoints under 0: $n"
