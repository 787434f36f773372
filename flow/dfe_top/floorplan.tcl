source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

read_top_lefs
read_top_libraries SS
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints $sdc_func

set block [ord::get_db_block]

# tie cells
# A tie cell whose output reaches no load is removed. Every other load gets a tie cell of its own, so that no
# constant net runs across a macro field with a slew over the library's limit.
set unused_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      remove_dangling_net $net
      incr unused_ties
    }
  }
}
puts "unused tie cells removed: $unused_ties"
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}
# repair_tie_fanout places each tie beside its load, which has no place yet: the global placer places them
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# tile array
# two rows of four, south row R0 and north row MX, so that every tile has its pin edge on the channel between the rows
set tile_master [[ord::get_db] findMaster dfe_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set margin 1.08
set south_strip 4.32
set tile_gap 4.32
set row_channel 9.72
set tiles_left $margin
set tiles_bottom [expr {$margin + $south_strip}]
set tiles_right [expr {$tiles_left + 4 * $tile_width + 3 * $tile_gap}]
set tiles_top [expr {$tiles_bottom + 2 * $tile_height + $row_channel}]

# outline
# the die is the smallest multiple of 5.4 um in height that keeps the tile array below the notch, so that every edge
# and the notch fall on the row and site grid
set grid 5.4
set die_height [expr {$grid * ceil(($tiles_top + 2 * $margin) / 0.65 / $grid)}]
set die_width [expr {1.5 * $die_height}]
set notch_x [expr {0.7 * $die_width}]
set notch_y [expr {0.65 * $die_height}]
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]

set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core [list $margin $margin $core_right $margin $core_right $core_notch_y $core_notch_x $core_notch_y $core_notch_x $core_top $margin $core_top]

initialize_floorplan -site $site_name -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_min_layer-$max_layer -clock $signal_min_layer-$max_layer

set file [open $report_dir/floorplan_size.txt w]
foreach channel [list stdout $file] {
  puts $channel [format "tile %.3f x %.3f um, array %.3f x %.3f um" $tile_width $tile_height [expr {$tiles_right - $tiles_left}] [expr {$tiles_top - $tiles_bottom}]]
  puts $channel [format "die %.3f x %.3f um, notch %.3f x %.3f um from x %.3f and y %.3f um" $die_width $die_height \
    [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
}
close $file

# tiles
set index 0
foreach tile [instances_of dfe_tile] {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$tiles_left + $column * ($tile_width + $tile_gap)}]
  set y [expr {$tiles_bottom + $row * ($tile_height + $row_channel)}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation [expr {$row ? "MX" : "R0"}]
  incr index
}

# bank columns
# the two columns of a pair face one pin channel, and the west column is mirrored so that its pins, on the left edge
# of the master, face east
set pin_channel 4.32

# place_macro moves a macro to the nearest M4 track, which may push it over the core edge
proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

proc place_bank_pair {banks left top pitch} {
  global pin_channel
  set master [[lindex $banks 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set per_column [expr {[llength $banks] / 2}]
  foreach bank $banks {
    set index [lsearch $banks $bank]
    set column [expr {$index / $per_column}]
    set x [expr {$left + $column * ($width + $pin_channel)}]
    set y [snap_down [expr {$top - $height - ($index % $per_column) * $pitch}] 0.048]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}]
  }
}

# input banks
# eight pairs of two by two along the north edge, spread evenly from the west edge to the notch over the read
# rotator. The pitch of 28.032 um keeps the pins of every bank on the M4 tracks.
# Bank b and bank b + 16 face each other across the pin channel, because the first select of the read rotator
# joins their words and one write slot feeds both. Pair p holds banks 2p, 2p + 1, 2p + 16 and 2p + 17, so the
# field runs west to east in the order of b mod 16, which is also the order of the tile columns below.
set input_banks [instances_of fakeregfile_64x64]
set input_pitch 28.032
set input_pairs 8
set input_pair_width [expr {2 * 8.36 + $pin_channel}]
set input_step [expr {($core_notch_x - $margin - $input_pair_width) / $input_pairs}]
set input_half [expr {[llength $input_banks] / 2}]
for {set pair 0} {$pair < $input_pairs} {incr pair} {
  set left [expr {$margin + ($pair + 0.5) * $input_step}]
  set first [expr {2 * $pair}]
  set banks [concat [lrange $input_banks $first [expr {$first + 1}]] \
    [lrange $input_banks [expr {$first + $input_half}] [expr {$first + $input_half + 1}]]]
  place_bank_pair $banks $left $core_top $input_pitch
}
set input_bottom [expr {$core_top - 2 * $input_pitch}]

# output banks
# two pairs of eight by two in the west of the east field, centred on the channel between the tile rows, where the
# decisions leave the tiles
set output_banks [instances_of fakeregfile_32x46]
set output_pitch 16.8
set output_pairs 2
set output_per_pair [expr {[llength $output_banks] / $output_pairs}]
set output_pair_width [expr {2 * 6.08 + $pin_channel}]
set output_gap 4.32
set channel_middle [expr {$tiles_bottom + $tile_height + $row_channel / 2}]
set output_top [expr {$channel_middle + $output_per_pair / 4.0 * $output_pitch}]
for {set pair 0} {$pair < $output_pairs} {incr pair} {
  set left [expr {$tiles_right + 10.8 + $pair * ($output_pair_width + $output_gap)}]
  set first [expr {$pair * $output_per_pair}]
  place_bank_pair [lrange $output_banks $first [expr {$first + $output_per_pair - 1}]] $left $output_top $output_pitch
}
set output_right [expr {$tiles_right + 10.8 + $output_pairs * $output_pair_width + $output_gap}]

# the north band above the tiles and the east field beside them must still hold the logic of their units
if {$input_bottom - $tiles_top < 40} {
  fail "north band leaves [format %.1f [expr {$input_bottom - $tiles_top}]] um under the input banks"
}
if {$core_right - $output_right < 30} {
  fail "east field leaves [format %.1f [expr {$core_right - $output_right}]] um beside the output banks"
}

foreach inst [concat [instances_of dfe_tile] $input_banks $output_banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[um [$box xMax]] > $core_notch_x && [um [$box yMax]] > $core_notch_y} {
    fail "[plain_name $inst] reaches into the notch"
  }
}

