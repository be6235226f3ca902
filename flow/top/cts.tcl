source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
source flow/top/timing.tcl
source flow/top/swap.tcl

# the routed slice's views, one Liberty a corner
set slice_views $::env(SLICE_VIEWS)
read_corners {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner [slice_liberty $corner]
}
read_db $out/5_1_stitch.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# The platform's clock wire is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
set trunk_buffer BUFx24_ASAP7_75t_L
set hold_margin 8
set setup_margin 10

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# geometry of the slice array
set clock_net [[$block findBTerm core_clk] getNet]
set slices {}
set rows {}
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  lappend slices $inst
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
set slice_height [[[lindex $slices 0] getMaster] getHeight]

# trunk
# From a buffer at the clock pin the trunk runs up the column channel to a
# buffer midway between the second and third rows, which splits to one
# buffer midway between each pair of rows. Each of those feeds, under each
# of its two rows, one tap for the row's two slices and the roots of the
# top's registers and clock gates west and east of that row. Every slice so
# sees the same buffers and wire lengths, and every root the same trunk.
set core [$block getCoreArea]
set tap_offset [expr {int(2 * $dbu)}]
set start_y [expr {[$core yMin] + $tap_offset}]
set middle_y [expr {([lindex $row_bottoms 1] + [lindex $row_bottoms 2]) / 2}]
set north_y [expr {([lindex $row_bottoms 0] + [lindex $row_bottoms 1]) / 2}]
set south_y [expr {([lindex $row_bottoms 2] + [lindex $row_bottoms 3]) / 2}]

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

# The slices and the top's sinks leave the pin's net for the trunk.
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[lsearch -exact $slices $inst] < 0} {
    lappend sinks $iterm
  }
}
set buffer_master [$db findMaster $trunk_buffer]
set trunk [trunk_buffer clock_root $clock_net $column_middle $start_y]
set trunk [trunk_buffer clock_relay $trunk $column_middle [expr {($start_y + $middle_y) / 2}]]
set trunk [trunk_buffer clock_middle $trunk $column_middle $middle_y]
set branches [list \
  [trunk_buffer clock_north $trunk $column_middle $north_y] \
  [trunk_buffer clock_south $trunk $column_middle $south_y]]
set buffer_master [$db findMaster $clock_buffer]
set roots {}
set row_centres {}
set row_taps {}
foreach bottom $row_bottoms row {0 1 2 3} {
  set branch [lindex $branches [expr {$row / 2}]]
  set y [expr {$bottom - $tap_offset - [$buffer_master getHeight]}]
  set tap [trunk_buffer slice_clock_row_$row $branch $column_middle $y]
  foreach inst [dict get $rows $bottom] {
    [$inst findITerm core_clk] connect $tap
  }
  dict set roots slice_clock_row_$row [dict get $rows $bottom]
  lappend row_centres [expr {$bottom + $slice_height / 2}]
  lappend row_taps [list $branch $y]
}

# Each register of the top joins the root of its region under the nearest
# row: the spine west of the slices, the east strip, or the channels between
# and below them. Clock gates take roots of their own. The tree builder
# splits a net that holds both gates and registers, or sinks far apart, and
# left part of such a split without a tree.
# Roots stand apart along the channel under their row, with room south of
# each for its delay buffers, so that those sit next to each other.
set offsets {west_clock -30 east_clock 30 channel_clock -15 west_gate -45 east_gate 45 channel_gate 15}
set west_edge [lindex $column_edges 0]
set east_edge [lindex $column_edges end]
set assigned {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  foreach centre $row_centres row {0 1 2 3} {
    if {abs($y - $centre) < abs($y - [lindex $row_centres $nearest])} {
      set nearest $row
    }
  }
  set side [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "channel")}]
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "clock"}]
  set name ${side}_${kind}_row_$nearest
  if {![dict exists $roots $name]} {
    lassign [lindex $row_taps $nearest] branch tap_y
    trunk_buffer $name $branch [expr {$column_middle + int([dict get $offsets ${side}_$kind] * $dbu)}] $tap_y
    dict set roots $name {}
  }
  $iterm connect [$block findNet $name]
  dict lappend assigned $name [$iterm getInst]
}
dict for {name slice_list} $roots {
  if {![string match slice_* $name]} {
    puts "cts: $name takes [expr {[llength [[$block findNet $name] getITerms]] - 1}] sinks"
  }
}

