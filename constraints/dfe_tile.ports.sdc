set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drive and load
set data_inputs [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs

# the abstract views are written without the clock driver, because write_timing_model adds its delay to every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# every port is registered inside, so the top takes 450 ps of each port path and the tile the rest
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
