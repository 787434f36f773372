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
# The SDC's reference register for the port delays (at_mean_arrival) is chosen from the timing at the moment the
# SDC is read, and a database carries no parasitics, so the SDC read above chose it on timing without wires. It is
# read again once the wires are estimated. On the clock stage database of run M1 (trial K5) the stage then put 674
# hold buffers on chains from input ports where it had put 1,207, and 3,360 in all against 3,892.
read_constraints $sdc_func
report_corner_timing global_route_routed

# repair against the routed wires
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
incremental_placement $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
report_corner_timing global_route_setup
# The hold repair judges a new buffer's delay at FF, the corner that it repairs, against the setup slack at SS,
# where the buffer is slower: in run P14 (first attempt) setup went from +30.1 ps after the setup repair to
# -84.6 ps after the hold repair, through HB4xp67 cells of 144 and 186 ps at SS on the read-address path of the
# write rotator. The hold repair here keeps the setup slack that the buffer would take at SS, which is about
# 0.75 of its delay at FF more than the repair reckons, by a setup margin of its own.
set hold_setup_margin 80
set scan_inputs [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -max 0 $scan_inputs
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
read_constraints $sdc_func
incremental_placement $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corner_timing global_route_hold
# what legalization and the hold buffers still took from setup is repaired once more
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
incremental_placement $report_dir/congestion_repair_timing_2.rpt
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
