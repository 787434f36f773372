set design_name dfe_tile

# synthesis
set rtl_files {
  rtl/dfe_pkg.sv
  rtl/dfe_clock_gate.sv
  rtl/dfe_lane.sv
  rtl/dfe_engine.sv
  rtl/dfe_active_set.sv
  rtl/dfe_lms.sv
  rtl/dfe_tile.sv
}
set synth_keep_modules {dfe_engine dfe_active_set dfe_lms}

# ABC maps every path for its least delay below about 650 ps, so a lower target changes nothing
set synth_delay_target_ps 500

# constraints by mode
set sdc_func constraints/dfe_tile.func.sdc
set sdc_shift constraints/dfe_tile.shift.sdc

# floorplan
set target_utilization 0.60
set max_layer M5
set signal_min_layer M2
set pin_layer M5
set strap_pitch 2.976
set supply_pin_layer M5
set scan_chains 2

# the level registers of the engine loop and their Gray copies, by the names that synthesis gives them
set decision_register_pattern {^engine\[[0-9]+\]\.core/(lane\[[0-9]\]\.slice\.)?((upper_|lower_)?level|code)\[[0-9]+\]_reg$}

# placement
set place_density 0.68

# clock tree and repair
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 10
# The top's flat timing reads hold inside a tile 4 to 6 ps worse than the tile alone.
set hold_margin 15
# Setup read 25 ps worse with extracted parasitics than at global route, so repair there aims higher.
set global_route_setup_margin 20

# routing
set clock_min_layer M4
# capacity held back on each layer for pin access and vias, least on M5, which carries no cell pins
set routing_adjustments {M2 0.15 M3 0.10 M4 0.10 M5 0.05}
# fill of every flavour, because a gap takes fill of its neighbours' implant
set fill_cells {}
foreach suffix {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
