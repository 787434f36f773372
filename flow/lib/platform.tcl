# asap7 as installed with the flow scripts, read where it lies
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27

# threshold flavours by cell suffix
set flavour_names {L LVT SL SLVT R RVT}

proc cell_lefs {} {
  global platform_dir flavour_names
  set lefs {}
  foreach {suffix flavour} $flavour_names {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  return $lefs
}

# corner is SS, TT or FF
proc liberty_files {corner {suffixes {L SL R}}} {
  global liberty_dir flavour_names
  set files {}
  foreach suffix $suffixes {
    set flavour [dict get $flavour_names $suffix]
    lappend files $liberty_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# cells kept out everywhere: the weak xp sizes crowd the pins, DFFHQx4 has no scan twin,
# and the flow uses no negative-edge, asynchronous or latch storage
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICGx*DC_*}

# synthesis also leaves scan flops and clock gates to the flow and the RTL
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set scan_flop_prefix SDFH
set plain_flop_prefix DFFHQN
