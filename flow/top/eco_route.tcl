source flow/open.tcl
source flow/top/settings.tcl
source flow/eco_wires.tcl
set_thread_count $::env(ECO_THREADS)

read_db $::env(ECO_INPUT)
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]

foreach name [read_lines $out/eco_route_nets.txt] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set markers [route_unrouted_nets $block $out/eco_drc.rpt [read_lines $out/eco_bumps.txt]]
write_db $out/5_4_eco.odb
write_lines $out/eco_route.txt [list $markers]
