source flow/lib/flow.tcl
source tools/spef_check.tcl

# Extraction rewrites the wires of the database in memory, so a routed stage is extracted in a
# session of its own, which writes the SPEF and nothing else.
set stage $::env(STAGE)
read_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef.partial
check_spef $build_dir/$stage.spef.partial
file rename -force $build_dir/$stage.spef.partial $build_dir/$stage.spef
