source flow/open.tcl
source flow/top/settings.tcl
source flow/top/keepout.tcl
source flow/corners.tcl

# the routed slice's views, one Liberty a corner
set slice_views $::env(SLICE_VIEWS)
set slice_lef $slice_views/$slice_master.lef
read_corners {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner [slice_liberty $corner]
}
read_db $out/5_4_eco.odb

source flow/top/timing.tcl
source flow/top/port_reference.tcl
set ::clock_tree_built 1
read_constraints

# Fill goes in after routing, so only the platform's plain fillers are used:
# its decap cells carry M1 that can break spacing to the wires.
# Each flavour has its own fillers, since a gap takes the implant of its neighbours.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

rename_clashing_nets

# The route stage's M6 keep-out strips along the slices' east edges served
# the router only, and are taken out of the final database.
set block [ord::get_db_block]
set keepouts 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr keepouts
  }
}
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
set expected 0
if {$revision in $east_keepout_revisions} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      incr expected [llength [east_keepout_spans [$inst getMaster]]]
    }
  }
}
if {$keepouts != $expected} {
  error "finish: $keepouts M6 keep-out strips found, the route stage sets $expected in revision $revision"
}

# final database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v

# sign-off parasitics and timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read: they are read again on
# each new set of parasitics, as sign-off reads them after its extraction.
read_constraints
set summary [concat $::port_reference::notes [corner_slacks]]
unset_case_analysis [get_ports scan_en]
lappend summary {*}[lmap line [corner_slacks] {string cat "scan_en free, " $line}]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/final_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $out/final_hold.txt
report_clock_skew -setup -scenes slow > $out/final_skew.txt
report_clock_skew -hold -scenes fast >> $out/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
lappend summary [area_figures]

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there: streamed with paths from elsewhere, the GDS loses its vias.
set flow_home $::env(FLOW_HOME)
set layout_tech $out/klayout.lyt
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $layout_tech --lef-files $tech_lef {*}$cell_lefs $sram_lef $slice_lef --reference-dir $out
set cell_gds [lmap tag $vt_tags {string cat $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds}]
lappend cell_gds $::env(SLICE_DIR)/6_final.gds

# The kit ships no layout of the memory, which stays an empty cell in the
# slices' layout.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -zz -rd design_name=$level -rd in_def=$out/6_final.def -rd in_files=$cell_gds \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$layout_tech -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
lappend summary "gds: $out/6_final.gds, [file size $out/6_final.gds] bytes"
write_summary $out/final_summary.txt $summary
