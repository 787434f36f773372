source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl

set stage $::env(STAGE)
read_stage $stage
set block [ord::get_db_block]

# boxes by kind, for the picture script
set boxes $report_dir/${stage}_boxes.txt
set file [open $boxes w]
set outline {}
set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [$point getX] [$point getY]
}
puts $file "outline $outline"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq "dfe_tile"} {
    set kind tile
  } elseif {[string match fakeregfile* $master]} {
    set kind bank
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp {^u_(feeder|collector|reg_block)\.} $name -> unit]} {
    set kind $unit
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file

exec $::env(PYTHON_EXE) flow/dfe_top/picture.py $boxes $report_dir/$stage.png >@ stdout 2>@ stderr
