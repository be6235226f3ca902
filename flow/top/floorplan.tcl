source flow/open.tcl
source flow/top/settings.tcl
source flow/revision.tcl
read_libraries
read_liberty [slice_liberty slow]
read_physical
read_lef $slice_lef
read_verilog $::env(SYNTH_DIR)/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}

# slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
    error "slice instance [$inst getName] has no index"
  }
  dict set slices $index $inst
}
set expected {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend expected $index
}
if {[lsort -integer [dict keys $slices]] ne $expected} {
  error "expected slices u_slice_0 to u_slice_[expr {$slice_count - 1}], found [lsort -integer [dict keys $slices]]"
}
set slice_object [$db findMaster $slice_master]
set slice_width [$slice_object getWidth]
set slice_height [$slice_object getHeight]

# grid steps
# Slice heights step by the slice floorplan's 2.16 um. Slices sit on the
# M4/M6 track grid in y and the M3/M5 grid in x, so that their pins lie on
# the top's tracks.
foreach lib [$db getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set pitch {}
foreach layer {M3 M4 M5 M6 M7} {
  dict set pitch $layer [[$tech findLayer $layer] getPitch]
}
set height_step [lcm $row_height [dict get $pitch M4]]
set y_step [lcm [dict get $pitch M4] [dict get $pitch M6]]
set x_step [lcm [dict get $pitch M3] [dict get $pitch M5]]
set width_step [lcm $x_step $site_width]

# heights of both revisions
# H = 4h + 4c + s. Revision B cuts 6% of H at the south and lowers each slice
# by the shrink, so H = (4 h_B + 4c + s_B) / 0.94 and revision A's south strip
# carries the spare height that B removes. The abstract read is that of this
# revision's slice.
set rows [expr {$slice_count / 2}]
set channel [expr {int(round($channel_width * $dbu))}]
set column_channel [expr {int(round($column_channel_width * $dbu))}]
set shrink [expr {$slice_shrink_steps * $height_step}]
if {$revision eq "A"} {
  set height_a $slice_height
  set height_b [expr {$slice_height - $shrink}]
} else {
  set height_a [expr {$slice_height + $shrink}]
  set height_b $slice_height
}
set south_b [expr {int(round($south_strip_b * $dbu))}]
set die_height [expr {($rows * ($height_b + $channel) + $south_b) / (1.0 - $revision_cut)}]
set die_height [expr {int(ceil($die_height / $height_step)) * $height_step}]
set cut [expr {int(round($revision_cut * $die_height))}]
set south_a [expr {$die_height - $rows * ($height_a + $channel)}]
set south_b [expr {$die_height - $cut - $rows * ($height_b + $channel)}]
set spare [expr {$south_a - $south_b}]

# width from the aspect ratio
# The spine and the east strip share what the slices and the column channel
# leave, in proportion to the area of the logic that each holds.
set areas {spine 0.0 east 0.0 south 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  switch -glob [$inst getName] {
    u_ingress.* - u_tracker.* {set region spine}
    u_egress.* {set region east}
    default {set region south}
  }
  dict set areas $region [expr {[dict get $areas $region] + $area}]
}
set die_width [expr {int(round($die_height / $outline_aspect))}]
set sides [expr {$die_width - 2 * $slice_width - $column_channel}]
set spine_share [expr {[dict get $areas spine] / ([dict get $areas spine] + [dict get $areas east])}]
set spine [snap [expr {$sides * $spine_share}] $width_step]
set east [snap [expr {$sides - $spine}] $width_step]
set column_channel [snap $column_channel $x_step]
set die_width [expr {$spine + 2 * $slice_width + $column_channel + $east}]
# Revision B widens its column channel to the plan's 12 um out of its east
# strip, so that the die, the spine and the west column stay those of
# revision A. Its slices carry the same lane pins on a 4% shorter west edge
# and its south strip is 15 um lower; with the slice inputs held to 120 ps,
# its global route overflowed by 374 at the mouths of the column channel
# (top-route-06), where about 480 nets ran up the channel against about 500
# tracks.
set column_channel_width_b 12.0
if {$revision eq "B"} {
  set widen [expr {int(floor($column_channel_width_b * $dbu / $x_step)) * $x_step - $column_channel}]
  set column_channel [expr {$column_channel + $widen}]
  set east [expr {$east - $widen}]
}

# slice origins of a revision, north row first
proc slice_origins {height} {
  global rows die_height channel spine slice_width column_channel x_step y_step
  set origins {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [snap [expr {$die_height - ($row + 1) * ($channel + $height)}] $y_step]
    foreach column {0 1} {
      set x [snap [expr {$spine + $column * ($slice_width + $column_channel)}] $x_step]
      lappend origins [list $x $y]
    }
  }
  return $origins
}
set origins_a [slice_origins $height_a]
set origins_b [slice_origins $height_b]

puts "outline: slice $slice_master [um $slice_width] x [um $height_a] um, revision B slice [um $slice_width] x [um $height_b] um"
puts "outline: channel [um $channel] um, column channel [um $column_channel] um, spine [um $spine] um, east strip [um $east] um"
puts [format "outline: logic area spine %.0f, east %.0f, south %.0f um2 (flops at scan size)" \
  [dict get $areas spine] [dict get $areas east] [dict get $areas south]]
foreach name {A B} height [list $height_a $height_b] origins [list $origins_a $origins_b] \
  bottom [list 0 $cut] south [list $south_a $south_b] {
  puts [format "outline %s: die %s x %s um from y = %s, aspect %.3f, south strip %s um" $name \
    [um $die_width] [um [expr {$die_height - $bottom}]] [um $bottom] \
    [expr {double($die_height - $bottom) / $die_width}] [um $south]]
  for {set row 0} {$row < $rows} {incr row} {
    lassign [lindex $origins [expr {2 * $row}]] x y
    set north [expr {$row == 0 ? $die_height : [lindex $origins [expr {2 * $row - 2}] 1]}]
    puts [format "outline %s: row %d at y = %s to %s, channel north of it %s um" $name $row \
      [um $y] [um [expr {$y + $height}]] [um [expr {$north - $y - $height}]]]
  }
}
puts "outline: revision B cut [um $cut] um ([format %.3f [expr {100.0 * $cut / $die_height}]]% of [um $die_height]), slices lose [um [expr {$rows * $shrink}]] um, spare in the south strip [um $spare] um"

# revision B's slice utilization, on the placed slice's basis
proc placed_slice {folder} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $folder/5_place.odb
  set slice_block [[$slice_db getChip] getBlock]
  set used 0.0
  foreach inst [$slice_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$slice_block getCoreArea]
  set placed [dict create used $used die_height [[$slice_block getDieArea] dy] \
    core_width [$core dx] core_height [$core dy]]
  odb::dbDatabase_destroy $slice_db
  return $placed
}
set placed_a [placed_slice $::env(SLICE_DIR)]
set core_width [dict get $placed_a core_width]
foreach name {A B} lowered [list 0 $shrink] {
  set core_height [expr {[dict get $placed_a core_height] - $lowered}]
  set slice_use($name) [expr {[dict get $placed_a used] / (double($core_width) * $core_height)}]
  puts [format "outline %s: slice utilization %.2f%% (cells, taps and memories as placed over a core of %s x %s um)" \
    $name [expr {100 * $slice_use($name)}] [um $core_width] [um $core_height]]
}
if {$slice_use(B) > $slice_utilization_limit} {
  error "outline: revision B's slices would be at [format %.2f [expr {100 * $slice_use(B)}]]%"
}
if {[dict get $placed_a die_height] != $height_a} {
  error "revision $revision needs a slice [um [expr {$revision eq "A" ? $height_a : $height_b}]] um high\
    (revision A's placed slice is [um [dict get $placed_a die_height]] um), and $slice_lef is [um $slice_height] um"
}

