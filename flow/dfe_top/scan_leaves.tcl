# Scan chains ordered by clock leaf once the tree is built.
#
# The chains are stitched by location after global placement (scan.tcl), before any clock leaf exists. On the
# routed top of run E4, 3,181 of the 6,053 hops between two top flops joined flops of different leaves, and
# 2,404 of those took hold buffers (2,536 buffers), while of the 2,872 hops within one leaf 28 did. Each chain
# keeps its flops, so its length and its tile segment stay, but within the chain the flops of one leaf follow
# each other: leaves in the order of their members' mean position along the old chain, and a leaf's members in
# their old order. A repeater that served only the scan hop is removed, and the next repair stages buffer the
# new hops as they need. In trial K1 on the placement of run P13, the hops across leaves fell from 3,212 to
# 1,082 and the clock stage's hold buffers from 4,372 to 2,925.

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the scan input that a net reaches, directly or through buffers, with the buffers passed; or the scan_out
# port's buffer input, if the chain ends there
proc next_scan_load {net} {
  set frontier [list $net]
  set passed {}
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list si $iterm]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          set out_net [[output_iterm $inst] getNet]
          if {$out_net eq "NULL"} {
            continue
          }
          set port {}
          foreach bterm [$out_net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
              set port $bterm
            }
          }
          if {$port ne {}} {
            lappend found [list end $iterm]
          } else {
            lappend passed $inst
            lappend next $out_net
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    fail "scan restitch: [$net getName] reaches [llength $found] scan loads"
  }
  return [list [lindex $found 0] $passed]
}

# the top's share of each chain, in order, from the tile pin that starts it
proc trace_top_chains {chains tile_chains} {
  set tiles [instances_of dfe_tile]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [lindex $tiles [expr {$chain / $tile_chains}]]
    set pin [$tile findITerm "scan_out\[[expr {$chain % $tile_chains}]\]"]
    set net [$pin getNet]
    set flops {}
    set repeaters {}
    while 1 {
      lassign [next_scan_load $net] load passed
      lappend repeaters {*}$passed
      lassign $load kind iterm
      if {$kind eq "end"} {
        break
      }
      set flop [$iterm getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        fail "scan restitch: chain $chain does not end"
      }
    }
    lappend result [dict create chain $chain head [$pin getNet] flops $flops end $iterm repeaters $repeaters]
  }
  return $result
}

# remove buffers left with no load, and their nets
proc remove_unloaded_buffers {buffers} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $buffers {
      set out_net [[output_iterm $inst] getNet]
      set loads 0
      if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$out_net getBTerms]]
      }
      if {$loads} {
        lappend kept $inst
        continue
      }
      if {$out_net ne "NULL"} {
        odb::dbNet_destroy $out_net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
    set buffers $kept
  }
  return $removed
}

proc restitch_chains_by_leaf {chains tile_chains} {
  set block [ord::get_db_block]
  set traced [trace_top_chains $chains $tile_chains]
  set hops_before 0
  set hops_after 0
  set repeaters {}
  set lengths {}
  foreach entry $traced {
    set flops [dict get $entry flops]
    # leaves by the mean position of their members along the old chain
    set position 0
    set members [dict create]
    foreach flop $flops {
      dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
      incr position
    }
    set leaves {}
    dict for {leaf list} $members {
      set sum 0
      foreach member $list {
        incr sum [lindex $member 0]
      }
      lappend leaves [list [expr {double($sum) / [llength $list]}] $leaf]
    }
    set order {}
    foreach leaf [lsort -real -index 0 $leaves] {
      foreach member [lsort -integer -index 0 [dict get $members [lindex $leaf 1]]] {
        lappend order [lindex $member 1]
      }
    }
    incr hops_before [leaf_changes $flops]
    incr hops_after [leaf_changes $order]

    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set end [dict get $entry end]
    $end disconnect
    lappend repeaters {*}[dict get $entry repeaters]

    set previous [dict get $entry head]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $end connect $previous
    lappend lengths [llength $order]
  }
  set removed [remove_unloaded_buffers [lsort -unique $repeaters]]
  # nets that only carried a scan hop and now drive nothing
  set emptied 0
  foreach entry $traced {
    foreach flop [dict get $entry flops] {
      set net [[$flop findITerm QN] getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        [$flop findITerm QN] disconnect
        odb::dbNet_destroy $net
        incr emptied
      }
    }
  }
  return [dict create lengths $lengths leaf_changes_before $hops_before leaf_changes_after $hops_after \
    repeaters_removed $removed nets_removed $emptied]
}

proc leaf_changes {flops} {
  set changes 0
  set previous {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne {} && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}
