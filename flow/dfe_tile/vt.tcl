source flow/lib/flow.tcl
source flow/dfe_tile/setup.tcl
source flow/dfe_tile/vt_setup.tcl

# the closed tile with its extracted parasitics
set start $build_dir/final/$design_name.odb
if {[info exists ::env(VT_START)]} {
  set start $::env(VT_START)
}
read_libraries {SS FF}
read_db $start
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $start].spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
check_constraints vt

set db [ord::get_db]
set block [ord::get_db_block]
set setup_scene [sta::find_scene SS]
set hold_scene [sta::find_scene FF]

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> suffix]} {
    return $suffix
  }
  return ""
}

proc twin {master suffix} {
  regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [$master getName] -> stem
  return [$::db findMaster ${stem}_ASAP7_75t_$suffix]
}

# the tile's own cells, as the Vt mix counts them
proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* [$master getName]]}]
}

set before [dict create]
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set before [plain_name $inst] [flavour [$inst getMaster]]
  }
}
set total [dict size $before]
set rvt [llength [lsearch -all -exact [dict values $before] R]]
set rvt_needed [expr {int(ceil($rvt_target_pct * $total / 100.0))}]
puts [format "vt: %d cells, %d RVT (%.1f%%), %d needed for %s%%" $total $rvt [expr {100.0 * $rvt / $total}] $rvt_needed $rvt_target_pct]

# The clock tree keeps its flavours, so that its latency and spread stay those of the closed tile.
set clock_tree [dict create]
foreach pin [clock_network_pins clk] {
  set inst [get_cells -of_objects $pin]
  if {[regexp {^(BUF|INV|ICG)} [get_property $inst ref_name]]} {
    dict set clock_tree [get_full_name $inst] 1
  }
}

# buffers and inverters that distribute scan enable, scan inputs and the reset
set distribution [dict create]
set nets [get_nets {scan_en scan_in* rst_n reset}]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[regexp {^(BUF|INV)} [get_property $inst ref_name]] && ![dict exists $distribution $name]} {
      dict set distribution $name 1
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    }
  }
}

proc cell_group {name master} {
  global clock_tree distribution
  set leaf [lindex [split $name /] end]
  set module top
  regexp {^(engine|lms|active_set)} $name -> module
  if {[dict exists $clock_tree $name]} {
    return "clock tree"
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    return "hold buffers"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  } elseif {[string match TIE* $master]} {
    return "tie cells"
  } elseif {[dict exists $distribution $name]} {
    return "scan and reset distribution"
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    return [dict get {engine "engine registers" lms "LMS counter registers" active_set "coefficient set registers" top "boundary registers"} $module]
  }
  return [dict get {engine "engine logic" lms "LMS counter logic" active_set "coefficient set logic" top "boundary logic"} $module]
}

# candidates: LVT cells outside the clock tree that have an RVT twin
set candidates {}
set pins [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne "L" || [dict exists $clock_tree $name]} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[twin [$db_inst getMaster] R] eq "NULL"} {
    continue
  }
  lappend candidates $inst
  dict set pins $inst [get_pins -of_objects $inst]
}
puts "vt: [llength $candidates] LVT candidates, [dict size $clock_tree] clock tree cells left alone"

proc worst_setup_slack {inst} {
  set worst 1e30
  foreach pin [dict get $::pins $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The instances of every path below the limit that are in the batch, and apart from them the batch's
# loads on the nets of those paths, whose input capacitance can slow the path's drivers.
proc path_members {paths members} {
  set on_path [dict create]
  set loads [dict create]
  foreach path_end $paths {
    foreach path [list [$path_end path] [$path_end target_clk_path]] {
      if {$path eq "NULL"} {
        continue
      }
      foreach pin [$path pins] {
        set pin_name [get_full_name $pin]
        set inst_name [file dirname $pin_name]
        if {$inst_name ne "." && [dict exists $members $inst_name]} {
          dict set on_path $inst_name 1
        }
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
          set load_name [file dirname [get_full_name $load]]
          if {[dict exists $members $load_name]} {
            dict set loads $load_name 1
          }
        }
      }
    }
  }
  return [list [dict keys $on_path] [dict keys $loads]]
}

# The batch's drivers of every net with a pin above the slew ceiling, and apart from them the
# batch's other cells on those nets.
proc slew_members {ceiling members} {
  set drivers [dict create]
  set loads [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $ceiling} {
      continue
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set name [file dirname [get_full_name $other]]
      if {![dict exists $members $name]} {
        continue
      }
      if {[get_property $other direction] eq "output"} {
        dict set drivers $name 1
      } else {
        dict set loads $name 1
      }
    }
  }
  return [list [dict keys $drivers] [dict keys $loads]]
}

