source flow/lib/flow.tcl
source flow/dfe_tile/setup.tcl
source flow/dfe_tile/vt_setup.tcl

# One mode is timed in a session, because the SDC helper refuses to replace an input delay that has
# a reference pin, which the second mode's port budgets would do.
set mode $::env(MODE)
read_libraries {SS FF}
read_db $build_dir/final/$design_name.odb
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final/$design_name.spef
}
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
check_constraints vt_$mode

lassign [report_corner_timing vt_$mode] setup setup_tns hold hold_tns
set slew_over [sta::max_slew_violation_count]
set capacitance_over [sta::max_capacitance_violation_count]
puts [format "vt_%s worst slew %.1f ps against %.1f ps, %d pins over the slew limit, %d over the capacitance limit" $mode \
  [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit] $slew_over $capacitance_over]
if {$setup < $setup_margin || $hold < $vt_hold_margin} {
  fail [format "mode %s has %.1f ps of setup slack at SS and %.1f ps of hold slack at FF, below %s and %s ps" \
    $mode $setup $hold $setup_margin $vt_hold_margin]
}
if {$slew_over || $capacitance_over} {
  fail "mode $mode has $slew_over pins over the slew limit and $capacitance_over over the capacitance limit"
}
