source flow/open.tcl

# Detailed routing of the top takes most of a run, so it has twelve threads,
# or the fixed count that make gives when both outlines run side by side.
set_thread_count $::env(ROUTE_THREADS)
source flow/top/settings.tcl
source flow/top/keepout.tcl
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

# scan paths of the far rows
# A slice's scan inputs and outputs leave its south edge and run to the scan
# pins on the die's south edge, 250 to 570 um away for the three north rows.
# Over a slice only M7 is free, and the global router took none of these
# nets over the slices: it led each around them on M2 and M3, 250 um and 42
# fF a segment, and the outputs missed their 100 ps budget by up to 550 ps
# before repair and 211 ps after it (run top-route-01). Each such path is
# buffered instead along a fixed way: in the row channel under its slice to
# the column channel, down the column channel, and along the south edge to
# its pin's buffer, one buffer every scan_step um, so that every segment runs
# where all layers are free.
set scan_step 70.0
set scan_min_length 200.0
set scan_buffer BUFx12f_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend column_edges [$box xMin] [$box xMax]
  }
}
set column_edges [lsort -integer -unique $column_edges]
set column_middle [expr {([lindex $column_edges 1] + [lindex $column_edges 2]) / 2}]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# the buffers between a slice's scan pin and the buffer of its die pin, and
# that buffer
proc scan_path_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  set output [$iterm isOutputSignal]
  while {1} {
    if {[llength [$net getBTerms]]} {
      error "route: scan net [$net getName] reaches a die pin without a buffer"
    }
    set ends {}
    foreach other [$net getITerms] {
      if {[expr {$output ? [$other isInputSignal] : [$other isOutputSignal]}]} {
        lappend ends $other
      }
    }
    if {[llength $ends] != 1 || [llength [$net getITerms]] != 2} {
      error "route: scan net [$net getName] has [llength [$net getITerms]] pins, not one driver and one load"
    }
    set inst [[lindex $ends 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      error "route: scan net [$net getName] reaches [$inst getName], not a buffer"
    }
    set next [[$inst findITerm [expr {$output ? "Y" : "A"}]] getNet]
    if {[llength [$next getBTerms]]} {
      return [list $found $inst]
    }
    lappend found [$inst getName]
    set net $next
  }
}

# a point at a distance along a path of corners
proc along {corners distance} {
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg || $end eq [lindex $corners end]} {
      set share [expr {$leg ? min(1.0, double($distance) / $leg) : 0.0}]
      return [list [um [expr {$x0 + $share * ($x1 - $x0)}]] [um [expr {$y0 + $share * ($y1 - $y0)}]]]
    }
    set distance [expr {$distance - $leg}]
  }
}

set scan_paths 0
set scan_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    lassign [scan_path_buffers $iterm] buffers pin_buffer
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {[$box yMin] - int(3 * $dbu)}]
    lassign [$pin_buffer getLocation] bx by
    # corners from the end that the new buffers drive back to the driving end
    set corners [list [list $px $py] [list $column_middle $py] [list $column_middle $by] [list $bx $by]]
    if {[$iterm isOutputSignal]} {
      set corners [lreverse $corners]
      set load [$pin_buffer findITerm A]
    } else {
      set load $iterm
    }
    set length 0
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
      incr length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    if {$length < $scan_min_length * $dbu} continue
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    set count [expr {int(ceil(double($length) / $dbu / $scan_step)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
      set point [along $corners [expr {$index * double($length) / ($count + 1)}]]
      insert_buffer -buffer_cell $scan_buffer -net [get_nets [[$load getNet] getName]] \
        -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -buffer_name scan_route_$scan_buffers -net_name scan_route_$scan_buffers -location $point
      incr scan_buffers
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    }
    incr scan_paths
    puts [format "route: %s/%s to its pin over %.1f um, %d buffers in place of %d" \
      [$inst getName] [[$iterm getMTerm] getName] [expr {double($length) / $dbu}] $count [llength $buffers]]
  }
}
detailed_placement
check_placement -verbose
set summary [list "scan paths: $scan_paths buffered along the column channel with $scan_buffers buffers"]

# M6 keep-out along the slices' east edges
# The slice's abstract blocks M6 up to its edge. The detailed router ended
# top wires on M6 0.016 um past the east edge, where the deck asks 0.072 um
# from a shape wider than 0.032 um: five spacing faults at the west slices'
# east edge in revision A (x = 170.981 um, top-route-09), which neither the
# route stage's repair nor three ECO rounds mended. They are the M6 ends of
# VIA67s dropped from the first M7 track outside the edge (x = 171.024 um).
# A routing obstruction on M6 outside each slice's east edge keeps the
# top's wires clear (0.1 um wide in its first forms, now 0.032 um,
# flow/top/keepout.tcl). Laid along the whole edge it kept the router
# from reaching the east pins (the result bits, on M4 and M6), and 170
# spacing faults on M4 to M6 stood at them after 28 rounds (first run of
# make-signoff-02). Leaving out the pins' whole span and 1 um either side,
# two faults stayed there (top-route-11): u_slice_6's 0.08 um below the M4
# pin res_data[11] and u_slice_2's 0.62 um below the lowest pin, both such
# via ends. The strips therefore now leave out only each east pin and
# east_keepout_margin either side (flow/top/keepout.tcl), so that a wire can
# reach a pin on its own track and no via lands between pins.
# Finish removes the strips before the final database is written.
# Revision B's top takes none: it had no such fault (revision-b-top-signoff-03),
# and with the strips its repair's incremental global route stopped on a
# net in the column channel (GRT-0183, heap underflow in the maze route of
# net26127, third run of make-signoff-02).
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
set m6 [[ord::get_db_tech] findLayer M6]
set keepout_offset [expr {int(round($east_keepout_offset * $dbu))}]
set keepout_width [expr {int(round($east_keepout_width * $dbu))}]
set keepouts 0
foreach inst [expr {$revision in $east_keepout_revisions ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master getName] ne $slice_master} continue
  if {[$inst getOrient] ne "R0"} {
    error "route: [$inst getName] stands [$inst getOrient]; the keep-out takes R0"
  }
  set box [$inst getBBox]
  set origin_y [lindex [$inst getLocation] 1]
  set spans [east_keepout_spans $master]
  foreach span $spans {
    lassign $span y1 y2
    odb::dbObstruction_create $block $m6 [expr {[$box xMax] + $keepout_offset}] [expr {$origin_y + $y1}] \
      [expr {[$box xMax] + $keepout_offset + $keepout_width}] [expr {$origin_y + $y2}]
    incr keepouts
  }
}
if {$keepouts} {
  lappend summary "M6 keep-out: $keepouts strips of [um $keepout_width] um, [um $keepout_offset] um off the slices' east edges,\
    clear of each east pin and $east_keepout_margin um either side"
} else {
  lappend summary "M6 keep-out: none in revision $revision"
}

