# Bank clock pins of a top database in one corner: each of the 128 pins traced to clk through its own gate, with
# its slew and arrival, and the setup of the input banks' read data at that corner. Usage (one corner a session):
#   BLOCK=dfe_top BUILD_DIR=<scratch folder> BANK_DB=<odb> [BANK_SPEF=<spef>] CORNER=TT|SS|FF LABEL=<name> \
#     [TILE_VIEWS=<folder of the tile's views>] openroad -no_init -no_splash -threads 1 -exit tools/bank_clocks.tcl
# Without a SPEF the wires are estimated from the placement, as in the flow's clock stage. The report goes to
# BUILD_DIR/<LABEL>_bank_clocks.txt.
source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl
source flow/lib/scan.tcl
source flow/dfe_top/clock_taps.tcl

set corner $::env(CORNER)
set tile_liberty($corner) $tile_views/dfe_tile_[string tolower $corner].lib
read_top_libraries [list $corner]
read_db $::env(BANK_DB)
set ::clock_tree_built 1
if {[info exists ::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
  read_constraints $sdc_func
} else {
  read_constraints $sdc_func
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# trace, then slews and arrivals
set report_dir $build_dir
file mkdir $report_dir
check_block_clock_pins clk
report_bank_clock_pins $::env(LABEL) [list $corner]
