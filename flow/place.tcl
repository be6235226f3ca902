source flow/open.tcl
read_libraries
read_db $out/4_pdn.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# electrical repair
# The functional case analysis makes scan_en a constant, which buffer_ports
# and repair_design pass over. Lift it here so that the scan enable gets its
# port buffer and its tree, and restore it afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/5_place.odb

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 -group_path_count 5 > $out/place_setup.txt
report_checks -path_delay max -format end -group_path_count 50 > $out/place_endpoints.txt
report_checks -path_delay min -digits 1 > $out/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt
report_design_area

# summary: slack, utilization on the basis of cells, taps and memories over the core, and the Vt mix
set summary [list [format "setup: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas {cells 0.0 taps 0.0 memories 0.0}
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas memories [expr {[dict get $areas memories] + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag
    dict incr flavours $tag
  }
}
set used [tcl::mathop::+ {*}[dict values $areas]]
lappend summary [format "utilization: %.2f%% of the core (%.1f um2): cells %.1f, taps %.1f, memories %.1f um2" \
  [expr {100 * $used / $core_area}] $core_area {*}[dict values $areas]]
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {tag cells} $flavours {
  lappend summary [format "threshold voltage %-2s %6d cells %5.1f%%" $tag $cells [expr {100.0 * $cells / $total}]]
}
set file [open $out/place_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

# layout and congestion pictures
set ::env(QT_QPA_PLATFORM) offscreen
set view [list -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image {*}$view $out/place.png
save_image {*}$view -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/place_congestion.png
