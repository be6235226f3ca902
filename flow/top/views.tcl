source flow/open.tcl
source flow/top/settings.tcl
set view $::env(VIEW)
file mkdir $slice_views

# abstract
# The slice routes M1 to M6, so the abstract blocks all six over the whole
# die, as they will be once it is routed.
if {$view eq "lef"} {
  read_db $out/5_place.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $slice_lef
  puts "views: $slice_lef from $out/5_place.odb"
  exit
}

# timing model of one corner
foreach lib [liberty_files $view] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $out/5_place.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the slice's constraints are read without their drivers.
set file [open flow/$level.sdc]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
if {$dropped == 0} {
  error "views: no set_driving_cell found in flow/$level.sdc"
}
set view_sdc $slice_views/${level}_views.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
sta::redirect_string_begin
set failed [catch {read_sdc $view_sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed || [regexp {\[WARNING STA-\d+\]} $log]} {
  error "views: constraints of the slice did not read cleanly: $message"
}

# The placed slice has no clock tree yet, and its clock gates drive their
# registers unbuffered (860 ps at the slow corner). The model would carry that
# as the slice's insertion delay and shift every output arc by it against the
# top's ideal clock, so the view takes the clock as a balanced tree of zero
# insertion: no clock wire and no delay through the gates.
source $platform/setRC.tcl
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  sta::set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0
}
write_timing_model -library_name ${level}_$view -cell_name $level [slice_liberty $view]
puts "views: [slice_liberty $view] from $out/5_place.odb, placed wires estimated, clock ideal with zero insertion"
