source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl
source flow/dfe_top/scan.tcl

# Every signal port but the clock must meet exactly one cell, a buffer, on its net, unless it is an input that
# nothing reads. Run before scan stitching, which moves the scan_out ports onto the chains' last flops.
proc check_port_buffers {clock_port} {
  set missing {}
  set checked 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} {
      continue
    }
    incr checked
    set net [$bterm getNet]
    set cells [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    # an input that the design does not read has no load to buffer
    if {[llength $cells] == 0 && [$bterm getIoType] eq "INPUT"} {
      continue
    }
    if {[llength $cells] != 1 || ![string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
      lappend missing [$bterm getName]
    }
  }
  puts "port buffers: $checked ports checked, [llength $missing] without a buffer of their own"
  if {[llength $missing]} {
    fail "ports without a port buffer: [lrange $missing 0 39]"
  }
}

read_top_libraries SS
read_stage floorplan
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# the channel between the tile rows is held to 30% of cells during global placement, because the placer would
# otherwise fill it with the logic that talks to the tile pins and leave no horizontal tracks for the buses along
# it; the detailed placer knows no partial blockage, so it is removed again afterwards
set channel_bottom [um [[[lindex [instances_of dfe_tile] 0] getBBox] yMax]]
set channel_top [um [[[lindex [instances_of dfe_tile] 4] getBBox] yMin]]
set channel_right [um [[[lindex [instances_of dfe_tile] 3] getBBox] xMax]]
set channel [create_blockage -region [list 0 $channel_bottom $channel_right $channel_top] -max_density 30]

# buffer_ports skips inputs under case analysis, which left the 16 scan_in ports without a port buffer in run P12,
# so the scan ports are released from it for this step
set scan_inputs [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_inputs
buffer_ports -buffer_cell [lindex $buffer_cell 0]
set_case_analysis 0 $scan_inputs
check_port_buffers clk
global_connect

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
global_connect
odb::dbBlockage_destroy $channel

set lengths [stitch_top_chains $scan_chains 2 10.0]
puts "top shares of the scan chains: $lengths"
set flops [flop_count]
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  fail "scan chains hold [tcl::mathop::+ {*}$lengths] of $flops top flops"
}

check_constraints global_place
check_supply_pins
check_macros
estimate_parasitics -placement
report_cells global_place
report_timing_summary global_place
write_stage global_place
