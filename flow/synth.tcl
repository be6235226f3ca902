yosys -import
source flow/settings.tcl
source flow/synth_common.tcl
set top $::env(LEVEL)
set out $::env(BUILD_DIR)

# cells and the memory as black boxes
read_cell_libraries

# design
read_slang --top $top --keep-hierarchy --ignore-assertions {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $top
setattr -unset init

record_sources $out
generic_synthesis $top

# No adder cells are mapped, and abc maps for delay with the ORFS speed recipe.
# The stock delay script left rse_fp32_add 150 ps over the period before any wire.
write_abc_constraints $out
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period \
  {*}$dont_use_args -constr $out/abc.constr]
set fast {}
foreach module $slvt_modules {
  lappend fast $module $module\$*
}
set fast [concat $fast [lrepeat [expr {[llength $fast] - 1}] %u]]
set all_vt {}
set low_leakage {}
foreach lib [liberty_files slow {AO INVBUF OA SIMPLE}] {
  lappend all_vt -liberty $lib
  if {![string match *_SLVT_* $lib]} {
    lappend low_leakage -liberty $lib
  }
}
if {[llength [tee -q -s result.string select -list-mod {*}$fast]]} {
  abc {*}$abc_args {*}$all_vt {*}$fast
}
abc {*}$abc_args {*}$low_leakage * {*}$fast %d
finish_mapping

# count by module
set stat_libs [stat_libraries]
tee -q -o $out/synth_cells.txt stat -top $top {*}$stat_libs

set report [open $out/synth_cells.txt]
set lines [split [read $report] "\n"]
close $report
set start [lsearch $lines "=== design hierarchy ==="]
set counts {}
if {$start < 0} {
  regexp -line {^\s+(\d+)\s+\S+\s+cells$} [join $lines "\n"] -> cells
  set lines [list "   $cells - $top"]
  set start -5
}
foreach line [lrange $lines $start+5 end] {
  if {![regexp {^\s+(\d+)\s+\S+\s+([A-Za-z_]\w*)(\$\S*)?$} $line -> cells module]} break
  dict lappend counts $module $cells
}
set total [lindex [dict get $counts $top] 0]
set inner 0
dict for {module list} $counts {
  if {$module ne $top} {
    incr inner [tcl::mathop::+ {*}$list]
  }
}
dict set counts $top [expr {$total - $inner}]
set table [open $out/synth_modules.txt w]
puts $table [format "%-16s %9s %9s %9s" module instances each cells]
dict for {module list} $counts {
  puts $table [format "%-16s %9d %9d %9d" $module [llength $list] [lindex $list 0] [tcl::mathop::+ {*}$list]]
}
puts $table [format "%-16s %9s %9s %9d" total "" "" $total]
close $table

# flat netlist for the flow
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top $top
opt_clean -purge
check -assert -mapped
tee -q -o $out/synth_flat.txt stat {*}$stat_libs
write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v

# threshold voltage mix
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
