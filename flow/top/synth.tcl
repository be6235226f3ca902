yosys -import
source flow/settings.tcl
source flow/top/settings.tcl
source flow/synth_common.tcl
set top $::env(LEVEL)
set out $::env(BUILD_DIR)

# cells and the memory as black boxes
read_cell_libraries

# design, with the hardened slice as a black box of its RTL's ports
# The frontend gives every instance a module of its own (rse_slice$otaru_rse.u_slice_0),
# so the copies are merged back into one black box under the slice's own name.
read_slang --top $top --keep-hierarchy --ignore-assertions {*}[lsort [glob rtl/*.sv]]
set copies {}
foreach copy [split [string trim [tee -q -s result.string select -list-mod "$slice_master\$*"]] "\n"] {
  lappend copies [string trimleft $copy \\]
}
if {[llength $copies] != $slice_count} {
  error "expected $slice_count copies of $slice_master, found [llength $copies]"
}
blackbox "$slice_master\$*"
foreach copy $copies {
  chtype -map $copy $slice_master $top
}
yosys rename [lindex $copies 0] $slice_master
hierarchy -check -top $top
setattr -unset init

# A register whose output the RTL marks keep stays a register of its own,
# such as the reset stage in front of each slice, which opt_merge would
# otherwise fold into one.
setattr -set keep 1 a:keep %ci1:+\$dff\[Q\] t:\$dff %i

record_sources $out
generic_synthesis $top

# logic mapped for delay as in the slice
write_abc_constraints $out
set abc_libs {}
foreach lib [liberty_files slow {AO INVBUF OA SIMPLE}] {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period {*}$abc_libs {*}$dont_use_args -constr $out/abc.constr
finish_mapping

# count by module, the slices apart
set stat_libs [stat_libraries]
tee -q -o $out/synth_cells.txt stat -top $top {*}$stat_libs

# The frontend names each copy of a module after its instance, so leaf cells
# are summed over the copies of each module.
set counts {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set module [string trimleft $module \\]
  if {$module eq $slice_master} continue
  regsub {\$.*} $module {} base
  set cells [llength [split [string trim [tee -q -s result.string select -list "$module/t:*_ASAP7_*"]] "\n"]]
  if {![dict exists $counts $base]} {
    dict set counts $base {}
  }
  dict lappend counts $base $cells
}
set table [open $out/synth_modules.txt w]
puts $table [format "%-16s %9s %9s %9s" module instances each cells]
set total 0
foreach module [lsort [dict keys $counts]] {
  set list [dict get $counts $module]
  set cells [tcl::mathop::+ {*}$list]
  set each [expr {[llength [lsort -unique $list]] == 1 ? [lindex $list 0] : "varies"}]
  puts $table [format "%-16s %9d %9s %9d" $module [llength $list] $each $cells]
  incr total $cells
}
puts $table [format "%-16s %9s %9s %9d" "top total" "" "" $total]
set slices [llength [split [string trim [tee -q -s result.string select -list "$top/t:$slice_master"]] "\n"]]
puts $table [format "%-16s %9d %9s %9s" $slice_master $slices "hardened" "apart"]
close $table

# flat netlist for the flow, the slices kept as instances
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top $top
opt_clean -purge
check -assert -mapped
tee -q -o $out/synth_flat.txt stat {*}$stat_libs
write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v

# threshold voltage mix of the top's own cells
set report [open $out/synth_flat.txt]
set flavours {L 0 R 0 SL 0}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> cells tag]} {
    dict incr flavours $tag $cells
  }
}
close $report
set total [tcl::mathop::+ {*}[dict values $flavours]]
set table [open $out/synth_vt.txt w]
dict for {tag cells} $flavours {
  puts $table [format "%-3s %7d %5.1f%%" $tag $cells [expr {100.0 * $cells / $total}]]
}
close $table
