source flow/open.tcl
read_libraries
read_db $out/5_place.odb
set failures 0

proc failure {message} {
  global failures
  puts "check: $message"
  incr failures
}

# constraints that match nothing
if {[catch read_constraints message]} {
  failure $message
}

# unconstrained endpoints, missing port delays and the rest of check_setup
set report $out/check_setup.txt
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  failure "check_setup is not clean, see $report"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]

# macros inside the core, on the grid and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    failure "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failure "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    failure "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      failure "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {![llength $macros]} {
  failure "no macro found"
}

# every cell legal
if {[catch {check_placement -verbose} message]} {
  failure "check_placement: $message"
}

# every supply pin on its net, and the grid whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  failure "[llength $loose] supply pins unconnected, such as [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    failure "power grid $net: $message"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: placement, constraints and supplies clean"
