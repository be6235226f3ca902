source flow/open.tcl
source flow/revision.tcl
read_libraries
read_physical
read_verilog [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : $out}]/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area basis: standard cells as placed, with each flop at its scan twin's size, and the memories
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    if {![regexp {u_sram_(\d+)} [$inst getName] -> contributor]} {
      error "memory [$inst getName] has no contributor number"
    }
    dict set srams $contributor $inst
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  error "expected memories u_sram_0 to u_sram_7, found [lsort [dict keys $srams]]"
}

# The core height steps by a whole number of rows and of M4 tracks (2.16 um),
# so that memories flush with the north edge keep their pins on track.
foreach lib [$db getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set height_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set height [expr {int(round(sqrt($core_area * $aspect) * $dbu / $height_step)) * $height_step}]
set width [expr {int(ceil($core_area * $dbu * $dbu / $height / $site_width)) * $site_width}]
if {$revision eq "B"} {
  set height [expr {$height - $slice_shrink_steps * $height_step}]
  puts [format "outline: revision B, the core %d height steps (%.3f um) lower at the same width" \
    $slice_shrink_steps [expr {double($slice_shrink_steps * $height_step) / $dbu}]]
}
set core_um2 [expr {double($width) * $height / $dbu / $dbu}]
puts [format "outline: standard cells %.1f um2 (scan flops at SDFH size) + memories %.1f um2 at %.0f%% over the core" \
  $cell_area $sram_area [expr {100 * $utilization}]]
puts [format "outline: %.3f x %.3f um = %.1f um2, utilization %.2f%% before taps" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $core_um2 \
  [expr {100 * ($cell_area + $sram_area) / $core_um2}]]

lassign $core_margin margin_x margin_y
set margin_x [expr {int(round($margin_x * $dbu))}]
set margin_y [expr {int(round($margin_y * $dbu))}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "outline: die %.3f x %.3f um" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
initialize_floorplan -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
  [expr {double($margin_x + $width) / $dbu}] [expr {double($margin_y + $height) / $dbu}]] -site $site
source $platform/openRoad/make_tracks.tcl

# memories
# Pairs c0-c1, c2-c3, c4-c5 and c6-c7 take the corners NW, SW, NE and SE. The
# even memory of a pair is mirrored (MY) so that both face their pins into the
# channel between them. Memories that do not touch the west or east edge sit
# on the site grid.
set sram_width [[[dict get $srams 0] getMaster] getWidth]
set sram_height [[[dict get $srams 0] getMaster] getHeight]
set channel [expr {int(round($pair_channel * $dbu / $site_width)) * $site_width}]
set pair_x {0 0 1 1}
set pair_y {1 0 1 0}
dict for {contributor inst} $srams {
  set pair [expr {$contributor / 2}]
  set odd [expr {$contributor % 2}]
  if {[lindex $pair_x $pair] == 0} {
    set x [expr {$odd ? $sram_width + $channel : 0}]
  } else {
    set x [expr {$odd ? $width - $sram_width : $width - $sram_width - $channel - $sram_width}]
  }
  if {$x != 0 && $x != $width - $sram_width} {
    set x [expr {int(round(double($x) / $site_width)) * $site_width}]
  }
  set x [expr {$margin_x + $x}]
  set y [expr {$margin_y + ([lindex $pair_y $pair] ? $height - $sram_height : 0)}]
  set orientation [expr {$odd ? "R0" : "MY"}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "memory %s c%d at %.3f %.3f %s" [$inst getName] $contributor \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
}

# taps, with rows cut round the memories
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# tie cells, one a load, left for global placement to place
repair_tie_fanout -separation 0 [join $tie_low /]
repair_tie_fanout -separation 0 [join $tie_high /]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    $inst setPlacementStatus NONE
  }
}

# pins
# West and east pins go on the horizontal layers M4 and M6, south pins on the
# vertical M5. M4 is free only where no memory touches the edge, and every
# layer keeps its pins off the tracks of its power straps. Note that pdngen
# puts the first centre line of a strap pair at the offset.
proc strap_free {coordinate strap clearance} {
  global dbu
  set offset [expr {([dict get $strap offset] - [dict get $strap width] / 2) * $dbu}]
  set pitch [expr {[dict get $strap pitch] * $dbu}]
  set span [expr {(2 * [dict get $strap width] + [dict get $strap spacing]) * $dbu}]
  set phase [expr {$coordinate - $offset + $clearance}]
  set phase [expr {$phase - floor($phase / $pitch) * $pitch}]
  return [expr {$phase >= $span + 2 * $clearance}]
}

