source flow/open.tcl
read_libraries
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$out/5_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}

proc result {name passed detail} {
  global results
  lappend results $passed
  puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

puts "floorplan check of $database"

# utilization
# The basis is the one of the floorplan: every cell, tap and memory at its
# LEF outline as placed, over the core area. The target is 52% at RTL freeze,
# and placement buffers may add half a point.
set utilization_limit 52.5
set areas {cells 0.0 taps 0.0 memories 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind memories
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [tcl::mathop::+ {*}[dict values $areas]]
set percent [expr {100 * $used / $core_area}]
result utilization [expr {$percent <= $utilization_limit}] [format \
  "%.2f%% (limit %.1f%%) of the core's %.1f um2, basis cells %.1f + taps %.1f + memories %.1f um2 as placed" \
  $percent $utilization_limit $core_area {*}[dict values $areas]]
result "floorplan setting" [expr {$utilization <= 0.52}] \
  [format "the floorplan sizes the core for %.1f%% (target 52%%)" [expr {100 * $utilization}]]

# memories
set srams {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_sram_(\d+)} [$inst getName] -> contributor]} {
    dict set srams $contributor $inst
  } else {
    lappend others [$inst getName]
  }
}
set found [lsort -integer [dict keys $srams]]
result memories [expr {$found eq {0 1 2 3 4 5 6 7} && ![llength $others]}] \
  "u_sram_ of contributors [join $found {, }], other macros [expr {[llength $others] ? [join $others {, }] : {none}}]"

set outside {}
dict for {contributor inst} $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside c$contributor
  }
}
result "memories inside the core" [expr {![llength $outside]}] \
  "[expr {8 - [llength $outside]}] of 8 inside[expr {[llength $outside] ? ", outside: [join $outside {, }]" : ""}]"

# halo
set halo [expr {int(round($macro_halo * $dbu))}]
set keepouts {}
dict for {contributor inst} $srams {
  set box [$inst getBBox]
  lappend keepouts [list c$contributor [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set box [$cell getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      lappend intruders "[$cell getName] at $name"
    }
  }
}
result "memory halo" [expr {![llength $intruders]}] \
  "[llength $intruders] standard cells within $macro_halo um of a memory[expr {[llength $intruders] ? ", such as [join [lrange $intruders 0 4] {, }]" : ""}]"

# memory pairs
# A pair is c2k and c2k+1. One memory of each is mirrored (MY or MX) and the
# other is not (R0 or R180), so that their pin edges face across the
# pair's channel. The side of the pins is taken from the placed pin shapes.
proc pin_side {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend low [$box xMin]
    lappend high [$box xMax]
  }
  set box [$inst getBBox]
  set span [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}]
  if {$span > [$box getDX] / 4} {
    return none
  }
  expr {[tcl::mathfunc::min {*}$low] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$high] ? "west" : "east"}
}

set orientation_faults {}
set facing_faults {}
set flush_faults {}
set corners {}
foreach pair {0 1 2 3} {
  set even [dict get $srams [expr {2 * $pair}]]
  set odd [dict get $srams [expr {2 * $pair + 1}]]
  set name "c[expr {2 * $pair}]/c[expr {2 * $pair + 1}]"
  set mirrored 0
  set rotated 0
  foreach inst [list $even $odd] {
    if {[$inst getOrient] in {MY MX}} {
      incr mirrored
    } elseif {[$inst getOrient] in {R0 R180}} {
      incr rotated
    }
  }
  if {$mirrored != 1 || $rotated != 1} {
    lappend orientation_faults "$name [$even getOrient] and [$odd getOrient]"
  }

  lassign [lsort -integer -index 0 [list [list [[$even getBBox] xMin] $even] [list [[$odd getBBox] xMin] $odd]]] west east
  set west [lindex $west 1]
  set east [lindex $east 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  puts [format "      pair %s: %s %s at %s %s, %s %s at %s %s" $name \
    [$west getName] [$west getOrient] [um [$west_box xMin]] [um [$west_box yMin]] \
    [$east getName] [$east getOrient] [um [$east_box xMin]] [um [$east_box yMin]]]
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west" ||
      [$west_box xMax] >= [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
    lappend facing_faults "$name pins on the [pin_side $west] and [pin_side $east] sides"
  }

  # flush with the core in one corner
  set horizontal [expr {[$west_box xMin] == [$core xMin] ? "west" : [$east_box xMax] == [$core xMax] ? "east" : ""}]
  set vertical [expr {[$west_box yMax] == [$core yMax] && [$east_box yMax] == [$core yMax] ? "north" :
    [$west_box yMin] == [$core yMin] && [$east_box yMin] == [$core yMin] ? "south" : ""}]
  if {$horizontal eq "" || $vertical eq ""} {
    lappend flush_faults "$name off the corners"
  } else {
    lappend corners $vertical-$horizontal
  }
}
result "memory orientation" [expr {![llength $orientation_faults]}] \
  "[expr {4 - [llength $orientation_faults]}] of 4 pairs have one mirrored and one unmirrored memory[expr {[llength $orientation_faults] ? ", not: [join $orientation_faults {, }]" : ""}]"
result "memory pin edges" [expr {![llength $facing_faults]}] \
  "[expr {4 - [llength $facing_faults]}] of 4 pairs face their pin edges across the channel[expr {[llength $facing_faults] ? ", not: [join $facing_faults {, }]" : ""}]"
if {[llength [lsort -unique $corners]] != [llength $corners]} {
  lappend flush_faults "corners shared"
}
result "memories flush" [expr {![llength $flush_faults] && [llength $corners] == 4}] \
  "pairs flush with the core in the [join $corners {, }] corners[expr {[llength $flush_faults] ? ", [join $flush_faults {, }]" : ""}]"

# pin sides
set sides {
  west {in_* rd_* cfg_* rst_n}
  east {res_*}
  south {core_clk slice_id* scan_*}
}
set placed {west {} east {} south {} north {}}
set wrong {west {} east {} south {} north {}}
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1 || $wanted eq ""} {
    lappend loose "$name ([expr {[llength $edges] ? [join $edges /] : {off the edges}}])"
    continue
  }
  dict lappend placed $edges $name
  if {$edges ne $wanted} {
    dict lappend wrong $wanted "$name on $edges"
  }
}
result "pins with a side" [expr {![llength $loose]}] \
  "[llength $loose] pins off the edges, on a corner or of no group[expr {[llength $loose] ? ", such as [join [lrange $loose 0 4] {, }]" : ""}]"
