source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl
source flow/dfe_top/vt_setup.tcl

# One mode is timed in a session, because the SDC helper refuses to replace an input delay that has
# a reference pin, which the second mode's port budgets would do.
set mode $::env(MODE)
read_top_libraries {SS FF}
read_db $build_dir/final/$design_name.odb
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final/$design_name.spef
}
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
check_constraints vt_$mode

proc endpoint_slacks {delay scene margin} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc slew_figures {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]]
}

# the recovered top
lassign [report_corner_timing vt_$mode] setup setup_tns hold hold_tns
set setup_after [endpoint_slacks max SS $vt_setup_margin]
set hold_after [endpoint_slacks min FF $vt_hold_margin]
lassign [slew_figures] slew_over capacitance_over worst_slew

# The closed top is timed on the same wires by giving every cell back its master from the closed
# netlist, because a Vt swap changes masters and nothing else.
set closed_netlist [file rootname $::env(VT_START)].v
if {![file readable $closed_netlist]} {
  fail "the closed netlist $closed_netlist is missing"
}
set insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set insts [plain_name $inst] $inst
}
set db [ord::get_db]
set restored 0
set channel [open $closed_netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\S+_ASAP7_75t_(?:L|SL|R))\s+\\?(\S+)\s+\(} $line -> master name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {![dict exists $insts $name]} {
    fail "$name of the closed netlist is not in the recovered top"
  }
  set inst [dict get $insts $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
}
close $channel
puts "vt_$mode: $restored cells given back their closed masters"
lassign [report_corner_timing closed_$mode] closed_setup closed_setup_tns closed_hold closed_hold_tns
set setup_before [endpoint_slacks max SS $vt_setup_margin]
set hold_before [endpoint_slacks min FF $vt_hold_margin]
lassign [slew_figures] closed_slew_over closed_capacitance_over closed_worst_slew

set lines {}
lappend lines [format "vt_%s setup SS %.1f ps (closed %.1f ps), hold FF %.1f ps (closed %.1f ps)" $mode $setup $closed_setup $hold $closed_hold]
lappend lines [format "vt_%s worst slew %.1f ps (closed %.1f ps), %d pins over the slew limit (closed %d), %d over the capacitance limit (closed %d)" \
  $mode $worst_slew $closed_worst_slew $slew_over $closed_slew_over $capacitance_over $closed_capacitance_over]

# An endpoint must keep the margin where the closed top had it, and its own slack where not.
set failures {}
foreach {check after before margin} [list setup $setup_after $setup_before $vt_setup_margin hold $hold_after $hold_before $vt_hold_margin] {
  dict for {name slack} $after {
    set limit $margin
    if {[dict exists $before $name]} {
      set limit [expr {min($margin, [dict get $before $name])}]
    }
    if {$slack < $limit - 0.01} {
      lappend failures [format "%s at %s is %.1f ps, below its limit of %.1f ps" $check $name $slack $limit]
    }
  }
}
if {$slew_over > $closed_slew_over || $capacitance_over > $closed_capacitance_over} {
  lappend failures "$slew_over pins over the slew limit and $capacitance_over over the capacitance limit, against $closed_slew_over and $closed_capacitance_over"
}
lappend lines "vt_$mode: [llength $failures] endpoints or limits worse than the closed top"
set file [open $report_dir/vt_${mode}_compare.txt w]
foreach line [concat $lines [lrange $failures 0 99]] {
  puts $line
  puts $file $line
}
close $file
if {[llength $failures]} {
  fail "mode $mode: [lindex $failures 0]"
}
