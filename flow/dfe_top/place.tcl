source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

read_top_libraries SS
read_stage global_place
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_timing_summary before_repair

# electrical repair, then setup repair on the legal placement
# scan_en is released from its case analysis for repair_design alone, which skips constant nets, so that it gets a
# buffer tree to its scan flops and clock gates
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}

check_constraints place
check_supply_pins
check_macros
estimate_parasitics -placement
report_cells place
report_timing_summary place
write_stage place
