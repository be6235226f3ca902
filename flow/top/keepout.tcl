# The M6 keep-out along a slice's east edge (flow/top/route.tcl), as spans
# of y in the slice's own frame: the whole edge except each east signal pin
# (M4 and M6) and east_keepout_margin either side of it, merged where they
# meet. Revision A takes it, revision B none. The strip is a wide shape
# (0.1 um), from which the deck asks 0.072 um on M6: at a margin of 0.05 um
# the wires to the M6 pins themselves broke that rule, 98 faults at 30
# rounds (first route of this keep-out, stopped by hand), so the margin is
# 0.08 um, which also keeps the neighbouring tracks' wires off the edge.
set east_keepout_revisions {A}
set east_keepout_margin 0.08
proc east_keepout_spans {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {int(round($::east_keepout_margin * $dbu))}]
  set holes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMax] != [$master getWidth]} continue
        lappend holes [list [expr {[$shape yMin] - $margin}] [expr {[$shape yMax] + $margin}]]
      }
    }
  }
  if {![llength $holes]} {
    error "no signal pins found on the east edge of [$master getName]"
  }
  set spans {}
  set y 0
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole low high
    if {$low > $y} {
      lappend spans [list $y $low]
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$master getHeight]} {
    lappend spans [list $y [$master getHeight]]
  }
  return $spans
}
