set platform $::env(FLOW_HOME)/platforms/asap7
set threads 6
set clock_period 943

# libraries
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_master fakeram_256x64
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set corner_names {slow SS fast FF typical TT}

# Each library group by the release that sign-off reads. The fast RVT corner
# also ships a newer SIMPLE library, which a glob could pick by chance, so
# every stage and view names its files by release.
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc liberty_files {corner {groups {AO INVBUF OA SIMPLE SEQ}}} {
  global platform vt_tags vt_names corner_names library_releases
  set suffix [dict get $corner_names $corner]
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach group $groups {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_[dict get $library_releases $group]
      if {![file exists $file]} {
        error "no library $file"
      }
      lappend files $file
    }
  }
  return $files
}

# cells that the platform bars, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set buffer_cell BUFx2_ASAP7_75t_L

# synthesis
set synth_flop_lib [lindex [liberty_files slow SEQ] 0]
set synth_load 3.898
set synth_driver BUFx2_ASAP7_75t_L

# SLVT only in the adders, whose stages are the deepest, to keep the share of
# SLVT cells under the specification's 35%
set slvt_modules {rse_fp32_add}

# floorplan
set site asap7sc7p5t
set utilization 0.52
set aspect [expr {113.0 / 150.0}]
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L

# The edge rails need their vias inside the die, and a margin of 2.16 um in y
# also keeps the memories' pins on the M4 tracks.
set core_margin {1.08 2.16}

# The pair channel holds two lane writes, their read capture and one first-level adder.
set pair_channel 16.0
set pin_length 0.4

# power grid, shared with the pin placement that keeps clear of the straps
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set place_density 0.60
