source flow/open.tcl
read_db $out/3_scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with its M6 straps as the pins that the top meets from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' rails are M4 stripes, which the core M5 straps cross.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

# every supply pin on its net, and the grid whole
set block [ord::get_db_block]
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

# signal pins on tracks that the straps of their layer leave free
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict lappend straps [$layer getName] [list [$wire yMin] [$wire yMax]]
      } else {
        dict lappend straps [$layer getName] [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set clashes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![dict exists $straps [$layer getName]]} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set low [$box xMin]
        set high [$box xMax]
      }
      set spacing [$layer getSpacing]
      foreach strap [lsort -unique [dict get $straps [$layer getName]]] {
        lassign $strap strap_low strap_high
        if {$strap_low < $high + $spacing && $low < $strap_high + $spacing} {
          puts "pin [$bterm getName] on [$layer getName] shares a track with a strap"
          incr clashes
          break
        }
      }
    }
  }
}
if {$clashes} {
  error "pdn: $clashes pins share a track with a strap"
}

write_db $out/4_pdn.odb