# trees under the roots
# Each root is a clock of its own while the trees are built, so that the
# tree builder balances the branches behind the clock gates under it. The
# constraints are read once the trees stand.
foreach name [dict keys $roots] {
  if {[string match slice_* $name]} continue
  create_clock -name $name -period $clock_period [get_pins $name/Y]
}
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
set root_origin {}
dict for {name slice_list} $roots {
  if {[string match slice_* $name]} continue
  dict set root_origin $name [[$block findInst $name] getLocation]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# feeders
# The tree builder moves each root to the start of its tree, next to its
# registers in the spine or the east strip, up to 200 um from the trunk. A
# root so fed straight from the branch buffer put up to 220 ps of wire delay
# on the branch net, the same at both corners, while cell delay is a third
# shorter at the fast corner: no number of delay buffers could then balance
# the roots at both corners. Each moved root is fed instead by a chain of
# clock buffers from its place by the trunk, one every feed_step um along
# the row channel and then up or down the spine or strip, so that every
# branch net stays next to the trunk and every stage is mostly cell delay.
set feed_step 60.0
set feeders 0
dict for {name origin} $root_origin {
  set root [$block findInst $name]
  lassign $origin ox oy
  lassign [$root getLocation] px py
  set length [expr {(abs($px - $ox) + abs($py - $oy)) / double($dbu)}]
  if {$length < 0.5 * $feed_step} continue
  # points from the root back to its place by the trunk: along the spine or
  # strip to the row channel, then along the channel
  set points {}
  set count [expr {int(ceil($length / $feed_step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set walked [expr {min($length, $index * $length / $count) * $dbu}]
    set vertical [expr {abs($py - $oy)}]
    if {$walked <= $vertical} {
      set x $px
      set y [expr {$py + ($oy > $py ? 1 : -1) * $walked}]
    } else {
      set y $oy
      set x [expr {$px + ($ox > $px ? 1 : -1) * ($walked - $vertical)}]
    }
    lappend points [list [um $x] [um $y]]
  }
  set load [$root findITerm A]
  foreach point $points {
    set input [$load getNet]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$input getName]] \
      -load_pins [get_pins [[$load getInst] getName]/A] \
      -buffer_name clock_feed_$feeders -net_name clock_feed_$feeders -location $point
    incr feeders
    set load [[[$load getNet] getFirstOutput] getInst]
    set load [$load findITerm A]
  }
  puts [format "cts: %s fed over %.1f um by %d buffers" $name $length [llength $points]]
}
foreach clock [get_clocks *] {
  delete_clock $clock
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# far sinks
# The tree builder clusters a few registers with others up to 65 um away,
# such as the reset stages of the east slices, and the clock pin of one of
# them missed the 60 ps slew limit at the typical corner (run top-signoff-01).
# Each register farther than leaf_reach from its leaf buffer gets a clock
# buffer of its own beside it.
set leaf_reach [expr {40 * $dbu}]
set far_sinks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} continue
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name clock_near_$far_sinks -net_name clock_near_$far_sinks -location [list [um $x] [um $y]]
  incr far_sinks
}
puts "far sinks: $far_sinks registers given a clock buffer of their own"

# balance
# The slices' registers are clocked at their tap's latency plus the slice's
# own insertion delay, the mean of the shortest and longest tree paths in its
# view, and the top's registers at their root's latency plus their tree's.
# Delay buffers go in ahead of every root whose registers are early, until
# each lies within about half a buffer's delay of the latest root as first
# measured.

# registers below a root, through buffers, inverters and clock gates
proc registers_below {root} {
  global block
  set found {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

set members {}
dict for {name slice_list} $roots {
  if {[string match slice_* $name]} {
    dict set members $name [lmap inst $slice_list {string cat [$inst getName] /core_clk}]
    continue
  }
  set pins {}
  foreach inst [dict get $assigned $name] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins {*}[registers_below [[[$inst findITerm GCLK] getNet] getName]]
    } else {
      lappend pins [$inst getName]/CLK
    }
  }
  dict set members $name $pins
}

# The tree builder may clone a root. Delay buffers then go in ahead of the
# root and its clones together.
proc root_inputs {name} {
  global block
  set root [$block findInst $name]
  set pins {}
  foreach iterm [[[$root findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([$inst getName] eq $name || [string match clone*_$name [$inst getName]])} {
      lappend pins [$inst getName]/A
    }
  }
  return $pins
}

proc root_latencies {corner} {
  global members
  sta::worst_slack_cmd max
  set result {}
  dict for {name pins} $members {
    dict set result $name [root_latency $name $pins $corner]
  }
  return $result
}

proc report_roots {label corner} {
  set lines {}
  set latencies [root_latencies $corner]
  dict for {name mean} $latencies {
    lappend lines [format "balance %s, %s: %-20s %6.1f ps" $label $corner $name $mean]
  }
  set values [dict values $latencies]
  lappend lines [format "balance %s, %s: spread %.1f ps" $label $corner \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return $lines
}

set balance [concat [report_roots before slow] [report_roots before fast]]

# Wire delay is the same at both corners and cell delay is not, so roots
# differ in how their latency scales from slow to fast. Each root is judged
# by its slow latency plus its fast latency scaled by the mean ratio of the
# two, which splits the remaining spread between the corners.
proc equivalent {slow fast ratio} {
  set result {}
  dict for {name value} $slow {
    dict set result $name [expr {$value + $ratio * [dict get $fast $name]}]
  }
  return $result
}
set slow [root_latencies slow]
set fast [root_latencies fast]
set ratio [expr {[tcl::mathop::+ {*}[dict values $slow]] / [tcl::mathop::+ {*}[dict values $fast]]}]
set latencies [equivalent $slow $fast $ratio]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
set step [expr {2 * 22.0}]
set inserted 0
set chain_length {}
set row_step [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_step [$row_step getHeight]
for {set round 0} {$round < 8} {incr round} {
  set added {}
  dict for {name mean} $latencies {
    set count [expr {int(($target - $mean) / $step + 0.4)}]
    if {$count < 1} continue
    dict set added $name $count
    set root [$block findInst $name]
    lassign [$root getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      dict incr chain_length $name
      set input [[$root findITerm A] getNet]
      set below [expr {$y - [dict get $chain_length $name] * $row_step}]
      insert_buffer -buffer_cell $clock_buffer -net [get_nets [$input getName]] -load_pins [get_pins [root_inputs $name]] \
        -buffer_name clock_delay_$inserted -net_name clock_delay_$inserted -location [list [um $x] [um $below]]
      incr inserted
    }
  }
  if {![dict size $added]} break
  estimate_parasitics -placement
  set previous $latencies
  set latencies [equivalent [root_latencies slow] [root_latencies fast] $ratio]

  # the step follows the delay that the buffers actually added
  set gained 0.0
  set buffers 0
  dict for {name count} $added {
    set gained [expr {$gained + [dict get $latencies $name] - [dict get $previous $name]}]
    incr buffers $count
  }
  set step [expr {max(10.0, $gained / $buffers)}]
}
set balance [concat $balance [report_roots after slow] [report_roots after fast]]
lappend balance [format "balance: %d delay buffers, %.1f ps each, slow plus %.2f times fast" $inserted $step $ratio]
lappend balance [format "balance: top registers' mean %.1f ps at slow, %.1f ps at fast" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
puts [join $balance "\n"]

# The constraints are read again so that the port delays follow the built tree.
read_constraints
set before [corner_slacks]

# repair at both corners
# Every ingress and egress port register takes its data with no minimum
# delay against the mean clock arrival, so each one later than the mean
# needs a hold buffer, more than the default share of new buffers allows.
set hold_buffer_percent 50
repair_design
# No gate cloning: in make-signoff-01 this repair cloned revision B's
# clock-row root buffer channel_clock_row_3, and the clone, hung straight on
# clock_south, clocked u_ingress.data_q[1003] 224 ps before the mean at SS,
# which failed sign-off's port-skew check (revision-b-top-signoff-03).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# The SI hold checks depend on scan_en, which the functional case analysis
# holds at 0, so shift paths get their hold repair with it lifted.
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

# hold misses left on shared nets
estimate_parasitics -placement
lassign [delay_hold_paths tree_ $hold_margin] delays left
set delayed [list "delay cells on short branches: $delays, hold endpoints left $left"]
unset_case_analysis [get_ports scan_en]
lassign [delay_hold_paths tree_shift_ $hold_margin] delays left
lappend delayed "delay cells on short branches with scan_en free: $delays, hold endpoints left $left"
lassign [delay_hold_paths tree_shift_slow_ $hold_margin slow] delays left
lappend delayed "delay cells at the slow corner with scan_en free: $delays, hold endpoints left there $left"
set_case_analysis 0 [get_ports scan_en]
puts [join $delayed "\n"]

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

set summary [concat $balance [lmap line $before {string cat "before repair, " $line}] $delayed $after \
  [lmap line $shift {string cat "scan_en free, " $line}] [list [area_figures]]]
write_summary $out/cts_summary.txt $summary
