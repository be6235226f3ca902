# The chains were stitched by place alone, and on the built tree a link from
# an early leaf to a later one fails its shift-mode hold check. Each chain is
# therefore reordered locally by the hold slack and length of its links. The
# end flops stay, which keeps the port buffers' links and the rule on
# synchronizer first stages.
set reorder_radius 4.0
set reorder_passes 8

# One HB4xp67 gives about 32 ps at the fast corner with the early derate, and
# one delay cell is worth 10 um of scan wire.
set delay_cell_step 32.0
set delay_cell_length 10.0

# The chains are traced in the database, not read from the stitch stage's
# list, which a run of this stage before has rewritten. A link may pass
# through buffers.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {([string match BUF* $master] || [string match HB* $master]) && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set chains [dict create]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set order {}
  set flop [next_scan_flop [$port getNet]]
  while {$flop ne "NULL"} {
    lappend order [$flop getName]
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  dict set chains $chain $order
  incr chain
}

# tree buffers and gates above a register, with their fast early arrivals
proc clock_nodes {inst} {
  set nodes {}
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set name [$source getName]
    dict set nodes $name [get_property [get_pins $name/[[$driver getMTerm] getName]] arrival_min_rise]
    set iterm [$source findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  return $nodes
}

# Each link's hold check at the fast corner, with scan_en free, splits into
# the launch arrival at SI, the capture requirement before pessimism removal
# and the removed pessimism, which depends only on the tree node that the
# two clock paths share. The path's clock skew is launch less capture
# arrival, less the uncertainty and the pessimism credit. Rising and falling
# SI are kept apart, because their hold times differ.
unset_case_analysis [get_ports scan_en]
set flops {}
set credits [dict create]
set node_arrivals [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  set previous -1
  foreach name [dict get $chains $chain] {
    set id [llength $flops]
    set inst [$block findInst $name]
    lappend flops $inst
    set nodes($id) [clock_nodes $inst]
    set early($id) [get_property [get_pins $name/CLK] arrival_min_rise]
    set box [[$inst findITerm SI] getBBox]
    set input_x($id) [expr {([$box xMin] + [$box xMax]) / 2}]
    set input_y($id) [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [[$inst findITerm QN] getBBox]
    set output_x($id) [expr {([$box xMin] + [$box xMax]) / 2}]
    set output_y($id) [expr {([$box yMin] + [$box yMax]) / 2}]
    set kept($id) 0

    # Hold repair may put one delay cell before both SI and a functional
    # load of the same output, so a link from a register whose output needs
    # delay anyway gets it for free up to that amount.
    set functional 1e9
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set functional [expr {min($functional, [get_property [get_pins $load] slack_min])}]
      }
    }
    set shared($id) [expr {max(0.0, $hold_margin - $functional)}]
    if {$previous >= 0} {
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -path_delay min -${edge}_to [get_pins $name/SI] -scenes fast] 0]
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set required [sta::time_sta_ui [$path data_required_time]]
        set skew [sta::time_sta_ui [$path clk_skew]]
        set hold [sta::time_sta_ui [$path margin]]
        set credit [expr {($early($previous) + $hold - $skew - $required) / 2}]
        set launch($previous,$edge) $arrival
        set need($id,$edge) [expr {$required + $credit}]
      }
      set successor($previous) $id
      set common ""
      foreach node [dict keys $nodes($id)] {
        if {[dict exists $nodes($previous) $node]} {
          set common $node
          break
        }
      }
      if {$common ne ""} {
        dict lappend credits $common $credit
        dict set node_arrivals $common [dict get $nodes($id) $common]
      }

      # a link that is not a bare wire, such as a buffered one, stays as it is
      set source [[lindex $flops $previous] findITerm QN]
      if {[[$inst findITerm SI] getNet] ne [$source getNet]} {
        set kept($previous) 1
      }
    }
    set previous $id
  }
}
set credit_sum 0.0
set arrival_sum 0.0
dict for {node values} $credits {
  set value [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set credits $node $value
  set credit_sum [expr {$credit_sum + $value}]
  set arrival_sum [expr {$arrival_sum + [dict get $node_arrivals $node]}]
}
set credit_ratio [expr {$arrival_sum > 0 ? $credit_sum / $arrival_sum : 0.0}]

# The delay from clock to SI grows with the link's wire, by a slope fitted on
# the current links, and the launch arrival is kept without it.
proc link_length {from to} {
  global input_x input_y output_x output_y dbu
  return [expr {double(abs($output_x($from) - $input_x($to)) + abs($output_y($from) - $input_y($to))) / $dbu}]
}
set lengths {}
set arrivals {}
foreach {from to} [array get successor] {
  foreach edge {rise fall} {
    lappend lengths [link_length $from $to]
    lappend arrivals [expr {$launch($from,$edge) - $early($from)}]
  }
}
set mean_length [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set covariance 0.0
set variance 0.0
foreach length $lengths arrival $arrivals {
  set covariance [expr {$covariance + ($length - $mean_length) * ($arrival - $mean_arrival)}]
  set variance [expr {$variance + ($length - $mean_length) ** 2}]
}
set wire_slope [expr {$variance > 0 ? max(0.0, $covariance / $variance) : 0.0}]
foreach {from to} [array get successor] {
  foreach edge {rise fall} {
    set launch($from,$edge) [expr {$launch($from,$edge) - $wire_slope * [link_length $from $to]}]
  }
}
puts [format "scan reorder: launch arrival grows %.2f ps per um of link" $wire_slope]

# A node that no current link shares gets the mean credit per ps of arrival.
proc link_slack {from to} {
  global nodes launch need credits credit_ratio wire_slope
  set credit 0.0
  dict for {node arrival} $nodes($to) {
    if {[dict exists $nodes($from) $node]} {
      if {[dict exists $credits $node]} {
        set credit [dict get $credits $node]
      } else {
        set credit [expr {$credit_ratio * $arrival}]
      }
      break
    }
  }
  set wire [expr {$wire_slope * [link_length $from $to]}]
  return [expr {min($launch($from,rise) - $need($to,rise), $launch($from,fall) - $need($to,fall)) + $wire + $credit}]
}

proc link_cells {from to} {
  global hold_margin delay_cell_step shared
  set short [expr {max($hold_margin - [link_slack $from $to], $shared($from))}]
  return [expr {int(ceil($short / $delay_cell_step)) - int(ceil($shared($from) / $delay_cell_step))}]
}

proc link_cost {from to} {
  global link_costs delay_cell_length
  if {![info exists link_costs($from,$to)]} {
    set link_costs($from,$to) [expr {[link_cells $from $to] * $delay_cell_length + [link_length $from $to]}]
  }
  return $link_costs($from,$to)
}

proc path_cost {ids} {
  set total 0.0
  foreach from [lrange $ids 0 end-1] to [lrange $ids 1 end] {
    set total [expr {$total + [link_cost $from $to]}]
  }
  return $total
}

proc chain_figures {first} {
  global next_flop
  set short 0
  set length 0.0
  for {set id $first} {$next_flop($id) >= 0} {set id $next_flop($id)} {
    incr short [expr {[link_cells $id $next_flop($id)] > 0}]
    set length [expr {$length + [link_length $id $next_flop($id)]}]
  }
  return [list $short [format %.0f $length]]
}

# Runs of up to three flops move next to a neighbour, either way round,
# wherever that lowers the cost of the chain.
set radius [expr {$reorder_radius * $dbu}]
set first_id 0
foreach chain [lsort -integer [dict keys $chains]] {
  set count [llength [dict get $chains $chain]]
  set ids {}
  for {set id $first_id} {$id < $first_id + $count} {incr id} {
    lappend ids $id
    set previous_flop($id) [expr {$id == $first_id ? -1 : $id - 1}]
    set stitched_previous($id) $previous_flop($id)
    set next_flop($id) [expr {$id == $first_id + $count - 1 ? -1 : $id + 1}]
  }
  incr first_id $count
  set first [lindex $ids 0]
  set start_figures [chain_figures $first]

  # A synchronizer's first stage keeps its link to the stage after it. The
  # end flops and the ends of kept links stay in place.
  foreach id $ids {
    if {[string match *first_stage* [[lindex $flops $id] getName]]} {
      set kept($id) 1
    }
  }
  foreach id $ids {
    set pinned($id) [expr {$previous_flop($id) < 0 || $next_flop($id) < 0 || $kept($id) || $kept($previous_flop($id))}]
  }

  # neighbours within the radius
  array unset bins
  foreach id $ids {
    lappend bins([expr {int($input_x($id) / $radius)}],[expr {int($input_y($id) / $radius)}]) $id
  }
  foreach id $ids {
    set column [expr {int($input_x($id) / $radius)}]
    set row [expr {int($input_y($id) / $radius)}]
    set near($id) {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists bins($key)]} continue
        foreach other $bins($key) {
          if {$other != $id && abs($input_x($other) - $input_x($id)) + abs($input_y($other) - $input_y($id)) <= $radius} {
            lappend near($id) $other
          }
        }
      }
    }
  }

  set passes 0
  for {set pass 0} {$pass < $reorder_passes} {incr pass} {
    incr passes
    set moves 0
    foreach size {1 2 3} {
      set order {}
      for {set id $first} {$id >= 0} {set id $next_flop($id)} {
        lappend order $id
      }
      foreach start $order {
        set segment {}
        set id $start
        while {[llength $segment] < $size && $id >= 0 && !$pinned($id)} {
          lappend segment $id
          set id $next_flop($id)
        }
        if {[llength $segment] < $size} continue
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        set reversed [lreverse $segment]
        set left $previous_flop($head)
        set right $next_flop($tail)
        set inner [path_cost $segment]
        set costs [list $segment $inner $reversed [path_cost $reversed]]
        set removal [expr {[link_cost $left $head] + $inner + [link_cost $tail $right] - [link_cost $left $right]}]

        # the links on either side of each neighbour, and the run's own place turned round
        set places [list [list $left $right]]
        foreach id [concat $near($head) $near($tail)] {
          lappend places [list $previous_flop($id) $id] [list $id $next_flop($id)]
        }
        set best 0.001
        set choice {}
        foreach place [lsort -unique $places] {
          lassign $place from to
          if {$from < 0 || $to < 0 || $kept($from) || $from in $segment || $to in $segment} continue
          set base [link_cost $from $to]
          foreach {run run_cost} $costs {
            if {$from == $left && $run eq $segment} continue
            set gain [expr {$removal - ([link_cost $from [lindex $run 0]] + $run_cost + [link_cost [lindex $run end] $to] - $base)}]
            if {$gain > $best} {
              set best $gain
              set choice [list $from $to $run]
            }
          }
        }
        if {![llength $choice]} continue

        lassign $choice from to run
        set next_flop($left) $right
        set previous_flop($right) $left
        set previous $from
        foreach id $run {
          set next_flop($previous) $id
          set previous_flop($id) $previous
          set previous $id
        }
        set next_flop($previous) $to
        set previous_flop($to) $previous
        incr moves
      }
    }
    if {!$moves} break
  }

  # rewire the links that changed
  set new_order {}
  set rewired 0
  for {set id $first} {$id >= 0} {set id $next_flop($id)} {
    lappend new_order [[lindex $flops $id] getName]
    if {$previous_flop($id) == $stitched_previous($id)} continue
    set input [[lindex $flops $id] findITerm SI]
    $input disconnect
    $input connect [[[lindex $flops $previous_flop($id)] findITerm QN] getNet]
    incr rewired
  }
  if {[lsort $new_order] ne [lsort [dict get $chains $chain]]} {
    error "scan reorder: chain $chain lost or gained flops"
  }
  dict set chains $chain $new_order
  lassign $start_figures start_short start_length
  lassign [chain_figures $first] end_short end_length
  puts "scan reorder: chain $chain, $rewired links changed in $passes passes"
  puts "scan reorder: chain $chain, links that need delay cells of their own $start_short to $end_short,\
    link length $start_length to $end_length um"
}
set_case_analysis 0 [get_ports scan_en]

set file [open $out/scan_chains.txt w]
puts $file "chain order instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $file "$chain $position $name"
    incr position
  }
}
close $file
