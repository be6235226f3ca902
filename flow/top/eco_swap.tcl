source flow/open.tcl
source flow/top/settings.tcl
source flow/eco_wires.tcl
set_thread_count $::env(ECO_THREADS)

# The ECO's last threshold-voltage swaps, made on the routed database that
# flow/top/eco_route.tcl wrote. A flavour is drawn like the others, so no
# wire changes and the extraction stays valid.
read_db $out/5_4_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach line [read_lines $out/eco_swaps.txt] {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [$db findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco swap: no instance $name or master $master"
  }
  if {![$inst swapMaster $cell]} {
    error "eco swap: $name could not take $master"
  }
}
write_db $out/5_4_eco.odb
