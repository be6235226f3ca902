source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
source flow/top/timing.tcl
source flow/top/port_reference.tcl
source flow/top/swap.tcl
source flow/eco_wires.tcl
source flow/top/eco_ports.tcl

# Timing ECO on the routed top, on its extracted parasitics. Threshold-voltage
# swaps, which need no new routing, balance the clock roots and mend setup;
# new cells mend slew and hold. Only the new cells are legalized, and only
# the nets whose pins were added or moved are routed again.
#
# The edits are judged on parasitics in which the new cells' wires are still
# missing, and the nets routed again beside them come out other than before:
# after top-route-08's ECO, revision B's top missed hold by 12.0 ps at
# ig_valid[7], a path that had met hold when the ECO chose its edits and
# has 244 ps of setup room at its first pins, and four pins stayed over the
# slew limit behind the ECO's own midway buffers. Further passes therefore
# run this script again on the routed and extracted database that stands
# (ECO_PASS, below), each standing only if it leaves setup met, and hold and
# slew no worse; otherwise the database before it passes on. The third pass
# also puts the loads of a large net that miss hold behind one buffer
# (group_hold_loads); the fourth moves load pins ahead of buffers on setup
# paths and lets delay cells onto the short branches of port fan-outs
# (flow/top/eco_ports.tcl).
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass == 1} {
  set eco_input $out/5_3_route
  set eco_label eco_
  set eco_suffix ""
} else {
  set eco_input $out/5_4_eco_input
  set eco_label eco${eco_pass}_
  set eco_suffix _pass$eco_pass
}

# the routed slice's views, one Liberty a corner
set slice_views $::env(SLICE_VIEWS)
read_corners {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner [slice_liberty $corner]
}
read_db $eco_input.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# A SPEF that names an instance or net missing from the database was written
# for another one, and stops the stage.
proc read_spef_checked {corner file} {
  sta::redirect_string_begin
  set failed [catch {read_spef -corner $corner $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "eco: $file could not be read: $message"
  }
  set misses [regexp -all {\[WARNING STA-16(48|50|51)\]} $log]
  if {$misses} {
    error "eco: $file names $misses instances, pins or nets that the database lacks"
  }
}
# The route stage renamed the nets named like an instance before its
# extraction, so its SPEF serves as read.
foreach corner {slow fast} {
  read_spef_checked $corner $eco_input.spef
}
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: they are read again on
# each new set of parasitics, as sign-off reads them after its extraction.
read_constraints
set summary $::port_reference::notes
lappend summary {*}[lmap line [corner_slacks] {string cat [expr {$eco_pass == 1 ? "routed, " : "before this pass, "}] $line}]

set block [ord::get_db_block]
set hold_margin 4
set setup_margin 5

# clock balance
# The tree stage balances the roots on estimated wires. Routed and
# extracted, the long feeds of the west spine's second row came out about
# 25 ps later than the other roots, and the slices' taps about 13 ps earlier
# (run top-route-04), which cost the tracker's paths into the north-east
# slice their setup. Each root's own chain of clock buffers takes another
# flavour until the roots agree again.
if {$eco_pass == 1} {
  set balance [balance_roots [root_members]]
  puts [join $balance "\n"]
  lappend summary {*}$balance
  read_constraints
  lappend summary {*}[lmap line [corner_slacks] {string cat "balanced, " $line}]
}

# setup, by swaps to the fastest flavour
set swaps [setup_vt_swaps $setup_margin $hold_margin]
lappend summary "eco: $swaps cells swapped to SL on setup paths"
lappend summary {*}[lmap line [corner_slacks] {string cat "after swaps, " $line}]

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
set before_wires {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before_wires [$net getName] [wire_data [$net getWire]]
  }
}
set antenna_before [check_antennas -report_file $out/eco_antenna_before.txt]

# edits
# The resizer's repairs build buffer trees from global routes, which a routed
# database read afresh does not have: repair_timing stopped with RSZ-0074 in
# setup repair, and repair_design found the slew misses but mended none. The
# ECO therefore adds cells by insert_buffer: a buffer midway along each wire
# whose far end misses the slew limit, and delay cells on hold paths.
global_route -start_incremental

# slew: the functional case analysis holds scan_en constant, and the
# repairs of earlier stages passed over its long branches
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
# this pass's figures, which decide whether the second pass stands
proc pass_figures {} {
  set figures {}
  foreach line [corner_slacks] {
    if {[regexp {^slow setup: worst slack (\S+) ps} $line -> worst]} {
      dict set figures setup $worst
    } elseif {[regexp {^fast hold: worst slack \S+ ps, total negative slack (\S+) ps} $line -> total]} {
      dict set figures hold_total $total
    }
  }
  unset_case_analysis [get_ports scan_en]
  dict set figures slew [llength [slew_violators]]
  set_case_analysis 0 [get_ports scan_en]
  if {[dict size $figures] != 3 || [dict get $figures setup] eq "none"} {
    error "eco: figures of pass $::eco_pass not found: $figures"
  }
  return $figures
}
set slew_buffer BUFx6f_ASAP7_75t_L
set slew_buffers 0
# A wire's midpoint may lie over a slice, where no cell goes: the two
# scan-enable buffers of top-eco-01 were legalised next to their loads, and
# their far ends stayed over the limit (run top-signoff-03). The buffer goes
# to the nearest point of the channels, a halo off every slice.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc off_slices {x y} {
  global slice_boxes block
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach box $slice_boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - $halo}]
    set y1 [expr {$y1 - $halo}]
    set x2 [expr {$x2 + $halo}]
    set y2 [expr {$y2 + $halo}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set choices [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -real -index 0 $choices] 0] -> x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}
