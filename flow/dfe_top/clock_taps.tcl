# clock pins that the builder must not see: rclk and wclk of every bank, and clk of every tile; returns
# {instance pins} pairs
proc detach_clock_pins {masters names} {
  set detached {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      foreach name $names {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq "NULL"} {
          fail "[plain_name $inst]/$name has no clock"
        }
        $iterm disconnect
      }
      lappend detached [list $inst $names]
    }
  }
  return $detached
}

# The gate of each bank clock pin, from the bank wrapper's read_gate and write_gate, as {gate bank pin}. A pin that
# another cell drives fails, because the chain would then hang on the wrong net.
proc bank_clock_gates {} {
  set gates {}
  foreach master {fakeregfile_64x64 fakeregfile_32x46} {
    foreach inst [instances_of $master] {
      foreach {pin wrapper} {rclk read_gate wclk write_gate} {
        set expected [regsub {macro$} [plain_name $inst] "$wrapper.gate"]
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [plain_name [$driver getInst]] ne $expected || [$driver getMTerm] ne [[[$driver getInst] getMaster] findMTerm GCLK]} {
          fail "[plain_name $inst]/$pin is not driven by the GCLK of its gate $expected"
        }
        lappend gates [list [$driver getInst] $inst $pin]
      }
    }
  }
  return $gates
}

# The tree builder must not see the bank gates, or it would balance each gate and its bank pin as a gated branch of
# the register tree. Each gate's clock pin comes off the tree and each bank pin off its gate; returns one
# {bank {pins} {gates}} entry a bank for hang_on_tree.
proc detach_bank_gates {gates gate_master} {
  set master [[ord::get_db] findMaster $gate_master]
  set banks [dict create]
  foreach entry $gates {
    lassign $entry gate inst pin
    if {[[$gate findITerm CLK] getNet] eq "NULL"} {
      fail "[plain_name $gate] has no clock"
    }
    [$gate findITerm CLK] disconnect
    [$inst findITerm $pin] disconnect
    $gate swapMaster $master
    dict lappend banks $inst [list $pin $gate]
  }
  set loads {}
  dict for {inst pins} $banks {
    lappend loads [list $inst [lmap pin $pins {lindex $pin 0}] [lmap pin $pins {lindex $pin 1}]]
  }
  return $loads
}

# the arrival at a pin of the clock network in one corner, midway between early and late, in ps
proc clock_arrival_at {pin corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc mean_register_arrival {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [sta::time_sta_ui [dict get $means $corner]]
}

# Nets of the tree that no clock gate drives: from the clock port through buffers and inverters only, each with
# its number of inversions. A tile or bank behind a clock gate would lose its edges while the gate is closed.
proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $found $net]} {
      continue
    }
    dict set found $net $inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Outputs of the ungated tree's buffers that carry the clock in its own polarity: {net arrival x y}. A net that
