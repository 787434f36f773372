source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl

# Setup repair of the ECO's routed database by Vt alone. A cell of the kit's L or R flavour on a path under the
# margin is swapped to its SL twin, which has the same size and pins, so no wire changes and the extracted
# parasitics stay exact: the final stage's extraction of this database equals the one read here. The clock tree
# keeps its cells, and so do the registers, whose clock pins are on it.
#
# Margins in ps over the extracted figures. Paths into a tile's inputs get more, because the tile's views miss part
# of the tile's input path: flat timing of run P13 read frame_start_reg to u_tile_4's engine clock gates at
# -5.4 ps where the top, timed with the views, read +29.4 ps at u_tile_4/in_start (input slew 107 ps at SS).
# Every other tile input had more than 60 ps of setup slack on run P13.
set eco_vt_setup_margin 5
set eco_vt_tile_input_margin 40
set eco_vt_rounds 12
# Hold misses left after the ECO's reroute are mended the other way, by swapping cells of their paths to a slower
# flavour (SL to L, L to R). Input port paths moved between sessions of run M1 because the ports' delays refer to
# the register that at_mean_arrival finds nearest the mean when the SDC is read, and this stage read the SDC before
# the SPEF, on timing without wires: the ECO saw the scan enable's paths meet hold, and this stage read -5.5 ps on
# them with its reference's early arrival at FF 17.5 ps before that of the register which a session of FF alone,
# with the SPEF read first, chooses (run K5). The SDC is now read again after the SPEF.
set eco_vt_hold_margin 2

read_top_libraries {SS FF}
read_stage eco2
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
# parasitics of the ECO's database, extracted in a session of their own (make rule build/dfe_top/eco2.spef)
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco2.spef
}
# the SDC again on the extracted wires, for its reference register, and the SPEF after it, for the SDC's loads
read_constraints $sdc_func
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco2.spef
}
report_corner_timing eco_vt_before

set db [ord::get_db]
set scan_ports [get_ports {scan_en scan_in*}]
set clock_cells [dict create]
foreach pin [clock_network_pins clk] {
  dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# The tiles' clock pins carry the extra margin as a setup uncertainty of their own while paths are chosen. A pin's
# uncertainty takes the place of the clock's, so it is the SDC's figure plus the margin.
set channel [open $sdc_func]
set sdc_text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $sdc_text -> clock_setup_uncertainty]} {
  fail "no setup uncertainty of clk in $sdc_func"
}
set tile_clock_pins [get_pins u_tile_*/clk]
if {[llength $tile_clock_pins] != 8} {
  fail "[llength $tile_clock_pins] tile clock pins, 8 expected"
}

proc faster_twin {db_inst} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$db_inst getMaster] getName] -> stem]} {
    return NULL
  }
  return [$::db findMaster ${stem}_ASAP7_75t_SL]
}

# the cells of the given paths that may be swapped, each with its master and its twin; with every set, all cells
# of the paths but the clock tree's, whether they have a twin or not
proc path_cells {path_ends {every 0}} {
  global clock_cells
  set cells [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $clock_cells $name]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set twin [faster_twin $db_inst]
      if {$twin ne "NULL" || $every} {
        dict set cells $name [list $db_inst [$db_inst getMaster] $twin]
      }
    }
  }
  return $cells
}

proc slower_twin {db_inst} {
  set name [[$db_inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> stem]} {
    return [$::db findMaster ${stem}_ASAP7_75t_L]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> stem]} {
    return [$::db findMaster ${stem}_ASAP7_75t_R]
  }
  return NULL
}

proc setup_misses {{every 0}} {
  global eco_vt_setup_margin eco_vt_tile_input_margin clock_setup_uncertainty tile_clock_pins
  set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $eco_vt_tile_input_margin}] $tile_clock_pins
  set path_ends [find_timing_paths -path_delay max -scenes SS -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_vt_setup_margin]
  set cells [path_cells $path_ends $every]
  set count [llength $path_ends]
  unset_clock_uncertainty -setup $tile_clock_pins
  return [list $count $cells]
}

# hold at FF in both modes: the scan inputs are released from case analysis
proc hold_misses {{margin 0}} {
  global scan_ports
  unset_case_analysis $scan_ports
  set path_ends [find_timing_paths -path_delay min -scenes FF -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin]
  set count [llength $path_ends]
  set cells [path_cells $path_ends 1]
  set_case_analysis 0 $scan_ports
  return [list $count $cells]
}

