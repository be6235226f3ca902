package require json

# Each level's static drop adds along the path from the top's supply pins to
# a slice's cells, so the two levels' worst drops on a rail are summed and
# held to the specification's 3% for that rail.
set limit 3.0
set reports [list \
  rse_slice [expr {[info exists ::env(SLICE_REPORT)] ? $::env(SLICE_REPORT) : "build/signoff/rse_slice/report.json"}] \
  otaru_rse [expr {[info exists ::env(TOP_REPORT)] ? $::env(TOP_REPORT) : "build/signoff/otaru_rse/report.json"}]]

set failed 0
set drops {}
foreach {level path} $reports {
  if {![file exists $path]} {
    puts "FAIL  $level: no sign-off report $path"
    incr failed
    continue
  }
  set file [open $path]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report checks ir items]} {
    puts "FAIL  $level: $path has no ir check"
    incr failed
    continue
  }
  foreach rail {VDD VSS} {
    set found 0
    foreach item [dict get $report checks ir items] {
      if {[dict get $item name] ne "drop/$rail"} continue
      if {![regexp {^([0-9.]+) %} [dict get $item text] -> percent]} {
        puts "FAIL  $level: drop/$rail reads '[dict get $item text]'"
        incr failed
        continue
      }
      dict set drops $rail $level $percent
      set found 1
    }
    if {!$found} {
      puts "FAIL  $level: no drop/$rail item in $path"
      incr failed
    }
  }
}

foreach rail {VDD VSS} {
  if {![dict exists $drops $rail rse_slice] || ![dict exists $drops $rail otaru_rse]} continue
  set slice [dict get $drops $rail rse_slice]
  set top [dict get $drops $rail otaru_rse]
  set sum [expr {$slice + $top}]
  set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s  %s: slice %.3f%% + top %.3f%% = %.3f%% (at most %.1f%%)" $verdict $rail $slice $top $sum $limit]
}
if {$failed} {
  puts "ir sum: $failed failed"
  exit 1
}
puts "ir sum: both rails within $limit%"
