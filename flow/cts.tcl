source flow/open.tcl
source flow/corners.tcl
read_corners {slow fast}
read_db $out/5_1_stitch.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire is 51 ohm/um, against 19 on M5, where the tree runs.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set clock_buffer BUFx12_ASAP7_75t_L
set hold_margin 15
set setup_margin 10

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so their clock pins leave the net until the
# register tree is built.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "cts: [$inst getName]/clk is not on core_clk"
    }
    $pin disconnect
    lappend memories $inst
  }
}

# tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# Each memory joins the leaf of the ungated tree whose buffer is nearest its clock pin.
set tree_nets [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
      }
    } elseif {[string match SDFH* $master] && $net ne $clock_net} {
      dict set leaves [$net getName] $net
    }
  }
}
if {![dict size $leaves]} {
  error "cts: no leaf of the ungated tree found"
}
# Each memory's clock comes from a buffer of its own beside the memory, fed
# from three buffers above the nearest leaf of the register tree, so that the
# memory is clocked ahead of the registers that drive its pins: on its leaf
# it was clocked 10 to 15 ps after them at FF, and the 50 ps hold of its
# write data, address and write enable took 845 of revision B's 1,885 hold
# cells. Three levels up with its own buffer it is clocked about 35 ps ahead
# at FF, its inputs keep 271 ps or more of setup slack at SS, and the stage
# needs 1,140 hold cells (55.65% against 56.12%). Hung on the higher net
# without a buffer of its own, the memory's 25 fF pin slowed the registers'
# branch and saved little.
set memory_levels_up 3
set memory_buffers 0
foreach memory $memories {
  set pin [$memory findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  dict for {name net} $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  lassign $best distance net
  for {set step 0} {$step < $memory_levels_up} {incr step} {
    set source [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
    lassign [$source getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  }
  set master [[ord::get_db] findMaster $clock_buffer]
  set buffer [odb::dbInst_create $block $master clkbuf_memory_[incr memory_buffers]]
  set outline [$memory getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {[$outline xMin] - 3 * $dbu - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$outline xMax] + 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clknet_memory_$memory_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s/clk on %s, its own buffer fed %.1f um from the tree buffer three levels above its leaf" [$memory getName] [$net getName] [expr {double($distance) / $dbu}]]
}

# The constraints are read again so that the port delays follow the mean
# clock arrival of the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# scan chains reordered by the built tree (flow/scan_reorder.tcl), unless
# they keep a given order (revision A keeps revision B's)
if {![info exists ::env(CHAIN_ORDER)]} {
  source flow/scan_reorder.tcl
}
estimate_parasitics -placement
set before [corner_slacks]

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin

# The SI hold checks depend on scan_en, which the functional case analysis
# holds at 0, so shift paths get their hold repair with it lifted.
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/5_2_cts.odb

# reports with propagated clocks
estimate_parasitics -placement
set after [corner_slacks]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/cts_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/cts_hold.txt
report_clock_skew -setup -scenes slow > $out/cts_skew.txt
report_clock_skew -hold -scenes fast >> $out/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.txt
unset_case_analysis [get_ports scan_en]
set shift [corner_slacks]
set_case_analysis 0 [get_ports scan_en]

set summary [concat [lmap line $before {string cat "before repair, " $line}] $after \
  [lmap line $shift {string cat "scan_en free, " $line}] [list [area_figures]]]
write_summary $out/cts_summary.txt $summary
