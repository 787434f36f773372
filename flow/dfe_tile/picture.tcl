source flow/lib/flow.tcl
source flow/dfe_tile/setup.tcl

set stage $::env(STAGE)
read_stage $stage
set block [ord::get_db_block]

# boxes by kind, for the picture script
set boxes $report_dir/${stage}_boxes.txt
set file [open $boxes w]
set die [$block getDieArea]
puts $file "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp $decision_register_pattern [plain_name $inst]]} {
    set kind decision
  } elseif {[regexp {^engine\[([0-9]+)\]\.core/} [plain_name $inst] -> engine]} {
    set kind engine$engine
  } else {
    set kind shared
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}]
      puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file

exec $::env(PYTHON_EXE) flow/dfe_tile/picture.py $boxes $report_dir/$stage.png >@ stdout 2>@ stderr
