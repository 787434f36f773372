source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl
source flow/lib/scan.tcl
source flow/dfe_top/clock_taps.tcl

# The mirroring has a session of its own. After the tree and the repairs in one session, two runs from one placed
# database at 12 threads mirrored 15,377 and 15,376 cells (trial Q1), while six sessions of their own on that
# stage's database, at 12 threads and at 1, gave the same 15,377.
read_top_libraries {SS FF}
read_stage clock_repair
optimize_mirroring
global_connect

if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}

# checks and reports, with the SDC read again once the wires are estimated
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints $sdc_func
check_constraints clock
check_supply_pins
check_macros
check_block_clock_pins clk
report_bank_clock_pins clock {SS FF}
report_cells clock
report_clock_tree clock
report_clock_groups clock
report_corner_timing clock
write_stage clock
