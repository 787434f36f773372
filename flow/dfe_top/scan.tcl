# Each top chain runs from its scan_in port through a share of the top's flops into one chain of a tile, whose
# scan_out already drives the top's scan_out port. The top flops are cut into as many vertical bands as chains, and
# the bands go to the chains in the order of their tiles from west to east, so that each share lies above or beside
# its tile. Each band is walked in strips that alternate down and up.
proc stitch_top_chains {chains tile_chains strip_width_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tiles [instances_of dfe_tile]

  set targets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [lindex $tiles [expr {$chain / $tile_chains}]]
    set pin [$tile findITerm "scan_in\[[expr {$chain % $tile_chains}]\]"]
    lappend targets [list [lindex [inst_centre $tile] 0] $chain $pin]
  }
  set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]

  set flops {}
  foreach inst [scan_flops] {
    lassign [inst_centre $inst] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set lengths [dict create]

  foreach target $targets {
    lassign $target tile_x chain pin
    set band_index [lsearch $targets $target]
    set first [expr {$band_index * $total / $chains}]
    set last [expr {($band_index + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]
    set west [lindex $band 0 0]
    set east [lindex $band end 0]
    set strips [expr {max(1, int(ceil(double($east - $west) / ($strip_width_um * $dbu))))}]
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

    # the port net moves from the tile pin to the first flop, and the last flop drives the tile pin
    set previous [$pin getNet]
    $pin disconnect
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[plain_name $inst]_scan"]
        $output connect $previous
      }
    }
    $pin connect $previous
    dict set lengths $chain [llength $order]
  }
  return [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]
}
