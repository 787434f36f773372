create_clock -name clk -period 941.1 [get_ports clk]

# scan enable is held low in functional mode; its paths are timed in mode shift
set_case_analysis 0 [get_ports scan_en]

source constraints/dfe_tile.ports.sdc