# A wire that a slice stands in the way of runs round it in the channels, so
# the straight midpoint, moved to the slice's nearest edge, can lie next to
# the driver: after top-route-08's ECO, the wire from such a buffer to
# wire26505 in revision B ran 264 um on M2 to M4 round the slice beside it,
# and its far end stayed at 422 ps after two passes. The buffer therefore
# goes halfway along the routed wire from the driver to the pin, where the
# wire can be read so.
# the point halfway along the routed wire between a net's driver and one of its
# loads, or {} where the wire cannot be read so
proc route_midpoint {net from to} {
  set wire [$net getWire]
  # a wide net's wire has too many points for this search, and its far pins
  # get the straight midpoint
  if {$wire eq "NULL" || [llength [$net getITerms]] > 16} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set prev {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set prev {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$prev ne {} && $prev ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $prev 0]) + abs([lindex $point 1] - [lindex $prev 1])}]
        dict lappend edges $prev [list $point $length]
        dict lappend edges $point [list $prev $length]
      }
      set prev $point
    }
  }
  if {![dict size $edges]} { return {} }
  # the wire's points nearest the two pins
  set ends {}
  foreach target [list $from $to] {
    set best {}
    dict for {point -} $edges {
      set d [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
      if {$best eq {} || $d < [lindex $best 1]} { set best [list $point $d] }
    }
    lappend ends [lindex $best 0]
  }
  lassign $ends start goal
  # shortest path along the wire (Dijkstra over a few hundred points)
  set dist [dict create $start 0.0]
  set back {}
  set open [list $start]
  set done {}
  while {[llength $open]} {
    set open [lsort -command [list apply {{dist a b} {expr {[dict get $dist $a] < [dict get $dist $b] ? -1 : 1}}} $dist] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {[dict exists $done $node]} continue
    dict set done $node 1
    if {$node eq $goal} break
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set d [expr {[dict get $dist $node] + $length}]
      if {![dict exists $dist $next] || $d < [dict get $dist $next]} {
        dict set dist $next $d
        dict set back $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $dist $goal]} { return {} }
  set path [list $goal]
  while {[lindex $path 0] ne $start} { set path [linsert $path 0 [dict get $back [lindex $path 0]]] }
  set total [dict get $dist $goal]
  set half [expr {$total / 2.0}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$length >= $half} {
      set f [expr {$length > 0 ? $half / $length : 0}]
      return [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}] $total]
    }
    set half [expr {$half - $length}]
  }
  return [concat $goal $total]
}
# A net with several pins over the limit gets one buffer before its far
# loads, not one before each missing pin: in make-signoff-02, revision B's
# reset net net13100 (a BUFx24 at the north end of 117 loads strung 40 um
# along the die's west edge) had 33 far pins over the limit after routing;
# the first pass put a buffer before each, the net gained 33 pins and was
# laid again as a whole, and sign-off found 85 of its pins at up to 420.8 ps
# and its paths 30 ps short of setup (revision-b-top-signoff-04). Here the
# loads at least three quarters as far from the driver as the nearest
# missing pin go behind one buffer, or one for each slew_group_size of them
# along the group's longer extent, at their centre; the net keeps its near
# loads and gains one pin for each group.
set slew_group_size 40
proc slew_group_cell {loads} {
  return [expr {$loads <= 8 ? $::slew_buffer : ($loads <= 24 ? "BUFx12f_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L")}]
}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc insert_slew_buffer {cell names x y} {
  global block eco_label slew_buffers
  set dbu [$block getDbUnitsPerMicron]
  lassign [off_slices $x $y] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
    -buffer_name ${eco_label}slew_$slew_buffers -net_name ${eco_label}slew_$slew_buffers \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  puts [format "eco: slew buffer %s for %d loads (first %s) at %.1f %.1f" $cell [llength $names] \
    [lindex $names 0] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr slew_buffers
}
set slew_groups 0
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} break
  set by_net {}
  foreach name $pins {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    if {$pin eq "NULL" || ![$pin isInputSignal]} continue
    set net [$pin getNet]
    if {[$net getFirstOutput] eq "NULL"} continue
    dict lappend by_net [$net getName] $name
  }
  dict for {net_name names} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    lassign [pin_point $driver] driver_x driver_y
    if {[llength $names] == 1} {
      set name [lindex $names 0]
      set pin [sta::sta_to_db_pin [get_pins $name]]
      lassign [[$pin getInst] getLocation] x y
      lassign [[$driver getInst] getLocation] inst_x inst_y
      set middle [route_midpoint $net [list $inst_x $inst_y] [list $x $y]]
      if {[llength $middle]} {
        lassign $middle middle_x middle_y
      } else {
        set middle_x [expr {($x + $inst_x) / 2.0}]
        set middle_y [expr {($y + $inst_y) / 2.0}]
      }
      insert_slew_buffer $slew_buffer $names $middle_x $middle_y
      continue
    }
    set nearest ""
    foreach name $names {
      lassign [pin_point [sta::sta_to_db_pin [get_pins $name]]] x y
      set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set nearest [expr {$nearest eq "" ? $d : min($nearest, $d)}]
    }
    set far {}
    foreach sta_pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $names 0]]] -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      lassign [pin_point $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) >= 0.75 * $nearest} {
        lappend far [list [get_full_name $sta_pin] $x $y]
      }
    }
    set xs [lmap place $far {lindex $place 1}]
    set ys [lmap place $far {lindex $place 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set far [lsort -real -index $index $far]
    set parts [expr {([llength $far] + $slew_group_size - 1) / $slew_group_size}]
    set size [expr {([llength $far] + $parts - 1) / $parts}]
    for {set first 0} {$first < [llength $far]} {incr first $size} {
      set part [lrange $far $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap place $part {lindex $place 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $part {lindex $place 2}]] / [llength $part]}]
      insert_slew_buffer [slew_group_cell [llength $part]] [lmap place $part {lindex $place 0}] $x $y
      incr slew_groups
    }
  }
}
set left [llength [slew_violators]]
set_case_analysis 0 [get_ports scan_en]
lappend summary "eco: $slew_buffers buffers on wires over the slew limit ($slew_groups of them before a net's far loads), $left pins left over it"

