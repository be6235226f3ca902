# The abstract of a hardened level, whose box is the level's die.
#
# write_abstract_lef writes the die's north-east corner as SIZE, FOREIGN at
# 0 0 and no ORIGIN, so the box that it gives runs from (0, 0) wherever the
# die starts. Revision B's top starts at the north edge of the strip that it
# gives up, so its box would take the strip in. Where the die's south-west
# corner is not at (0, 0), the abstract therefore gets:
#   ORIGIN   that corner negated, so that the box lies on the die and the
#            shapes keep the layout's coordinates;
#   SIZE     the die's width and height;
#   FOREIGN  that corner, the point of the GDS structure that lies at the
#            macro's origin, as KLayout's LEF reader takes it: the structure
#            goes in with its origin at the placement point less that point.
# An abstract of a die that starts at (0, 0) stays as written.

# a length in database units as LEF writes it: microns, no trailing zeros
proc abstract_microns {value dbu} {
  set text [format %.6f [expr {double($value) / $dbu}]]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text in {"" "-0"} ? "0" : $text}]
}

proc write_abstract {block path} {
  write_abstract_lef -bloat_occupied_layers $path
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [$die xMin]
  set y0 [$die yMin]
  if {$x0 == 0 && $y0 == 0} {
    return
  }
  set name [$block getName]
  set file [open $path]
  set text [read $file]
  close $file

  # the statements as write_abstract_lef gives them, each exactly once
  set size "[abstract_microns [$die xMax] $dbu] BY [abstract_microns [$die yMax] $dbu]"
  set foreign_line "  FOREIGN $name 0 0 ;\n"
  set size_line "  SIZE $size ;\n"
  foreach {line what} [list $foreign_line FOREIGN $size_line SIZE] {
    set count [regexp -all -- "***=$line" $text]
    if {$count != 1} {
      error "abstract: $path has $count lines '[string trim $line]', expected one ($what)"
    }
  }
  if {[regexp -line {^\s*ORIGIN\s} $text]} {
    error "abstract: $path already has an ORIGIN"
  }

  set corner "[abstract_microns $x0 $dbu] [abstract_microns $y0 $dbu]"
  set origin "[abstract_microns [expr {-$x0}] $dbu] [abstract_microns [expr {-$y0}] $dbu]"
  set width [abstract_microns [expr {[$die xMax] - $x0}] $dbu]
  set height [abstract_microns [expr {[$die yMax] - $y0}] $dbu]
  set text [string map [list \
    $foreign_line "  FOREIGN $name $corner ;\n  ORIGIN $origin ;\n" \
    $size_line "  SIZE $width BY $height ;\n"] $text]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "abstract: die from ($corner), ORIGIN $origin, SIZE $width BY $height, FOREIGN $name $corner"
}
