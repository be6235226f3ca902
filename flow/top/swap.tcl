# Threshold-voltage swaps on the routed top. The kit draws each cell alike in
# its three flavours (L, R and SL): only the implant differs, so a swap
# changes delay and leaves every pin and wire where it was, and the routed
# database needs no new routing, only a new GDS.

# the other flavours of a master, named like the kit's cells
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem tag]} {
    return [list $stem $tag]
  }
  return {}
}

proc swap_flavour {inst tag} {
  set db [ord::get_db]
  lassign [flavour_of [[$inst getMaster] getName]] stem old
  if {$stem eq "" || $old eq $tag} {
    return 0
  }
  set master [$db findMaster $stem$tag]
  if {$master eq "NULL"} {
    return 0
  }
  set name [$inst getName]
  # each corner has its own library: the first one found stands for all
  replace_cell [get_cells $name] [lindex [get_lib_cells */$stem$tag] 0]
  return 1
}

# Clock roots of the top: the buffers that the tree stage put under each row
# of slices, and the trunk above them, whose buffers every root shares.
set trunk_buffers {clock_root clock_relay clock_middle clock_north clock_south}
proc is_root {name} {
  return [regexp {^((west|east|channel)_(clock|gate)|slice_clock)_row_\d$} $name]
}

# the root of each register of the top and of each slice, by walking up the
# clock net through buffers, inverters and clock gates
proc root_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_root [$inst getName]] || [regexp {^clone\d*_(.*)$} [$inst getName]]} {
      set name [$inst getName]
      regexp {^clone\d*_(.*)$} $name -> name
      if {[is_root $name]} {
        return $name
      }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# {root {clock pins}}; a slice counts by its clock pin
proc root_members {} {
  global slice_master
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $slice_master} {
      set pin [$inst findITerm core_clk]
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    set root [root_above $pin]
    if {$root ne ""} {
      dict lappend members $root [$inst getName]/[[$pin getMTerm] getName]
    }
  }
  return $members
}

# the buffers between the trunk and a root, the root itself and its clones:
# the part of each clock path that no other root shares
proc root_chain {name} {
  global trunk_buffers
  set block [ord::get_db_block]
  set chain {}
  set root [$block findInst $name]
  foreach iterm [[[$root findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([$inst getName] eq $name || [string match clone*_$name [$inst getName]])} {
      lappend chain $inst
    }
  }
  set inst $root
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] in $trunk_buffers || [$inst findITerm A] eq "NULL"} break
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] != 2} break
    lappend chain $inst
  }
  return $chain
}

# The slice's registers are clocked at its pin's latency plus its own
# insertion delay, the midpoint of the shortest and longest tree paths in
# its view.
proc view_insertion {corner} {
  set values {}
  foreach line [split [exec zcat -f [slice_liberty $corner]] "\n"] {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
      set wanted 1
    } elseif {[info exists wanted] && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      lappend values $value
      unset wanted
    }
  }
  if {[llength $values] != 2} {
    error "swap: [slice_liberty $corner] has [llength $values] rising clock tree path values, not two"
  }
  return [expr {([tcl::mathop::+ {*}$values]) / 2.0}]
}

# mean latency of a root's registers at a corner, in ps
proc root_latency {name pins corner} {
  global slice_master
  set total 0.0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    set total [expr {$total + [sta::time_sta_ui [dict get $arrivals core_clk $corner]]}]
  }
  set mean [expr {$total / [llength $pins]}]
  if {[string match slice_* $name]} {
    set mean [expr {$mean + [view_insertion $corner]}]
  }
  return $mean
}

# Each root is judged by its slow latency plus its fast latency scaled by
# the mean ratio of the two, as the tree stage does.
proc root_figures {members ratio} {
  sta::worst_slack_cmd max
  set figures {}
  dict for {name pins} $members {
    set slow [root_latency $name $pins slow]
    set fast [root_latency $name $pins fast]
    dict set figures $name [list [expr {$slow + $ratio * $fast}] $slow $fast]
  }
  return $figures
}

