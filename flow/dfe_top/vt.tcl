source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl
source flow/dfe_top/vt_setup.tcl

# the closed top with its extracted parasitics, timed with the recovered tile's views (TILE_VIEWS)
set start $build_dir/final/$design_name.odb
if {[info exists ::env(VT_START)]} {
  set start $::env(VT_START)
}
read_top_libraries {SS FF}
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
set scan_ports [get_ports {scan_en scan_in*}]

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

# the top's own cells, as the Vt mix counts them; tiles and banks are blocks
proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* [$master getName]]}]
}

set before [dict create]
set own_cells {}
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set before [plain_name $inst] [flavour [$inst getMaster]]
    lappend own_cells $inst
  }
}
set total [dict size $before]
set rvt [llength [lsearch -all -exact [dict values $before] R]]
set rvt_needed [expr {int(ceil($rvt_target_pct * $total / 100.0))}]
puts [format "vt: %d cells, %d RVT (%.1f%%), %d needed for %s%%" $total $rvt [expr {100.0 * $rvt / $total}] $rvt_needed $rvt_target_pct]

# The clock tree keeps its flavours, so that its latency and the skew between tiles, banks and
# registers stay those of the closed top.
set clock_tree [dict create]
foreach pin [clock_network_pins clk] {
  set inst [get_cells -of_objects $pin]
  if {[regexp {^(BUF|INV|ICG)} [get_property $inst ref_name]]} {
    dict set clock_tree [get_full_name $inst] 1
  }
}

# reset registers, and the buffers and inverters that distribute scan enable, scan inputs and resets
set distribution [dict create]
set nets [get_nets {scan_en scan_in* rst_n}]
foreach inst [get_cells -quiet *rst_n_reg*] {
  dict set distribution [get_full_name $inst] 1
  lappend nets {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
}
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

# modules
# Synthesis flattens the top, so most cells carry a number instead of a name. Such a cell takes the
# module of the nearest named cell across the signal nets, found breadth first from every named
# register and cell. Nets of more than 32 pins are not crossed, to keep scan enable and the
# broadcast registers from spreading one module over the others.
proc name_module {name} {
  foreach {pattern module} {
    {^(u_feeder|tile_sample|frame_start|in_)} feeder
    {^(u_collector|out_)} collector
    {^(u_reg_block|tile_set|tile_lms|reg_)} "register block"
  } {
    if {[regexp $pattern $name]} {
      return $module
    }
  }
  return ""
}

set module_of [dict create]
set queue {}
foreach inst $own_cells {
  set name [plain_name $inst]
  set module [name_module $name]
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        set module [name_module [[lindex [$net getBTerms] 0] getName]]
      }
    }
  }
  if {$module ne "" && ![dict exists $clock_tree $name]} {
    dict set module_of $name $module
    lappend queue $inst
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set module [dict get $module_of [plain_name $inst]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
      continue
    }
    set neighbours [$net getITerms]
    if {[llength $neighbours] > 32} {
      continue
    }
    foreach other $neighbours {
      set other_inst [$other getInst]
      set other_name [plain_name $other_inst]
      if {[dict exists $before $other_name] && ![dict exists $module_of $other_name] && ![dict exists $clock_tree $other_name]} {
        dict set module_of $other_name $module
        lappend queue $other_inst
      }
    }
  }
}

proc cell_group {name master} {
  global clock_tree distribution module_of
  set module other
  if {[dict exists $module_of $name]} {
    set module [dict get $module_of $name]
  }
  if {[dict exists $clock_tree $name]} {
    return "clock tree"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffers"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  } elseif {[string match TIE* $master]} {
    return "tie cells"
  } elseif {[dict exists $distribution $name]} {
    return "scan and reset paths"
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    return "$module registers"
  }
  return "$module logic"
}

# The ports' delays refer to the register that at_mean_arrival finds nearest the mean clock arrival. A swap of
# that register, or of another cell on its clock net, moves its clock arrival and with it every port's delay,
# which no path shows. In the clean run the batches that held one of them took the scan enable's hold at
# u_collector.rotator.captured[44]_reg/SE from 8.43 to 8.38 ps and went back whole, so they are left alone.
set reference_cells [dict create]
foreach {label pin} [array get ::clock_arrival::chosen] {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    dict set reference_cells [get_full_name [get_cells -of_objects $load]] 1
  }
}