# Revision B's own placed slice keeps A's core width, lies the shrink lower
# and must itself meet the limit.
if {$revision eq "B"} {
  set placed_b [placed_slice $::env(SLICE_B_DIR)]
  set core_height [dict get $placed_b core_height]
  set slice_use(placed) [expr {[dict get $placed_b used] / (double([dict get $placed_b core_width]) * $core_height)}]
  puts [format "outline B: slice utilization %.2f%% in revision B's placed slice (cells, taps and memories as placed over a core of %s x %s um)" \
    [expr {100 * $slice_use(placed)}] [um [dict get $placed_b core_width]] [um $core_height]]
  if {[dict get $placed_b core_width] != $core_width || $core_height != [dict get $placed_a core_height] - $shrink} {
    error "outline: revision B's placed slice has a core of [um [dict get $placed_b core_width]] x [um $core_height] um,\
      not [um $core_width] x [um [expr {[dict get $placed_a core_height] - $shrink}]] um"
  }
  if {$slice_use(placed) > $slice_utilization_limit} {
    error "outline: revision B's placed slice is at [format %.2f [expr {100 * $slice_use(placed)}]]%"
  }
}

# this revision
if {$revision eq "A"} {
  set die_bottom 0
  set origins $origins_a
} else {
  set die_bottom $cut
  set origins $origins_b
}

