# The floorplan check must fail on a copy of the placed tile with one pin moved to the west edge.

set source_db build/dfe_tile/global_place.odb
set broken_db build/dfe_tile/selftest/pin_on_west_edge.odb
file mkdir [file dirname $broken_db]

read_db $source_db
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
place_pin -pin_name {in_sample[0]} -layer M4 -location [list 0 $middle] -pin_size {0.384 0.024} -force_to_die_boundary
write_db $broken_db

set status [catch {
  exec env BLOCK=dfe_tile CHECK_DB=$broken_db openroad -no_init -no_splash -exit tools/check_floorplan.tcl
} output]
puts $output
if {!$status} {
  puts "selftest: FAIL, the check passed a pin on the west edge"
  exit 1
}
if {![string match "*FAIL: pin in_sample\\\[0\\\] lies on the west edge, not on the north edge*" $output]} {
  puts "selftest: FAIL, the check failed for another reason"
  exit 1
}
puts "selftest: pass, the check rejected the pin on the west edge"
