# Slack figures of the top. corner_slacks in flow/corners.tcl reports the
# worst of the first path group only, which at the top is a set_max_delay
# group, so the top takes the worst over all groups.
proc corner_slacks {} {
  set figures {}
  foreach {corner side} {slow max fast min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    set worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    lappend figures "$corner [dict get {max setup min hold} $side]: worst slack $worst ps, total negative slack [format %.1f $total] ps"
  }
  return $figures
}