# Balance: every root whose equivalent latency lies more than half a swap's
# step from the target swaps the buffers of its own chain, one at a time,
# to the faster (SL) or slower (R) flavour, and keeps a swap only where it
# brings the root nearer. The target is the median of the roots.
proc balance_roots {members} {
  set lines {}
  set slow_sum 0.0
  set fast_sum 0.0
  sta::worst_slack_cmd max
  dict for {name pins} $members {
    set slow_sum [expr {$slow_sum + [root_latency $name $pins slow]}]
    set fast_sum [expr {$fast_sum + [root_latency $name $pins fast]}]
  }
  set ratio [expr {$slow_sum / $fast_sum}]
  set figures [root_figures $members $ratio]
  set values [lsort -real [lmap {name figure} $figures {lindex $figure 0}]]
  set target [lindex $values [expr {[llength $values] / 2}]]
  dict for {name figure} $figures {
    lappend lines [format "balance before: %-20s %6.1f ps slow, %6.1f ps fast" $name {*}[lrange $figure 1 2]]
  }
  set swaps 0
  dict for {name figure} $figures {
    set value [lindex $figure 0]
    set tag [expr {$value > $target ? "SL" : "R"}]
    foreach inst [root_chain $name] {
      if {abs($value - $target) < 4.0} break
      set old [lindex [flavour_of [[$inst getMaster] getName]] 1]
      if {$old eq "" || $old eq $tag} continue
      swap_flavour $inst $tag
      sta::worst_slack_cmd max
      set pins [dict get $members $name]
      set now [expr {[root_latency $name $pins slow] + $ratio * [root_latency $name $pins fast]}]
      if {abs($now - $target) < abs($value - $target)} {
        set value $now
        incr swaps
      } else {
        swap_flavour $inst $old
      }
    }
  }
  set after [root_figures $members $ratio]
  dict for {name figure} $after {
    lappend lines [format "balance after: %-20s %6.1f ps slow, %6.1f ps fast" $name {*}[lrange $figure 1 2]]
  }
  foreach {label set} [list before $figures after $after] {
    set slow [lmap {name figure} $set {lindex $figure 1}]
    set fast [lmap {name figure} $set {lindex $figure 2}]
    lappend lines [format "balance %s: spread %.1f ps slow, %.1f ps fast" $label \
      [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
      [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
  }
  lappend lines "balance: $swaps clock buffers swapped to another flavour"
  return $lines
}

# Setup: on each endpoint that misses by the margin at the slow corner, the
# cells of its worst path go one at a time to the fastest flavour (SL), from
# the endpoint back; a swap stays where it improves the endpoint and leaves
# every path through the cell at least the hold margin at the fast corner,
# or no worse than it was.
# pin: a timer's pin or port object
proc worst_slack_at {pin side scene} {
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc hold_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay min -scenes fast] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}
proc setup_vt_swaps {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set swaps 0
  set tried {}
  for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} break
    # the paths are read out first: an edit frees the timer's path objects
    set misses {}
    foreach end $ends {
      set points [get_property $end points]
      set endpoint [get_property [lindex $points end] pin]
      set insts {}
      foreach point [lreverse $points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL"} continue
        set inst [$pin getInst]
        if {[lsearch -exact $insts $inst] < 0} {
          lappend insts $inst
        }
      }
      lappend misses [list $endpoint $insts]
    }
    set progress 0
    foreach miss $misses {
      lassign $miss endpoint insts
      foreach inst $insts {
        set slack [worst_slack_at $endpoint max slow]
        if {$slack >= $setup_margin} break
        if {[dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        set old [lindex [flavour_of [[$inst getMaster] getName]] 1]
        if {$old eq "" || $old eq "SL"} continue
        set hold_before [hold_through $inst]
        swap_flavour $inst SL
        set hold_after [hold_through $inst]
        if {[worst_slack_at $endpoint max slow] > $slack + 0.5
            && ($hold_after >= $hold_margin || $hold_after >= $hold_before)} {
          incr swaps
          set progress 1
        } else {
          swap_flavour $inst $old
        }
      }
    }
    if {!$progress} break
  }
  return $swaps
}
