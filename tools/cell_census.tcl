# Census of the top's own cells in one database, for the run records of the top's own logic against the plan of
# 36,000 cells for the routed top (Specification, section Sizes). Usage:
#   CENSUS_DB=build/dfe_top/final/dfe_top.odb openroad -no_init -no_splash -threads 1 -exit tools/cell_census.tcl
# It reads only the database (no timing) and prints:
#   - cells by origin, from the instance names that each tool gives: synthesis (_N_ and RTL register and
#     instance names), port buffers (input, output), global placement's kept resizer buffers (place), repair
#     buffers (wire, load_slew, max_length, rebuffer, split, clone), hold buffers (the HB cells, the repair's
#     hold buffers that were later resized, and the ECO's eco_hold cells), clock tree buffers (clkbuf,
#     delaybuf, and the leaf balance's _delay and _copy cells), clock gate clones, tile and bank clock chains
#     (_clock_buffer), the bank clock gates (read_gate and write_gate of the bank wrappers) and their pin
#     buffers (_rclk_buffer, _wclk_buffer), and scan port buffers;
#   - hold buffer chains by the pin that they end on and the cell that starts them;
#   - hops of the scan chains between two top flops, within one clock leaf or across leaves, with and
#     without hold buffers.
# Taps, end caps and fill are not counted, as in the flow's own cell reports.
# Any cell that no rule places is counted under "other" and listed, so that nothing is silently dropped.

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc master_name {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] ""]
}
proc is_hold {inst} {
  return [string match HB*xp67* [[$inst getMaster] getName]]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc origin {inst} {
  set name [$inst getName]
  set master [master_name $inst]
  if {[is_hold $inst] || [string match eco_hold* $name] || [regexp {^hold[0-9]+$} $name]} {
    return "hold buffers"
  }
  if {[regexp {_delay[0-9]+$|_copy[0-9]+$} $name] || [string match clkbuf* $name] || [string match delaybuf* $name] || [string match clkload* $name]} {
    return "clock tree buffers and leaf balance"
  }
  if {[string match ICG* $master] && [regexp {_clone[0-9]+$} $name]} {
    return "clock gate clones"
  }
  if {[string match ICG* $master] && [regexp {\.(read|write)_gate\.gate$} $name]} {
    return "bank clock gates"
  }
  if {[regexp {_(rclk|wclk)_buffer$} $name]} {
    return "bank pin buffers"
  }
  if {[string match u_tile_*_clock_buffer* $name]} {
    return "tile clock chains"
  }
  if {[string match *_clock_buffer* $name]} {
    return "bank clock chains"
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  }
  if {[regexp {^scan_(in|out)_[0-9]+_buffer$} $name]} {
    return "scan port buffers"
  }
  if {[regexp {^place[0-9]+$} $name]} {
    return "global placement's kept buffers"
  }
  if {[regexp {^(wire|load_slew|max_length|rebuffer|split|clone|gain)[0-9]+} $name]} {
    return "repair buffers and clones"
  }
  if {[regexp {^_[0-9]+_$} $name] || [string match u_* $name] || [regexp {_reg(\[|$|_)} $name] || [string match *_gate* $name]} {
    return "synthesized netlist and its scan flops"
  }
  return "other"
}

set counts [dict create]
set others {}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr total
  set kind [origin $inst]
  dict incr counts $kind
  if {$kind eq "other" && [llength $others] < 40} {
    lappend others "[$inst getName] ($master)"
  }
}
puts "census $::env(CENSUS_DB)"
puts "own cells $total (standard cells of the top; tiles and banks not counted)"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-40s %6d" $kind $count]
}
if {[llength $others]} {
  puts "  other, first ones: [join $others {, }]"
}

# hold buffer chains
set ends [dict create]
set starts [dict create]
set lengths [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set net [input_net $inst]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  set start [expr {$driver eq "NULL" ? "port" : "[master_name [$driver getInst]]/[[$driver getMTerm] getName]"}]
  set frontier [list $inst]
  set length 0
  set loads {}
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      incr length
      set out [[output_iterm $buffer] getNet]
      foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          set pin [regsub {\[[0-9]+\]} [[$iterm getMTerm] getName] {[]}]
          lappend loads "[master_name [$iterm getInst]]/$pin"
        }
      }
      foreach bterm [$out getBTerms] {
        lappend loads "port"
      }
    }
    set frontier $next
  }
  dict incr lengths $length
  dict incr starts $start $length
  # a chain's buffers are shared among its loads
  foreach load $loads {
    dict set ends $load [expr {([dict exists $ends $load] ? [dict get $ends $load] : 0) + double($length) / [llength $loads]}]
  }
}
puts "hold buffer chains by length: [lsort -stride 2 -integer -index 0 $lengths]"
puts "hold buffers by the pin their chain ends on:"
foreach {pin count} [lsort -stride 2 -index 1 -real -decreasing $ends] {
  if {$count >= 10} {
    puts [format "  %-32s %6.0f" $pin $count]
  }
}
puts "hold buffers by the pin that drives their chain:"
foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  if {$count >= 10} {
    puts [format "  %-32s %6d" $pin $count]
  }
}

# scan hops between two top flops
set hops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set driver NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
      incr buffers
      set net [input_net [$driver getInst]]
      continue
    }
    break
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    dict incr hops "from a tile, a port or a repeater"
    continue
  }
  set same [expr {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  set key [expr {$same ? "within one leaf" : "across leaves"}]
  dict incr hops "$key, hops"
  if {$buffers} {
    dict incr hops "$key, hops with hold buffers"
    dict incr hops "$key, hold buffers" $buffers
  }
}
puts "scan hops between top flops (leaves exist only once the clock tree is built):"
foreach {key count} $hops {
  puts [format "  %-44s %6d" $key $count]
}