# candidates: LVT and SLVT cells outside the clock tree that have an RVT twin
set candidates {}
set pins [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![dict exists $before $name] || [dict get $before $name] ni {L SL} || [dict exists $clock_tree $name]} {
    continue
  }
  if {[dict exists $reference_cells $name]} {
    continue
  }
  if {[twin [[sta::sta_to_db_inst $inst] getMaster] R] eq "NULL"} {
    continue
  }
  lappend candidates $inst
  dict set pins $inst [get_pins -of_objects $inst]
}
puts "vt: [llength $candidates] LVT and SLVT candidates, [dict size $clock_tree] clock tree cells and\
  [dict size $reference_cells] cells on the clock nets of the ports' reference registers left alone"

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

# Endpoints below the margin, with their slack. The closed top's figures are the limits of its own
# endpoints, so that a path that misses may not get worse and every other keeps the margin.
proc endpoint_slacks {delay scene margin} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $path_end]
    }
  }
  return $slacks
}

proc failing_paths {slacks margin start} {
  set failing {}
  dict for {name entry} $slacks {
    lassign $entry slack path_end
    set limit $margin
    if {[dict exists $start $name]} {
      set limit [expr {min($margin, [dict get $start $name])}]
    }
    # 0.01 ps absorbs the rounding of incremental timing
    if {$slack < $limit - 0.01} {
      lappend failing $path_end
      if {[llength $failing] <= 3} {
        puts [format "vt: %s at %.2f ps, below its limit of %.2f ps" $name $slack $limit]
      }
    }
  }
  return $failing
}

# The instances of every failing path that are in the batch, and apart from them the batch's loads
# on the nets of those paths, whose input capacitance can slow the path's drivers, and the batch's
# drivers of the side inputs of the path's cells, because a cell's output slew is the worst over all
# of its inputs.
proc path_members {paths members} {
  set on_path [dict create]
  set near [dict create]
  foreach path_end $paths {
    foreach path [list [$path_end path] [$path_end target_clk_path]] {
      if {$path eq "NULL"} {
        continue
      }
      foreach pin [$path pins] {
        set pin_name [get_full_name $pin]
        set inst_name [file dirname $pin_name]
        if {$inst_name eq "."} {
          continue
        }
        if {[dict exists $members $inst_name]} {
          dict set on_path $inst_name 1
        }
        if {[get_property $pin direction] eq "output"} {
          set others [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"]
        } else {
          set others {}
          foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
            lappend others {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"]
          }
        }
        foreach other $others {
          set other_name [file dirname [get_full_name $other]]
          if {[dict exists $members $other_name]} {
            dict set near $other_name 1
          }
        }
      }
    }
  }
  return [list [dict keys $on_path] [dict keys $near]]
}

# The pins that a batch can move: every pin on the nets of its members, and on the nets that the
# loads of their outputs drive. Any other pin sees no change of load or input slew.
proc batch_pins {members} {
  set found [dict create]
  dict for {name member} $members {
    foreach pin [get_pins -of_objects [lindex $member 0]] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
          dict set found $other 1
          if {[get_property $pin direction] eq "output" && [get_property $other direction] eq "input"} {
            foreach next [get_pins -quiet -of_objects [get_cells -of_objects $other] -filter "direction==output"] {
              foreach far [get_pins -quiet -of_objects [get_nets -quiet -of_objects $next]] {
                dict set found $far 1
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The batch's drivers of every net with a pin above the slew ceiling and of the inputs of that net's
# driver, and apart from them the batch's other cells on those nets. A pin that was above the ceiling
# on the closed top, such as a clock pin, counts only if its slew rose.
proc slew_members {pins ceiling members} {
  global slew_start
  set drivers [dict create]
  set loads [dict create]
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $ceiling} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $slew_start $name] && $slew <= [dict get $slew_start $name] + 0.01} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set other_name [file dirname [get_full_name $other]]
      if {[get_property $other direction] ne "output"} {
        if {[dict exists $members $other_name]} {
          dict set loads $other_name 1
        }
        continue
      }
      if {[dict exists $members $other_name]} {
        dict set drivers $other_name 1
      }
      if {$other_name eq "."} {
        continue
      }
      foreach input [get_pins -quiet -of_objects [get_cells -of_objects $other] -filter "direction==input"] {
        foreach upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
          set upstream_name [file dirname [get_full_name $upstream]]
          if {[dict exists $members $upstream_name]} {
            dict set drivers $upstream_name 1
          }
        }
      }
    }
  }
  return [list $worst [dict keys $drivers] [dict keys $loads]]
}