# The new cells' wires carry no parasitics until they are routed, and a net
# that gains a pin is routed again as a whole beside wires that stay. With a
# margin of 5 ps, an HB3xp67 on a branch of eg_ready's 79-load enable net cost
# its 43 registers 26 ps once routed and extracted (run top-eco-01). A delay
# cell is therefore judged against 30 ps of setup room, and goes on no net
# with a path of less than 25 ps more (delay_net_room, flow/top/timing.tcl).
set delay_setup_margin 30
set delay_net_room 25
# The ECO's delay cells are the SLVT ones. Hold is judged at FF and setup at
# SS, and the kit's SLVT delay cells slow down least between the two: at 10 ps
# of input slew and 2.9 fF, HB1xp67 takes 10.9 ps at FF and 18.4 ps at SS in
# SLVT, 14.8 and 28.3 ps in RVT (ratio 1.66 against 1.93; 1.83 and 2.13 with
# the derates), so that a ps of setup room buys about a seventh more hold.
# In make-signoff-03, revision B's last hold miss (-2.5 ps at
# u_egress.skid_valid, 29.4 ps of setup room at SS) stayed because the
# smallest RVT cell needed 26.4 ps of room against 19.4 ps left after the
# margins; the SLVT HB1xp67 needs 20.9 ps at a ratio of 1.9, still 1.5 ps
# over. The hold swaps after routing take a cell with setup to spare to a
# slower flavour.
set delay_cells {HB1xp67_ASAP7_75t_SL 11 HB2xp67_ASAP7_75t_SL 16 HB3xp67_ASAP7_75t_SL 22 HB4xp67_ASAP7_75t_SL 28}
set delay_cell_ratio 1.9
# A net of two or three pins, such as a delay cell's output into an AO21, is
# routed again only locally, next to the new cell placed at its pin: there a
# delay cell needs delay_small_margin of setup room, and the net-room rule is
# left out. In top-route-07 the short branches of the eg_ready misses kept
# 16 ps of setup room or less behind the tree stage's delay cells, and 38
# endpoints were left at up to -9.5 ps.
set delay_small_margin 10
proc small_net {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 3}]
}
rename setup_room setup_room_large
proc setup_room {pin} {
  set room [setup_room_large $pin]
  if {[small_net $pin]} {
    set room [expr {$room + $::delay_setup_margin - $::delay_small_margin}]
  }
  return $room
}
# A delay cell goes where its pin is. On a port's own net it could not be
# routed: in a second pass on revision B's top after top-route-08, the cell
# between the input port ig_valid[7] and its first cell, 4 um from the die's
# west edge, kept M1 and M3 spacing faults through six routing rounds and was
# taken back. A pin on a port's net takes no cell, so the path's next pin
# takes it.
proc port_net {pin} {
  return [expr {[llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $pin]]]] > 0}]
}
# Among the tracker's job and read registers, set every second row 2.4 um
# apart at the spine's middle (flow/top/place.tcl), a delay cell and the
# nets routed again beside it could not be routed clean: both tops'
# ECOs of top-route-08 needed a cell taken back there, and in this
# session's make signoff revision B's ECO kept eight corner-spacing faults
# between neighbours there through six rounds, and stopped; taking back the
# cells near them then failed in global routing (GRT-0703). No delay cell
# goes on a pin within hub_keepout of those registers' bounding box, except
# on a net of two or three pins: since make-signoff-02 the registers stand
# every third row (flow/top/place.tcl), and there sign-off's last hold
# misses in revision A were five scan hops among them (u_tracker.mask[5]
# into key[30] at -4.4 ps, top-signoff-07), each already behind a hold cell
# whose own output net has one load. With such cells among the registers,
# top-route-12's ECO routed clean there. The keep-out was 10 um beyond the
# registers' box until then, and kept revision B's last scan-hop miss
# (u_tracker.read_chunk[3] into port[1].credits[6]/SI, -4.4 ps in
# revision-b-top-signoff-05) without a cell: its pin lies 7 um below the
# box, on a net of six pins. It is now the box itself.
set hub_keepout 0.0
set hub_box {}
foreach inst [$block getInsts] {
  if {![regexp {^u_tracker\.(key|format|mask|rd_chunk|rd_word|rd_valid)(\\?\[|\$)} [$inst getName]]} continue
  set box [$inst getBBox]
  if {![llength $hub_box]} {
    set hub_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $hub_box x1 y1 x2 y2
    set hub_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {![llength $hub_box]} {
  error "eco: no tracker job or read registers found"
}
proc near_hub {pin} {
  global hub_box hub_keepout block
  set reach [expr {$hub_keepout * [$block getDbUnitsPerMicron]}]
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  lassign $hub_box x1 y1 x2 y2
  return [expr {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach &&
    [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach}]
}
rename net_room net_room_large
proc net_room {pin} {
  if {[port_net $pin] || ([near_hub $pin] && ![small_net $pin])} {
    return -1e9
  }
  if {[small_net $pin]} {
    return 1e9
  }
  return [net_room_large $pin]
}
# Flat timing reads the slices' scan inputs 19 to 22 ps worse at FF than the
# top does through the slice's fast view: in make-signoff-01, u_slice_7's
# scan input from scan_in[28] met hold by 12.9 ps here and missed by 6.4 ps
# flat in revision A, and scan_in[30]'s by 9.6 ps here and -11.9 ps flat in
# revision B; the view's model stands in for the slice's own input cells,
# and the port reference register that a two-corner session picks differed
# from the one-corner choice, which flow/top/port_reference.tcl now makes
# good. For the hold passes below, the scan input
# ports that lead to a slice are therefore taken slice_scan_margin earlier
# than the constraints give; the constraints are read again after routing.
set slice_scan_margin 24
set slice_scan_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$slice_master" *] \
  -filter "direction==input"]
set slice_scan_pins [lsearch -all -inline -glob [lmap pin $slice_scan_pins {get_full_name $pin}] */scan_in*]
if {[llength $slice_scan_pins] != 32} {
  error "eco: [llength $slice_scan_pins] slice scan inputs found, expected 32"
}
set slice_scan_ports {}
foreach path [find_timing_paths -to [get_pins $slice_scan_pins] -path_delay min -scenes fast \
    -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property [get_property $path startpoint] full_name]
  if {[llength [get_ports -quiet $start]]} {
    lappend slice_scan_ports $start
  }
}
set slice_scan_ports [lsort -unique $slice_scan_ports]
if {[llength $slice_scan_ports] != 32} {
  error "eco: [llength $slice_scan_ports] scan input ports lead to the slices, expected 32"
}
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$slice_scan_margin}] [get_ports $slice_scan_ports]
lappend summary "eco: [llength $slice_scan_ports] scan inputs into the slices taken $slice_scan_margin ps early for hold"

set bypasses 0
if {$eco_pass >= 4} {
  set bypasses [bypass_setup_buffers $setup_margin $hold_margin]
  lappend summary "eco: $bypasses load pins moved ahead of a buffer on setup paths"
  lappend summary {*}[lmap line [corner_slacks] {string cat "after the moves, " $line}]
  set delay_setup_margin $pass4_setup_margin
  rename net_room net_room_before_pass4
  proc net_room {pin} {
    set room [net_room_before_pass4 $pin]
    if {$room > -1e9 && [net_loads $pin] <= $::pass4_net_loads} {
      return 1e9
    }
    return $room
  }
}
lassign [delay_hold_paths $eco_label $hold_margin] delays left
lappend summary "eco: $delays delay cells on short branches, $left hold endpoints left in func"
# Sign-off reads hold at every corner: make-signoff-04's revision B top missed
# it at SS too (-0.5 ps at u_egress.eg_data[96] in func), where the ECO had
# looked only at FF in func.
lassign [delay_hold_paths ${eco_label}slow_ $hold_margin slow] slow_func_delays left
incr delays $slow_func_delays
lappend summary "eco: $slow_func_delays delay cells at the slow corner, $left hold endpoints left there in func"
unset_case_analysis [get_ports scan_en]
# The functional constraints give scan_en no input delay, so with the case
# analysis lifted its own paths to the registers' SE pins went untimed in
# these passes and in the tree stage's, and flat timing of make-signoff-01
# found them missing hold in shift by up to 57 ps (scan_en into
# u_core_reset.rst_n_out/SE, whose clock comes 93 ps after the port
# reference register's). The shift mode's minimum input delay on scan_en is
# set for these passes.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
lassign [delay_hold_paths ${eco_label}shift_ $hold_margin] shift_delays left
lappend summary "eco: $shift_delays delay cells on short branches, $left hold endpoints left with scan_en free"
# With scan_en free, its own paths to the registers' SE pins also miss hold
# at the slow corner, where the clock's spread between the port's reference
# register and the far registers is widest (-41.7 ps in the flat timing of
# top-eco-01), so shift is mended at both corners.
lassign [delay_hold_paths ${eco_label}shift_slow_ $hold_margin slow] slow_delays left
incr shift_delays $slow_delays
lappend summary "eco: $slow_delays delay cells at the slow corner, $left hold endpoints left there with scan_en free"
set_case_analysis 0 [get_ports scan_en]

# Loads of a large net behind one buffer. Most hold misses left after the
# first two passes of top-route-08's revision B (-10.9 ps at FF, 64
# endpoints) were eg_ready into the egress output registers: their paths
# share eg_ready's input buffer, OR2 and fan-out buffers with the long
# branch (15 ps of setup slack at SS), and part only at the AND-OR gate in
# front of each register, whose pin on the 61-load net had 63 ps of setup
# slack; the net-room rule keeps single delay cells off that net, since
# routing it again cost its loads up to 26 ps (top-eco-01). Here the missing
# pins of such a net, each path's first pin with setup room, go behind one
# buffer placed among them, which splits the net and unloads the long
# branch's driver. The weakest buffer that leaves every moved pin
# delay_small_margin of setup slack stays: the pass as a whole stands only
# on its routed figures, so the 30 ps that a single cell is judged against
# are not needed here. On revision B's top after top-route-08 and a second
# pass, a BUFx4f before 13 such loads took their hold from -10.9 to +0.6 ps
# and left 12.7 ps of setup slack, estimated without the new wires.
set group_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R}
proc group_hold_loads {label hold_margin} {
  global delay_net_room
  set ends [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set misses {}
  foreach end $ends {
    set pins [lmap point [lrange [get_property $end points] 1 end] {get_full_name [get_property $point pin]}]
    lappend misses [list [get_full_name [get_property $end endpoint]] $pins]
  }
  set groups {}
  foreach miss $misses {
    lassign $miss endpoint pins
    foreach name $pins {
      if {[get_property [get_pins $name] direction] ne "input"} continue
      if {[port_net $name] || [near_hub $name] || [small_net $name] || [setup_room_large $name] < 0} continue
      if {[net_room $name] >= $delay_net_room} break
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      dict set groups $net $name $endpoint
      break
    }
  }
  set inserted 0
  dict for {net members} $groups {
    if {[dict size $members] < 2} continue
    incr inserted [group_buffer $label $net $members $inserted]
  }
  return $inserted
}
# One buffer before the given loads (a dict of pin and endpoint); where none
# leaves them their setup, each half of a group of eight or more, split
# along its longer extent, is tried in turn. In revision B's probe a BUFx6f
# before 32 such loads left 7.1 ps of setup slack, under the 10 ps asked.
proc group_buffer {label net members count} {
  set pins [dict keys $members]
  set endpoints [lsort -unique [dict values $members]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set before [group_hold_slack $endpoints]
  set places {}
  foreach name $pins {
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    lappend places [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 2}]] / [llength $places]}]
  foreach cell $::group_cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name hold_group_$label$count -net_name hold_group_$label$count \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set new [[[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] getFirstOutput] getInst]
    if {[[$new getMaster] getName] ne $cell} {
      error "group: no $cell found driving [lindex $pins 0]"
    }
    set room [expr {[tcl::mathfunc::min {*}[lmap name $pins {setup_room_large $name}]] \
      + $::delay_setup_margin - $::delay_small_margin}]
    set after [group_hold_slack $endpoints]
    if {$room < 0 || $after <= $before} {
      remove_buffers [$new getName]
      continue
    }
    puts [format "eco: %s for %d loads of %s, hold %.1f -> %.1f ps, setup room %.1f ps" \
      $cell [llength $pins] $net $before $after $room]
    return 1
  }
  if {[llength $pins] < 8} {
    return 0
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap place [lsort -real -index $index $places] {lindex $place 0}]
  set half [expr {[llength $sorted] / 2}]
  set added 0
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set subset {}
    foreach name $part {
      dict set subset $name [dict get $members $name]
    }
    incr added [group_buffer $label $net $subset [expr {$count + $added}]]
  }
  return $added
}
proc group_hold_slack {endpoints} {
  set worst 1e9
  foreach endpoint $endpoints {
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes fast] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}
# Only the third pass groups loads: in make-signoff-06's revision B the
# fourth put a buffer before three loads of eg_ready's 92-load fan-out net,
# routing that net again cost them about 50 ps, and the ECO's setup went
# from -5.7 to -9.0 ps.
set groups 0
if {$eco_pass == 3} {
  set groups [group_hold_loads $eco_label $hold_margin]
  incr delays $groups
  lappend summary "eco: $groups buffers each before the missing loads of one large net"
}