# Setup is judged at SS with scan_en held low, as in mode func. Hold and slew are judged with scan_en
# released, which adds the hold checks and the scan enable nets of mode shift to those of mode func,
# because neither depends on the period. Setup in mode shift has about 8 ns of slack and is judged
# after extraction. Slew is the worst at any pin, in percent of its limit inside that limit.
proc judge {members} {
  global setup_scene hold_scene setup_limit hold_limit slew_limit
  set suspects {{} {}}
  set setup [sta::time_sta_ui [sta::worst_slack_scene $setup_scene max]]
  if {$setup < $setup_limit} {
    set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_limit]
    set suspects [path_members $paths $members]
  }
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $hold_scene min]]
  if {$hold < $hold_limit} {
    set paths [find_timing_paths -path_delay min -scenes FF -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_limit]
    lassign [path_members $paths $members] on_path loads
    set suspects [list [concat [lindex $suspects 0] $on_path] [concat [lindex $suspects 1] $loads]]
  }
  set slew [expr {100.0 * [sta::max_slew_check_slack_limit]}]
  if {$slew < $slew_limit} {
    set ceiling [expr {[sta::max_slew_check_limit] * (1.0 - $slew_limit / 100.0)}]
    lassign [slew_members $ceiling $members] drivers loads
    set suspects [list [concat [lindex $suspects 0] $drivers] [concat [lindex $suspects 1] $loads]]
  }
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold $slew {*}$suspects]
}

# timing of the closed tile
set setup_limit -1e30
set hold_limit -1e30
set slew_limit -1e30
lassign [judge {}] setup_start hold_start slew_start
set setup_limit [expr {min($setup_margin, $setup_start)}]
set hold_limit [expr {min($vt_hold_margin, $hold_start)}]
set slew_limit [expr {min($vt_slew_margin, $slew_start)}]
report_corner_timing vt_before
puts [format "vt: closed tile setup %.1f ps, hold %.1f ps, slew %.1f%% inside its limit; limits %.1f ps, %.1f ps and %.1f%%" \
  $setup_start $hold_start $slew_start $setup_limit $hold_limit $slew_limit]

