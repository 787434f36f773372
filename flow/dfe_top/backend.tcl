# Settings of the stages from the clock tree on. They stand apart from setup.tcl, whose every change reruns
# synthesis and placement.

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
set clock_buffer_distance 60
set clock_tree_options {}
# registers behind one clone of a clock gate
set clock_gate_group_limit 32
# leaves of the tree are delayed by chains of this buffer (about its delay at SS, in ps) to the arrival that the
# given percentile of them reach, to within the tolerance
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_buffer_delay 15
set clock_balance_percentile 98
set clock_balance_tolerance 6

# tiles and banks on their own clock buffers, with the buffer's delay at SS and FF
set tile_clock_buffer BUFx6f_ASAP7_75t_L
set tile_clock_buffer_delay 25
set bank_clock_buffer BUFx6f_ASAP7_75t_L
set bank_clock_buffer_delay 12
set bank_clock_lead 35

# repair
set setup_margin 10
set hold_margin 10

# routing
set clock_min_layer M4
# Capacity held back for pin access and vias on M2 to M5, as in the tile, whose routing was clean with these.
# M6 and M7 carry no cell pins, and over the tiles they are the only layers, so none is held back there.
set routing_adjustments {M2 0.15 M3 0.10 M4 0.10 M5 0.05 M6 0 M7 0}

# fill of every flavour, because a gap takes fill of its neighbours' implant
set fill_cells {}
foreach suffix {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
