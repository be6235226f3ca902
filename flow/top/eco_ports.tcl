# The fourth ECO pass (flow/top/eco.tcl): setup misses on the long branch of
# a port's fan-out, and hold misses on its short branch where the two meet
# at one gate.
#
# In make-signoff-06's revision A, after three passes, sign-off's last
# misses were all eg_ready into the egress output registers: setup -10.7 ps
# at SS on four of them (u_egress.eg_data[12]), whose paths ran through the
# fan-out's BUFx24, two split buffers and two more buffers that the tree
# stage's setup repair had put in (rebuffer*) before the AND gate ahead of
# each register, and hold -1.7 ps at FF on six (u_egress.eg_data[7]), whose
# short branch, the OR2 and a BUFx3, meets the long one at the AND-OR gate
# in front of the register. Every cell on those paths was SLVT already, so
# the setup swaps had nothing left to give, and the delay cells of the
# earlier passes kept off the short branch's 10-load net, whose driver has
# 5 ps of setup slack, for the net-room rule; the AND-OR gates' own pins on
# it had 29 to 52 ps.
# Run on that layout's standing ECO result (by hand, as the stage runs a
# pass), this pass moved 25 load pins and added 25 delay cells, and the
# ECO's routed figures went from setup -12.5 to +2.5 ps at SS and hold -2.3
# to +1.3 ps at FF (total -8.1 to 0 ps). On revision B of the same run it
# moved no pin; its seven delay cells went behind the tree stage's hold
# buffers on eg_ready's 94-load net, whose wire to those buffers read about
# 75 ps once routed (cause not looked into), setup went from -5.7 to -22.6 ps,
# and the pass did not stand.

# Setup: a load pin on the worst path of each endpoint that misses the setup
# margin at the slow corner moves from a buffer's output net to that buffer's input
# net, one buffer at a time from the endpoint back, and stays moved only
# where the endpoint gains at least bypass_gain, the design's total negative
# setup slack at the slow corner does not grow, and the endpoint's own hold
# slack and the design's worst at the fast corner each stay at or above the
# hold margin, or no worse than before. A buffer on a port's own net is left alone (flow/top/eco.tcl,
# port_net). The new connections are estimated without their wires; the
# pass stands only on its routed and extracted figures.
set bypass_gain 1.0
proc design_setup_tns {} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return $total
}
proc design_worst_hold {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}
proc move_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
proc bypass_setup_buffers {setup_margin hold_margin} {
  global bypass_gain
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  # the paths are read out first: an edit frees the timer's path objects
  set misses {}
  foreach end $ends {
    set pins [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
    lappend misses $pins
  }
  set moved 0
  set hold_floor [expr {min($hold_margin, [design_worst_hold])}]
  foreach pins $misses {
    set endpoint [get_pins [lindex $pins end]]
    foreach name [lreverse [lrange $pins 1 end]] {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [set upper [$input getNet]] eq "NULL"} break
        if {[port_net [$buffer getName]/A]} break
        set before [worst_slack_at $endpoint max slow]
        set own_hold [worst_slack_at $endpoint min fast]
        set tns_before [design_setup_tns]
        move_iterm $iterm $upper
        set after [worst_slack_at $endpoint max slow]
        set tns_after [design_setup_tns]
        set hold [design_worst_hold]
        set own_after [worst_slack_at $endpoint min fast]
        if {$after >= $before + $bypass_gain && $tns_after >= $tns_before && $hold >= $hold_floor
            && $own_after >= min($hold_margin, $own_hold)} {
          puts [format "eco: %s moved ahead of %s, setup at %s %.1f -> %.1f ps, total %.1f -> %.1f ps" \
            $name [$buffer getName] [get_full_name $endpoint] $before $after $tns_before $tns_after]
          incr moved
        } else {
          move_iterm $iterm $net
          break
        }
      }
    }
  }
  return $moved
}

# Hold: in this pass a delay cell needs pass4_setup_margin of setup room
# besides its own delay, the ECO's setup margin, not the 30 ps of the
# earlier passes, and the net-room rule (flow/top/eco.tcl,
# net_room) gives way on a net of at most pass4_net_loads loads, save for a
# port's own net and the tracker's registers. The rule stands on larger
# nets: on make-signoff-06's revision B, this pass without the bound put
# six delay cells on the 94-load net of eg_ready's fan-out buffer, routing
# that net again cost its loads about 55 ps, and the ECO's routed setup
# went from -5.7 to -14.7 ps (the pass did not stand); on revision A the
# nets that took cells had 6 to 18 loads and setup held. There, with 12 ps
# asked, the four AND-OR pins on the short branch that took an HB1xp67 lost
# 16.0 to 18.8 ps of setup slack at SS once routed and extracted, no more
# than the cell's own delay (about 19 ps with the late derate), while the
# last two hold misses (-2.0 ps, eg_data[23] and [48]) kept their pins
# without a cell at 29.4 and 30.0 ps of room.
set pass4_setup_margin 5
set pass4_net_loads 32
proc net_loads {pin} {
  return [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==input"]]
}
