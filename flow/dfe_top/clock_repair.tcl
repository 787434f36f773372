source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl
source flow/lib/scan.tcl
source flow/dfe_top/clock_taps.tcl
source flow/dfe_top/scan_leaves.tcl

# setup is repaired at SS and hold at FF in one session
read_top_libraries {SS FF}
read_stage place
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# The platform estimates clock wires at 51 ohm/um, more than twice what M5 has.
set_wire_rc -clock -layer M5

# The builder would put the banks and tiles on a macro tree and balance the banks with the flops. The tiles' clock
# pins and the bank gates' clock pins are taken off the clock before the tree is built and hung on it afterwards,
# each at its own arrival, and each bank pin behind its gate.
set bank_gates [bank_clock_gates]
set banks [detach_bank_gates $bank_gates $bank_clock_gate]
set tiles [detach_clock_pins dfe_tile clk]

# Clock gates of many or widely spread registers are cloned by location and legalized. The enables then reach more
# gates, so their nets are repaired, with the scan ports released from case analysis as in the placement stage, so
# that the scan enable's tree reaches the clones' test enables.
puts "clock gate clones: [clone_clock_gates $clock_gate_group_limit $clock_gate_group_span [lmap entry $bank_gates {lindex $entry 0}]]"
detailed_placement
estimate_parasitics -placement
set scan_inputs [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_inputs
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
set_case_analysis 0 $scan_inputs
detailed_placement

# clock tree of the flops and clock gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -dont_use_dummy_load -repair_clock_nets -apply_ndr none {*}$clock_tree_options
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_tree clock_tree_only
report_clock_groups clock_tree_only

# every leaf of the tree delayed to the arrival of the late leaves
set balance [balance_leaf_latency SS $clock_balance_percentile $clock_delay_buffer $clock_delay_buffer_delay \
  $clock_balance_tolerance 3]
detailed_placement
estimate_parasitics -placement
report_clock_groups clock_balanced

# tiles and banks
set taps [hang_on_tree $tiles $tile_clock_buffer [expr {[mean_register_arrival SS] - [tile_insertion SS]}] SS \
  $tile_clock_buffer_delay]
estimate_parasitics -placement
lappend taps {*}[hang_on_tree $banks $bank_clock_buffer [expr {[mean_register_arrival FF] - $bank_clock_lead}] FF \
  [expr {$bank_clock_gate_delay + $bank_clock_buffer_delay}] 3]
set file [open $report_dir/clock_taps.txt w]
puts $file [join [concat $balance $taps] \n]
close $file
detailed_placement

# Port delays count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_tree clock_built
report_clock_groups clock_built
report_corner_timing clock_built

# The scan chains, stitched by location before the tree existed, are ordered by clock leaf (scan_leaves.tcl).
set restitch [restitch_chains_by_leaf $scan_chains 2]
puts "scan chains ordered by leaf: $restitch"
if {[tcl::mathop::+ {*}[dict get $restitch lengths]] != [flop_count]} {
  fail "scan chains hold [tcl::mathop::+ {*}[dict get $restitch lengths]] of [flop_count] top flops after ordering by leaf"
}
detailed_placement
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold_both_modes $hold_margin
detailed_placement
write_stage clock_repair
