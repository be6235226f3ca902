source flow/open.tcl
source flow/top/settings.tcl
read_libraries
read_liberty [slice_liberty slow]
read_db $out/4_pdn.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set_global_routing_layer_adjustment $top_signal_layers $layer_adjustment

# The tracker's job and read registers (key, format, mask, rd_chunk, rd_word,
# rd_valid) each drive the same pin of all eight slices, from the north row
# to the south row. On wire length alone the placer puts such a register
# anywhere within its loads' span and lets its input pull it: the 64 key
# registers, fed by the staging copy in the south strip, stood at y = 33 to
# 184 um (mean 85) in revision A, and the farthest slice pin, u_slice_1's,
# lay about 570 um of wire away; these paths missed setup by up to 182 ps
# once routed (top-route-07). They are set at the spine's height midway
# between the north and south rows before global placement, held there
# while the rest is placed round them, and only legalized after it, so that
# no slice pin is farther than the half-height and the column's width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getBBox
}]
set spine_east [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set hub_y [expr {([tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]] +
  [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]) / 2}]
set hub [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^u_tracker\.(key|format|mask|rd_chunk|rd_word|rd_valid)(\\?\[|\$)} [$inst getName]]} continue
  set inst
}]]
if {[llength $hub] != 102} {
  error "place: [llength $hub] tracker registers to set at the middle, expected 102"
}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set row_left [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 0}]]
# The registers stand in six columns 2.4 um apart, on every third row. On
# every second row (top-route-08, top-route-09, revision-b-top-route-08) the
# one free row between them held the repairs' hold cells of their own input
# paths and of their neighbours', which the detailed router could not reach
# clean: the ECO's delay cells there kept corner-spacing faults through six
# rounds and stopped the stage twice, so the ECO now keeps away from them,
# and 16 of revision B's hold misses stood among these registers. Two free
# rows give each register's input its own row for hold cells; the block
# grows from 9.2 to 13.8 um in height, which adds about 2.3 um to the
# farthest slice pin's distance.
set hub_columns 6
set hub_row_step 3
set hub_pitch_x [expr {int(2.4 * $dbu / $site_width) * $site_width}]
set hub_x [expr {$spine_east - int(2 * $dbu) - $hub_columns * $hub_pitch_x}]
set hub_x [expr {$row_left + ($hub_x - $row_left) / $site_width * $site_width}]
set hub_rows [expr {([llength $hub] + $hub_columns - 1) / $hub_columns}]
set hub_y0 [expr {$row_bottom + ($hub_y - $hub_rows * $hub_row_step * $row_height / 2 - $row_bottom) /
  $row_height * $row_height}]
set index 0
foreach inst $hub {
  $inst setLocation [expr {$hub_x + ($index % $hub_columns) * $hub_pitch_x}] \
    [expr {$hub_y0 + $hub_row_step * ($index / $hub_columns) * $row_height}]
  $inst setPlacementStatus LOCKED
  incr index
}
puts [format "place: %d tracker registers set at x = %.1f um, y = %.1f to %.1f um" [llength $hub] \
  [expr {double($hub_x) / $dbu}] [expr {double($hub_y0) / $dbu}] \
  [expr {double($hub_y0 + $hub_row_step * $hub_rows * $row_height) / $dbu}]]

# global placement, the slices fixed
# Routability mode is left off: its estimate spreads every broadcast net over
# the whole slice array, where only M7 is free, and it inflated cells for
# twenty minutes without relief.
global_placement -timing_driven -density $top_place_density

# electrical repair
# The functional case analysis makes scan_en a constant, which buffer_ports
# and repair_design pass over. Lift it here so that the scan enable gets its
# port buffer and its tree, and restore it afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design -max_wire_length $top_max_wire_length
set_case_analysis 0 [get_ports scan_en]
global_connect