# already clocks a tile or a bank is left out, because a further load there would move that pin's arrival.
proc clock_taps {corner} {
  set taps {}
  dict for {net inversions} [ungated_clock_nets clk] {
    set driver [$net getFirstOutput]
    if {$inversions % 2 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set clocks_block 1
      }
    }
    if {$clocks_block} {
      continue
    }
    set output [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==output"]
    if {![llength $output]} {
      fail "the timer has no net [$net getName]"
    }
    set arrival [clock_arrival_at $output $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign [inst_centre $inst] x y
    lappend taps [list $net $arrival $x $y]
  }
  return $taps
}

# the tap that is cheapest to reach: distance in um plus 4 um for each ps away from the target
proc nearest_tap {taps x y target} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set cost [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) + 4.0 * abs($arrival - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# a load pin of a buffer that this flow created
proc buffer_load {buffer} {
  set net [[$buffer findITerm Y] getNet]
  return [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] 0]
}

# Each tile and bank gets a chain of buffers of its own, whose input taps the tree where the arrival is the wanted
# arrival at the pin less the chain's delay. The first buffer stands beside the tap, the last beside the pin, and
# the others evenly between them, so that no wire of the chain is longer than the feed length. In run P10 a single
# buffer beside the pin put the long wire on the tap's net and slowed the registers below the tap by up to 33 ps,
# and on its placement a single buffer beside the tap left 1.1 ns of slew at a far bank. A tile is clocked ahead
# of the top's flops by the insertion delay of its view, and a bank ahead by a lead that meets its 50 ps hold, so
# that no input of a bank needs a delay cell. A bank's chain ends beside the bank in the clock pins of its two
# gates, and each gate drives its pin through a buffer of its own, because a gate cannot drive a bank pin within
# the clock slew limit. One chain a bank keeps the tap loads of an ungated bank. Further rounds move each chain's
# input by the error measured at the bank pin, which holds the delay of the gate and its buffer in that corner.
proc hang_on_tree {loads buffer_master target corner buffer_delay {rounds 2}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set feed_length [expr {$::clock_feed_length * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set taps [clock_taps $corner]
  set buffers {}
  foreach load $loads {
    lassign $load inst names gates
    set box [[$inst findITerm [lindex $names 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap_target [expr {$target - $buffer_delay}]
    lassign [nearest_tap $taps $x $y $tap_target] net arrival tap_x tap_y

    # new names keep to letters, digits and underscores, so that the timer finds them by name
    set name [regsub -all {[^A-Za-z0-9_]+} [plain_name $inst] _]
    set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set stages [expr {max(2, int(ceil(double($length) / $feed_length)) + 1)}]
    set chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      lappend chain [odb::dbInst_create $block $master "${name}_clock_buffer$stage"]
    }
    [[lindex $chain 0] findITerm A] connect $net
    for {set stage 1} {$stage < $stages} {incr stage} {
      set feed_net [odb::dbNet_create $block "${name}_clock_feed$stage"]
      $feed_net setSigType CLOCK
      [[lindex $chain [expr {$stage - 1}]] findITerm Y] connect $feed_net
      [[lindex $chain $stage] findITerm A] connect $feed_net
    }
    set clock_net [odb::dbNet_create $block "${name}_clock"]
    $clock_net setSigType CLOCK
    [[lindex $chain end] findITerm Y] connect $clock_net
    set measured [lindex $chain end]
    if {![llength $gates]} {
      foreach pin_name $names {
        [$inst findITerm $pin_name] connect $clock_net
      }
    }
    # the gate's output net from synthesis feeds its pin's buffer
    foreach pin_name $names gate $gates {
      if {$gate eq ""} {
        continue
      }
      [$gate findITerm CLK] connect $clock_net
      set gate_net [[$gate findITerm GCLK] getNet]
      $gate_net setSigType CLOCK
      set pin_buffer [odb::dbInst_create $block $master "${name}_${pin_name}_buffer"]
      [$pin_buffer findITerm A] connect $gate_net
      set pin_net [odb::dbNet_create $block "${name}_${pin_name}_clock"]
      $pin_net setSigType CLOCK
      [$pin_buffer findITerm Y] connect $pin_net
      [$inst findITerm $pin_name] connect $pin_net
      foreach cell [list $gate $pin_buffer] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      if {$pin_name eq [lindex $names 0]} {
        set measured $pin_buffer
      }
    }
    place_chain $chain $tap_x $tap_y $x $y
    lappend buffers [list $chain $inst [lindex $names 0] $x $y $tap_target $measured]
  }

  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set corrected {}
    foreach entry $buffers {
      lassign $entry chain inst pin_name x y tap_target measured
      set arrival [clock_arrival_at [buffer_load $measured] $corner]
      set tap_target [expr {$tap_target - ($arrival - $target)}]
      lassign [nearest_tap $taps $x $y $tap_target] net arrival tap_x tap_y
      set input [[lindex $chain 0] findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        place_chain $chain $tap_x $tap_y $x $y
      }
      lappend corrected [list $chain $inst $pin_name $x $y $tap_target $measured]
    }
    set buffers $corrected
  }
  estimate_parasitics -placement

  # what the ungated taps could not reach
  set lines {}
  set worst ""
  set worst_miss 0.0
  foreach entry $buffers {
    lassign $entry chain inst pin_name x y tap_target measured
    set arrival [clock_arrival_at [buffer_load $measured] $corner]
    set miss [expr {$arrival - $target}]
    if {$worst eq "" || abs($miss) > abs($worst_miss)} {
      set worst [plain_name $inst]
      set worst_miss $miss
    }
    set gated [expr {$measured ne [lindex $chain end] ? " and a gate" : ""}]
    lappend lines [format "%s on %s through %d buffers%s, %.1f ps at %s for %.1f ps, %+.1f ps off" [plain_name $inst] \
      [[[[lindex $chain 0] findITerm A] getNet] getName] [llength $chain] $gated $arrival $corner $target $miss]
  }
  puts [format "%d tiles and banks hung on the ungated tree at %s, furthest %+.1f ps from its target at %s" \
    [llength $buffers] $corner $worst_miss $worst]
  return $lines
}

# A tile takes its clock only through buffers and inverters from the clock port. A bank pin takes it through
# exactly one other cell, its own gate (read_gate for rclk, write_gate for wclk), whose clock pin is on the
# ungated tree.
proc check_block_clock_pins {port} {
  set checked 0
  set gated 0
  set failed {}
  foreach {master names} {fakeregfile_64x64 {rclk wclk} fakeregfile_32x46 {rclk wclk} dfe_tile clk} {
    foreach inst [instances_of $master] {
      foreach name $names {
        incr checked
        set iterm [$inst findITerm $name]
        if {$master ne "dfe_tile"} {
          set expected [regsub {macro$} [plain_name $inst] "[dict get {rclk read_gate wclk write_gate} $name].gate"]
          lassign [clock_source_cell $iterm $port] kind gate
          if {$kind ne "cell" || [plain_name $gate] ne $expected || ![string match ICG* [[$gate getMaster] getName]]} {
            lappend failed "[plain_name $inst]/$name from [clock_source $iterm $port], not from its gate $expected"
            continue
          }
          incr gated
          set iterm [$gate findITerm CLK]
        }
        set source [clock_source $iterm $port]
        if {$source ne $port} {
          lappend failed "[plain_name $inst]/$name from $source"
        }
      }
    }
  }
  puts "clock pins of tiles and banks: $checked checked, $gated behind their own gate, [llength $failed] failed"
  foreach line $failed {
    puts "  $line"
  }
  if {[llength $failed]} {
    fail "[llength $failed] of $checked tile and bank clock pins are not on the ungated tree or not behind their own gate, first [lindex $failed 0]"
  }
}

# the first cell other than a buffer or an inverter in the fan-in of a pin: {port name}, {cell inst},
# {undriven net} or {open {}}
proc clock_source_cell {iterm port} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $port]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open {}]
}

# the port, or the first cell other than a buffer or an inverter, in the fan-in of a pin, as text
proc clock_source {iterm port} {
  lassign [clock_source_cell $iterm $port] kind value
  switch $kind {
    port {return $value}
    cell {return "[plain_name $value] ([[$value getMaster] getName])"}
    undriven {return "undriven net $value"}
    default {return "an unconnected pin"}
  }
}

# registers behind the data ports: the first register after each input and the last before each output, through
# the port buffers and repeaters
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match in_* $name] && ![string match out_* $name] && ![string match reg_* $name] && $name ne "rst_n"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {$input == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
          dict set flops [plain_name $inst] 1
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] == $input && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $flops $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean insertion delay of a tile view at its clock pin, from its clock_tree_path arcs
proc tile_insertion {corner} {
  global tile_liberty
  set file [open $tile_liberty($corner)]
  set text [read $file]
  close $file
  set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  set total 0.0
  set count 0
  foreach {match value} $values {
    set total [expr {$total + $value}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc spread_line {label pins corner mean} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival_at $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return [format "%s none clocked" $label]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%s %d pins %.1f to %.1f ps, mean %.1f ps, %+.1f to %+.1f ps from the flops' mean" $label [llength $times] \
    $low $high $average [expr {$low - $mean}] [expr {$high - $mean}]]
}

# latencies at the port registers, the tile pins and the bank clock pins against the mean of the flops
proc report_clock_groups {label} {
  global report_dir
  set port_pins [port_register_clock_pins]
  set tile_pins [get_pins u_tile_*/clk]
  set bank_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fakeregfile*" *]] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
      lappend bank_pins $pin
    }
  }
  set lines {}
  foreach corner {SS FF} {
    set mean [mean_register_arrival $corner]
    set insertion [tile_insertion $corner]
    lappend lines [format "%s %s flops' mean %.1f ps, tile view insertion %.1f ps" $label $corner $mean $insertion]
    lappend lines [spread_line "$label $corner port registers" $port_pins $corner $mean]
    lappend lines [spread_line "$label $corner tile pins" $tile_pins $corner [expr {$mean - $insertion}]]
    lappend lines [spread_line "$label $corner bank clock pins" $bank_pins $corner $mean]
  }
  set file [open $report_dir/${label}_clock_groups.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Clock gates of many registers spread over a macro field are cloned, one clone for each group of at most $limit
# registers, found by halving each group across its longer side. Each clone takes the gate's clock, enable and
# test enable and stands at its group's centre, so that the tree reaches every clone as it reaches a register
# and the branch behind it is short: the builder balances a gated branch against the others only as a whole.
# The gates in keep (the bank gates, each with one pin behind it) are left alone. Returns the number of clones.
proc clone_clock_gates {limit span_um {keep {}}} {
  set block [ord::get_db_block]
  set clones 0
  set kept [dict create]
  foreach inst $keep {
    dict set kept $inst 1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [dict exists $kept $inst]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lassign [inst_centre [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [split_sinks $sinks $limit [expr {$span_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    if {[llength $groups] == 1} {
      continue
    }
    set base [regsub -all {[^A-Za-z0-9_]+} [plain_name $inst] _]
    # the gate keeps the first group and moves to its centre
    place_at_centre $inst [lindex $groups 0]
    foreach group [lrange $groups 1 end] {
      incr clones
      set name "${base}_clone[incr number($base)]"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $clone $group
    }
  }
  return $clones
}

# groups of at most $limit sinks {iterm x y} whose sides are at most $span long, each split at the median across
# its longer side
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# The builder balances a gated branch against the others only as a whole, which left the top's registers spread
# over 200 ps. Each leaf of the tree (the buffer, inverter or clock gate that drives register clock pins) is
# therefore delayed by a chain of buffers in front of its clock input until the mean arrival at its registers
# comes within $tolerance ps of the arrival that $percentile of the leaves reach in the first round. Leaves later
# than that stay as they are. A leaf that also drives cells of the tree would delay the leaves below it, so its
# registers move to a copy of it beside it, which takes the chain instead. Each round measures again, so a chain
# that fell short grows. Returns a line for each round.
proc balance_leaf_latency {corner percentile buffer_master unit_delay tolerance rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set lines {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals $corner]
    set means {}
    dict for {leaf times} $leaves {
      lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set sorted [lsort -real $means]
    # the target is set in the first round, because delayed leaves would raise the percentile in later ones
    if {$round == 0} {
      set target [lindex $sorted [expr {int($percentile / 100.0 * ([llength $sorted] - 1))}]]
    }
    set added 0
    set delayed 0
    set copies 0
    foreach {leaf times} $leaves mean $means {
      set count [expr {int(($target - $mean) / $unit_delay)}]
      if {$target - $mean <= $tolerance || $count < 1} {
        continue
      }
      incr delayed
      set base [regsub -all {[^A-Za-z0-9_]+} [$leaf getName] _]
      lassign [$leaf getLocation] x y
      set output [$leaf findITerm [tree_output_pin $leaf]]
      set registers {}
      set tree 0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[is_tree_input $iterm]} {
          incr tree
        } else {
          lappend registers $iterm
        }
      }
      if {$tree} {
        # the registers move to a copy of the leaf, whose other inputs (a gate's enables) join the leaf's nets
        set copy [odb::dbInst_create $block [$leaf getMaster] "${base}_copy[incr ::balance_count]"]
        foreach iterm [$leaf getITerms] {
          set net [$iterm getNet]
          if {[$iterm getIoType] eq "INPUT" && $net ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
          }
        }
        set copy_net [odb::dbNet_create $block "${base}_copy${::balance_count}_clock"]
        $copy_net setSigType CLOCK
        [$copy findITerm [tree_output_pin $copy]] connect $copy_net
        foreach iterm $registers {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
        set leaf $copy
      }
      set input [$leaf findITerm [tree_input_pin $leaf]]
      set net [$input getNet]
      for {set i 0} {$i < $count} {incr i} {
        set name "${base}_delay[incr ::balance_count]"
        set buffer [odb::dbInst_create $block $master $name]
        set chain [odb::dbNet_create $block "${name}_clock"]
        $chain setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $chain
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $chain
        incr added
      }
      $input disconnect
      $input connect $net
    }
    set line [format "leaf balance round %d at %s: %d leaves, target %.1f ps (%.0f%%), %.1f to %.1f ps, %d delayed by %d buffers, %d copies" \
      $round $corner [llength $means] $target $percentile [lindex $sorted 0] [lindex $sorted end] $delayed $added $copies]
    puts $line
    lappend lines $line
    if {!$added} {
      break
    }
  }
  estimate_parasitics -placement
  return $lines
}

# clock input and output of a cell of the tree
proc tree_input_pin {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc tree_output_pin {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# whether an input pin is the clock input of a buffer, inverter or clock gate
proc is_tree_input {iterm} {
  set inst [$iterm getInst]
  return [expr {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq [tree_input_pin $inst]}]
}

# {leaf {arrival ...}}: for each cell that drives register clock pins (tiles and banks aside), the arrivals there
proc leaf_arrivals {corner} {
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set time [clock_arrival_at $pin $corner]
    if {$time ne ""} {
      dict lappend leaves [$driver getInst] $time
    }
  }
  return $leaves
}

# the buffers of a chain from the tap at (x0, y0) to the pin at (x1, y1), evenly spaced
proc place_chain {chain x0 y0 x1 y1} {
  set last [expr {[llength $chain] - 1}]
  for {set stage 0} {$stage <= $last} {incr stage} {
    set inst [lindex $chain $stage]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $stage / double($last))}] \
      [expr {round($y0 + ($y1 - $y0) * $stage / double($last))}]
    $inst setPlacementStatus PLACED
  }
}

# the arrival of clk at a pin in a session of one corner, whatever the timer calls that corner, in ps
proc single_corner_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk] || [dict size [dict get $times clk]] != 1} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
}

# slew and arrival at every bank clock pin, each traced to its gate, and the setup of the input banks' read data
# into the read rotator at SS (or the one corner loaded), since the gates' delay scales more from FF to SS than
# the tree's
proc report_bank_clock_pins {label corners} {
  global report_dir

  set lines {}
  set slews {}
  set worst ""
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fakeregfile*" *]] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {rclk wclk}} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [clock_source_cell [$inst findITerm $name] clk] kind gate
    set gate_name [expr {$kind eq "cell" ? [plain_name $gate] : "no gate ($kind)"}]
    set slew [get_property $pin slew_max]
    lappend slews $slew
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list "[plain_name $inst]/$name" $slew]
    }
    set line [format "%s/%s behind %s, slew %.1f ps" [plain_name $inst] $name $gate_name $slew]
    foreach corner $corners {
      set arrival [expr {[llength $corners] == 1 ? [single_corner_arrival $pin] : [clock_arrival_at $pin $corner]}]
      if {$arrival eq ""} {
        fail "[plain_name $inst]/$name has no clock arrival at $corner"
      }
      append line [format ", %.1f ps at %s" $arrival $corner]
    }
    lappend lines $line
  }
  if {![llength $slews]} {
    fail "no bank clock pin found"
  }
  set summary [format "%s: %d bank clock pins, slew %.1f to %.1f ps (worst of %s), worst at %s" $label [llength $slews] \
    [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [join $corners /] [lindex $worst 0]]
  set read_data [get_pins -of_objects [get_cells -filter "ref_name==fakeregfile_64x64" *] -filter "direction==output"]
  # with one corner loaded it is the session's only one
  set setup_corner [expr {"SS" in $corners ? "SS" : [lindex $corners 0]}]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $setup_corner] : {}}]
  set path [lindex [find_timing_paths -through $read_data -path_delay max {*}$corner_option -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no timed path from the input banks' read data at $setup_corner"
  }
  append summary [format ", input bank read data setup %+.1f ps at %s into %s" [get_property $path slack] \
    $setup_corner [get_full_name [get_property $path endpoint]]]
  puts $summary
  set file [open $report_dir/${label}_bank_clocks.txt w]
  puts $file $summary
  puts $file [join $lines \n]
  close $file
}
