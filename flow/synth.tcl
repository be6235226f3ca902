yosys -import
source flow/settings.tcl
set top $::env(LEVEL)
set out $::env(BUILD_DIR)

# cells and the memory as black boxes
set cell_libs [liberty_files slow]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

# design
read_slang --top $top --keep-hierarchy --ignore-assertions {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $top
setattr -unset init

# sources that this level uses
set modules [tee -q -s result.string select -list-mod *]
set sources [open $out/1_synth.files w]
set names {}
foreach module [split [string trim $modules] "\n"] {
  regsub {\$.*} [string trimleft $module \\] {} module
  lappend names $module
}
foreach module [lsort -unique $names] {
  if {[file exists rtl/$module.sv]} {
    puts $sources rtl/$module.sv
  }
}
close $sources

# generic synthesis, every module kept for the count
setattr -mod -set keep_hierarchy 1 *
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops with a scan twin only
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt
setundef -zero

# No adder cells are mapped, and abc maps for delay with the ORFS speed recipe.
# The stock delay script left rse_fp32_add 150 ps over the period before any wire.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load"
close $constraints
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
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# count by module
set stat_libs {}
foreach lib [concat $cell_libs [list $sram_lib]] {
  lappend stat_libs -liberty $lib
}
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
