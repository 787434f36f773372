# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the banks have only a typical view, so they carry twice the derate of the cells
set banks [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n in_* reg_req reg_write reg_addr* reg_wdata* scan_en scan_in*}]
set_load 10 [get_ports out_*]
set_load 5 [get_ports {reg_ack reg_rdata* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples, west edge
set_input_delay {*}$outside -max 380 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# decisions, east edge
set_output_delay {*}$outside -max 470 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# register port and reset, south edge
set_input_delay {*}$outside -max 500 [get_ports {rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan, south edge
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
