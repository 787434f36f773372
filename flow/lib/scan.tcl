# DFFHQNx<n> becomes SDFHx<n> of the same flavour, with SE on the scan enable port.
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_$suffix]
    if {$scan_master eq "NULL"} {
      fail "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] in {CLK CK} && ![string match ICG* [$master getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are cut from the placed flops by position. The flops are split into as many vertical
# bands of equal count as there are chains, and each band is walked in strips that alternate
# down and up. The strip count is even, so every chain starts and ends at the north edge.
proc stitch_scan_chains {chains strip_width_um buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops {}
  foreach inst [scan_flops] {
    lassign [inst_centre $inst] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]
    set west [lindex $band 0 0]
    set east [lindex $band end 0]
    set strips [expr {max(2, 2 * int(ceil(double($east - $west) / ($strip_width_um * $dbu) / 2)))}]
    set strip_width [expr {double($east - $west + 1) / $strips}]

    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members {}
      foreach flop $band {
        if {int(([lindex $flop 0] - $west) / $strip_width) == $strip} {
          lappend members $flop
        }
      }
      if {$strip % 2 == 0} {
        set members [lsort -integer -decreasing -index 1 $members]
      } else {
        set members [lsort -integer -index 1 $members]
      }
      lappend order {*}$members
    }

    # scan_in[chain], through every flop in order, to scan_out[chain]
    set previous [scan_input_buffer $chain $buffer_master]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [scan_output_buffer $chain $buffer_master] connect $previous
    lappend lengths [llength $order]
  }
  return $lengths
}

# A port buffer placed just inside the core below the port's pin, on a new net named after it.
proc scan_port_buffer {bterm name buffer_master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_buffered]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$pin_box xMin] [expr {min([$pin_box yMin], [$core yMax]) - 4 * [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# The scan inputs drive nothing before stitching, so they get their port buffers here.
# The buffer's output net starts the chain.
proc scan_input_buffer {chain buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $port_net
  }
  lassign [scan_port_buffer $bterm scan_in_$chain $buffer_master] buffer chain_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

# The scan outputs are tied low before stitching, so they get their port buffers here, unless
# port buffering gave them one. The buffer's input ends the chain.
proc scan_output_buffer {chain buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        remove_dangling_net $tie_net
        return $input
      }
    }
    $bterm disconnect
    remove_dangling_net $tie_net
  }
  lassign [scan_port_buffer $bterm scan_out_$chain $buffer_master] buffer port_net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  return [$buffer findITerm A]
}

# a net left with a tie cell or nothing at all is removed with its driver
proc remove_dangling_net {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach inst $drivers {
    if {[llength [$inst getITerms]] && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
