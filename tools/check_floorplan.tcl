# the database is build/BLOCK/STAGE.odb unless CHECK_DB names another

source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database build/$block_name/$::env(STAGE).odb
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc failure {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# utilization of the rows, macros and their halos left out
set macros {}
set keepouts {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [box_list [$inst getBBox]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set box [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
        [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
    }
    lappend keepouts [list "macro [$inst getName]" $box]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list "placement blockage" [box_list [$blockage getBBox]]]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set utilization [expr {$cell_area / $row_area}]
puts [format "utilization %.1f%% of the rows (target %.0f%%, at most %.0f%%)" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}] [expr {100 * $max_utilization}]]
if {$utilization > $max_utilization || $utilization < 0.95 * $target_utilization} {
  failure [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {95 * $target_utilization}] [expr {100 * $max_utilization}]]
}

# no cell in a keep-out or on a macro, with the cells sorted by x to keep the scan short
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    lappend cells [concat [box_list [$inst getBBox]] [list $inst]]
  }
}
set cells [lsort -integer -index 0 $cells]
set intruders 0
foreach keepout $keepouts {
  lassign $keepout label box
  foreach cell $cells {
    if {[lindex $cell 0] >= [lindex $box 2]} {
      break
    }
    if {[overlaps $cell $box]} {
      incr intruders
      if {$intruders <= 5} {
        failure "[[lindex $cell 4] getName] lies in the keep-out of $label"
      }
    }
  }
}
puts "cells in keep-outs: $intruders ([llength $keepouts] keep-outs)"
if {$intruders > 5} {
  failure "$intruders cells lie in keep-outs"
}

# pin sides
# A rule is {pattern side first last}: pins that match lie on that edge, between the two
# fractions of its length counted from its south or west end. The first matching rule binds.
proc pin_edge {box} {
  global die
  lassign $box x0 y0 x1 y1
  set distances [list \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
    south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
  set edge ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set edge $side
      set least $distance
    }
  }
  return [list $edge $least]
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate $pin_sides {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    failure "pin $name has no side in the settings"
    continue
  }
  lassign $rule pattern side first last
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    failure "pin $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach pin_box [$bpin getBoxes] {
      set box [box_list $pin_box]
      lassign [pin_edge $box] edge distance
      if {$edge ne $side} {
        failure "pin $name lies on the $edge edge, not on the $side edge"
        continue
      }
      if {$distance > 0} {
        failure "pin $name lies [um $distance] um inside the $side edge"
        continue
      }
      if {$side in {west east}} {
        set position [expr {double([lindex $box 1] + [lindex $box 3]) / 2 - [$die yMin]}]
        set length [$die dy]
      } else {
        set position [expr {double([lindex $box 0] + [lindex $box 2]) / 2 - [$die xMin]}]
        set length [$die dx]
      }
      set fraction [expr {$position / $length}]
      if {$fraction < $first || $fraction > $last} {
        failure [format "pin %s lies at %.2f of the %s edge, outside %.2f to %.2f" $name $fraction $side $first $last]
      }
      set layer [[$pin_box getTechLayer] getRoutingLevel]
      if {$layer > [[$tech findLayer $max_layer] getRoutingLevel]} {
        failure "pin $name is on [[$pin_box getTechLayer] getName], above $max_layer"
      }
    }
  }
  incr pin_count
}
puts "signal pins checked: $pin_count"

# macro orientation, by rules of {pattern orientations}
foreach inst $macros {
  set name [$inst getName]
  set allowed ""
  foreach rule $macro_orientations {
    if {[string match [lindex $rule 0] $name]} {
      set allowed [lindex $rule 1]
      break
    }
  }
  if {$allowed eq ""} {
    failure "macro $name has no orientation in the settings"
  } elseif {[$inst getOrient] ni $allowed} {
    failure "macro $name is [$inst getOrient], not [join $allowed { or }]"
  }
}
puts "macros checked: [llength $macros]"

# scan: every flop is a scan flop, and each chain runs from scan_in[i] to scan_out[i]
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    incr flops
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
  }
}
puts "flops $flops, scan flops $scan_flops"
if {$flops != $scan_flops} {
  failure "[expr {$flops - $scan_flops}] flops are not scan flops"
}

# The next link of a chain from a net: a scan input, the chain's scan output, or the scan input of a
# hardened block, searched through up to four levels of buffers, since a scan input may sit behind a
# repair buffer and a flop's output may also drive buffers of its function.
proc next_link {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list end $bterm]
    }
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {$pin eq "SI"} {
      return [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
      return [list block [$inst findITerm "scan_out\[$inner\]"]]
    } elseif {[string match BUF* [$master getName]] && $pin eq "A"} {
      lappend buffers $inst
    }
  }
  if {$depth < 4} {
    foreach inst $buffers {
      set found [next_link [[$inst findITerm Y] getNet] $chain [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_length {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set visited [dict create]
  while {$net ne "NULL"} {
    if {[dict exists $visited [$net getName]]} {
      return "a loop at [$net getName]"
    }
    dict set visited [$net getName] 1
    set link [next_link $net $chain 0]
    if {$link eq ""} {
      break
    }
    lassign $link kind object
    switch $kind {
      end {
        return $length
      }
      flop {
        incr length
        set net [[$object findITerm QN] getNet]
      }
      block {
        set net [$object getNet]
      }
    }
  }
  return "broken after $length flops"
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    failure "port scan_in\[$chain\] is missing"
    continue
  }
  set length [chain_length $chain]
  puts "scan chain $chain: $length"
  if {![string is integer $length]} {
    failure "scan chain $chain is $length"
  } else {
    incr chained $length
  }
}
if {$chained != $scan_flops && ![llength $macros]} {
  failure "the chains hold $chained of $scan_flops scan flops"
}

# routing layers
set top_level [$block getMaxRoutingLayer]
set expected [[$tech findLayer $max_layer] getRoutingLevel]
puts "routing layers up to level $top_level, settings $max_layer (level $expected)"
if {$top_level != $expected} {
  failure "the database routes up to level $top_level, not $max_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] ne $supply_pin_layer} {
        failure "supply pin [$bterm getName] is on [[$pin_box getTechLayer] getName], not $supply_pin_layer"
        break
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: pass ($database)"