# Nets that the route stage's detailed router left in violation are routed
# again with the touched ones: in top-route-08 six M6 spacing faults between
# top wires and the west slices' east edge stayed, and sign-off's routing
# check failed on them.
set route_fault_nets {}
if {$eco_pass == 1 && [file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend route_fault_nets $name
    }
  }
  close $file
}
set route_fault_nets [lsort -unique $route_fault_nets]

# with nothing to mend, the routed database passes on as it is
if {$slew_buffers + $delays + $shift_delays + $bypasses + [llength $route_fault_nets] == 0} {
  write_db $out/5_4_eco.odb
  file copy -force $eco_input.spef $out/5_4_eco.spef
  lappend summary "eco: no edit, the routed database passes on unchanged"
  lappend summary [area_figures]
  if {$eco_pass > 1} {
    write_lines $out/eco_figures$eco_suffix.txt [list [pass_figures]]
  }
  write_summary $out/eco_summary$eco_suffix.txt $summary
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
set routed {}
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
  if {!$touched} continue
  dict set routed $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach name $route_fault_nets {
  if {[dict exists $routed $name]} continue
  dict set routed $name 1
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
lappend summary "eco: $added cells added, $moved resized or moved, $rerouted nets routed again, [dict size $routed] routed in all,\
  [llength $route_fault_nets] of them for the route stage's violations"
global_route -end_incremental -resistance_aware -congestion_report_file $out/eco_congestion.rpt
write_db $out/5_4_eco_edits.odb

# Detailed route of the touched nets alone (flow/eco_wires.tcl). The router
# keeps its design between commands in a session, so each route and each
# check runs in an OpenROAD of its own. The nets that the check finds in
# violation are routed once more, first with the held wires bumped at the
# spot and then, where a new cell's pin cannot be reached past the held
# wires, together with the held nets in the violations.
set file [open $out/eco_held_wires.txt w]
dict for {name data} $before_wires {
  if {![dict exists $routed $name]} {
    puts $file [list $name $data]
  }
}
close $file
set ::env(ECO_THREADS) [thread_count]
set ::env(ECO_INPUT) $out/5_4_eco_edits.odb
set again [dict keys $routed]
set bumps {}
set neighbours {}
set route_start [clock seconds]
set taken_back {}
# The route stage's own faults that three rounds have not mended are left
# to sign-off: in this session's make signoff, revision A's five M6 spacing
# faults at the west slices' east edge (x = 170.964 um) came back in every
# round, and the stage stopped after six.
file delete $out/eco_tolerated_nets.txt
# The SPEF of the routed result comes from the last round's check, or from
# its own extraction where faults are left; none from an earlier run may
# stand in for it. Until make-signoff-02 the rounds that left faults wrote
# none, and the figures after routing, and the further passes, read the
# SPEF of an earlier run: revision B's pass 2 then put slew buffers on about
# 40 slice inputs whose wires the stale SPEF gave (first run of this
# stage at 33b5fb9, stopped by hand).
file delete $out/5_4_eco.spef
# A round whose check finds the very violations of the round before has not
# moved: in make-signoff-04, revision B's ECO checked five violations, the
# first an M5 spacing fault on net23206 (x = 179.6, y = 264.4 um), in the
# last two to five rounds before and after each take-back, in all three
# passes, at about three minutes a round (76 minutes of routing in all).
# Three rounds alike count as six rounds, before a take-back and after it.
set last_found {}
set stuck 0
set take_back_tried 0
set round_limit 6
# a new cell goes back only where a violation lies this near it, in um
set take_back_reach 10
for {set round 1} {1} {incr round} {
  if {$round == 4} {
    write_lines $out/eco_tolerated_nets.txt $route_fault_nets
  }
  write_lines $out/eco_routed_nets.txt [dict keys $routed]
  write_lines $out/eco_route_nets.txt $again
  write_lines $out/eco_bumps.txt $bumps
  exec openroad -no_init -no_splash -exit flow/top/eco_route.tcl > $out/5_4_eco_route_$round.log 2>@1
  set markers [lindex [read_lines $out/eco_route.txt] 0]
  exec openroad -no_init -no_splash -exit flow/top/eco_check.tcl > $out/5_4_eco_check_$round.log 2>@1
  set result [lindex [read_lines $out/eco_check.txt] 0]
  set found [dict get $result violations]
  set changed [dict get $result changed]
  set tolerated [dict get $result tolerated]
  lappend summary "eco detailed route $round: [llength $again] nets, $markers violations;\
    check: [llength $found] violations at routed nets, [dict get $result others] between untouched wires,\
    [llength $changed] held nets whose wires the router changed, [llength $tolerated] left from the route stage"
  if {![llength $found] && ![llength $changed]} break
  # the check lists the same violations in varying order
  set stuck [expr {[lsort $found] eq $last_found ? $stuck + 1 : 0}]
  set last_found [lsort $found]
  set stalled [expr {$round >= $round_limit || ($stuck >= 2 && ![llength $changed])}]
  # After six rounds, the new cells on the nets still in violation are taken
  # back once and every touched net is routed again from the edits. In
  # top-route-08 both tops' ECOs kept a spacing fault through six rounds at a
  # delay cell among the tracker's registers, packed at the spine's middle.
  # Only a cell within take_back_reach of a violation goes: in
  # make-signoff-04, revision B's ECO took back in each pass the slew buffer
  # before u_slice_5/in_pos[15], 40 um from the faults on its input net,
  # which stayed; sign-off then read that slice input at 201 ps against its
  # 120 ps limit.
  if {$stalled && !$take_back_tried && ![llength $changed]} {
    set take_back_tried 1
    set reach [expr {$take_back_reach * [$block getDbUnitsPerMicron]}]
    foreach violation $found {
      lassign [lindex $violation 2] x1 y1 x2 y2
      foreach name [lindex $violation 3] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[dict exists $before_insts [$inst getName]]} continue
          set box [$inst getBBox]
          if {[$box xMin] - $reach <= $x2 && [$box xMax] + $reach >= $x1 &&
              [$box yMin] - $reach <= $y2 && [$box yMax] + $reach >= $y1} {
            lappend taken_back [$inst getName]
          }
        }
      }
    }
    set taken_back [lsort -unique $taken_back]
    if {[llength $taken_back]} {
      global_route -start_incremental
      remove_buffers {*}$taken_back
      foreach name [dict keys $routed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          dict unset routed $name
        } elseif {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental -resistance_aware -congestion_report_file $out/eco_congestion.rpt
      write_db $out/5_4_eco_edits.odb
      lappend summary "eco: [llength $taken_back] new cells taken back after $round rounds: [join $taken_back {, }]"
      set ::env(ECO_INPUT) $out/5_4_eco_edits.odb
      set again [dict keys $routed]
      set bumps {}
      set last_found {}
      set stuck 0
      set round_limit [expr {min(12, $round + 6)}]
      continue
    }
  }
  # Faults that six rounds, or three alike (and as many after a take-back),
  # have not mended are
  # left to sign-off's routing check, which lists them, and the stage goes
  # on: in make-signoff-02 revision B's ECO stopped here on one M3
  # corner-spacing fault between two nets that it had routed again beside
  # its cells (_07672_ and _11264_, at x = 6.9 um), with no new cell on
  # either, so that the whole outline had no layout.
  if {($stalled && $take_back_tried) || $round >= 12} {
    if {[llength $changed]} {
      error "eco: [llength $changed] held nets changed, first: [lindex $changed 0]"
    }
    lappend summary "eco: [llength $found] violations at the routed nets left for sign-off after $round rounds,\
      first: [lindex $found 0]"
    exec openroad -no_init -no_splash -exit flow/top/eco_extract.tcl > $out/5_4_eco_extract.log 2>@1
    break
  }
  # A held net whose wire came back changed (once, on top-route-04, with no
  # violation at the routed nets) is routed and checked again as a routed net.
  set again {}
  foreach name $changed {
    lappend again $name
    lappend neighbours $name
    dict set routed $name 1
  }
  foreach violation $found {
    foreach name [lindex $violation 3] {
      if {[dict exists $routed $name]} {
        lappend again $name
      } elseif {$round > 1} {
        lappend again $name
        lappend neighbours $name
        dict set routed $name 1
      }
    }
  }
  set again [lsort -unique $again]
  if {$round == 1} {
    set bumps [dict get $result bumps]
  }
  set ::env(ECO_INPUT) $out/5_4_eco.odb
}
lappend summary "eco route: [expr {[clock seconds] - $route_start}] s"
if {[llength $tolerated]} {
  lappend summary "eco: [llength $tolerated] of the route stage's violations left for sign-off, first: [lindex $tolerated 0]"
}
file delete $out/eco_tolerated_nets.txt
lappend summary "eco: [llength [lsort -unique $neighbours]] held nets routed again beside new cells or after the router changed them"
lappend summary "eco: [llength [dict get $result changed]] of [dict get $result untouched] untouched nets with wires other than routed"
lappend summary "eco antennas: [dict get $result antennas] nets, $antenna_before before"
if {[llength [dict get $result changed]]} {
  error "eco: [llength [dict get $result changed]] untouched nets lost their routed wires"
}
if {[dict get $result antennas] > $antenna_before} {
  error "eco: [dict get $result antennas] nets with antenna violations, $antenna_before before"
}
if {![dict get $result routed]} {
  error "eco: unrouted nets remain"
}
file delete $out/5_4_eco_edits.odb $out/eco_held_wires.txt

