# The M6 keep-out along a slice's east edge (flow/top/route.tcl), as spans
# of y in the slice's own frame: the whole edge except each east signal pin
# (M4 and M6) and east_keepout_margin either side of it, merged where they
# meet. Revision A takes it, revision B none.
# The strip is 0.032 um wide, the width of an M6 wire, so that the deck asks
# 0.032 um from it and not the 0.072 um of a wide shape: a strip 0.1 um wide
# needed 0.08 um beside each pin for the wire on the pin's own track (at
# 0.05 um, 98 faults against the strip), and a gap that wide let a via of
# another net land on the next track beside the pin (one fault,
# top-route-12). With 0.032 um beside each pin, the next track's wire or via
# touches the strip. The strip stands east_keepout_offset off the edge, so
# that a wire or via kept 0.032 um east of it lies at least 0.072 um from
# the slice (0.008 + 0.032 + 0.032), as the slice's own wide shapes ask,
# while no wire fits between it and the edge. It keeps a VIA67 off the
# first M7 track outside the edge (x = 171.024 um in revision A), whose M6
# end lay 0.033 um from the slice.
set east_keepout_revisions {A}
set east_keepout_offset 0.008
set east_keepout_width 0.032
set east_keepout_margin 0.032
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