# bank ties
# Synthesis ties each spare data bit and write mask of a bank on its own, 2,944 cells in all. A tie cell now
# serves each run of up to eight such pins of one level within 5 um along the bank's pin edge, so that its net
# stays a short stub.
proc share_macro_ties {masters group span} {
  set removed 0
  foreach master $masters {
    foreach inst [instances_of $master] {
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend pins [list [[[$driver getInst] getMaster] getName] $y $x $iterm]
      }
      set pins [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pins]]]
      set level ""
      foreach pin $pins {
        lassign $pin tie y x iterm
        if {$tie ne $level || $count == $group || abs($y - $first_y) > $span} {
          set level $tie
          set count 1
          set first_y $y
          set shared [$iterm getNet]
          continue
        }
        incr count
        set net [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        $iterm disconnect
        $iterm connect $shared
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          incr removed
        }
      }
    }
  }
  return $removed
}

set span [expr {5 * [$block getDbUnitsPerMicron]}]
puts "bank tie cells removed: [share_macro_ties {fakeregfile_64x64 fakeregfile_32x46} 8 $span]"

# scan flops
set swapped [swap_scan_flops scan_en]
puts "scan flops swapped: $swapped"

# rows, taps and end caps
# a halo of one row keeps standard cells off the macro edges and leaves the pin channels most of their rows
cut_rows -halo_width_x 0.54 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0.54 -halo_width_y 0.54

# pins
# placed by script in bit order, because the pin placer fails on a die that is not a rectangle. A pin is one
# minimum width wide: the deck's width rules (M4.W.3, M5.W.3) flag a pin of twice the minimum.
proc place_edge_pins {patterns edge layer from to} {
  global die_width
  set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]; set size {0.4 0.024}}
      east {set location [list $die_width $position]; set size {0.4 0.024}}
      south {set location [list $position 0]; set size {0.024 0.4}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# samples west in the north band, decisions east below the notch, register port and reset south of the east field,
# clock and scan enable at the south centre
place_edge_pins {in_valid in_data*} west M4 [expr {$tiles_top + 2.16}] [expr {$die_height - 2.16}]
place_edge_pins {out_valid out_data*} east M4 2.16 [expr {$notch_y - 2.16}]
place_edge_pins {rst_n reg_*} south M5 [expr {$tiles_right + 2.16}] [expr {$die_width - 2.16}]
place_edge_pins clk south M5 [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]
place_edge_pins scan_en south M5 [expr {$die_width / 2 + 3.32}] [expr {$die_width / 2 + 5.32}]

# the scan pins of a chain lie under the tile column whose chain it runs through, in the west part of the column,
# which keeps them clear of the clock at the south centre
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach kind {scan_in scan_out} {
    foreach tile [list $column [expr {$column + 4}]] {
      lappend names "$kind\[[expr {2 * $tile}]\]" "$kind\[[expr {2 * $tile + 1}]\]"
    }
  }
  set left [expr {$tiles_left + $column * ($tile_width + $tile_gap)}]
  place_edge_pins $names south M5 [expr {$left + 2.16}] [expr {$left + 0.4 * $tile_width}]
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[um [$box xMin]] < 0 || [um [$box yMin]] < 0 || [um [$box xMax]] > $die_width || [um [$box yMax]] > $die_height
      || ([um [$box xMax]] > $notch_x && [um [$box yMax]] > $notch_y)} {
    fail "pin [$bterm getName] lies outside the die"
  }
}

source flow/dfe_top/pdn.tcl

check_supply_pins
check_macros
report_cells floorplan
write_stage floorplan