if {![file exists $out/5_4_eco.spef]} {
  error "eco: no SPEF of the routed result"
}
foreach corner {slow fast} {
  read_spef_checked $corner $out/5_4_eco.spef
}
read_constraints
lappend summary {*}[lmap line $::port_reference::notes {string cat "after eco, " $line}]
lappend summary {*}[lmap line [corner_slacks] {string cat "after eco, " $line}]
unset_case_analysis [get_ports scan_en]
lappend summary "after eco, slew: [llength [slew_violators]] pins over the limit with scan_en free"
set_case_analysis 0 [get_ports scan_en]

# Setup once more on the routed and extracted database, by swaps alone,
# which need no routing: the swaps are written to the routed database in a
# session of its own (flow/top/eco_swap.tcl), and the extraction stays valid.
set swapped {}
foreach inst [$block getInsts] {
  dict set swapped [$inst getName] [[$inst getMaster] getName]
}
set swaps [setup_vt_swaps $setup_margin $hold_margin]
# Hold, by swaps to a slower flavour, on the routed and extracted database:
# a swap needs no routing, so the extraction stays valid and the figures
# are exact. After top-route-13's ECO one endpoint stayed: eg_ready into
# u_egress.eg_data[64] at -6.4 ps, with 28.9 ps of setup slack at SS (the
# sign-off's figures), where no delay cell fitted (a delay cell takes 2.2
# times its fast delay in setup room) and the AND-OR gate in front of the
# register was SLVT. Along each path that misses hold, from its endpoint
# back, each cell goes one flavour slower (SL, L, R) while the endpoint's
# hold improves and every path through the cell keeps setup_margin of setup
# slack at the slow corner; a cell shared with tight setup paths stays.
# The swaps aim at hold_margin, as the delay cells do, and not at 0: in
# make-signoff-03 they aimed at 0, the ECO read revision A's last
# eg_ready endpoint (u_egress.eg_index[14]) at 0.0 ps and swapped nothing,
# and sign-off read it at -0.6 ps.
proc setup_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}
proc hold_vt_swaps {setup_margin hold_target} {
  set swaps 0
  set ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target -group_path_count 100000 \
    -endpoint_path_count 1]
  # the paths are read out first: an edit frees the timer's path objects
  set misses {}
  foreach end $ends {
    set points [get_property $end points]
    set endpoint [get_property [lindex $points end] pin]
    set insts {}
    foreach point [lreverse $points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} continue
      set inst [$pin getInst]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
    lappend misses [list $endpoint $insts]
  }
  foreach miss $misses {
    lassign $miss endpoint insts
    foreach inst $insts {
      set hold [worst_slack_at $endpoint min fast]
      if {$hold >= $hold_target} break
      set old [lindex [flavour_of [[$inst getMaster] getName]] 1]
      if {$old eq ""} continue
      foreach tag [lrange {SL L R} [expr {[lsearch -exact {SL L R} $old] + 1}] end] {
        swap_flavour $inst $tag
        set after [worst_slack_at $endpoint min fast]
        if {$after > $hold && [setup_through $inst] >= $setup_margin} {
          puts [format "eco: %s to %s, hold at %s %.1f -> %.1f ps" [$inst getName] $tag \
            [get_full_name $endpoint] $hold $after]
          set old $tag
          set hold $after
          incr swaps
        } else {
          swap_flavour $inst $old
          break
        }
      }
    }
  }
  return $swaps
}
set hold_swaps [hold_vt_swaps $setup_margin $hold_margin]
set changes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $swapped [$inst getName]] ne $master} {
    lappend changes [list [$inst getName] $master]
  }
}
write_lines $out/eco_swaps.txt $changes
if {[llength $changes]} {
  exec openroad -no_init -no_splash -exit flow/top/eco_swap.tcl > $out/5_4_eco_swap.log 2>@1
}
lappend summary "eco: $swaps cells swapped to SL on setup paths after routing"
lappend summary "eco: $hold_swaps swaps to a slower flavour on hold paths after routing"
lappend summary {*}[lmap line [corner_slacks] {string cat "after eco and swaps, " $line}]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/eco_setup$eco_suffix.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/eco_hold$eco_suffix.txt
lappend summary [area_figures]