# A pin whose centre lies nearer a crossing edge than its own edge counts as
# a pin of that crossing edge: keep slots a pin length and a pitch off the
# corners (revision B's lower die put in_valid[0] 160 nm under its top edge).
proc edge_slots {layer low high {strap {}}} {
  global block tech margin_x margin_y dbu pin_length die_width die_height
  set layer_object [$tech findLayer $layer]
  set grid [$block findTrackGrid $layer_object]
  set clearance [$layer_object getPitch]
  if {[$layer_object getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set origin $margin_y
    set extent $die_height
  } else {
    set tracks [$grid getGridX]
    set origin $margin_x
    set extent $die_width
  }
  set corner [expr {round($pin_length * $dbu) + $clearance}]
  set slots {}
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    if {$track < $corner || $track > $extent - $corner} continue
    if {$strap ne {} && ![strap_free [expr {$track - $origin}] $strap $clearance]} continue
    lappend slots [list $track $layer]
  }
  return $slots
}

proc place_edge {edge pins slots} {
  global dbu die_width pin_length
  set slots [lsort -integer -index 0 $slots]
  if {[llength $slots] < [llength $pins]} {
    error "$edge edge: [llength $pins] pins for [llength $slots] slots"
  }
  set step [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] track layer
    set along [expr {double($track) / $dbu}]
    set wire [[[ord::get_db_tech] findLayer $layer] getWidth]
    set thickness [expr {double($wire) / $dbu}]
    switch $edge {
      west {
        set location [list [expr {$pin_length / 2}] $along]
        set size [list $pin_length $thickness]
      }
      east {
        set location [list [expr {double($die_width) / $dbu - $pin_length / 2}] $along]
        set size [list $pin_length $thickness]
      }
      south {
        set location [list $along [expr {$pin_length / 2}]]
        set size [list $thickness $pin_length]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc contributor_pins {contributor} {
  set pins [list "in_valid\[$contributor\]"]
  for {set bit [expr {9 * $contributor + 8}]} {$bit >= 9 * $contributor} {incr bit -1} {
    lappend pins "in_pos\[$bit\]"
  }
  for {set bit [expr {32 * $contributor + 31}]} {$bit >= 32 * $contributor} {incr bit -1} {
    lappend pins "in_data\[$bit\]"
  }
  return $pins
}

# West pins run north to south: the north pairs' lanes, the read and job
# controls in the middle, then the south pairs' lanes, each pair's west
# memory outermost.
set control [concat rd_valid [bus rd_chunk 20] [bus rd_word 6] [bus cfg_mask 7] cfg_format [bus cfg_key 63] rst_n]
set west {}
foreach contributor {2 3 6 7} {
  set west [concat $west [contributor_pins $contributor]]
}
set west [concat $west $control]
foreach contributor {5 4 1 0} {
  set west [concat $west [lreverse [contributor_pins $contributor]]]
}
set clear [expr {int($macro_halo * $dbu / 4)}]
set band_low [expr {$margin_y + $sram_height + $clear}]
set band_high [expr {$margin_y + $height - $sram_height - $clear}]
set west_slots [concat [edge_slots M6 0 $die_height $strap_m6] [edge_slots M4 $band_low $band_high]]
place_edge west $west $west_slots

# East pins sit between the east pairs, as close to the rounding as the edge allows.
set east [concat [bus res_data 15] res_valid]
set middle [expr {$die_height / 2}]
set reach [expr {int(8.0 * $dbu)}]
set east_slots [concat [edge_slots M6 [expr {$middle - $reach}] [expr {$middle + $reach}] $strap_m6] \
  [edge_slots M4 [expr {$middle - $reach}] [expr {$middle + $reach}]]]
place_edge east $east $east_slots

# South pins flank the clock, which sits in the middle between the south pairs.
set center [expr {$die_width / 2}]
set near [expr {int(1.5 * $dbu)}]
set gap [expr {int(2.0 * $dbu)}]
set reach [expr {int(7.0 * $dbu)}]
place_edge south core_clk [edge_slots M5 [expr {$center - $near}] [expr {$center + $near}] $strap_m5]
place_edge south [concat [bus slice_id 2] scan_en [bus scan_in 3]] \
  [edge_slots M5 [expr {$center - $reach}] [expr {$center - $gap}] $strap_m5]
place_edge south [lreverse [bus scan_out 3]] \
  [edge_slots M5 [expr {$center + $gap}] [expr {$center + $reach}] $strap_m5]

set placed 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] placed"
}

write_db $out/2_floorplan.odb
