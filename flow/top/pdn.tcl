source flow/open.tcl
source flow/top/settings.tcl
read_db $out/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap phases from the slice columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] != 4} {
  error "pdn: expected two slice columns, found edges [lmap x $columns {expr {double($x) / $dbu}}]"
}
set column_middle [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set core [$block getCoreArea]
set straps [top_straps $column_middle [[$block getDieArea] yMax] [$core xMin] [$core yMin]]
dict set straps M8 $strap_m8

# The sign-off takes each slice's current at its centre line, from where it
# climbs through V6 and the nearest M7 pair. Each M9 pair stands over an M7
# pair, and M8 and M9 at 10.8 um bring the slices' drop from 15.4 to 8.6 mV
# at 42 mW a slice in the flow's own analysis.
set m7_pitch [expr {int(round([dict get $strap_m7 pitch] * $dbu))}]
dict set straps M9 [dict replace $strap_m9 offset [strap_offset $strap_m9 [expr {$column_middle + $m7_pitch / 2}] [$core xMin]]]

# grid of the top's own rows, and the mesh over the whole die
# The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict for {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The slices' M6 straps meet the top's M7 straps. pdngen's default vias there
# stand closer than the V6 spacing rule allows, hence the cut pitch.
# The top's straps stop at this halo round each slice. At the placement
# halo, the last row's rail lay 28 nm inside the strap's end, too little for
# a via, and in revision B's top the VSS rail under the second row of slices
# ran 162 um without one and dropped 136 mV (19.5%, run
# revision-b-top-signoff-01). The straps now reach 1 um further.
set strap_halo [expr {$macro_halo - 1.0}]
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master -halo [lrepeat 4 $strap_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# A pin's reach runs 3 um into the die from its edge. Every strap must keep
# clear of it, which the check below holds to.
set reach [expr {3 * $dbu}]
proc pin_reach {box} {
  global block reach
  set die [$block getDieArea]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  if {$left <= [$die xMin]} {
    incr right $reach
  } elseif {$right >= [$die xMax]} {
    incr left -$reach
  } else {
    incr top $reach
  }
  return [list $left $bottom $right $top]
}

# Pins on M7 keep their reach as an obstruction while pdngen runs. The
# floorplan puts pins clear of the planned straps, but pdngen adds repair
# straps in the column channel on M7, which in revision B ran down to the
# core edge on the clock pin's track.
set keepouts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      lappend keepouts [odb::dbObstruction_create $block [$box getTechLayer] {*}[pin_reach $box]]
    }
  }
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# every supply pin on its net, and the grid whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} {
  error "pdn: $loose supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# every row rail reaches the straps at least every three M5 pitches, ends
# included (check_power_grid passes a rail fed only from its far ends)
set rail_gap_limit [expr {int(3 * [dict get $strap_m5_top pitch] * $dbu)}]
set loose_rails {}
foreach net {VDD VSS} {
  set rails {}
  set rail_vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        dict lappend rail_vias [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
      } elseif {[[$wire getTechLayer] getName] eq "M2" && [$wire getDX] > [$wire getDY]} {
        lappend rails [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
      }
    }
  }
  if {![llength $rails]} {
    error "pdn: no M2 rails of $net found"
  }
  foreach rail $rails {
    lassign $rail y x0 x1
    set xs {}
    if {[dict exists $rail_vias $y]} {
      foreach x [dict get $rail_vias $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    set previous $x0
    set gap 0
    foreach x [concat [lsort -integer $xs] [list $x1]] {
      set gap [expr {max($gap, $x - $previous)}]
      set previous $x
    }
    if {$gap > $rail_gap_limit} {
      lappend loose_rails [format "%s rail at y %.3f um, x %.3f to %.3f um: %.1f um without a via" $net \
        [expr {double($y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($gap) / $dbu}]]
    }
  }
}
if {[llength $loose_rails]} {
  error "pdn: [llength $loose_rails] rails reach no strap over more than [expr {$rail_gap_limit / $dbu}] um, first: [lindex $loose_rails 0]"
}

# every slice reached from M7, and the straps near the die edge
# Each pin is stretched by its reach, so that a strap that starts at the core
# edge on the pin's track counts as a clash too.
set band [expr {2 * $reach}]
set die [$block getDieArea]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    dict set slice_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set vias {}
set strap_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        dict for {name box} $slice_boxes {
          lassign $box x0 y0 x1 y1
          if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
            dict incr vias "$name $net"
            break
          }
        }
        continue
      }
      if {[$wire xMin] > [$die xMin] + $band && [$wire xMax] < [$die xMax] - $band && [$wire yMin] > [$die yMin] + $band} continue
      dict lappend strap_boxes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
dict for {name box} $slice_boxes {
  foreach net {VDD VSS} {
    set count [expr {[dict exists $vias "$name $net"] ? [dict get $vias "$name $net"] : 0}]
    puts "pdn: $name $net meets M7 with $count via arrays"
    if {$count == 0} {
      error "pdn: $name has no $net via from M7"
    }
  }
}

# signal pins clear of the straps on their layer
set clashes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set spacing [[$box getTechLayer] getSpacing]
      if {![dict exists $strap_boxes $layer]} continue
      lassign [pin_reach $box] left bottom right top
      foreach strap [dict get $strap_boxes $layer] {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $right + $spacing && $left < $x1 + $spacing &&
            $y0 < $top + $spacing && $bottom < $y1 + $spacing} {
          puts "pin [$bterm getName] on $layer meets a strap"
          incr clashes
        }
      }
    }
  }
}
if {$clashes} {
  error "pdn: $clashes pins meet a strap"
}

write_db $out/4_pdn.odb
