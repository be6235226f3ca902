# Port delays as sign-off reads them, in a session with both corners.
#
# The constraints count every port delay from the register whose clock
# arrival lies nearest the mean arrival (at_mean_arrival). With both corners
# loaded, that is the register nearest the mean at both corners at once;
# sign-off times one corner in a session and takes the register nearest that
# corner's own mean, which can be another one. A port delay counts from its
# reference's early clock arrival in a hold check and from its late arrival
# in a setup check, with no reconvergence credit (OpenSTA, on a netlist of
# three registers behind a chain of clock buffers), so the two sessions' port
# paths differ by the difference between the two registers' arrivals.
#
# Here each delay that has a reference pin is moved by that difference,
# where it is set: a minimum delay by the early arrivals at the fast corner,
# where hold binds, and a maximum delay by the late arrivals at the slow
# corner, where setup binds; an input delay by minus the difference, an
# output delay by plus it. The reference pin stays the constraints' own.
# Hold at the slow corner and setup at the fast one keep the remainder, the
# difference between the two corners' own choices. The ECO and finish
# stages of the top read their constraints so; the stages before them, and
# the hand-off constraints, read them as written.

namespace eval ::port_reference {
  variable hold_corner fast
  variable setup_corner slow
  # {clock,reference pin} -> {min shift max shift}, in the session's time
  # unit; emptied whenever the constraints are read, since each new set of
  # parasitics moves the arrivals
  variable shifts {}
  # lines for a stage's summary, one for each clock and reference pin of the
  # constraints as last read
  variable notes {}
}

# the early (min) or late (max) arrival of the clock's rising edge at a
# register's clock pin, in seconds
proc ::port_reference::arrival {pin clock corner side} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $found $key]} {
    error "port_reference: no $side arrival of $clock at [sta::get_full_name $pin] at corner $corner"
  }
  return [dict get $found $key]
}

# the register that at_mean_arrival picks with one corner loaded: the one
# nearest that corner's mean, of the registers that the clock reaches
# upright, the first by name among equals
proc ::port_reference::pick {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "port_reference: no mean arrival of $clock at corner $corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_reference: $clock reaches no register upright at corner $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc ::port_reference::shift {clock reference side} {
  variable shifts
  variable notes
  variable hold_corner
  variable setup_corner
  set key $clock,[sta::get_full_name $reference]
  if {![dict exists $shifts $key]} {
    set fast [pick $clock $hold_corner]
    set slow [pick $clock $setup_corner]
    set min [sta::time_sta_ui [expr {[arrival $reference $clock $hold_corner min] - [arrival $fast $clock $hold_corner min]}]]
    set max [sta::time_sta_ui [expr {[arrival $reference $clock $setup_corner max] - [arrival $slow $clock $setup_corner max]}]]
    dict set shifts $key [list $min $max]
    set note [format "port reference %s: %s for both corners; %s at %s alone (early arrival %+.1f ps), %s at %s alone (late arrival %+.1f ps)" \
      $clock [sta::get_full_name $reference] [sta::get_full_name $fast] $hold_corner $min \
      [sta::get_full_name $slow] $setup_corner $max]
    lappend notes $note
    puts $note
  }
  return [lindex [dict get $shifts $key] [expr {$side eq "max"}]]
}

# set_input_delay or set_output_delay with the shift; a delay without a
# reference pin passes as given
proc ::port_reference::set_delay {kind arguments} {
  set plain ::port_reference::set_${kind}_delay_plain
  if {[lsearch -exact $arguments -reference_pin] < 0} {
    return [$plain {*}$arguments]
  }
  set flags {}
  set positional {}
  set clock ""
  set reference ""
  set sides {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string is double -strict $word]} {
      lappend positional $word
    } elseif {$word in {-clock -reference_pin}} {
      incr i
      set value [lindex $arguments $i]
      lappend flags $word $value
      if {$word eq "-clock"} {
        set clock [sta::get_name [sta::get_clock_error "clock" $value]]
      } else {
        set reference [sta::get_port_pin_error "reference_pin" $value]
      }
    } elseif {$word in {-min -max}} {
      lappend flags $word
      lappend sides [string range $word 1 end]
    } elseif {$word in {-rise -fall -clock_fall -add_delay -source_latency_included -network_latency_included}} {
      lappend flags $word
    } elseif {[string match -* $word]} {
      error "port_reference: set_${kind}_delay: unknown option $word"
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2 || $clock eq "" || [llength $sides] != 1} {
    error "port_reference: set_${kind}_delay with a reference pin needs one delay, one port list, -clock and one of -min or -max: $arguments"
  }
  lassign $positional delay ports
  set d [shift $clock $reference [lindex $sides 0]]
  set delay [expr {$kind eq "input" ? $delay - $d : $delay + $d}]
  return [$plain {*}$flags $delay $ports]
}

if {[info commands ::port_reference::set_input_delay_plain] eq ""} {
  rename ::set_input_delay ::port_reference::set_input_delay_plain
  rename ::set_output_delay ::port_reference::set_output_delay_plain
  proc ::set_input_delay {args} { return [::port_reference::set_delay input $args] }
  proc ::set_output_delay {args} { return [::port_reference::set_delay output $args] }
  rename ::read_constraints ::port_reference::read_constraints_plain
  proc ::read_constraints {} {
    set ::port_reference::shifts {}
    set ::port_reference::notes {}
    return [::port_reference::read_constraints_plain]
  }
}
