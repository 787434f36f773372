source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl
source flow/dfe_top/eco_lib.tcl

# Second pass of the ECO, for slew alone, on the first pass's routed database and its own extraction. The first
# pass times the nets that it changes on their global routes, and a repeater's input on the driver's long net can
# still read over the limit once routed and extracted. Those pins, and the clock pins over the clock limit at TT,
# get repeaters in the same way, and only the nets of the new repeaters and of the loads that move to them lose
# their wires.
read_top_libraries {SS FF}
read_stage eco
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# guides of the database first, then the extracted parasitics, the SDC again for its reference register, and the
# SPEF after it for the SDC's loads
estimate_parasitics -global_routing
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
read_constraints $sdc_func
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_corner_timing eco2_before

set scan_inputs [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_inputs
set_max_transition $eco_slew_limit [current_design]
set violators [extracted_slew_violators]
puts "eco2: [llength $violators] pins over the limit on the extracted wires"

set before [instance_states]
global_route -start_incremental
# insert_buffer crashes in the placer's legality check (Opendp::pointOffMacro) when it is the first placement
# change of the session, so the placer's grid is built first, with every instance locked.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco2: [mend_extracted_slew $eco_slew_buffer $violators eco2_slew] repeaters for pins over the limit on the extracted wires"
puts "eco2: [mend_extracted_slew $eco_clock_buffer [read_clock_slew $build_dir/eco_clock_slew.txt] eco2_clock 1] clock buffers for clock pins over the limit at TT"
read_constraints $sdc_func
report_corner_timing eco2_repaired

legalize_changed_cells $before
global_connect
set block [ord::get_db_block]
set changed [eco_changed_nets $before [instance_states]]
puts "eco2: [llength $changed] nets of changed cells and pins"
puts "eco2: wires of [destroy_wires $block $changed] nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco2.rpt

check_constraints eco2_repair
write_stage eco2_repair
