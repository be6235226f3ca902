source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
suppress_msg 1010 1111 1140

# The constraints of one mode written out whole, with every port delay's
# reference register resolved, so that the hand-off SDC reads no other file.
set mode $::env(MODE)
set target $::env(SDC_OUT)
set slice_views $::env(SLICE_VIEWS)
read_corners {slow fast}
if {$level eq "otaru_rse"} {
  foreach corner {slow fast} {
    read_liberty -corner $corner [slice_liberty $corner]
  }
}
read_db $out/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints
write_sdc -digits 4 $target
puts "handoff: $target written for mode $mode"
