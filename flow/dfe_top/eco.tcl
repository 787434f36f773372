source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl

# Detailed route of an ECO pass's repaired database, whose global routes guide the nets that the repair changed;
# every other net keeps its detailed wires.
#
# A pin can be left without an access point (DRT-1231), and the router then stops. A retry in the same session
# starts from the stopped route's partial state and does not converge, so the stage starts from the repaired
# database each time: the pin's net, which the error names only in the log, is added to the pass's list
# (build/dfe_top/eco_reroute_nets.txt or eco2_reroute_nets.txt), and the stage exits with code 3, on which make
# runs it again (at most four times, see flow/dfe_top/top.mk). Each run removes the wires of every net in the list
# before it routes.

# The stage routes the first pass (eco, from eco_repair) or the second (eco2, from eco2_repair).
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
read_top_libraries {SS FF}
read_stage ${stage}_repair
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set reroute_file $build_dir/${stage}_reroute_nets.txt
set reroute {}
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  set reroute [split [string trim [read $channel]] \n]
  close $channel
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name of $reroute_file is not in the repaired database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: net $name is routed again, because a pin of it had no access point in an earlier run"
}

# a pass that changed no net has nothing to route
if {[unrouted_nets] == 0} {
  puts "$stage: no net without wires, so nothing is routed"
  set file [open $report_dir/${stage}_summary.txt w]
  puts $file "$stage violations 0, unrouted nets 0, nothing routed"
  close $file
  check_constraints $stage
  report_cells $stage
  write_stage $stage
  exit 0
}

utl::teeStringBegin
set code [catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -output_maze $build_dir/logs/${stage}_maze.log -verbose 1} message]
set log [utl::teeStringEnd]
if {$code} {
  set found {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "eco detailed route: $message on $pin, which has no net"
    }
    set name [[$iterm getNet] getName]
    if {$name in $reroute} {
      fail "eco detailed route: $message on $pin, whose net $name was already routed again"
    }
    if {$name ni $found} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    fail "eco detailed route: $message"
  }
  set channel [open $reroute_file a]
  foreach name $found {
    puts $channel $name
    puts "eco: a pin of net $name has no access point; the stage runs again with its wires removed"
  }
  close $channel
  puts "FLOW-AGAIN: eco detailed route stopped on DRT-1231"
  exit 3
}

set violations [detailed_route_num_drvs]
set unrouted [unrouted_nets]
set file [open $report_dir/${stage}_summary.txt w]
foreach channel [list stdout $file] {
  puts $channel "$stage violations $violations, unrouted nets $unrouted, nets routed again for DRT-1231: [llength $reroute]"
}
close $file
if {$violations || $unrouted} {
  write_db $build_dir/${stage}_failed.odb
  fail "the ECO route leaves $violations violations and $unrouted unrouted nets (build/$block_name/${stage}_failed.odb)"
}

check_supply_pins
check_macros
check_constraints $stage
report_cells $stage
write_stage $stage
