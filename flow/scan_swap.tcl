source flow/open.tcl
read_db $out/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
lassign $tie_low tie_master tie_pin
set tie_master [$db findMaster $tie_master]

# Each DFFHQN becomes the SDFH of the same drive, which also has only QN.
# SE takes scan_en and SI is held low until the chains are stitched, one tie
# cell for every eight flops in name order so that a register's bits share one.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive tag]} {
    lappend flops [list [$inst getName] $inst SDFHx${drive}_ASAP7_75t_$tag]
  }
}
set count 0
set tie_net NULL
foreach flop [lsort -index 0 $flops] {
  lassign $flop name inst twin
  if {$count % 8 == 0} {
    set tie_name scan_tie_[expr {$count / 8}]
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr count
}
puts "scan: $count flops swapped to SDFH, [expr {($count + 7) / 8}] tie cells on SI"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan: $left flops without a scan twin remain"
}

write_db $out/3_scan.odb