set figures [pass_figures]
if {$eco_pass > 1} {
  write_lines $out/eco_figures$eco_suffix.txt [list $figures]
  write_summary $out/eco_summary$eco_suffix.txt $summary
  exit
}

set slew_hold_tolerance 1.0
# the further passes, each on a copy of the database that stands; a fault
# in this bookkeeping leaves the database that stood before it
if {[catch {
  foreach pass {2 3 4} {
    foreach ext {odb spef} {
      file copy -force $out/5_4_eco.$ext $out/5_4_eco_input.$ext
    }
    file delete $out/eco_figures_pass$pass.txt $out/eco_summary_pass$pass.txt
    set failed [catch {exec env ECO_PASS=$pass openroad -no_init -no_splash -exit flow/top/eco.tcl \
      > $out/5_4_eco_pass$pass.log 2>@1} message]
    set verdict ""
    if {!$failed && ![file exists $out/eco_figures_pass$pass.txt]} {
      set failed 1
      set message "no figures written"
    }
    if {$failed} {
      set verdict "failed ([lindex [split $message \n] 0]; log 5_4_eco_pass$pass.log)"
    } else {
      set second [lindex [read_lines $out/eco_figures_pass$pass.txt] 0]
      set reasons {}
      if {[dict get $second setup] < min(0.0, [dict get $figures setup])} {
        lappend reasons "setup [dict get $second setup] ps"
      }
      # A pass that mends slew misses may leave the hold total up to
      # slew_hold_tolerance worse: in make-signoff-06, revision B's third pass
      # mended its one slew miss (wire26520/A) and read a hold total of
      # -29.6 ps against -29.5, so it did not stand, and sign-off then failed
      # the electrical check on that pin at 438 ps against 320.
      set tolerance [expr {[dict get $second slew] < [dict get $figures slew] ? $slew_hold_tolerance : 0.0}]
      if {[dict get $second hold_total] < [dict get $figures hold_total] - $tolerance} {
        lappend reasons "hold total [dict get $second hold_total] ps"
      }
      if {[dict get $second slew] > [dict get $figures slew]} {
        lappend reasons "[dict get $second slew] slew pins"
      }
      if {[llength $reasons]} {
        set verdict "worse than the database before it ([join $reasons {, }])"
      }
      set file [open $out/eco_summary_pass$pass.txt]
      lappend summary {*}[lmap line [split [string trimright [read $file]] \n] {string cat "pass $pass, " $line}]
      close $file
    }
    if {$verdict eq ""} {
      lappend summary "eco: pass $pass stands"
      set figures $second
    } else {
      foreach ext {odb spef} {
        file copy -force $out/5_4_eco_input.$ext $out/5_4_eco.$ext
      }
      lappend summary "eco: pass $pass $verdict; the database before it passes on"
    }
  }
} message]} {
  if {[file exists $out/5_4_eco_input.odb] && [file exists $out/5_4_eco_input.spef]} {
    foreach ext {odb spef} {
      file copy -force $out/5_4_eco_input.$ext $out/5_4_eco.$ext
    }
  }
  lappend summary "eco: further passes stopped ([lindex [split $message \n] 0]); the database before the last of them passes on"
}
file delete $out/5_4_eco_input.odb $out/5_4_eco_input.spef
write_summary $out/eco_summary.txt $summary
