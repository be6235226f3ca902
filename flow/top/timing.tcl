# Slack figures of the top. corner_slacks in flow/corners.tcl reports the
# worst of the first path group only, which at the top is a set_max_delay
# group, so the top takes the worst over all groups.
proc corner_slacks {} {
  set figures {}
  foreach {corner side} {slow max fast min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    set worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    lappend figures "$corner [dict get {max setup min hold} $side]: worst slack $worst ps, total negative slack [format %.1f $total] ps"
  }
  return $figures
}

# Hold misses are mostly port paths whose long branch has little setup slack
# and whose short branch has much, such as eg_ready's OR2 branch to the egress
# output registers (run top-cts-02). The resizer's hold repair delays only the
# endpoint's own net, which both branches share. A delay cell therefore goes in
# on the missing path at its first pin whose setup slack at the slow corner can
# take the cell's slow delay, so that one cell serves every endpoint behind it.
set delay_setup_margin 5
set delay_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
# A delay cell takes delay_cell_ratio times its fast delay in setup room: the
# kit's RVT delay cells are about 1.9 times slower at SS than at FF, and the
# derates (late 1.05, early 0.95) add a tenth.
set delay_cell_ratio 2.2
proc setup_room {pin} {
  global delay_setup_margin
  set paths [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[sta::time_sta_ui [[lindex $paths 0] slack]] - $delay_setup_margin}]
}
# The ECO routes each net whose pins change again as a whole, beside wires
# that stay: a delay cell on a branch of eg_ready's 79-load enable net cost
# that net 26 ps once routed again (run top-eco-01). Where delay_net_room is
# set, a delay cell goes only on a net whose every path keeps that much setup
# room besides the cell's own margin.
set delay_net_room ""
proc net_room {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers]} {
    return [setup_room [get_full_name [lindex $drivers 0]]]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
  if {[llength $ports]} {
    set paths [find_timing_paths -through [lindex $ports 0] -path_delay max -scenes slow]
    if {![llength $paths]} {
      return 1e9
    }
    return [expr {[sta::time_sta_ui [[lindex $paths 0] slack]] - $::delay_setup_margin}]
  }
  return 1e9
}
proc delay_hold_paths {label hold_margin {scene fast}} {
  global delay_cells
  set inserted 0
  set left 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set left [llength $ends]
    if {!$left} break
    # the paths are read out first: an edit frees the timer's path objects
    set misses {}
    foreach end $ends {
      set pins [lmap point [lrange [get_property $end points] 1 end] {get_full_name [get_property $point pin]}]
      lappend misses [list [expr {$hold_margin - [sta::time_sta_ui [$end slack]]}] $pins]
    }
    set delayed {}
    foreach miss $misses {
      lassign $miss need pins
      # the smallest cell that covers the need, then each smaller one in
      # turn where a larger one would break setup
      set candidates {}
      dict for {master fast} $delay_cells {
        set candidates [linsert $candidates 0 $master $fast]
        if {$fast >= $need} break
      }
      foreach name $pins {
        if {[get_property [get_pins $name] direction] ne "input"} continue
        if {[dict exists $delayed $name]} break
        set room [setup_room $name]
        if {$::delay_net_room ne "" && [net_room $name] < $::delay_net_room} continue
        set placed 0
        foreach {cell fast} $candidates {
          if {$room < $::delay_cell_ratio * $fast} continue
          set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set dbu [[ord::get_db_block] getDbUnitsPerMicron]
          insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
            -buffer_name hold_delay_$label$inserted -net_name hold_delay_$label$inserted \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          set new [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
          if {[[$new getMaster] getName] ne $cell} {
            error "delay cells: no $cell found driving $name"
          }
          # the cell stays only if the paths through the pin still meet setup
          if {[setup_room $name] < 0} {
            remove_buffers [$new getName]
            continue
          }
          set placed 1
          break
        }
        if {!$placed} continue
        dict set delayed $name 1
        incr inserted
        break
      }
    }
    if {![dict size $delayed]} break
  }
  return [list $inserted [llength [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
}
