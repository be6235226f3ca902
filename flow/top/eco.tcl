source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
source flow/top/timing.tcl

# Timing ECO on the routed top: repair on extracted parasitics, legalize only
# the new and resized cells, and route again only the nets whose pins were
# added, resized or moved.

# the routed slice's views, one Liberty a corner
set slice_views $::env(SLICE_VIEWS)
read_corners {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner [slice_liberty $corner]
}
read_db $out/5_3_route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# The route stage renamed the nets named like an instance before its
# extraction, so its SPEF serves as read.
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_route.spef
}
set summary [lmap line [corner_slacks] {string cat "routed, " $line}]

set block [ord::get_db_block]
set hold_margin 4

# each instance's master and place, and each net's pins, before the edits
proc snapshot {} {
  global block
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $insts
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_insts [snapshot]
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# edits
# The resizer's repairs build buffer trees from global routes, which a routed
# database read afresh does not have: repair_timing stopped with RSZ-0074 in
# setup repair, with and without its buffering moves. The ECO therefore adds
# delay cells on hold paths only, by insert_buffer, and leaves setup as
# routed.
global_route -start_incremental

lassign [delay_hold_paths eco_ $hold_margin] delays left
lappend summary "eco: $delays delay cells on short branches, $left hold endpoints left in func"
unset_case_analysis [get_ports scan_en]
lassign [delay_hold_paths eco_shift_ $hold_margin] shift_delays left
lappend summary "eco: $shift_delays delay cells on short branches, $left hold endpoints left with scan_en free"
set_case_analysis 0 [get_ports scan_en]

# with nothing to mend, the routed database passes on as it is
if {$delays + $shift_delays == 0} {
  write_db $out/5_4_eco.odb
  file copy -force $out/5_3_route.spef $out/5_4_eco.spef
  lappend summary "eco: no edit, the routed database passes on unchanged"
  lappend summary [area_figures]
  write_summary $out/eco_summary.txt $summary
  exit
}

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins were added, removed, resized or moved lose their wires
set changed_insts {}
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_insts $name]} {
    dict set changed_insts $name 1
    incr added
  } elseif {[dict get $before_insts $name] ne $now} {
    dict set changed_insts $name 1
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
  if {!$touched} {
    foreach pin $pins {
      if {[dict exists $changed_insts [lindex [split $pin /] 0]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
lappend summary "eco: $added cells added, $moved resized or moved, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $out/eco_drc.rpt]} {
  set file [open $out/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
lappend summary "eco detailed route: $markers violations"
set antenna_nets [check_antennas -report_file $out/eco_antenna.txt]
lappend summary "eco antennas: $antenna_nets nets"
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $out/5_4_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_4_eco.spef
}
lappend summary {*}[lmap line [corner_slacks] {string cat "after eco, " $line}]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/eco_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/eco_hold.txt
lappend summary [area_figures]
write_summary $out/eco_summary.txt $summary
