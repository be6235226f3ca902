source flow/open.tcl
source flow/top/settings.tcl
source flow/eco_wires.tcl
set_thread_count $::env(ECO_THREADS)

read_db $out/5_4_eco.odb
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router checks its wires against the special copies with fewer rules
# than against regular nets (corner spacing to them went unseen), so the
# routed nets are checked again here in a new session, every net regular.
set routed {}
foreach name [read_lines $out/eco_routed_nets.txt] {
  dict set routed $name 1
}
set boxes [wire_boxes $block [dict keys $routed] [expr {2 * $dbu}]]
# Nets that the route stage's router had left in violation and that the
# ECO's rounds have not mended either are tolerated once eco.tcl lists them
# (flow/top/eco.tcl): their faults stay, counted, for sign-off to judge.
set tolerated_nets {}
if {[file exists $out/eco_tolerated_nets.txt]} {
  foreach name [read_lines $out/eco_tolerated_nets.txt] {
    dict set tolerated_nets $name 1
  }
}
set own {}
set tolerated {}
set others 0
foreach violation [check_boxes $boxes $out/eco_check.rpt] {
  set nets [lmap name [lindex $violation 3] {expr {[dict exists $routed $name] ? $name : [continue]}}]
  set untolerated [lmap name $nets {expr {[dict exists $tolerated_nets $name] ? [continue] : $name}}]
  if {[llength $nets] && ![llength $untolerated]} {
    lappend tolerated $violation
  } elseif {[llength $nets]} {
    lappend own $violation
  } else {
    incr others
  }
}

# A violation box spans the gap between the two shapes, so one of its corners
# lies on the held net's wire. There the held net's copy gets a bump that
# stands 3 nm out of its corner, and the router keeps its spacing from that.
set bumps {}
foreach violation $own {
  lassign $violation type layer box nets
  lassign $box x1 y1 x2 y2
  foreach name $nets {
    if {[dict exists $routed $name]} continue
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach rect [wire_rects $wire $layer] {
      lassign $rect u1 v1 u2 v2
      foreach {x y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
        if {$x >= $u1 && $x <= $u2 && $y >= $v1 && $y <= $v2} {
          lappend bumps [list $name $layer [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}]]
        }
      }
    }
  }
}
set bumps [lsort -unique $bumps]

# untouched wires against the routed database's
set changed {}
set untouched 0
set file [open $out/eco_held_wires.txt]
while {[gets $file line] >= 0} {
  lassign $line name data
  if {[dict exists $routed $name]} continue
  incr untouched
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_data [$net getWire]] ne $data} {
    lappend changed $name
  }
}
close $file

set antenna_nets [check_antennas -report_file $out/eco_antenna.txt]
set result [dict create violations $own tolerated $tolerated bumps $bumps others $others boxes [llength $boxes] changed $changed untouched $untouched \
  antennas $antenna_nets routed [design_is_routed]]

# extraction of the database that passes
if {![llength $own] && ![llength $changed]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_4_eco.spef
}
write_lines $out/eco_check.txt [list $result]
