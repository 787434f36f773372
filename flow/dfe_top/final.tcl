source flow/lib/flow.tcl
source tools/spef_check.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl

read_top_libraries {SS FF}
read_stage $::env(FINAL_STAGE)
report_cells final

# fill
filler_placement $fill_cells
if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}
global_connect
check_supply_pins
check_macros

# The database and the DEF are written before extraction, which drops the router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design_name.odb.partial
write_def $final_dir/$design_name.def
write_verilog -remove_cells [physical_cells] $final_dir/$design_name.v

# timing with extracted parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_name.spef.partial
check_spef $final_dir/$design_name.spef.partial
file rename -force $final_dir/$design_name.spef.partial $final_dir/$design_name.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/$design_name.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
check_constraints final
report_clock_tree final
report_corner_timing final
source flow/dfe_top/clock_taps.tcl
report_clock_groups final

file rename -force $final_dir/$design_name.odb.partial $final_dir/$design_name.odb