# swaps
# Each batch takes the candidates with the most setup slack at that moment. A batch member on a path
# that falls below a limit, or driving a net whose slew rises above its ceiling, is swapped back and
# never tried again. If no member is found there, the members that load those nets go back, and
# then the whole rest of the batch.
set batch_size 1000
set settled [dict create]
set report [open $report_dir/vt_batches.txt w]
set batch 0
while {$rvt < $rvt_needed} {
  incr batch
  set ranked {}
  foreach inst $candidates {
    if {[dict exists $settled $inst]} {
      continue
    }
    set slack [worst_setup_slack $inst]
    if {$slack >= $setup_limit} {
      lappend ranked [list $slack $inst]
    }
  }
  if {![llength $ranked]} {
    fail [format "no candidate is left with RVT at %.1f%%" [expr {100.0 * $rvt / $total}]]
  }
  set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($batch_size, $rvt_needed - $rvt) - 1}]]
  set lowest [lindex $ranked end 0]

  set members [dict create]
  foreach entry $ranked {
    set inst [lindex $entry 1]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    dict set members [get_full_name $inst] [list $inst $db_inst $master]
    $db_inst swapMaster [twin $master R]
  }
  set swapped [dict size $members]

  set undone 0
  while {1} {
    lassign [judge $members] setup hold slew on_path loads
    if {$setup >= $setup_limit && $hold >= $hold_limit && $slew >= $slew_limit} {
      break
    }
    set back [lsort -unique $on_path]
    if {![llength $back]} {
      set back [lsort -unique $loads]
    }
    if {![llength $back]} {
      if {![dict size $members]} {
        fail [format "setup %.1f ps, hold %.1f ps and slew %.1f%% with every swap of batch %d undone" $setup $hold $slew $batch]
      }
      set back [dict keys $members]
    }
    foreach name $back {
      lassign [dict get $members $name] inst db_inst master
      $db_inst swapMaster $master
      dict set settled $inst 1
      dict unset members $name
      incr undone
    }
  }
  dict for {name member} $members {
    dict set settled [lindex $member 0] 1
  }
  incr rvt [dict size $members]
  set line [format "vt batch %d: %d swapped down to %.1f ps of slack, %d undone, setup %.1f ps, hold %.1f ps, slew %.1f%%, RVT %d (%.1f%%)" \
    $batch $swapped $lowest $undone $setup $hold $slew $rvt [expr {100.0 * $rvt / $total}]]
  puts $line
  puts $report $line
  flush $report
}
close $report

# fill
# filler_placement gives each gap the flavour of the cell on its left, so the fill beside a swapped
# cell follows it.
set rows [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set fill_swapped 0
dict for {y row} $rows {
  set left ""
  foreach entry [lsort -integer -index 0 $row] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set suffix [flavour $master]
    if {![string match FILLER* [$master getName]]} {
      set left $suffix
    } elseif {$left ne "" && $suffix ne $left} {
      $inst swapMaster [twin $master $left]
      incr fill_swapped
    }
  }
}
puts "vt: $fill_swapped fill cells take the flavour of their left neighbour"
if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}

# counts by flavour and group
set flavours_before [dict create L 0 SL 0 R 0]
set flavours_after $flavours_before
set groups [dict create]
foreach inst [$block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set name [plain_name $inst]
  set old [dict get $before $name]
  set new [flavour [$inst getMaster]]
  dict incr flavours_before $old
  dict incr flavours_after $new
  set group [cell_group $name [[$inst getMaster] getName]]
  if {![dict exists $groups $group]} {
    dict set groups $group {0 0 0}
  }
  lassign [dict get $groups $group] cells rvt_old rvt_new
  incr cells
  incr rvt_old [expr {$old eq "R"}]
  incr rvt_new [expr {$new eq "R"}]
  dict set groups $group [list $cells $rvt_old $rvt_new]
}
set file [open $report_dir/vt_cells.txt w]
foreach channel [list stdout $file] {
  foreach {suffix name} $flavour_names {
    set old [dict get $flavours_before $suffix]
    set new [dict get $flavours_after $suffix]
    puts $channel [format "vt %-4s %6d cells (%4.1f%%) before, %6d (%4.1f%%) after" $name $old [expr {100.0 * $old / $total}] \
      $new [expr {100.0 * $new / $total}]]
  }
  puts $channel ""
  puts $channel [format "%-28s %7s %11s %10s %7s" group cells "RVT before" "RVT after" swapped]
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] cells old new
    puts $channel [format "%-28s %7d %11d %10d %7d" $group $cells $old $new [expr {$new - $old}]]
  }
}
close $file

lassign [judge {}] setup hold slew
puts [format "vt: swapped tile setup %.1f ps, hold %.1f ps, slew %.1f%% inside its limit" $setup $hold $slew]
report_corner_timing vt

# The database, DEF and netlist of the recovered tile are written like those of the final stage.
set vt_dir $build_dir/vt/final
file mkdir $vt_dir
write_db $vt_dir/$design_name.odb.partial
write_def $vt_dir/$design_name.def
write_verilog -remove_cells [physical_cells] $vt_dir/$design_name.v
file rename -force $vt_dir/$design_name.odb.partial $vt_dir/$design_name.odb
