source flow/lib/flow.tcl
source flow/dfe_tile/setup.tcl

set corner $::env(CORNER)
set suffix [string tolower $corner]
set stage $::env(STAGE)
read_libraries $corner

# The final tile is timed with its extracted parasitics and its clock tree. An earlier stage is
# timed with wires estimated from the placement and, before the tree, an ideal clock.
if {$stage eq "final"} {
  read_db $build_dir/final/$design_name.odb
  read_spef $build_dir/final/$design_name.spef
} else {
  read_stage $stage
}
if {$stage ni {floorplan global_place place}} {
  set ::clock_tree_built 1
}

# the SDC leaves out the clock driver here, because write_timing_model would add its delay to every arc
set ::abstract_view 1
read_constraints $sdc_func
if {$stage ne "final"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write_timing_model counts the source latency into the model, and the top gives its own
set_clock_latency -source 0 [all_clocks]
if {[info exists ::clock_tree_built]} {
  report_clock_tree views_$suffix
}

file mkdir $build_dir/views
write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $build_dir/views/${design_name}_$suffix.lib.partial
file rename -force $build_dir/views/${design_name}_$suffix.lib.partial $build_dir/views/${design_name}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}
