source flow/settings.tcl
source flow/top/settings.tcl
source flow/corners.tcl
suppress_msg 1212

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out_root [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]
set out $out_root/${mode}_$corner
file mkdir $out
file delete $out/summary.txt
set summary {}
set failures 0

proc result {name passed detail} {
  global mode corner summary failures
  lappend summary [format "%s  %s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $name $detail]
  if {!$passed} {
    incr failures
  }
}

# A failure that leaves nothing to time ends the session.
proc stop {name detail} {
  global out summary
  result $name 0 $detail
  write_summary $out/summary.txt $summary
  exit 1
}

# Warnings and errors printed by a step, which is run with its output kept.
proc problems_of {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set problems [regexp -all -inline -line {^(?:Warning|Error)[ :].*$} $log]
  if {$failed} {
    lappend problems "Error: $message"
  }
  return $problems
}

# inputs
foreach {variable name default} {
  slice_netlist SLICE_NETLIST build/rse_slice/6_final.v
  slice_spef SLICE_SPEF build/rse_slice/6_final.spef
  top_netlist TOP_NETLIST build/otaru_rse/6_final.v
  top_spef TOP_SPEF build/otaru_rse/6_final.spef
  sdc SDC flow/otaru_rse.sdc
} {
  set $variable [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Development runs on a top that is not routed yet may leave every net that
# reaches the top without parasitics. Nets inside a slice are always required.
set top_spef_optional [expr {[info exists ::env(ALLOW_MISSING_TOP_SPEF)] && $::env(ALLOW_MISSING_TOP_SPEF) eq "1"}]
set read_top_spef [expr {!$top_spef_optional || [file exists $top_spef]}]

set required [list $slice_netlist $slice_spef $top_netlist $sdc]
if {[info exists ::env(SLICE_SPEFS)]} {
  set slice_spefs $::env(SLICE_SPEFS)
  set required [list $slice_netlist {*}[lsort -unique [dict values $slice_spefs]] $top_netlist $sdc]
}
if {$read_top_spef} {
  lappend required $top_spef
}
set missing [lmap file $required {expr {[file exists $file] ? [continue] : $file}}]
if {[catch {corner_libraries $corner} libraries]} {
  lappend missing $libraries
}
lappend libraries $sram_lib
if {[llength $missing]} {
  stop inputs "missing [join $missing {, }]"
}
result inputs 1 [join $required {, }]

# libraries
foreach file $libraries {
  read_liberty $file
}

# netlists
# OpenSTA links an unknown module as a black box with only a warning, so any
# warning here fails the link.
set problems [problems_of {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design otaru_rse
}]
if {[llength $problems]} {
  stop netlist "otaru_rse does not link: [llength $problems] messages, first: [lindex $problems 0]"
}
set slices [get_cells -quiet -filter "ref_name == $slice_master" u_slice_*]
set hollow [lmap slice $slices {expr {[llength [get_cells -quiet [get_full_name $slice]/*]] ? [continue] : [get_full_name $slice]}}]
if {[llength $slices] != $slice_count || [llength $hollow]} {
  stop netlist "[llength $slices] slice instances, [llength $hollow] without cells [join $hollow {, }]"
}
result netlist 1 [format "otaru_rse linked with %d slices, %d cells" \
  [llength $slices] [llength [get_cells -hierarchical *]]]

# parasitics
# Every slice copy gets the same extraction unless SLICE_SPEFS names a file
# for each instance. All of it is read before the first timing update,
# because OpenSTA joins a boundary net's top and slice parts only then. A
# later read leaves the top driver's load as it was.
if {![info exists slice_spefs]} {
  set slice_spefs {}
  foreach slice $slices {
    lappend slice_spefs [get_full_name $slice] $slice_spef
  }
}
if {$read_top_spef} {
  read_spef $top_spef
}
foreach {instance file} $slice_spefs {
  read_spef -path $instance $file
}

# memory derate
# The memory has only a typical view, so every copy keeps the slice's own 10%
# derate on its cell delays. It is set ahead of the SDC, as in the slice's
# constraints, so that the port reference is measured with it.
set memories [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *]
set outside [lmap memory $memories {
  expr {[regexp {^u_slice_\d+/} [get_full_name $memory]] ? [continue] : [get_full_name $memory]}
}]
set empty [lmap slice $slices {
  set name [get_full_name $slice]
  expr {[llength [get_cells -quiet -filter "ref_name == $sram_master" $name/*]] ? [continue] : $name}
}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}
result "memory derate" [expr {[llength $memories] && ![llength $outside] && ![llength $empty]}] \
  [format "%d %s instances at 0.90 early and 1.10 late%s%s" [llength $memories] $sram_master \
  [expr {[llength $outside] ? ", outside the slices: [join $outside {, }]" : ""}] \
  [expr {[llength $empty] ? ", slices without one: [join $empty {, }]" : ""}]]

# constraints
# The SDC measures its port reference from the built tree when
# clock_tree_built is set, and a warning means a name that matched nothing.
# Sign-off times the top with the slices as macros, so its port reference is
# the mean over the top's own registers. Here the slices' registers are leaf
# cells, so a run-time copy of the SDC leaves them out of that mean right
# after it loads the reference procedures.
set ::clock_tree_built 1
set ::env(MODE) $mode
set file [open $sdc]
set constraints [read $file]
close $file
set reference_patch {
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
            if {![string match u_slice_* [sta::get_full_name $pin]]} {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}
}
if {![regsub -line {^source /opt/signoff/sdc.tcl$} $constraints "&\n$reference_patch" constraints]} {
  stop constraints "$sdc does not source the port reference procedures"
}
set run_sdc [file join $out constraints.sdc]
set file [open $run_sdc w]
puts -nonewline $file $constraints
close $file
set problems [problems_of {
  read_sdc $run_sdc
}]

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
set references [lmap {key pin} [array get ::clock_arrival::chosen] {
  format "%s at %s" [lindex [split $key ,] 0] [get_full_name $pin]
}]
result constraints [expr {![llength $problems]}] [expr {[llength $problems] ?
  "[llength $problems] warnings or errors reading $sdc, first: [lindex $problems 0]" :
  "$sdc read without warnings, port reference [join $references {, }]"}]

# annotation
# The report lists each driver without parasitics and, below a partly
# annotated one and further indented, its pins that have none. A driver with
# no net (the tree's dummy loads) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections {}
set missing_pins {}
set found {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set found $section $count
    continue
  }
  if {[regexp {^  (\S.*)$} $line -> name]} {
    dict lappend missing_pins $driver $name
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    dict set sections $driver $section
  }
}
set listed [dict create unannotated 0 "partially unannotated" 0]
dict for {driver section} $sections {
  dict incr listed $section
}
if {[dict size $found] != 2 || $found ne $listed} {
  result parasitics 0 "report_parasitic_annotation not understood: it gives $found, and lists $listed"
}

set slice_names [lmap slice $slices {get_full_name $slice}]
proc place_of {name} {
  global slice_names
  set head [lindex [split $name /] 0]
  expr {$head in $slice_names && [string length $head] < [string length $name] ? $head : "top"}
}

set unannotated {}
set places_unannotated {}
set top_unannotated 0
set dangling 0
dict for {driver section} $sections {
  set pin [sta::find_pin $driver]
  set net [expr {$pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
  set places [expr {[dict exists $missing_pins $driver] ? [dict get $missing_pins $driver] : [list $driver]}]
  if {$section eq "unannotated" && $pin ne "NULL" && $net in {"" NULL}} {
    incr dangling
  } elseif {$top_spef_optional && "top" in [lmap name [concat [list $driver] $places] {place_of $name}]} {
    incr top_unannotated
  } else {
    lappend unannotated "$driver ($section)"
    dict incr places_unannotated [place_of $driver]
  }
}
set channel [open $out/unannotated.txt w]
puts $channel $annotation
close $channel
set detail "[llength $unannotated] drivers without annotation"
if {[llength $unannotated]} {
  append detail " ([join [lmap {place count} $places_unannotated {string cat $place " " $count}] {, }])"
}
append detail ", $dangling outputs without a net left out"
if {[llength $unannotated]} {
  append detail ", first: [join [lrange $unannotated 0 2] {, }]"
}
if {$top_spef_optional} {
  append detail [format ", development run: %s, %d of the top's drivers allowed unannotated" \
    [expr {$read_top_spef ? $top_spef : "no top SPEF"}] $top_unannotated]
}
result parasitics [expr {![llength $unannotated]}] $detail

# clocks and endpoints
sta::redirect_string_begin
check_setup -verbose
set unchecked [string trim [sta::redirect_string_end]]
set channel [open $out/check_setup.txt w]
puts $channel $unchecked
close $channel
result "clocks and endpoints" [expr {$unchecked eq ""}] [expr {$unchecked eq "" ?
  "no unclocked register, unconstrained endpoint, loop or generated clock fault" :
  "check_setup: [lindex [split $unchecked \n] 0]"}]

# slice boundary
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    set name [get_full_name $pin]
    if {[string match */core_clk $name]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}

# setup and hold
proc path_text {path} {
  format "%.1f ps from %s to %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    result $check 0 "no path timed"
    continue
  }
  set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  result $check [expr {$worst >= 0}] [format \
    "worst slack %.1f ps, total negative slack %.1f ps, %d violating endpoints" $worst $total $violations]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 10 > $out/$check.txt

  foreach {direction file pins} [list "into the slices" into_slices $slice_inputs "out of the slices" out_of_slices $slice_outputs] {
    set paths [find_timing_paths -path_delay $side -through $pins -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      result "$check $direction" 0 "no path timed"
      continue
    }
    set path [lindex $paths 0]
    result "$check $direction" [expr {[$path slack] >= 0}] "worst slack [path_text $path]"
    report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 -group_path_count 10 > $out/${check}_$file.txt
  }
}

write_summary $out/summary.txt $summary
if {$failures} {
  exit 1
}
