set slice_master rse_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/rse_slice/final_views"}]
set slice_lef $slice_views/$slice_master.lef
set slice_count 8

proc slice_liberty {corner} {
  global slice_views slice_master
  return $slice_views/${slice_master}_$corner.lib
}

# outline
set channel_width 11.0
set column_channel_width 11.0
set outline_aspect 1.5
set south_strip_b 10.8
set slice_utilization_limit 0.56

# pins
set pin_layers_side {M4 M6}
set south_pitch 0.48

# power grid
# The top's own regions take M5 and M6 straps at twice the slice's pitch. M7
# joins the slices' M6 pins, and M8 and M9 carry the supply over the die.
set strap_m5_top {width 0.12 spacing 0.072 pitch 10.8}
set strap_m6_top {width 0.288 spacing 0.096 pitch 10.8}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8}
set strap_m8 {width 1.6 spacing 0.8 pitch 10.8 offset 2.0}
set strap_m9 {width 1.6 spacing 0.8 pitch 10.8}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# Straps are phased in chip coordinates, so that both revisions and the pin
# placement agree: an M5 pair runs up the middle of the column channel and
# the M7 pairs stand half a pitch from it, which leaves the clock trunk a
# free track there. M6 is phased from the north edge. pdngen's offset is the
# centre line of a pair's first strap. Coordinates are in dbu.
proc strap_offset {strap centre origin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {int(round([dict get $strap pitch] * $dbu))}]
  set half [expr {int(round(([dict get $strap width] + [dict get $strap spacing]) * $dbu / 2))}]
  set offset [expr {($centre - $half - $origin) % $pitch}]
  return [format %.3f [expr {double($offset) / $dbu}]]
}

# A track is free when it keeps the given clearance from both straps of every pair.
proc strap_free {coordinate strap clearance origin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[dict get $strap width] * $dbu}]
  set pitch [expr {[dict get $strap pitch] * $dbu}]
  set start [expr {[dict get $strap offset] * $dbu - $width / 2}]
  set span [expr {2 * $width + [dict get $strap spacing] * $dbu}]
  set phase [expr {$coordinate - $origin - $start + $clearance}]
  set phase [expr {$phase - floor($phase / $pitch) * $pitch}]
  return [expr {$phase >= $span + 2 * $clearance}]
}

proc top_straps {column_middle die_top core_left core_bottom} {
  global strap_m5_top strap_m6_top strap_m7
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set m7_pitch [expr {int(round([dict get $strap_m7 pitch] * $dbu))}]
  set m6_pitch [expr {int(round([dict get $strap_m6_top pitch] * $dbu))}]
  return [dict create \
    M5 [dict replace $strap_m5_top offset [strap_offset $strap_m5_top $column_middle $core_left]] \
    M6 [dict replace $strap_m6_top offset [strap_offset $strap_m6_top [expr {$die_top - $m6_pitch / 2}] $core_bottom]] \
    M7 [dict replace $strap_m7 offset [strap_offset $strap_m7 [expr {$column_middle + $m7_pitch / 2}] $core_left]]]
}

# placement
set top_signal_layers M2-M7
set top_clock_layers M4-M7
set top_place_density 0.55

# Broadcast nets run up to 450 um from the spine to the far slices. The
# extraction models a long straight wire as one resistor with all of its
# coupling at the far end, which nearly doubled the delay of the 100 to 165 um
# segments that a limit of 150 um left (run top-route-03), so no segment may
# run longer than 70 um.
set top_max_wire_length 70
