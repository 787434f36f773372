set design_name dfe_top

# views of the hardened tile
# TILE_VIEWS can name another folder of tile views, for example abstracts of the tile's floorplan, so that the top
# starts before the tile is routed
set tile_views build/dfe_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set tile_lef $tile_views/dfe_tile.lef
set tile_liberty(SS) $tile_views/dfe_tile_ss.lib
set tile_liberty(FF) $tile_views/dfe_tile_ff.lib

# synthesis
# every RTL file but the tile's own, because the top sees the tile as a black box through its timing view
set tile_modules {dfe_tile dfe_engine dfe_lane dfe_active_set dfe_lms}
set rtl_files rtl/dfe_pkg.sv
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/dfe_pkg.sv" && [file rootname [file tail $file]] ni $tile_modules} {
    lappend rtl_files $file
  }
}
set synth_keep_modules {}
set synth_keep_registers {dfe_reset_tree/port_rst_n dfe_reset_tree/feeder_rst_n dfe_reset_tree/tile_rst_n
  dfe_reset_tree/collector_rst_n dfe_reset_tree/reg_rst_n}
set synth_delay_target_ps 500
set bank_views [lmap bank {fakeregfile_64x64 fakeregfile_32x46} {file join $liberty_dir $bank.lib}]
set synth_blackbox_views [concat $tile_liberty(SS) $bank_views]

# constraints by mode
set sdc_func constraints/dfe_top.func.sdc
set sdc_shift constraints/dfe_top.shift.sdc

# floorplan
set min_layer M1
set max_layer M7
set signal_min_layer M2
set supply_pin_layer M9
set scan_chains 16

# placement
set place_density 0.35
