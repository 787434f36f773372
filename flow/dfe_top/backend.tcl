# Settings of the stages from placement on. They stand apart from setup.tcl, whose every change reruns
# synthesis.

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_buffer_distance 60
set clock_tree_options {}
# registers behind one clone of a clock gate, and the longest side of their box in um
# A gate whose registers spread over 95 um left leaf nets of that length and clock slews of 156 ps (run P10).
set clock_gate_group_limit 32
set clock_gate_group_span 30
# leaves of the tree are delayed by chains of this buffer (about its delay at SS, in ps) to the arrival that the
# given percentile of them reach, to within the tolerance
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_buffer_delay 15
set clock_balance_percentile 98
set clock_balance_tolerance 6

# tiles and banks on their own pairs of clock buffers, with the pair's delay at SS and FF
set tile_clock_buffer BUFx12_ASAP7_75t_L
set tile_clock_buffer_delay 50
set bank_clock_buffer BUFx6f_ASAP7_75t_L
set bank_clock_buffer_delay 30
set bank_clock_lead 35
# Each bank pin's gate is the LVT twin of the RTL's cell, because the RVT gate's delay grows by about 2.35 from FF
# to SS against the LVT tree's 1.6, which would put the banks late at SS when the taps are set at FF. Gate and pin
# buffer take about 30 ps at FF.
set bank_clock_gate ICGx1_ASAP7_75t_L
set bank_clock_gate_delay 30
# longest wire in um between the buffers of the chain from a tap to a tile or bank
set clock_feed_length 60

# repair
# Slews are repaired to 60% of the limit, because extraction read up to 551 ps against 320 at SS in run P10, and
# a tile_set bit at 244 ps cost 336 ps in the tile's input hold buffer.
set slew_margin 40
# Wires longer than this get repeaters. An unbuffered wire of L um on the platform's signal layers costs about
# 0.0028 L^2 ps at SS, so 150 um costs about 63 ps. In run P12 a tile_set bit crossed about 480 um of the top on one
# BUFx4 (87 fF), and flat timing read 658 ps into the tile's input buffer, because the tile's view counts neither its
# internal wire's load nor the top wire's resistance ahead of it.
set max_wire_length 150
# Setup is repaired with 30 ps to spare and hold with 15: in run P12 the register block's read path lost 79 ps
# from the global-route estimate (+1.7 ps) to extraction (-77.1 ps), and the register port's hold 14 ps (+5.0 to
# -8.9 ps at FF).
set setup_margin 30
set hold_margin 15
# The platform bars every cell with xp in its name, the hold buffers among them. A BUFx2 holds about 12 ps at
# FF, so run P10 took 8,540 of them for 2,946 endpoints. The hold buffers are freed for the repair.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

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

# Hold of both modes in one repair. The shift mode times the scan enable and scan inputs against the same clock
# edge for hold as the functional mode does, so they are released from case analysis here. Their maximum delays
# (3,000 ps, for the 10 ns shift cycle) fail setup in the functional cycle, and the repair adds no hold buffer on a
# path that fails setup: in run P12 it left read_value[5]_reg/SE at -30.8 ps (RSZ-0064) and sign-off read shift
# hold of -47.0 ps from scan_en. For this repair alone their maximum delays are zero, and the SDC is read again
# afterwards, which restores them and the case analysis.
proc repair_hold_both_modes {margin} {
  global sdc_func
  set scan_inputs [get_ports {scan_en scan_in*}]
  unset_case_analysis $scan_inputs
  set_input_delay {*}[at_mean_arrival clk] -max 0 $scan_inputs
  repair_timing -hold -hold_margin $margin
  read_constraints $sdc_func
}