# die and core
# The core keeps the slice flow's margins, and revision B's core starts on
# revision A's row grid.
lassign $core_margin margin_x margin_y
set margin_x [expr {int(round($margin_x * $dbu))}]
set margin_y [expr {int(round($margin_y * $dbu))}]
set core_bottom [expr {$margin_y + int(ceil(double($die_bottom) / $row_height)) * $row_height}]
set core_top [expr {$core_bottom + int(($die_height - $margin_y - $core_bottom) / $row_height) * $row_height}]
set core_left $margin_x
set core_right [expr {$margin_x + int(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
initialize_floorplan -site $site \
  -die_area [list 0 [um $die_bottom] [um $die_width] [um $die_height]] \
  -core_area [list [um $core_left] [um $core_bottom] [um $core_right] [um $core_top]]

# tracks
# The platform's track offsets count from the die's south edge, which
# revision B moves up by the cut, 14 nm off the M4 and M6 pitches. Each
# offset is taken back onto revision A's grid, so that tracks, and the pins
# on them, keep their chip coordinates.
set file [open $platform/openRoad/make_tracks.tcl]
set track_lines [split [read $file] "\n"]
close $file
foreach line $track_lines {
  if {[string trim $line] eq ""} continue
  if {![regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)$} $line \
      -> layer x_offset x_pitch y_offset y_pitch]} {
    error "tracks: unexpected line in make_tracks.tcl: $line"
  }
  set track_pitch [expr {int(round($y_pitch * $dbu))}]
  set track_offset [expr {int(round($y_offset * $dbu)) + ($die_bottom + $track_pitch - 1) / $track_pitch * $track_pitch - $die_bottom}]
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset [um $track_offset] -y_pitch $y_pitch
}

# slices, all R0
dict for {index inst} $slices {
  lassign [lindex $origins $index] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "slice [$inst getName] at [um $x] [um $y] R0"
}

# taps, with rows cut round the slices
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

# channels
# Soft blockages keep the placer's logic out of the channels, and leave them
# to buffers from repair and legalization.
set west_edge [lindex $origins 0 0]
set east_edge [expr {[lindex $origins 1 0] + $slice_width}]
set north_edge $core_top
for {set row 0} {$row < $rows} {incr row} {
  set y [lindex $origins [expr {2 * $row}] 1]
  set blockage [odb::dbBlockage_create $block $west_edge [expr {$y + $slice_height}] $east_edge $north_edge]
  $blockage setSoft
  set north_edge $y
}
set blockage [odb::dbBlockage_create $block [expr {[lindex $origins 0 0] + $slice_width}] $north_edge \
  [lindex $origins 1 0] $core_top]
$blockage setSoft

# pins
# Every pin lies on a track of its layer and clear of the top's straps on
# that layer. West and east pins keep revision A's positions in both
# revisions, so none lies in the south 6% of revision A.
proc edge_slots {layers low high} {
  global block tech core_left core_bottom_a straps
  set slots {}
  foreach layer $layers {
    set layer_object [$tech findLayer $layer]
    set grid [$block findTrackGrid $layer_object]
    set clearance [$layer_object getPitch]
    if {[$layer_object getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set origin $core_bottom_a
    } else {
      set tracks [$grid getGridX]
      set origin $core_left
    }
    foreach track $tracks {
      if {$track < $low || $track > $high} continue
      if {[dict exists $straps $layer] && ![strap_free $track [dict get $straps $layer] $clearance $origin]} continue
      lappend slots [list $track $layer]
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Pins spread evenly over the slots, the first pin at the low end.
proc place_edge {edge pins slots} {
  global dbu die_width die_bottom pin_length tech
  if {[llength $slots] < [llength $pins]} {
    error "$edge edge: [llength $pins] pins for [llength $slots] slots"
  }
  set step [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] track layer
    set along [expr {double($track) / $dbu}]
    set thickness [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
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
        set location [list $along [expr {double($die_bottom) / $dbu + $pin_length / 2}]]
        set size [list $thickness $pin_length]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# straps and spans
# The lowest side pins also keep revision B's core margin from its south edge.
set core_bottom_a $margin_y
set west_column [lindex $origins 0 0]
set east_column [lindex $origins 1 0]
set column_middle [expr {($west_column + $slice_width + $east_column) / 2}]
set straps [top_straps $column_middle $die_height $core_left $core_bottom_a]
set keep_low [expr {int(ceil($revision_cut * $die_height))}]
set side_low [expr {$keep_low + $margin_y}]
set side_high [expr {$die_height - $margin_y}]
set pin_density [expr {(2.0 * $slice_count * 32) / $height_a}]

# index, valid and credit at the middle of the west edge, beside the tracker
set middle [expr {([lindex $origins_a 2 1] + $height_a + [lindex $origins_a 4 1]) / 2}]
set control {}
for {set port 0} {$port < $slice_count} {incr port} {
  lappend control "ig_valid\[$port\]" "ig_credit\[$port\]" {*}[bus ig_index [expr {32 * $port + 31}] [expr {32 * $port}]]
}
set reach [expr {int([llength $control] / $pin_density / 2)}]
set control_low [expr {$middle - $reach}]
set control_high [expr {$middle + $reach}]
place_edge west [lreverse $control] [edge_slots $pin_layers_side $control_low $control_high]

# Each row's lane bits sit at the row's height, in the order of the slice
# pins that they feed, so that they cross the spine sideways.
for {set row 0} {$row < $rows} {incr row} {
  set low [expr {max([lindex $origins_a [expr {2 * $row}] 1], $side_low)}]
  set high [expr {min([lindex $origins_a [expr {2 * $row}] 1] + $height_a, $side_high)}]
  if {$low < $control_high && $high > $control_high} {
    set low $control_high
  }
  if {$low < $control_low && $high > $control_low} {
    set high $control_low
  }
  set lanes {}
  for {set port 0} {$port < $slice_count} {incr port} {
    for {set bit 0} {$bit < 32} {incr bit} {
      set box [[lindex [[$slice_object findMTerm "in_data\[[expr {32 * $port + $bit}]\]"] getMPins] 0] getBBox]
      foreach lane [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lappend lanes [list [$box yMin] $lane "ig_data\[[expr {256 * $port + 32 * $lane + $bit}]\]"]
      }
    }
  }
  set pins {}
  foreach lane [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $lanes]] {
    lappend pins [lindex $lane 2]
  }
  place_edge west $pins [edge_slots $pin_layers_side $low $high]
  puts "pins: row $row lanes on the west edge from [um $low] to [um $high] um"
}
puts "pins: index, valid and credit on the west edge from [um $control_low] to [um $control_high] um"

# egress grouped round eg_ready, beside the output flops
set egress [concat [bus eg_data 127 64] [bus eg_index 31 16] eg_valid eg_ready eg_last [bus eg_index 15] [bus eg_data 63]]
set reach [expr {int([llength $egress] / $pin_density / 2)}]
place_edge east [lreverse $egress] [edge_slots $pin_layers_side [expr {$middle - $reach}] [expr {$middle + $reach}]]
puts "pins: egress on the east edge from [um [expr {$middle - $reach}]] to [um [expr {$middle + $reach}]] um"

# South pins in groups under the logic that they serve. The clock enters on
# M7 at the column channel, where its trunk runs north.
proc place_south {pins centre layers} {
  global south_pitch dbu
  set reach [expr {int([llength $pins] * $south_pitch * $dbu / 2)}]
  place_edge south $pins [edge_slots $layers [expr {$centre - $reach}] [expr {$centre + $reach}]]
}
set register_port [concat rp_req rp_write [bus rp_addr 3] [bus rp_wdata 31] rp_ack [bus rp_rdata 31]]
place_south $register_port [expr {$west_column + $slice_width / 4}] M5
foreach column {0 1} centre [list [expr {$west_column + 3 * $slice_width / 4}] [expr {$east_column + $slice_width / 2}]] {
  set scan {}
  for {set index $column} {$index < $slice_count} {incr index 2} {
    lappend scan {*}[bus scan_in [expr {4 * $index + 3}] [expr {4 * $index}]] {*}[bus scan_out [expr {4 * $index + 3}] [expr {4 * $index}]]
  }
  place_south $scan $centre M5
}
set clock_slot [lindex [edge_slots M7 [expr {$column_middle - [dict get $pitch M7] * 4}] [expr {$column_middle + [dict get $pitch M7] * 4}]] 0]
place_edge south core_clk [list $clock_slot]
set entry_pitch [expr {int($south_pitch * $dbu)}]
place_south {reg_clk reg_rst_n} [expr {[lindex $clock_slot 0] - 3 * $entry_pitch}] M5
place_south {core_rst_n scan_en} [expr {[lindex $clock_slot 0] + 3 * $entry_pitch}] M5
set top_chains [concat [bus scan_in 39 32] [bus scan_out 39 32]]
place_south $top_chains [expr {$east_column + $slice_width + $east / 2 - 8 * $entry_pitch}] M5

set placed 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] placed"
}

# no pin on the north edge, none on the west or east edge in the strip that revision B gives up
set misplaced 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= $die_height} {
    puts "pins: [$bterm getName] lies on the north edge"
    incr misplaced
  }
  if {([$box xMin] <= 0 || [$box xMax] >= $die_width) && [$box yMin] < $keep_low} {
    puts "pins: [$bterm getName] lies in the south [expr {100 * $revision_cut}]% of the west or east edge"
    incr misplaced
  }
}
if {$misplaced} {
  error "pins: $misplaced pins on a forbidden edge or strip"
}

write_db $out/2_floorplan.odb
