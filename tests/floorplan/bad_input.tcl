read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

switch $::env(FAULT) {
  macro {
    # c1 mirrored like its partner, so both face west
    set inst [$block findInst u_sram_1.u_macro]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
  pin {
    # res_valid moved to the north edge on M5
    set bterm [$block findBTerm res_valid]
    set bpin [lindex [$bterm getBPins] 0]
    foreach box [$bpin getBoxes] {
      odb::dbBox_destroy $box
    }
    set x [expr {[$die xMax] / 2}]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] \
      [expr {$x - 12}] [expr {[$die yMax] - int(0.4 * $dbu)}] [expr {$x + 12}] [$die yMax]
  }
  halo {
    # one buffer placed 0.5 um east of c1
    set box [[$block findInst u_sram_1.u_macro] getBBox]
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} break
    }
    $inst setLocation [expr {[$box xMax] + int(0.5 * $dbu)}] [expr {[$box yMin] + int(10.0 * $dbu)}]
  }
}

write_db $::env(BAD_DB)
