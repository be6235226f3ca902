source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl

# the routed slice's views, one Liberty a corner
set slice_views $::env(SLICE_VIEWS)
read_corners {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner [slice_liberty $corner]
}
read_db $out/5_1_stitch.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# The platform's clock wire is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
set hold_margin 15
set setup_margin 10

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# The slices leave the core_clk net before the tree is built, so that the
# tree builder sees only the top's own registers and clock gates.
set clock_net [[$block findBTerm core_clk] getNet]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set pin [$inst findITerm core_clk]
  if {[$pin getNet] ne $clock_net} {
    error "cts: [$inst getName]/core_clk is not on core_clk"
  }
  $pin disconnect
  lappend slices $inst
}

# tree of the top's registers, both clocks
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  lappend tree_roots [$iterm getInst]
}
if {[llength $tree_roots] != 1} {
  error "cts: core_clk drives [llength $tree_roots] cells after the tree, not one root"
}

# slice trunk
# From a buffer at the clock pin the trunk runs up the column channel to a
# buffer midway between the second and third rows, which splits to one
# buffer midway between each pair of rows. Each of those feeds one tap
# buffer under each of its two rows, and a tap drives the clock pins of the
# two slices beside it. Every slice so sees the same buffers and wire
# lengths. A second buffer halfway to the middle keeps the long first span's
# slew down.
set rows {}
set column_edges {}
foreach inst $slices {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $inst
  lappend column_edges [$box xMin] [$box xMax]
}
set column_edges [lsort -integer -unique $column_edges]
set column_middle [expr {([lindex $column_edges 1] + [lindex $column_edges 2]) / 2}]
set row_bottoms [lsort -integer -decreasing [dict keys $rows]]
if {[llength $row_bottoms] != 4} {
  error "cts: expected four rows of slices, found [llength $row_bottoms]"
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set tap_offset [expr {int(2 * $dbu)}]
set start_y [expr {[$core yMin] + $tap_offset}]
set middle_y [expr {([lindex $row_bottoms 1] + [lindex $row_bottoms 2]) / 2}]
set north_y [expr {([lindex $row_bottoms 0] + [lindex $row_bottoms 1]) / 2}]
set south_y [expr {([lindex $row_bottoms 2] + [lindex $row_bottoms 3]) / 2}]
set buffer_master [$db findMaster $clock_buffer]

proc trunk_buffer {name input x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output
}

set trunk [trunk_buffer slice_clock_root $clock_net $column_middle $start_y]
set trunk [trunk_buffer slice_clock_relay $trunk $column_middle [expr {($start_y + $middle_y) / 2}]]
set trunk [trunk_buffer slice_clock_middle $trunk $column_middle $middle_y]
set branches [list \
  [trunk_buffer slice_clock_north $trunk $column_middle $north_y] \
  [trunk_buffer slice_clock_south $trunk $column_middle $south_y]]
foreach bottom $row_bottoms row {0 1 2 3} {
  set branch [lindex $branches [expr {$row / 2}]]
  set tap [trunk_buffer slice_clock_row_$row $branch $column_middle [expr {$bottom - $tap_offset - [$buffer_master getHeight]}]]
  foreach inst [dict get $rows $bottom] {
    [$inst findITerm core_clk] connect $tap
    puts "cts: [$inst getName]/core_clk on [$tap getName]"
  }
}

# balance
# The slices' registers are clocked at the trunk's latency plus the slice's
# own insertion delay, the mean of the shortest and longest tree paths in its
# view. The top's registers must see the same mean, so delay buffers go in
# ahead of whichever side is early, at the slow corner.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

proc slice_insertion {corner} {
  set values {}
  foreach line [split [exec zcat -f [slice_liberty $corner]] "\n"] {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
      set wanted 1
    } elseif {[info exists wanted] && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      lappend values $value
      unset wanted
    }
  }
  if {[llength $values] != 2} {
    error "cts: [slice_liberty $corner] has [llength $values] rising clock tree path values, not two"
  }
  return [expr {([tcl::mathop::+ {*}$values]) / 2.0}]
}

proc slice_latency {corner} {
  global slices
  sta::worst_slack_cmd max
  set total 0.0
  foreach inst $slices {
    set pin [get_pins [$inst getName]/core_clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + [sta::time_sta_ui [dict get $arrivals core_clk $corner]]}]
  }
  return [expr {$total / [llength $slices] + [slice_insertion $corner]}]
}

proc offset {corner} {
  return [expr {[slice_latency $corner] - [mean_clock_arrival core_clk $corner]}]
}

set delay_count 0
set offset_before [offset slow]
set offset_now $offset_before
while {abs($offset_now) > 10.0 && $delay_count < 16} {
  if {$offset_now > 0} {
    set root [lindex $tree_roots 0]
    set net [[$root findITerm A] getNet]
    set pins [list [get_pins [$root getName]/A]]
  } else {
    set net $clock_net
    set pins [list [get_pins slice_clock_root/A]]
  }
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins $pins \
    -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count \
    -location [list [um [expr {[$pin_box xMin]}]] [um [expr {[$core yMin] + 3 * $tap_offset}]]]
  incr delay_count
  estimate_parasitics -placement
  set offset_now [offset slow]
}
set balance [list [format "balance: slices minus top registers %.1f ps before, %.1f ps after %d delay buffers at slow" \
  $offset_before $offset_now $delay_count]]
lappend balance [format "balance: slices minus top registers %.1f ps at fast" [offset fast]]
foreach corner {slow fast} {
  lappend balance [format "balance: %s, top registers' mean %.1f ps, slices' registers %.1f ps, slice insertion %.1f ps" \
    $corner [mean_clock_arrival core_clk $corner] [slice_latency $corner] [slice_insertion $corner]]
}
puts [join $balance "\n"]

# The constraints are read again so that the port delays follow the built tree.
read_constraints
set before [corner_slacks]

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# The SI hold checks depend on scan_en, which the functional case analysis
# holds at 0, so shift paths get their hold repair with it lifted.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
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

set summary [concat $balance [lmap line $before {string cat "before repair, " $line}] $after \
  [lmap line $shift {string cat "scan_en free, " $line}] [list [area_figures]]]
write_summary $out/cts_summary.txt $summary
