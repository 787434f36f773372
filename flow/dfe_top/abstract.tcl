source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

set corner $::env(CORNER)
set suffix [string tolower $corner]
set top $::env(HANDOFF_TOP)/final/$design_name
set handoff_dir $::env(HANDOFF_DIR)

set tile_liberty($corner) $tile_views/dfe_tile_$suffix.lib
read_top_libraries $corner
read_db $top.odb
read_spef $top.spef
set ::clock_tree_built 1

# The delivered functional SDC less the clock driver, because write_timing_model would add the driver's delay
# to every arc and the chip times its own driver.
set handle [open $handoff_dir/$design_name.func.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M.*\[get_ports clk\]}]
if {[llength $kept] != [llength $lines] - 1} {
  fail "$handoff_dir/$design_name.func.sdc has no single set_driving_cell on clk"
}
set abstract_sdc $build_dir/$design_name.abstract.sdc
set handle [open $abstract_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
read_constraints $abstract_sdc

# write_timing_model counts the source latency into the model, and the chip gives its own
set_clock_latency -source 0 [all_clocks]
source /opt/signoff/sdc.tcl
report_clock_tree handoff_$suffix

write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $handoff_dir/${design_name}_$suffix.lib.partial
file rename -force $handoff_dir/${design_name}_$suffix.lib.partial $handoff_dir/${design_name}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef.partial
  file rename -force $handoff_dir/$design_name.lef.partial $handoff_dir/$design_name.lef
}
