set_thread_count 1
set floorplan_a $::env(FLOORPLAN_A)
set floorplan_b $::env(FLOORPLAN_B)
set table_file $::env(PIN_TABLE)
set results {}

proc result {name passed detail} {
  global results
  lappend results $passed
  puts [format "%s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Every signal pin of a floorplan with its edge and its shapes. A pin on no
# edge or on a corner gets the edge "none".
proc read_pins {path} {
  if {![file exists $path]} {
    error "pins: no floorplan at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    set edges {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] == [$die xMin]} { lappend edges west }
        if {[$box xMax] == [$die xMax]} { lappend edges east }
        if {[$box yMin] == [$die yMin]} { lappend edges south }
        if {[$box yMax] == [$die yMax]} { lappend edges north }
      }
    }
    set edges [lsort -unique $edges]
    dict set pins [$bterm getName] [dict create edge [expr {[llength $edges] == 1 ? $edges : "none"}] \
      shapes [lsort $shapes]]
  }
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbDatabase_destroy $db
  return [list $dbu $outline $pins]
}

lassign [read_pins $floorplan_a] dbu outline_a pins_a
lassign [read_pins $floorplan_b] dbu_b outline_b pins_b
if {$dbu != $dbu_b} {
  error "pins: $floorplan_a has $dbu and $floorplan_b $dbu_b database units per micron"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# centre and layer of a pin's first shape
proc position {pin} {
  if {![llength [dict get $pin shapes]]} {
    return "unplaced"
  }
  lassign [lindex [dict get $pin shapes] 0] layer x0 y0 x1 y1
  return "[um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] $layer"
}

puts "pin comparison of $floorplan_b against $floorplan_a"

# outline
lassign $outline_a west_a south_a east_a north_a
lassign $outline_b west_b south_b east_b north_b
result outline [expr {$west_a == $west_b && $east_a == $east_b && $north_a == $north_b && $south_b >= $south_a}] \
  "A from ([um $west_a], [um $south_a]) to ([um $east_a], [um $north_a]) um, B from ([um $west_b], [um $south_b]) to ([um $east_b], [um $north_b]) um"

# pins of one floorplan that the other lacks
set missing {}
foreach name [dict keys $pins_a] {
  if {![dict exists $pins_b $name]} {
    lappend missing "$name (not in B)"
  }
}
foreach name [dict keys $pins_b] {
  if {![dict exists $pins_a $name]} {
    lappend missing "$name (not in A)"
  }
}
result "pin set" [expr {![llength $missing]}] \
  "[dict size $pins_a] pins in A, [dict size $pins_b] in B[expr {[llength $missing] ? ", missing: [join [lrange $missing 0 4] {, }]" : ""}]"

# West, east and north pins keep their shapes exactly. South pins must lie on
# B's south edge, and their order along it is compared below.
set rows {}
set faults {west {} east {} north {} south {} none {}}
set counts {west 0 east 0 north 0 south 0 none 0}
set south {}
dict for {name pin_a} $pins_a {
  set edge [dict get $pin_a edge]
  dict incr counts $edge
  if {![dict exists $pins_b $name]} continue
  set pin_b [dict get $pins_b $name]
  switch $edge {
    west - east - north {
      if {[dict get $pin_a shapes] ne [dict get $pin_b shapes]} {
        dict lappend faults $edge "$name moved"
      }
    }
    south {
      if {[dict get $pin_b edge] ne "south"} {
        dict lappend faults south "$name off B's south edge"
      } else {
        lassign [lindex [dict get $pin_a shapes] 0] layer x0 y0 x1 y1
        lassign [lindex [dict get $pin_b shapes] 0] layer x0_b y0_b x1_b y1_b
        lappend south [list $name [expr {$x0 + $x1}] [expr {$x0_b + $x1_b}]]
      }
    }
    none {
      dict lappend faults none "$name on no single edge of A"
    }
  }
  set along 0
  if {[llength [dict get $pin_a shapes]]} {
    lassign [lindex [dict get $pin_a shapes] 0] layer x0 y0 x1 y1
    set along [expr {$edge in {west east} ? $y0 + $y1 : $x0 + $x1}]
  }
  lappend rows [list $edge $along $name [position $pin_a] [position $pin_b]]
}
foreach edge {west east north} {
  set moved [dict get $faults $edge]
  result "pins $edge" [expr {![llength $moved]}] \
    "[dict get $counts $edge] pins, [expr {[dict get $counts $edge] - [llength $moved]}] at A's position and layer[expr {[llength $moved] ? ", [join [lrange $moved 0 4] {, }]" : ""}]"
}

set order_a {}
foreach pin [lsort -integer -index 1 $south] {
  lappend order_a [lindex $pin 0]
}
set order_b {}
foreach pin [lsort -integer -index 2 $south] {
  lappend order_b [lindex $pin 0]
}
set first ""
foreach name_a $order_a name_b $order_b {
  if {$name_a ne $name_b} {
    set first ", first difference $name_a in A where B has $name_b"
    break
  }
}
set off [dict get $faults south]
result "pins south" [expr {$order_a eq $order_b && ![llength $off]}] \
  "[dict get $counts south] pins, order [expr {$order_a eq $order_b ? "kept" : "changed"}]$first, [llength $south] on B's south edge[expr {[llength $off] ? ", [join [lrange $off 0 4] {, }]" : ""}]"
set loose [dict get $faults none]
result "pins on one edge" [expr {![llength $loose]}] \
  "[llength $loose] pins of A on no single edge[expr {[llength $loose] ? ", such as [join [lrange $loose 0 4] {, }]" : ""}]"

# table, edge by edge along each edge
set file [open $table_file w]
puts $file [format "%-18s %-6s %-28s %-28s" pin edge "A position (x y layer)" "B position (x y layer)"]
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row edge along name position_a position_b
  puts $file [format "%-18s %-6s %-28s %-28s" $name $edge $position_a $position_b]
}
close $file
puts "pins: table of [llength $rows] pins in $table_file"

set failed [llength [lsearch -all $results 0]]
puts "pins: [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
