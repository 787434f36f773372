# Static drop estimate of the top's grid on a placed or floorplanned database, for comparing grids. Each bank
# draws its share of 210.9 mW in the ratio of its power setting in the limits (1.5 mW a 64x64 bank, 0.8 mW a
# 32x46 bank), each tile 11.4 mW, and the placed cells 47.8 mW by area, which are sign-off run S16's figures.
# The technology LEF has no resistance for M8 and M9, so both take 5 mohm a micron of minimum width, a
# guess: only differences between grids or between the parts of one grid are read from it. IR_ZERO names
# layers and vias whose resistance is set to almost nothing, to read each part's share of the drop.
source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

read_top_libraries {SS}
read_db $::env(IR_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 5.0e-3 -capacitance 0.15
set_layer_rc -layer M9 -resistance 5.0e-3 -capacitance 0.15
foreach name [expr {[info exists ::env(IR_ZERO)] ? $::env(IR_ZERO) : ""}] {
  if {[string match V* $name]} {
    set_layer_rc -via $name -resistance 1e-6
  } else {
    set_layer_rc -layer $name -resistance 1e-6 -capacitance 0.15
  }
}

set block [ord::get_db_block]
set bank_mw 210.9
set cell_mw 47.8
set tile_mw 11.4
set weights [dict create fakeregfile_64x64 1.5 fakeregfile_32x46 0.8]
set weight_sum 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $weights [$master getName]]} {
    set weight_sum [expr {$weight_sum + [dict get $weights [$master getName]]}]
  } elseif {[$master isCore] && [$inst isPlaced]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $weights [$master getName]]} {
    set mw [expr {$bank_mw * [dict get $weights [$master getName]] / $weight_sum}]
  } elseif {[$master getName] eq "dfe_tile"} {
    set mw $tile_mw
  } elseif {[$master isCore] && [$inst isPlaced] && $cell_area > 0} {
    set mw [expr {$cell_mw * [$master getWidth] * [$master getHeight] / $cell_area}]
  } else {
    set mw 0.0
  }
  set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
}

analyze_power_grid -net VDD -voltage_file $::env(IR_OUT) -source_type STRAPS

# the ten instances with the lowest voltage
set channel [open $::env(IR_OUT)]
gets $channel
set rows {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] inst terminal layer x y volts
  lappend rows [list $inst $x $y $volts]
}
close $channel
foreach row [lrange [lsort -real -index 3 $rows] 0 9] {
  puts [format "lowest %s at (%s, %s): %s V" {*}$row]
}
