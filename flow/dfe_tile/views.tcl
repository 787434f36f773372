source flow/lib/flow.tcl
source flow/dfe_tile/setup.tcl

set corner $::env(CORNER)
set suffix [string tolower $corner]
read_libraries $corner
read_stage place

# the SDC leaves out the clock driver here, because write_timing_model would add its delay to every arc
set ::abstract_view 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $build_dir/views
write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $build_dir/views/${design_name}_$suffix.lib.partial
file rename -force $build_dir/views/${design_name}_$suffix.lib.partial $build_dir/views/${design_name}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}
