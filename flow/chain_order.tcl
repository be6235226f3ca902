# Scan chains as another layout left them, read from its scan_chains.txt
# (lines "chain position instance"). Both outlines share one set of chains,
# so that every register of the two layouts has the same inputs (the logic
# kind of the frozen check) and one test program shifts both. The chains
# replace those computed here only if they hold the same scan flops in the
# same chains, each flop once, in order.
proc given_chains {path block chains} {
  set given [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    # names keep their escapes, so the line is split, not read as a list
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      error "scan: unreadable line in the given chain order: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      error "scan: $name of the given chain order is no scan flop here"
    }
    set so_far [expr {[dict exists $given $chain] ? [llength [dict get $given $chain]] : 0}]
    if {$so_far != $position} {
      error "scan: the given chain order lists $name out of its place"
    }
    dict lappend given $chain $inst
  }
  close $file
  set listed [concat {*}[dict values $given]]
  set own [concat {*}[dict values $chains]]
  if {[llength [lsort -unique $listed]] != [llength $listed]
      || [lsort [lmap inst $listed {$inst getName}]] ne [lsort [lmap inst $own {$inst getName}]]
      || [lsort -integer [dict keys $given]] ne [lsort -integer [dict keys $chains]]} {
    error "scan: the given chain order has [llength $listed] flops in [dict size $given] chains,\
      this layout [llength $own] in [dict size $chains], or other flops"
  }
  puts "scan: chains as given in $path"
  return $given
}
