source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl

read_top_libraries {SS FF}
read_stage clock
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# layers
# Signals and the clock route on M2 to M7. M1 carries only the cells' own pins and the rails.
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
route_globally $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing global_route_routed

# repair against the routed wires
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
incremental_placement $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold_both_modes $hold_margin
incremental_placement $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# antennas
# The ASAP7 technology LEF has no antenna rules, and the tile's abstract states no antenna areas on its pins, so
# there is nothing to repair at the top or at the tile edge. The check runs all the same and must stay empty.
check_antennas -report_file $report_dir/global_route_antennas.txt

if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}
global_connect
check_constraints global_route
check_supply_pins
check_macros
report_cells global_route
report_clock_tree global_route
report_corner_timing global_route
write_stage global_route
