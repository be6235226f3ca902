# A plain detailed_route on a routed database works over every net of the die:
# on the top that took 38 minutes a pass on six threads, and two passes for
# 31 changed nets still left 225 violations. The ECO therefore shows the
# router only the nets without wires. Every other net is made special for the time of the route, with its
# segments, vias and patches copied as special wires, so that the router takes
# them as fixed shapes. Its own wire is detached meanwhile and attached again
# after, so it comes back exactly as it was.

proc wire_data {wire} {
  set data {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# A wire's shapes, each {via VIA X Y} or {rect LAYER X1 Y1 X2 Y2}. The path
# iterator gives segments and vias but skips the patches, so those are read
# from the wire's data (opcode 14, four offsets from the last point that the
# decoder passed).
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator

  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {![llength $offsets]} {
    return $shapes
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
    $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
  set patch 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $points} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patch] x1 y1 x2 y2
      lappend shapes [list rect [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      incr patch
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$patch != [llength $offsets]} {
    error "eco route: [[$wire getNet] getName] has [llength $offsets] patches, $patch decoded"
  }
  return $shapes
}

# the wire's rectangles on one layer, vias included
proc wire_rects {wire layer} {
  set rects {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind shape_layer x1 y1 x2 y2
      if {[$shape_layer getName] eq $layer} {
        lappend rects [list $x1 $y1 $x2 $y2]
      }
    } else {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $rects
}

proc copy_as_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
}

# Guides of special nets stop the router (DRT-0218), so they are kept aside too.
proc hold_wires {block} {
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    copy_as_special $net $wire
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $wire $guides]
  }
  return $held
}

proc release_wires {block held} {
  dict for {name kept} $held {
    lassign $kept wire guides
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
  }
}

# With special signal nets, the router crashed while writing the access points
# back (in dbITerm::setAccessPoint) unless the old ones were removed first.
# Only the pins of the routed nets get new ones. A bump is a small square
# added to a held net's copy (see flow/top/eco_check.tcl).
proc route_unrouted_nets {block report bumps} {
  set held [hold_wires $block]
  set tech [[ord::get_db] getTech]
  foreach bump $bumps {
    lassign $bump name layer x1 y1 x2 y2
    set swire [lindex [[$block findNet $name] getSWires] 0]
    if {$swire eq ""} continue
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  file delete $report
  # a repair that has not closed after a few passes on a handful of nets did not close later
  detailed_route -output_drc $report -drc_report_iter_step 5 -droute_end_iter 8 -verbose 1
  release_wires $block $held
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  return $markers
}

# boxes around the given nets' wires, merged where they overlap
proc wire_boxes {block names margin} {
  set boxes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    set box {}
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![llength $box]} {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
          [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
      }
    }
    odb::delete_dbWirePathItr $iterator
    if {[llength $box]} {
      lassign $box x1 y1 x2 y2
      lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  set merged 1
  while {$merged} {
    set merged 0
    set joined {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set index 0
      foreach other $joined {
        lassign $other u1 v1 u2 v2
        if {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} {
          lset joined $index [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $joined]} {
        lappend joined $box
      }
    }
    set boxes $joined
  }
  return $boxes
}

# Each violation as its type, layer, box in dbu and source nets.
proc check_boxes {boxes report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set number {([-0-9.]+)}
  set pattern "violation type: (\[^\n\]*)\n\\s*srcs: (\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)"
  set violations {}
  set index 0
  foreach box $boxes {
    set file_name [file rootname $report]_$index[file extension $report]
    drt::check_drc -box $box -output_file $file_name
    set file [open $file_name]
    set text [read $file]
    close $file
    set found [regexp -all -inline $pattern $text]
    if {[llength $found] / 8 != [regexp -all -line {^\s*violation type:} $text]} {
      error "eco check: $file_name holds violations in a form not read"
    }
    foreach {match type sources x1 y1 x2 y2 layer} $found {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
      set coordinates [lmap value [list $x1 $y1 $x2 $y2] {expr {int(round($value * $dbu))}}]
      lappend violations [list $type $layer $coordinates $nets]
    }
    incr index
  }
  return $violations
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return [lsearch -all -inline -not -exact $lines {}]
}
