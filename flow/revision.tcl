set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
if {$revision ni {A B}} {
  error "REVISION must be A or B, not $revision"
}

# Revision B gives up a full-width strip at the south edge of the top and
# lowers every slice by two height steps (4.32 um) of the slice floorplan.
set revision_cut 0.06
set slice_shrink_steps 2
