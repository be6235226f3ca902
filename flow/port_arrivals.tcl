source flow/open.tcl
source flow/top/settings.tcl
source flow/corners.tcl
suppress_msg 1010 1111 1140

# The earliest arrival of each slice input group at the fast corner on the
# routed top, against the mean clock arrival at the slice's own registers,
# which is the reference of the slice's port delays. Each part runs in a
# session of its own, because each level is read as the design.
set slice_dir $::env(SLICE_DIR)
set slice_views $slice_dir/final_views
set out $::env(OUT)
read_corners {fast}

if {$::env(PART) eq "slice"} {
  read_db $slice_dir/6_final.odb
  set level rse_slice
  set ::clock_tree_built 1
  read_constraints
  read_spef $slice_dir/6_final.spef
  set channel [open $out/slice_latency.txt w]
  puts $channel [format %.1f [mean_clock_arrival core_clk fast]]
  close $channel
  exit
}

set file [open $out/slice_latency.txt]
set inside [string trim [read $file]]
close $file
read_liberty -corner fast [slice_liberty fast]
read_db $::env(TOP_DIR)/6_final.odb
set level otaru_rse
set ::clock_tree_built 1
read_constraints
read_spef $::env(TOP_DIR)/6_final.spef

set earliest {}
set untimed {}
foreach slice [get_cells -filter "ref_name == $slice_master" u_slice_*] {
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match */core_clk $name]} continue
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      lappend untimed $name
      continue
    }
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set clock [sta::time_sta_ui [[$path target_clk_path] arrival]]
    set group [regsub {\[.*} [lindex [split $name /] end] {}]
    set relative [expr {$arrival - $clock - $inside}]
    if {![dict exists $earliest $group] || $relative < [lindex [dict get $earliest $group] 0]} {
      dict set earliest $group [list $relative $name]
    }
  }
}
set lines [list [format "slice registers' mean clock arrival after the clock pin at FF: %s ps" $inside]]
foreach group [lsort [dict keys $earliest]] {
  lassign [dict get $earliest $group] relative name
  lappend lines [format "%-12s %7.1f ps  %s" $group $relative $name]
}
lappend lines "inputs without a hold path (unread in the slice): [llength $untimed], [join [lsort -unique [lmap name $untimed {lindex [split $name /] end}]] {, }]"
write_summary $out/port_arrivals.txt $lines
