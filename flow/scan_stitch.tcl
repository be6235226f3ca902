source flow/open.tcl
read_libraries
read_db $out/5_place.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count 4
set band_height 4.05

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: only $total scan flops"
}

# scan enable on every flop, through buffers only
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set loose 0
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
    puts "scan: [[lindex $flop 0] getName]/SE is not on scan_en"
    incr loose
  }
}
if {$loose} {
  error "scan: $loose flops without scan_en on SE"
}

# four regions of equal flop count: south and north halves, each split west and east
set chain_of_region {SW 0 NW 1 NE 2 SE 3}
set halves [lsort -integer -index 2 $flops]
set half [expr {$total / 2}]
set regions [dict create]
foreach {name members} [list S [lrange $halves 0 [expr {$half - 1}]] N [lrange $halves $half end]] {
  set sorted [lsort -integer -index 1 $members]
  set quarter [expr {[llength $sorted] / 2}]
  dict set regions ${name}W [lrange $sorted 0 [expr {$quarter - 1}]]
  dict set regions ${name}E [lrange $sorted $quarter end]
}

# Within a region the chain runs in horizontal bands from the south, the
# first band heading for the middle of the die, where the scan pins are.
set band [expr {int(round($band_height * $dbu))}]
set chains [dict create]
dict for {name members} $regions {
  set bottom [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {([lindex $member 2] - $bottom) / $band}] $member
  }
  set westward [string match *W $name]
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {$westward} {
      set row [lreverse $row]
    }
    set westward [expr {!$westward}]
    lappend order {*}[lmap member $row {lindex $member 0}]
  }

  # A synchronizer's first stage may only feed its second stage, so no chain ends on one.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set moved [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $moved]]
  }
  dict set chains [dict get $chain_of_region $name] $order
}

# Revision A's slice takes revision B's chains, each flop in its place in B's
# final order (see the Makefile and flow/chain_order.tcl).
if {[info exists ::env(CHAIN_ORDER)]} {
  source flow/chain_order.tcl
  set chains [given_chains $::env(CHAIN_ORDER) $block $chains]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# stitching
set buffer_master [$db findMaster $buffer_cell]
set dropped_nets {}
set file [open $out/scan_chains.txt w]
puts $file "chain order instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]

  # scan_in port buffer beside its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_$chain]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_input_$chain]
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMin]}] [$core yMin]
  $buffer setPlacementStatus PLACED

  set position 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set tie_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$tie_net ne "NULL"} {
      lappend dropped_nets $tie_net
    }
    set previous [output_net $flop QN]
    puts $file "$chain $position [$flop getName]"
    incr position
  }

  # scan_out is driven by its port buffer, whose input was tied low
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [$driver findITerm A]
  lappend dropped_nets [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan: chain $chain has [llength $order] flops"
}
close $file

# ties left without a load
set removed 0
# The nets go in the order of their names: sorted as objects, they went in
# the order of their addresses in memory, which differs from run to run, and
# the database's free lists, the ids of the repair's new cells and every
# stage after this one with them (make-signoff-03 and -04: the slices' tree
# stage mirrored 7,780 and 7,781 cells).
foreach net [lmap name [lsort -unique [lmap net $dropped_nets {$net getName}]] {$block findNet $name}] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $total flops in $chain_count chains, $removed tie cells removed"

# The functional case analysis makes scan_en a constant, which repair_design
# passes over, so it is lifted for the repair of the new chain wires.
global_connect
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

write_db $out/5_1_stitch.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