# legal placement, the tracker's registers with the rest
foreach inst $hub {
  $inst setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/5_place.odb

# reports at the slow corner, the slices by their Liberty
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 -group_path_count 10 > $out/place_setup.txt
report_checks -path_delay max -format end -group_path_count 100 > $out/place_endpoints.txt
report_checks -path_delay min -digits 1 > $out/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt
report_design_area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

proc pin_location {pin} {
  global block
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
  } else {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# worst paths with the length of each stage
# A stage runs from the input of a cell through its output to the next input
# on the path: cell delay, wire delay and the Manhattan distance of the wire.
# The worst paths overall come first, then the worst of each route across
# the top, so that the spine and the south strip can be judged.
proc report_path {channel label path_end} {
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set total 0
  set stages {}
  set entry [lindex $points 0]
  set driver {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} {
      set driver $point
      continue
    }
    if {$driver eq {}} {
      set driver $entry
    }
    set driver_pin [get_property $driver pin]
    lassign [pin_location $driver_pin] x0 y0
    lassign [pin_location $pin] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr total $length
    set cell [expr {[get_property $driver arrival] - [get_property $entry arrival]}]
    set wire [expr {[get_property $point arrival] - [get_property $driver arrival]}]
    lappend stages [format "  %-58s %-58s %7s um  cell %6.1f  wire %6.1f ps" [get_full_name $driver_pin] \
      [get_full_name $pin] [um $length] $cell $wire]
    set entry $point
    set driver {}
  }
  puts $channel [format "%s: slack %.1f ps, %s -> %s, arrival %.1f ps, wire %s um" $label \
    [get_property $path_end slack] $start $end [get_property [lindex $points end] arrival] [um $total]]
  puts $channel [join $stages "\n"]
}

set paths [open $out/place_paths.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  report_path $paths worst $path_end
}
set routes [list \
  "spine to slice lanes" [list -to [get_pins u_slice_*/in_*]] \
  "spine to slice reads" [list -to [get_pins u_slice_*/rd_*]] \
  "spine to slice job" [list -to [get_pins u_slice_*/cfg_*]] \
  "reset to slices" [list -to [get_pins u_slice_*/rst_n]] \
  "slice results to east strip" [list -through [get_pins u_slice_*/res_*]] \
  "south strip to core" [list -from [get_cells u_regs.*] -to [get_clocks core_clk]] \
  "core reset" [list -through [get_pins u_core_reset.rst_n_out*/QN]] \
  "ingress ports" [list -from [get_ports {ig_valid* ig_index* ig_data*}]] \
  "credit ports" [list -to [get_ports ig_credit*]] \
  "egress ready" [list -from [get_ports eg_ready]] \
  "egress outputs" [list -to [get_ports {eg_valid eg_data* eg_index* eg_last}]]]
foreach {label arguments} $routes {
  set found [find_timing_paths -path_delay max {*}$arguments]
  if {![llength $found]} {
    error "paths: nothing found for $label"
  }
  report_path $paths $label [lindex $found 0]
}
close $paths

# utilization of the top's regions
# The regions are cut along the slice edges: the spine west of the slices,
# the east strip east of them, the south strip below the south row and the
# channels between. Each counts cells and taps by their centre.
set core [$block getCoreArea]
set slice_x {}
set slice_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slice_x [$box xMin] [$box xMax]
    lappend slice_y [$box yMin] [$box yMax]
  }
}
set west [tcl::mathfunc::min {*}$slice_x]
set east [tcl::mathfunc::max {*}$slice_x]
set south [tcl::mathfunc::min {*}$slice_y]
set regions [dict create \
  spine [list [$core xMin] $south $west [$core yMax]] \
  east [list $east $south [$core xMax] [$core yMax]] \
  south [list [$core xMin] [$core yMin] [$core xMax] $south] \
  channels [list $west $south $east [$core yMax]]]
set used {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr counts $name
      dict set used $name [expr {([dict exists $used $name] ? [dict get $used $name] : 0.0) + \
        double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}
set slice_object [[ord::get_db] findMaster $slice_master]
set slice_area [expr {double([$slice_object getWidth]) * [$slice_object getHeight]}]
set summary [list [format "setup: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
lappend summary [format "hold: worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  if {$name eq "channels"} {
    set area [expr {$area - [llength $slice_x] / 2 * $slice_area}]
  }
  set cells [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  set cell_area [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
  lappend summary [format "utilization %-8s %6.2f%% of %9.1f um2, %6d cells and taps" $name \
    [expr {100 * $cell_area / $area}] [expr {$area / $dbu / $dbu}] $cells]
}
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag] &&
      [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr flavours $tag
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {tag cells} $flavours {
  lappend summary [format "threshold voltage %-2s %6d cells %5.1f%%" $tag $cells [expr {100.0 * $cells / $total}]]
}
set file [open $out/place_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

# layout picture
set ::env(QT_QPA_PLATFORM) offscreen
set view [list -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image {*}$view $out/place.png
save_image {*}$view -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/place_congestion.png