# Setup is judged at SS with the scan inputs held low, as in mode func. Hold and slew are judged with
# them released, which adds the hold checks and the scan enable nets of mode shift to those of mode
# func, because neither depends on the period. Setup in mode shift has about 4 ns of slack and is
# judged after extraction.
proc judge {members pins} {
  global setup_scene hold_scene vt_setup_margin vt_hold_margin setup_start hold_start slew_ceiling scan_ports
  set setup [sta::time_sta_ui [sta::worst_slack_scene $setup_scene max]]
  set failing [failing_paths [endpoint_slacks max SS $vt_setup_margin] $vt_setup_margin $setup_start]
  lassign [path_members $failing $members] on_path loads
  set count [llength $failing]

  # path ends do not outlive a change of the case analysis
  unset_case_analysis $scan_ports
  set hold [sta::time_sta_ui [sta::worst_slack_scene $hold_scene min]]
  set failing [failing_paths [endpoint_slacks min FF $vt_hold_margin] $vt_hold_margin $hold_start]
  lassign [path_members $failing $members] hold_on_path hold_loads
  incr count [llength $failing]
  lassign [slew_members $pins $slew_ceiling $members] slew drivers slew_loads
  set_case_analysis 0 $scan_ports
  return [list $setup $hold $slew $count [concat $on_path $hold_on_path $drivers] [concat $loads $hold_loads $slew_loads]]
}

# timing of the closed top
set setup_start [dict create]
dict for {name entry} [endpoint_slacks max SS $vt_setup_margin] {
  dict set setup_start $name [lindex $entry 0]
}
unset_case_analysis $scan_ports
set hold_start [dict create]
dict for {name entry} [endpoint_slacks min FF $vt_hold_margin] {
  dict set hold_start $name [lindex $entry 0]
}
set hold [sta::time_sta_ui [sta::worst_slack_scene $hold_scene min]]
set slew_ceiling [expr {[sta::max_slew_check_limit] * (1.0 - $vt_slew_margin / 100.0)}]
set slew_start [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_ceiling} {
    dict set slew_start [get_full_name $pin] $slew
  }
}
set_case_analysis 0 $scan_ports
set setup [sta::time_sta_ui [sta::worst_slack_scene $setup_scene max]]
report_corner_timing vt_before
puts [format "vt: closed top setup %.1f ps with %d endpoints below %s ps, hold %.1f ps with %d endpoints below %s ps, %d pins above the slew ceiling of %.1f ps" \
  $setup [dict size $setup_start] $vt_setup_margin $hold [dict size $hold_start] $vt_hold_margin [dict size $slew_start] $slew_ceiling]

