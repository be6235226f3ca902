read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc shape {name} {
  global block
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc redraw {bpin layer x0 y0 x1 y1} {
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
}

switch $::env(FAULT) {
  west {
    # ig_data[0] one micron north of its place
    lassign [shape {ig_data[0]}] bpin layer x0 y0 x1 y1
    redraw $bpin $layer $x0 [expr {$y0 + $dbu}] $x1 [expr {$y1 + $dbu}]
  }
  south {
    # rp_req and rp_write swap places
    lassign [shape rp_req] request layer x0 y0 x1 y1
    lassign [shape rp_write] write layer_w x0_w y0_w x1_w y1_w
    redraw $request $layer_w $x0_w $y0_w $x1_w $y1_w
    redraw $write $layer $x0 $y0 $x1 $y1
  }
  missing {
    # eg_last gone
    odb::dbBTerm_destroy [$block findBTerm eg_last]
  }
}

write_db $::env(BAD_DB)
