source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl

read_top_libraries {SS FF}
read_stage route
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The incremental route needs the capacities of the global route stage. Without them it ended in congestion
# (GRT-0116) on the routed top of run P10.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
source $platform_dir/setRC.tcl

# The global routes are loaded from the database's guides before the repair starts. A fresh session
# that starts an incremental route without them hands the resizer planar routes with no layers,
# which reach one pin of a changed net, and repair stops with RSZ-0074.
estimate_parasitics -global_routing

# timing with the routed database's parasitics, extracted in a session of their own (make rule
# build/dfe_top/route.spef), because extraction rewrites the wires in memory
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_corner_timing eco_before

# repair
# A net that the resizer changes is estimated from its global route, and every other net keeps its
# extracted parasitics. Slew is repaired with the margin of the earlier stages, and hold with the scan enable
# released, so that shift paths are repaired too.
set before [instance_states]
global_route -start_incremental
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold_both_modes $hold_margin
report_corner_timing eco_repaired

# legalisation
# Cells that the repair left alone are locked, so that only new and resized cells move and the
# global routes of the other nets stay as they were timed.
set repaired [instance_states]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}
global_connect

# routing
# Only the nets of new, resized and moved cells lose their wires. Every other net keeps its detailed route,
# the clock tree's among them, so that the timing outside the repair stays as extracted. The incremental global
# route may end over capacity in a few edges (GRT-0116 on the top of run P10), which detailed routing resolves.
set block [ord::get_db_block]
set changed [changed_nets $before [instance_states]]
puts "eco: [llength $changed] nets of changed cells"
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "eco: wires of [destroy_wires $block $changed] nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt

# A pin of an untouched net can be left without an access point (DRT-1231). Its net is then routed again
# as well, up to a few rounds.
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $build_dir/logs/eco_maze.log -verbose 1} message]} {
    break
  }
  if {$round > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    fail "eco detailed route: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "eco detailed route: $message, and the pin has no net"
  }
  set name [[$iterm getNet] getName]
  puts "eco: $pin has no access point, net $name is routed again"
  destroy_wires $block [list $name]
}
set violations [detailed_route_num_drvs]
set unrouted [unrouted_nets]
set file [open $report_dir/eco_summary.txt w]
foreach channel [list stdout $file] {
  puts $channel "eco violations $violations, unrouted nets $unrouted"
}
close $file
if {$violations || $unrouted} {
  write_db $build_dir/eco_failed.odb
  fail "the ECO route leaves $violations violations and $unrouted unrouted nets (build/$block_name/eco_failed.odb)"
}

check_supply_pins
check_macros
check_constraints eco
report_cells eco
write_stage eco