# swaps
# Each batch takes the candidates with the most setup slack at that moment. A batch member on a path
# that falls below its limit, or driving a net whose slew rises above the ceiling, is swapped back
# and never tried again. If no member is found there, the members near those paths and nets go back.
# If none is found there either, the whole rest of the batch goes back untried, and the batches are
# halved down to 100 cells until one passes, so that one unseen cause does not shut out a whole batch.
set batch_limit $vt_batch_size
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
    if {$slack >= $vt_setup_margin} {
      lappend ranked [list $slack $inst]
    }
  }
  if {![llength $ranked]} {
    puts [format "vt: no candidate is left with %s ps of setup slack, RVT stops at %.1f%%" $vt_setup_margin [expr {100.0 * $rvt / $total}]]
    break
  }
  set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($batch_limit, $rvt_needed - $rvt) - 1}]]
  set lowest [lindex $ranked end 0]

  set members [dict create]
  foreach entry $ranked {
    set inst [lindex $entry 1]
    set db_inst [sta::sta_to_db_inst $inst]
    dict set members [get_full_name $inst] [list $inst $db_inst [$db_inst getMaster]]
  }
  set pins_near [batch_pins $members]
  dict for {name member} $members {
    lassign $member inst db_inst master
    $db_inst swapMaster [twin $master R]
  }
  set swapped [dict size $members]

  set undone 0
  set retry 0
  while {1} {
    lassign [judge $members $pins_near] setup hold slew failing on_path loads
    if {!$failing && $slew == 0.0} {
      break
    }
    set back [lsort -unique $on_path]
    set kind "on the paths"
    if {![llength $back]} {
      set back [lsort -unique $loads]
      set kind "near the paths"
    }
    if {![llength $back]} {
      if {![dict size $members]} {
        fail [format "%d paths below their limits and slew %.1f ps with every swap of batch %d undone" $failing $slew $batch]
      }
      set back [dict keys $members]
      set kind "left"
      set retry [expr {$batch_limit > 100}]
    }
    puts [format "vt: batch %d has %d paths below their limits and slew %.1f ps, %d members %s go back" $batch $failing $slew [llength $back] $kind]
    foreach name $back {
      lassign [dict get $members $name] inst db_inst master
      $db_inst swapMaster $master
      if {!$retry} {
        dict set settled $inst 1
      }
      dict unset members $name
      incr undone
    }
    if {$retry} {
      break
    }
  }
  if {$retry} {
    set batch_limit [expr {max(100, $batch_limit / 2)}]
  } else {
    set batch_limit [expr {min($vt_batch_size, 2 * $batch_limit)}]
  }
  dict for {name member} $members {
    dict set settled [lindex $member 0] 1
  }
  incr rvt [dict size $members]
  set line [format "vt batch %d: %d swapped down to %.1f ps of slack, %d undone, setup %.1f ps, hold %.1f ps, RVT %d (%.1f%%)%s" \
    $batch $swapped $lowest $undone $setup $hold $rvt [expr {100.0 * $rvt / $total}] [expr {$retry ? ", returned untried" : ""}]]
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
unset rows
puts "vt: $fill_swapped fill cells take the flavour of their left neighbour"
if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}

# counts by flavour and group
set flavours_before [dict create L 0 SL 0 R 0]
set flavours_after $flavours_before
set groups [dict create]
foreach inst $own_cells {
  set name [plain_name $inst]
  set old [dict get $before $name]
  set new [flavour [$inst getMaster]]
  dict incr flavours_before $old
  dict incr flavours_after $new
  set group [cell_group $name [[$inst getMaster] getName]]
  if {![dict exists $groups $group]} {
    dict set groups $group {0 0 0 0 0}
  }
  lassign [dict get $groups $group] cells slvt_old rvt_old slvt_new rvt_new
  incr cells
  incr slvt_old [expr {$old eq "SL"}]
  incr rvt_old [expr {$old eq "R"}]
  incr slvt_new [expr {$new eq "SL"}]
  incr rvt_new [expr {$new eq "R"}]
  dict set groups $group [list $cells $slvt_old $rvt_old $slvt_new $rvt_new]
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
  puts $channel [format "%-28s %7s %12s %11s %11s %10s" group cells "SLVT before" "RVT before" "SLVT after" "RVT after"]
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] cells slvt_old rvt_old slvt_new rvt_new
    puts $channel [format "%-28s %7d %12d %11d %11d %10d" $group $cells $slvt_old $rvt_old $slvt_new $rvt_new]
  }
}
close $file

lassign [judge {} {}] setup hold
puts [format "vt: swapped top setup %.1f ps, hold %.1f ps with the scan inputs released" $setup $hold]
report_corner_timing vt

# The database, DEF and netlist of the recovered top are written like those of the final stage.
set vt_dir $build_dir/vt/final
file mkdir $vt_dir
write_db $vt_dir/$design_name.odb.partial
write_def $vt_dir/$design_name.def
write_verilog -remove_cells [physical_cells] $vt_dir/$design_name.v
file rename -force $vt_dir/$design_name.odb.partial $vt_dir/$design_name.odb
