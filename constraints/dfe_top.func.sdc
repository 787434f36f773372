create_clock -name clk -period 941.1 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan
# the chains shift only while scan_en is high, which the shift mode times at 10 ns, so the functional mode holds the
# enable and the scan inputs low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] dfe_top.ports.sdc]

# the scan outputs follow the last flop of each chain, which the functional mode never shifts out
set_false_path -to [get_ports scan_out*]
