source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

set corner $::env(CORNER)
set suffix [string tolower $corner]
set top $::env(HANDOFF_TOP)/final/$design_name
set handoff_dir $::env(HANDOFF_DIR)

set tile_liberty($corner) $tile_views/dfe_tile_$suffix.lib
read_top_libraries $corner
read_db $top.odb
read_spef $top.spef
set ::clock_tree_built 1

# The delivered functional SDC less the clock driver, because write_timing_model would add the driver's delay
# to every arc and the chip times its own driver.
set handle [open $handoff_dir/$design_name.func.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M.*\[get_ports clk\]}]
if {[llength $kept] != [llength $lines] - 1} {
  fail "$handoff_dir/$design_name.func.sdc has no single set_driving_cell on clk"
}
set abstract_sdc $build_dir/$design_name.abstract.sdc
set handle [open $abstract_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
read_constraints $abstract_sdc

# write_timing_model counts the source latency into the model, and the chip gives its own
set_clock_latency -source 0 [all_clocks]

# insertion delay and spread, measured as sign-off measures them
source /opt/signoff/sdc.tcl
report_clock_tree handoff_$suffix

write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $handoff_dir/${design_name}_$suffix.lib.partial
file rename -force $handoff_dir/${design_name}_$suffix.lib.partial $handoff_dir/${design_name}_$suffix.lib
if {$corner ne "SS"} {
  exit
}

# rectangles that tile the die's polygon, in um
proc die_boxes {} {
  set points [odb::Polygon_getPoints [[ord::get_db_block] getDieAreaPolygon]]
  set vertices {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend vertices [list [$point getX] [$point getY]]
  }
  set edges {}
  foreach from $vertices to [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
    lassign $from x1 y1
    lassign $to x2 y2
    if {$x1 == $x2 && $y1 != $y2} {
      lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  set heights [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
  set boxes {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x bottom top
      if {$bottom <= $low && $top >= $high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend boxes [lmap value [list $left $low $right $high] {ord::dbu_to_microns $value}]
    }
  }
  return $boxes
}

# The abstract blocks every layer over the whole bounding box. The notch, which the chip fills with the ADC
# calibration block, is cut out of every obstruction, and Pad carries no obstruction at all, because the
# block's only shape there is the notch's and the chip's bumps land on the M9 supply pins through it.
set lef $handoff_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef.partial
set handle [open $lef.partial]
set lines [split [read $handle] \n]
close $handle
set start [lsearch -exact $lines "  OBS"]
if {$start < 0} {
  fail "$lef.partial has no obstructions"
}
set end [lsearch -exact -start $start $lines "  END"]
set die [[ord::get_db_block] getDieArea]
set bounds [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set boxes [die_boxes]
set obstructions {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    if {$layer ne "Pad"} {
      lappend obstructions "    LAYER $layer ;"
      foreach box $boxes {
        lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2] ||
      [tcl::mathop::+ {*}[lmap value [list $x1 $y1 $x2 $y2] bound $bounds {expr {abs($value - $bound)}}]] > 0.001} {
    fail "$lef.partial has an obstruction other than the bounding box: $line"
  }
}
set handle [open $lef.partial w]
puts -nonewline $handle [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] \n]
close $handle
file rename -force $lef.partial $lef
