# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
# The M6 straps repeat every 5.4 um and the M8 straps every 10.8 um with the same phase, so every M5 to M8 via stack
# lands between two M6 pairs and never on a strap of the other net. The stacks space their cuts 80 nm apart and the
# M8 to M9 arrays 114 nm apart, because pdngen's default arrays break the cut spacing of V6 and V8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.9 -snap_to_grid
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 4.0 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# the tile's M5 straps are its supply pins, reached from every M8 strap that crosses the tile
define_pdn_grid -name tile -macro -cells dfe_tile -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tile -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}

# banks
# M5 straps across the banks join their M4 supply pins and reach the M6 and M8 straps above
define_pdn_grid -name bank -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.5 -pitch 2.0 -offset 1.0 -snap_to_grid
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
