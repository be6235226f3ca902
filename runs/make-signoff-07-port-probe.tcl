# Probe of make-signoff-07: port slacks of a level in a session of one
# corner against a session of both corners, with the port delays as the
# constraints write them (WRAP=0) or moved as flow/top/port_reference.tcl
# moves them (WRAP=1). Run from the repository's root, for example:
#   env LEVEL=otaru_rse BUILD_DIR=build/otaru_rse MODE=func REVISION=A \
#     SLICE_VIEWS=build/rse_slice/final_views CORNERS="slow fast" WRAP=1 \
#     DB=build/otaru_rse/5_2_cts.odb OUT=two.txt \
#     openroad -no_init -no_splash -exit runs/make-signoff-07-port-probe.tcl
# SPEF names an extraction to read at each corner; without it the parasitics
# are estimated from placement. OUT gets one line a port and check: corner,
# side (min or max), port, worst slack in ps.
source flow/open.tcl
source flow/corners.tcl
set corners $::env(CORNERS)
read_corners $corners
if {$level eq "otaru_rse"} {
  source flow/top/settings.tcl
  set slice_views $::env(SLICE_VIEWS)
  foreach corner $corners { read_liberty -corner $corner [slice_liberty $corner] }
}
read_db $::env(DB)
set ::clock_tree_built 1
if {$::env(WRAP)} { source flow/top/port_reference.tcl }
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -placement
}
read_constraints
set f [open $::env(OUT) w]
foreach {corner side} {fast min slow max} {
  if {$corner ni $corners} continue
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -scenes $corner]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -scenes $corner]
    }
    if {![llength $paths]} continue
    puts $f [format "%s %s %s %.3f" $corner $side $name [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $f
