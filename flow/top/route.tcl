source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
source flow/top/timing.tcl

# the routed slice's views, one Liberty a corner
set slice_views $::env(SLICE_VIEWS)
read_corners {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner [slice_liberty $corner]
}
read_db $out/5_2_cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set setup_margin 10

# global route, which stops the stage on any overflow
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment $top_signal_layers $layer_adjustment
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/route_congestion.rpt -verbose
set summary [list "global route: no overflow"]
lappend summary {*}[lmap line [corner_slacks] {string cat "global route, " $line}]

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired at the clock tree stage. Here, on global-route parasitics,
# hold repair worked for over 35 minutes on 2,857 endpoints (worst -53.6 ps,
# at an ingress register's scan input) without an end, so the remaining hold
# misses are left to the routed database.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
lappend summary {*}[lmap line [corner_slacks] {string cat "after repair, " $line}]

# antennas
set antenna_nets [check_antennas -report_file $out/route_antenna.txt]
if {$antenna_nets} {
  repair_antennas
  set antenna_nets [check_antennas -report_file $out/route_antenna.txt]
}
lappend summary "antennas before detailed route: $antenna_nets nets"

# detailed route, signals up to M7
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