# Rounds: every swappable cell on a path under the margin goes to SL. A swapped cell that is on a path that then
# misses hold goes back and is not tried again.
set swapped [dict create]
set barred [dict create]
lassign [hold_misses] hold_count_before
for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
  lassign [setup_misses] count cells
  set todo {}
  dict for {name cell} $cells {
    if {![dict exists $barred $name]} {
      lappend todo $name
    }
  }
  puts "eco_vt: round $round, $count endpoints under the margin, [llength $todo] cells to swap"
  if {![llength $todo]} {
    break
  }
  foreach name $todo {
    lassign [dict get $cells $name] db_inst master twin
    $db_inst swapMaster $twin
    dict set swapped $name $master
  }
  lassign [hold_misses] hold_count hold_cells
  set back 0
  if {$hold_count > $hold_count_before} {
    foreach name $todo {
      lassign [dict get $cells $name] db_inst master twin
      $db_inst swapMaster $master
      dict unset swapped $name
      incr back
    }
    # The cells of this round that lie on a path that misses hold are barred, and the rest may come again. If
    # none does, they are all barred, so that the rounds end.
    set on_hold_paths [lmap name $todo {expr {[dict exists $hold_cells $name] ? $name : ""}}]
    set on_hold_paths [lsearch -all -inline -not -exact $on_hold_paths ""]
    if {![llength $on_hold_paths]} {
      set on_hold_paths $todo
    }
    foreach name $on_hold_paths {
      dict set barred $name 1
    }
    puts "eco_vt: round $round raised the hold misses from $hold_count_before to $hold_count, $back cells went back"
  }
}

# Hold rounds: every cell on a path under the hold margin that has a slower twin goes one flavour slower, except
# the cells that the setup rounds swapped. A cell of a round that then lies on a path under the setup margin goes
# back and is not tried again.
lassign [setup_misses] setup_count_before
set slowed [dict create]
set hold_barred [dict create]
for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
  lassign [hold_misses $eco_vt_hold_margin] count cells
  set todo {}
  dict for {name cell} $cells {
    lassign $cell db_inst master
    if {[dict exists $swapped $name] || [dict exists $hold_barred $name]} {
      continue
    }
    set twin [slower_twin $db_inst]
    if {$twin ne "NULL"} {
      lappend todo [list $name $db_inst $master $twin]
    }
  }
  puts "eco_vt: hold round $round, $count endpoints under the hold margin, [llength $todo] cells to slow"
  if {![llength $todo]} {
    break
  }
  foreach item $todo {
    lassign $item name db_inst master twin
    $db_inst swapMaster $twin
    if {![dict exists $slowed $name]} {
      dict set slowed $name $master
    }
  }
  lassign [setup_misses 1] setup_count setup_cells
  if {$setup_count > $setup_count_before} {
    set back {}
    foreach item $todo {
      lassign $item name db_inst master twin
      if {[dict exists $setup_cells $name]} {
        lappend back $item
      }
    }
    if {![llength $back]} {
      set back $todo
    }
    foreach item $back {
      lassign $item name db_inst master twin
      $db_inst swapMaster $master
      if {[[dict get $slowed $name] getName] eq [$master getName]} {
        dict unset slowed $name
      }
      dict set hold_barred $name 1
    }
    puts "eco_vt: hold round $round raised the setup misses from $setup_count_before to $setup_count,\
      [llength $back] cells went back"
  }
}

set file [open $report_dir/eco_vt_swaps.txt w]
dict for {name master} $swapped {
  puts $file "$name [$master getName] -> [[[sta::sta_to_db_inst [get_cells $name]] getMaster] getName]"
}
dict for {name master} $slowed {
  puts $file "$name [$master getName] -> [[[sta::sta_to_db_inst [get_cells $name]] getMaster] getName] (hold)"
}
close $file
puts "eco_vt: [dict size $swapped] cells swapped to SL, [dict size $barred] barred;\
  [dict size $slowed] cells slowed for hold, [dict size $hold_barred] barred (list in reports/eco_vt_swaps.txt)"
lassign [hold_misses] count
puts "eco_vt: $count endpoints left under zero hold slack"

lassign [setup_misses] count cells
puts "eco_vt: $count endpoints left under the setup margin"
report_corner_timing eco_vt
# hold of mode shift as well: the scan inputs released, as the hold check of the rounds has them
unset_case_analysis $scan_ports
puts [format "eco_vt hold FF with the scan inputs released wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
read_constraints $sdc_func

check_constraints eco_vt
report_cells eco_vt
write_stage eco_vt
