source flow/open.tcl
source flow/top/settings.tcl
read_libraries
read_liberty [slice_liberty slow]
read_db $out/5_place.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set band_height 4.05

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# clock domain of a flop, traced back through buffers and clock gates to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} break
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: clock of [$inst getName] not traced to a port"
}

# scan flops by domain
set domains {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
      error "scan: [$inst getName] is clocked from $port"
    }
    lassign [center $inst] x y
    dict lappend domains $port [list $inst $x $y]
  }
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
dict for {port flops} $domains {
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
      puts "scan: [[lindex $flop 0] getName]/SE is not on scan_en"
      incr loose
    }
  }
}
if {$loose} {
  error "scan: $loose flops without scan_en on SE"
}

# A chain runs in horizontal bands from the south, alternating direction.
proc band_order {members} {
  global dbu band_height
  set band [expr {int(round($band_height * $dbu))}]
  set bottom [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {([lindex $member 2] - $bottom) / $band}] $member
  }
  set westward 0
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {$westward} {
      set row [lreverse $row]
    }
    set westward [expr {!$westward}]
    lappend order {*}[lmap member $row {lindex $member 0}]
  }
  return $order
}

# The second stage of a synchronizer is the flop whose D its first stage
# drives, directly or through one inverter.
proc next_stage {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $load
    } elseif {[string match INV* $master]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D" &&
            [string match SDFH* [[[$next getInst] getMaster] getName]]} {
          lappend loads [$next getInst]
        }
      }
    }
  }
  if {[llength $loads] != 1} {
    error "scan: [$inst getName] drives [llength $loads] flops, not one second stage"
  }
  return [lindex $loads 0]
}

# A synchronizer's first stage may feed only its second stage, so in every
# chain it stands right before that stage and no chain ends on it.
proc keep_synchronizers {order} {
  set first {}
  set rest {}
  foreach inst $order {
    if {[string match *first_stage* [$inst getName]]} {
      dict set first [[next_stage $inst] getName] $inst
    } else {
      lappend rest $inst
    }
  }
  set result {}
  foreach inst $rest {
    if {[dict exists $first [$inst getName]]} {
      lappend result [dict get $first [$inst getName]]
      dict unset first [$inst getName]
    }
    lappend result $inst
  }
  if {[dict size $first]} {
    error "scan: second stage of [dict values $first] is not in the same chain"
  }
  return $result
}

# Chains 32 to 38 take the core domain, west and east halves in proportion
# to their flops and each half cut into pieces of equal count from the south.
# Chain 39 takes the register domain.
set first_chain 32
set core_chains 7
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west {}
set east {}
foreach flop [dict get $domains core_clk] {
  if {[lindex $flop 1] < $middle} {
    lappend west $flop
  } else {
    lappend east $flop
  }
}
# Scan ports are timed in func mode too, and the pins sit at the south end of
# the east strip, so each core chain starts and ends on a flop next to the
# pins and its long hops run between flops, with a whole cycle.
set pin_x 0
set pin_y 0
for {set chain $first_chain} {$chain < $first_chain + $core_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  incr pin_x [expr {[$box xMin] / $core_chains}]
  incr pin_y [expr {[$box yMin] / $core_chains}]
}
set nearest {}
foreach flop [concat $west $east] {
  lassign $flop inst x y
  if {[string match *sync* [$inst getName]] || [string match *reset* [$inst getName]]} continue
  lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop]
}
set anchors [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {2 * $core_chains - 1}]] {lindex $entry 1}]
set anchor_names [lmap anchor $anchors {[lindex $anchor 0] getName}]
foreach half {west east} {
  set kept {}
  foreach flop [set $half] {
    if {[[lindex $flop 0] getName] ni $anchor_names} {
      lappend kept $flop
    }
  }
  set $half $kept
}
set core_total [expr {[llength $west] + [llength $east]}]
set west_chains [expr {int(round(double($core_chains) * [llength $west] / $core_total))}]
set chains [dict create]
set chain $first_chain
foreach half [list $west $east] count [list $west_chains [expr {$core_chains - $west_chains}]] {
  set sorted [lsort -integer -index 2 $half]
  for {set piece 0} {$piece < $count} {incr piece} {
    set from [expr {$piece * [llength $sorted] / $count}]
    set to [expr {($piece + 1) * [llength $sorted] / $count - 1}]
    set head [lindex $anchors [expr {2 * ($chain - $first_chain)}] 0]
    set tail [lindex $anchors [expr {2 * ($chain - $first_chain) + 1}] 0]
    dict set chains $chain [concat [list $head] [band_order [lrange $sorted $from $to]] [list $tail]]
    incr chain
  }
}
dict set chains $chain [band_order [dict get $domains reg_clk]]

# Synchronizer stages are kept together, which needs both in one chain.
dict for {chain order} $chains {
  dict set chains $chain [keep_synchronizers $order]
}

# Revision B's top takes revision A's chains, each flop in its place in A's
# order (see flow/top.mk and flow/chain_order.tcl). Stitched by its own
# placement, it gave 6,481 registers another scan input than revision A's
# top, which the frozen check's logic kind failed (revision-b-top-signoff-01).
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
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    error "scan: scan_in\[$chain\] already drives [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_input_$chain]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_input_${chain}_net]
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$core yMin]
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
  set driver [driver_of $port_net]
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
  if {$loads == 0 && ![llength [$net getBTerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: [llength [dict get $domains core_clk]] core and [llength [dict get $domains reg_clk]] register flops in [dict size $chains] chains, $removed tie cells removed"

# The functional case analysis makes scan_en a constant, which repair_design
# passes over, so it is lifted for the repair of the new chain wires.
global_connect
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $top_max_wire_length
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

write_db $out/5_1_stitch.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
