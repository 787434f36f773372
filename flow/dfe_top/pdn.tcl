# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
# The M6 straps repeat every 5.4 um and the M8 straps every 10.8 um with the same phase, so every M5 to M8 via stack
# lands between two M6 pairs and never on a strap of the other net. The stacks space their cuts 80 nm apart and the
# M8 to M9 arrays 114 nm apart, because pdngen's default arrays break the cut spacing of V6 and V8. Outside the
# banks a stack has two rows of cuts, because stacks over the whole M8 width took 5% of M5 and 7% of M6 from the
# global router.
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
# The tile's M5 straps are its supply pins, reached from every M8 strap that crosses the tile. The halo is half a
# row, because with a full row the M5 straps stop short of the outer rail of the channel between the tile rows and
# that rail is fed only from the gaps between the tiles.
define_pdn_grid -name tile -macro -cells dfe_tile -voltage_domains CORE -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid tile -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}

# banks
# Each bank draws about 10 mA. Wide M5 straps join its M4 supply pins and reach the M6 straps and every M8 strap
# above. A stack has at most six rows of cuts, because its M6 pad may be at most 0.64 um tall (M6.W.2): over the
# whole 1.6 um of an M8 strap it broke that rule 485 times in run P12, and with six rows the estimated drop did not
# change (10.3 against 10.4 mV on VDD).
define_pdn_grid -name bank_wide -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid bank_wide -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 -offset 1.32 -number_of_straps 6
add_pdn_connect -grid bank_wide -layers {M4 M5}
add_pdn_connect -grid bank_wide -layers {M5 M6}
add_pdn_connect -grid bank_wide -layers {M5 M8} -max_rows 6 -cut_pitch {0.08 0.08}

define_pdn_grid -name bank_narrow -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid bank_narrow -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 -offset 1.32 -number_of_straps 4
add_pdn_connect -grid bank_narrow -layers {M4 M5}
add_pdn_connect -grid bank_narrow -layers {M5 M6}
add_pdn_connect -grid bank_narrow -layers {M5 M8} -max_rows 6 -cut_pitch {0.08 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
