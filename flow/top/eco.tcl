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

# The trunk, feeder and delay buffers of the clock tree drive nets of their
# own names, and OpenSTA reads a SPEF node "clock_middle:26" of such a net as
# a pin of the instance (STA-1652), which leaves the net without its wire. The
# nets are renamed as finish renames them, and so are they in a copy of the
# routed SPEF's name map. The database is not extracted again here, since
# extraction drops the router's patches.
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    dict set renamed $name 1
  }
}
set file [open $out/5_3_route.spef]
set spef [split [read $file] "\n"]
close $file
set net_indices {}
foreach line $spef {
  if {[regexp {^\*D_NET (\*\d+) } $line -> index]} {
    dict set net_indices $index 1
  }
}
set changed 0
set file [open $out/5_4_eco_routed.spef w]
foreach line $spef {
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $net_indices $index] && [dict exists $renamed $name]} {
    set line "$index ${name}_net"
    incr changed
  }
  puts $file $line
}
close $file
if {$changed != [dict size $renamed]} {
  error "eco: renamed [dict size $renamed] nets in the database but $changed in the SPEF"
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_4_eco_routed.spef
}
set summary [lmap line [corner_slacks] {string cat "routed, " $line}]

set block [ord::get_db_block]
set setup_margin 5
set hold_margin 4
set hold_buffer_percent 10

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

# Hold misses are mostly port paths whose long branch has
# little setup slack and whose short branch has much, such as eg_ready's OR2
# branch to the egress output registers (run top-cts-02), and the resizer's
# hold repair delays only the endpoint's own net, which both branches share.
# Here a delay cell goes
# in on the missing path at the pin nearest its end whose setup slack, at
# the slow corner, can take the cell's slow delay. The kit's HB cells are
# barred from the resizer with every *xp* cell, and are used here by name.
set delay_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
proc setup_room {pin} {
  global setup_margin
  set paths [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[sta::time_sta_ui [[lindex $paths 0] slack]] - $setup_margin}]
}
proc delay_hold_paths {label} {
  global hold_margin delay_cells block
  set inserted 0
  set left 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set left [llength $ends]
    if {!$left} break
    # the paths are read out first: an edit frees the timer's path objects
    set misses {}
    foreach end $ends {
      set pins [lmap point [lrange [get_property $end points] 1 end] {get_full_name [get_property $point pin]}]
      lappend misses [list [expr {$hold_margin - [sta::time_sta_ui [$end slack]]}] $pins]
    }
    set delayed {}
    foreach miss $misses {
      lassign $miss need pins
      set cell ""
      dict for {master fast} $delay_cells {
        set cell $master
        if {$fast >= $need} break
      }
      set fast [dict get $delay_cells $cell]
      foreach name [lreverse $pins] {
        if {[get_property [get_pins $name] direction] ne "input"} continue
        if {[dict exists $delayed $name]} break
        if {[setup_room $name] < 2.2 * $fast} continue
        set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
          -buffer_name hold_delay_$label$inserted -net_name hold_delay_$label$inserted \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set new [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
        if {[[$new getMaster] getName] ne $cell} {
          error "eco: no $cell found driving $name"
        }
        # the cell stays only if the paths through the pin still meet setup
        if {[setup_room $name] < 0} {
          remove_buffers [$new getName]
          continue
        }
        dict set delayed $name 1
        incr inserted
        break
      }
    }
    if {![dict size $delayed]} break
  }
  return [list $inserted [llength [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
}
lassign [delay_hold_paths f] delays left
lappend summary "eco: $delays delay cells on short branches, $left hold endpoints left in func"
unset_case_analysis [get_ports scan_en]
lassign [delay_hold_paths s] delays left
lappend summary "eco: $delays delay cells on short branches, $left hold endpoints left with scan_en free"
set_case_analysis 0 [get_ports scan_en]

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
