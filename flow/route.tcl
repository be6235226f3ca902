source flow/open.tcl
source flow/corners.tcl
read_corners {slow fast}
read_db $out/5_2_cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set hold_margin 15
set setup_margin 10

# global route, which stops the stage on any overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/route_congestion.rpt -verbose
set summary [list "global route: no overflow"]
lappend summary {*}[lmap line [corner_slacks] {string cat "global route, " $line}]

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
lappend summary {*}[lmap line [corner_slacks] {string cat "after repair, " $line}]

# Legalizing the repair's cells and routing them again took up to 15 ps of
# the hold margin (revision B's slice kept 0.4 ps, -3.5 ps once extracted and
# -0.1 ps at sign-off, runs revision-b-slice-route-04 and -signoff-02), so
# hold is repaired once more on the new global routes and legalized again.
repair_hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
lappend summary {*}[lmap line [corner_slacks] {string cat "after the second hold repair, " $line}]

# antennas
set antenna_nets [check_antennas -report_file $out/route_antenna.txt]
if {$antenna_nets} {
  repair_antennas
  set antenna_nets [check_antennas -report_file $out/route_antenna.txt]
}
lappend summary "antennas before detailed route: $antenna_nets nets"

# detailed route, signals up to M6
detailed_route -output_drc $out/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
lappend summary "detailed route: $markers violations"
set antenna_nets [check_antennas -report_file $out/route_antenna.txt]
lappend summary "antennas after detailed route: $antenna_nets nets"

rename_clashing_nets
write_db $out/5_3_route.odb

# extracted parasitics, written after the database because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_route.spef
}
lappend summary {*}[lmap line [corner_slacks] {string cat "extracted, " $line}]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/route_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/route_hold.txt
lappend summary [area_figures]
write_summary $out/route_summary.txt $summary

if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
