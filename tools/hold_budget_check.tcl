# Times the top with the hold buffers that tools/hold_budget.py listed taken off, for the run records of the top's
# own cells. Usage (one mode and one corner a session):
#   BLOCK=dfe_top BUILD_DIR=<scratch folder> BUDGET_DB=<odb> BUDGET_SPEF=<spef> BUDGET_CORNER=FF MODE=func \
#     BUDGET_LIST=<file of cell names> [TILE_VIEWS=<folder>] \
#     openroad -no_init -no_splash -threads 1 -exit tools/hold_budget_check.tcl
# Every other net keeps its extracted parasitics; the nets that the removal joins are estimated from the placement
# at the platform's RC (a wire that the router has not laid yet). It prints the worst hold and setup slack and the
# hold endpoints under zero before and after the removal, and changes no file: it is an estimate of what an ECO
# that removed those cells and routed their nets again would give, not a flow stage.

source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

set corner $::env(BUDGET_CORNER)
set mode $::env(MODE)
read_top_libraries $corner
read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
# the estimator's source is the placement, so that a joined net can be estimated alone after the SPEF is read;
# the SDC comes after the SPEF, as sign-off reads them, because its reference register for the port delays is
# chosen from the timing at the moment it is read
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef $::env(BUDGET_SPEF)
read_constraints [set sdc_$mode]

proc figures {label} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set under 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr under
  }
  puts [format "%s %s %s: hold %.1f ps, %d hold endpoints under zero, setup %.1f ps" $label $::mode $::corner $hold $under $setup]
}
figures before

set names {}
set channel [open $::env(BUDGET_LIST)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $channel
# remove_buffers with no instance strips every buffer, the clock tree too, so an empty or unknown name stops here
if {[llength $names] == 0} {
  fail "no cells listed in $::env(BUDGET_LIST)"
}
set block [ord::get_db_block]
set joined {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match HB*xp67* [[$inst getMaster] getName]]} {
    fail "$name is not a hold buffer of the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend joined [[$iterm getNet] getName]
    }
  }
}
remove_buffers {*}[get_cells $names]
set estimated 0
foreach name [lsort -unique $joined] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
    incr estimated
  }
}
puts "[llength $names] hold buffers removed, $estimated joined nets estimated"
figures after