dict for {side patterns} $sides {
  set faults [dict get $wrong $side]
  result "pins $side" [expr {![llength $faults]}] \
    "[join $patterns { }] on the $side edge, [llength [dict get $placed $side]] pins there[expr {[llength $faults] ? ", misplaced: [join [lrange $faults 0 4] {, }]" : ""}]"
}
set north [dict get $placed north]
result "pins north" [expr {![llength $north]}] \
  "[llength $north] pins on the north edge[expr {[llength $north] ? ", such as [join [lrange $north 0 4] {, }]" : ""}]"

# scan flip-flops
set flops 0
set plain {}
foreach register [all_registers -edge_triggered] {
  set master [[ord::get_db] findMaster [get_property $register ref_name]]
  if {$master ne "NULL" && [$master isBlock]} continue
  incr flops
  if {![string match SDFH* [get_property $register ref_name]]} {
    lappend plain "[get_full_name $register] ([get_property $register ref_name])"
  }
}
result "scan flip-flops" [expr {$flops && ![llength $plain]}] \
  "[expr {$flops - [llength $plain]}] of $flops flip-flops are SDFH[expr {[llength $plain] ? ", not: [join [lrange $plain 0 4] {, }]" : ""}]"
set latches [llength [all_registers -level_sensitive]]
result "no latches" [expr {!$latches}] "$latches latches outside the clock gates"

# Until the chains are stitched, SE of every scan flop must reach scan_en
# through the buffer tree that placement built.
proc reaches_scan_enable {net} {
  global scan_enable_nets
  if {[dict exists $scan_enable_nets $net]} {
    return [dict get $scan_enable_nets $net]
  }
  dict set scan_enable_nets $net 0
  set reached 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en" && [$bterm getIoType] eq "INPUT"} {
      set reached 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set reached [reaches_scan_enable [$input getNet]]
    }
  }
  dict set scan_enable_nets $net $reached
  return $reached
}
set scan_enable_nets {}
set scan_flops 0
set unreached {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![reaches_scan_enable $net]} {
    lappend unreached [$inst getName]
  }
}
result "scan enable" [expr {$scan_flops && ![llength $unreached]}] \
  "[expr {$scan_flops - [llength $unreached]}] of $scan_flops scan flip-flops take SE from scan_en through buffers"

# scan ports
set scan_ports {INPUT {} OUTPUT {}}
foreach bterm [$block getBTerms] {
  foreach {pattern direction} {scan_in* INPUT scan_out* OUTPUT} {
    if {[string match $pattern [$bterm getName]]} {
      dict lappend scan_ports $direction "[$bterm getName]:[$bterm getIoType]"
    }
  }
}
set scan_in [dict get $scan_ports INPUT]
set scan_out [dict get $scan_ports OUTPUT]
set directions_right [expr {[lsearch -not -glob $scan_in *:INPUT] < 0 && [lsearch -not -glob $scan_out *:OUTPUT] < 0}]
result "scan ports" [expr {[llength $scan_in] == 4 && [llength $scan_out] == 4 && $directions_right}] \
  "[llength $scan_in] scan inputs and [llength $scan_out] scan outputs (four chains each way)"

# routing layers
set top_layer M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
proc upper {range} {
  global tech
  [$tech findLayer [lindex [split $range -] end]] getRoutingLevel
}
result "signal layers" [expr {[upper $signal_layers] == $top_level && [upper $clock_layers] <= $top_level}] \
  "the flow routes signals on $signal_layers and clocks on $clock_layers, top layer $top_layer"
set stored [$block getMaxRoutingLayer]
result "routing layer in the database" [expr {$stored == $top_level}] \
  "the placed database routes up to routing level $stored, $top_layer is $top_level"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
set high [lsort -unique $high]
result "layers of pins and straps" [expr {![llength $high]}] \
  "[llength $high] pins or supply wires above $top_layer[expr {[llength $high] ? ", such as [join [lrange $high 0 4] {, }]" : ""}]"

set failed [llength [lsearch -all $results 0]]
puts "floorplan: [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
