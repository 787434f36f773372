# Settings and procedures of the ECO's repair stages (eco_repair.tcl and eco2_repair.tcl).

# Slew is repaired to 290 ps, about nine tenths of the kit's 320 ps limit, with the scan inputs released from case
# analysis, because sign-off judges slew in mode shift, where the scan enable's tree switches.
set eco_slew_limit 290
# Every load pin over that limit on the extracted wires gets, with the other such loads of its net near it, a
# repeater halfway between the net's driver and those loads, which halves the wire that each of the two nets drives.
# Loads within eco_slew_cluster um (Manhattan) of the farthest one share a repeater.
set eco_slew_buffer BUFx6f_ASAP7_75t_R
set eco_slew_cluster 20
# Clock pins over the clock limit at TT (clock_slew.tcl) get clock buffers of the tree's kind in the same way.
set eco_clock_buffer BUFx12_ASAP7_75t_L

# An instance is placed as before when its master, up to the kit's flavour (L, SL, R), its location and its
# orientation are. A swap between flavours keeps the cell's size and pins.
proc placed_as_before {states other name} {
  if {![dict exists $other $name]} {
    return 0
  }
  set state [dict get $states $name]
  set old [dict get $other $name]
  regsub {_ASAP7_75t_(L|SL|R)$} [lindex $state 0] {} master
  regsub {_ASAP7_75t_(L|SL|R)$} [lindex $old 0] {} old_master
  return [expr {$master eq $old_master && [lrange $state 1 3] eq [lrange $old 1 3]}]
}

proc eco_changed_nets {before after} {
  set nets [dict create]
  foreach states [list $before $after] other [list $after $before] {
    dict for {name state} $states {
      if {[placed_as_before $states $other $name]} {
        set old [dict get $other $name]
        foreach net [lrange $state 4 end] old_net [lrange $old 4 end] {
          if {$net ne $old_net} {
            foreach changed [list $net $old_net] {
              if {$changed ne ""} {
                dict set nets $changed 1
              }
            }
          }
        }
        continue
      }
      foreach net [lrange $state 4 end] {
        if {$net ne ""} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# pins over the slew limit, as {pin slew} pairs, from the timer's report
proc extracted_slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::redirectStringEnd]
  set pins {}
  set table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      set table 1
      continue
    }
    if {!$table || $line eq "" || [regexp {^-+$} $line] || $line eq "max slew"} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      fail "slew report line not understood: $line"
    }
    lappend pins [list $pin $slew]
  }
  if {[llength $pins] == 0 && [string match "*VIOLATED*" $text]} {
    fail "slew report not understood: $text"
  }
  return $pins
}

proc mend_extracted_slew {cell violators {prefix eco_slew} {clock 0}} {
  set groups [dict create]
  foreach item $violators {
    lassign $item name slew
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::pin_direction $pin] ne "input"} {
      puts "eco: slew $slew ps at $name is left to the repair"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [$net getName] [list $name $slew $iterm]
  }
  set count 0
  dict for {net_name loads} $groups {
    set net [[ord::get_db_block] findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net isSpecial] || ([$net getSigType] eq "CLOCK") != $clock} {
      puts "eco: net $net_name ([llength $loads] loads over the limit) is not mended in this step"
      continue
    }
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    # clusters of the loads over the limit: the farthest load left from the driver and every load left within
    # eco_slew_cluster of it
    set placed {}
    foreach load $loads {
      lassign $load name slew iterm
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend placed [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $name $slew]
    }
    set placed [lsort -real -decreasing -index 0 $placed]
    set reach [ord::microns_to_dbu $::eco_slew_cluster]
    while {[llength $placed]} {
      lassign [lindex $placed 0] distance seed_x seed_y
      set cluster {}
      set rest {}
      foreach load $placed {
        lassign $load distance x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend cluster $load
        } else {
          lappend rest $load
        }
      }
      set placed $rest
      set sx 0.0
      set sy 0.0
      foreach load $cluster {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set n [llength $cluster]
      set x [ord::dbu_to_microns [expr {round(($dx + $sx / $n) / 2.0)}]]
      set y [ord::dbu_to_microns [expr {round(($dy + $sy / $n) / 2.0)}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $cluster {lindex $load 3}]] \
        -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count]
      if {$clock} {
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      }
      puts [format "eco: %s at (%.1f, %.1f) ahead of %d loads of %s over the limit, up to %.1f ps" $cell $x $y $n \
        $net_name [tcl::mathfunc::max {*}[lmap load $cluster {lindex $load 4}]]]
      incr count
    }
  }
  return $count
}

# signal wires of the named nets, which the router then routes again from their guides
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Instances placed as before are locked, so that only new and resized cells move, and the global routes of the
# other nets stay as they were timed.
proc legalize_changed_cells {before} {
  set repaired [instance_states]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [placed_as_before $repaired $before $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    fail "placement check: $message"
  }
}

# Clock pins over the limit at TT on the extracted wires, from clock_slew.tcl, as {pin slew} pairs. An empty file
# means none, and a missing one fails, since the check then did not run.
proc read_clock_slew {file} {
  if {![file exists $file]} {
    fail "no clock slew list $file"
  }
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)$} $line -> pin slew]} {
      fail "clock slew line not understood: $line"
    }
    lappend pins [list $pin $slew]
  }
  close $channel
  return $pins
}