# global route, which stops the stage on any overflow
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment $top_signal_layers $layer_adjustment
pin_access
# Revision B's column channel, 12 um wide, left 3 overflows at its south
# mouth after 30 rounds (revision-b-top-route-06); 60 rounds cleared them.
# Layers are assigned by resistance: the long top nets had lain largely on
# M2 and M3, at 40 ohm/um against 24 on M4 and M5 and 16 on M6 and M7, and
# single buffer stages took up to 124 ps (top-route-07). With it revision
# A's estimate at global route went from -374.1 to -115.6 ps (top-route-08).
global_route -congestion_iterations 60 -resistance_aware -congestion_report_file $out/route_congestion.rpt -verbose
lappend summary "global route: no overflow"
source flow/top/layer_rc.tcl
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: they are read again on
# each new set of parasitics, as sign-off reads them after its extraction.
estimate_parasitics -global_routing
read_constraints
lappend summary {*}[lmap line [corner_slacks] {string cat "global route, " $line}]

# repair on global-route parasitics
# The scan enable's branches, which the functional case analysis holds
# constant, are left to the ECO. Repaired with the case analysis lifted, here
# or at the tree stage, they came out of the repairs without global routes
# (GRT-0304) and repair_timing then crashed in its buffer removal (runs
# revision-b-top-route-01 and -02).
# Buffer removal is left out: on revision B's top, whose repair starts from
# -285.8 ps with nets whose guides the repairs could not restore (GRT-0304),
# repair_timing crashed in it three times (runs revision-b-top-route-01 to
# -03, in estimateSlewsAfterBufferRemoval).
# A net of more than route_max_fanout loads is split here, before detailed
# routing. The detailed router flags such nets (DRT-0120: seen at 106 and
# 117 pins, not at 97). In revision-b-top-route-12 the placement's repair
# had left the core reset's gating (net13100) with 116 loads on one BUFx24
# along the die's west edge; its global-route estimate stayed within the
# 320 ps slew limit, routed it reached 362.6 ps, and the ECO's buffer before
# its far loads laid it again in the crowded strip there, with an M3 corner
# fault that twelve rounds did not mend (revision-b-top-eco-01 and -02).
# Revision A's largest signal net has 97 loads. The limit is the stage's own
# and not the constraints', which set no fan-out limit.
set route_max_fanout 100
set_max_fanout $route_max_fanout [current_design]
set fanout_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $route_max_fanout + 1} {
    incr fanout_nets
  }
}
lappend summary "fan-out: $fanout_nets nets over $route_max_fanout loads split before repair"
repair_design
# The nets into the tree stage's delay cells keep their wiring here. In
# make-signoff-02, revision B's tree stage put 136 delay cells, about 40 of
# them on the loads of eg_ready's 80-load fan-out net, and this repair's
# rebuffering of that net found no global route to most of its pins
# (GRT-0304) and stopped the stage (RSZ-0074, "Failed to build tree from
# global routes", place18834/Y). Rebuffering such a net would also move the
# hold cells' loads; its driver may still be sized.
set held_nets {}
foreach inst [$block getInsts] {
  if {[string match hold_delay_tree_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set held_nets [$net getName] $net
    }
  }
}
dict for {name net} $held_nets {
  $net setDoNotTouch 1
}
lappend summary "setup repair: [dict size $held_nets] nets into the tree stage's delay cells held"
# no gate cloning, which can take a clock-tree buffer (flow/top/cts.tcl)
# Pin swaps are left out with them: the resizer's pin swap disconnects an
# input from a held net without asking (ODB-0372 at _18524_/A1 on revision
# B's eg_ready fan-out net, second run of make-signoff-02).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap
dict for {name net} $held_nets {
  $net setDoNotTouch 0
}

# Hold is repaired at the clock tree stage. Here, on global-route parasitics,
# hold repair worked for over 35 minutes on 2,857 endpoints (worst -53.6 ps,
# at an ingress register's scan input) without an end, so the remaining hold
# misses are left to the routed database.
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $out/route_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
read_constraints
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

rename_clashing_nets
write_db $out/5_3_route.odb

# extracted parasitics, written after the database because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_route.spef
}
read_constraints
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
