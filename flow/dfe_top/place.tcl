source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl

read_top_libraries SS
read_stage global_place
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_timing_summary before_repair

# electrical repair, then setup repair on the legal placement, then electrical repair of what setup repair moved
# The scan ports are released from their case analysis for repair_design alone, which skips constant nets, so that
# scan_en gets a buffer tree to its scan flops and clock gates and every scan input gets repeaters to its chain.
proc repair_electrical {} {
  global slew_margin max_wire_length
  set scan_inputs [get_ports {scan_en scan_in*}]
  unset_case_analysis $scan_inputs
  repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
  set_case_analysis 0 $scan_inputs
}

repair_electrical
detailed_placement
estimate_parasitics -placement
# Buffer removal once took the port buffer of scan_in[6] (run P10), so port buffers are kept.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_electrical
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
