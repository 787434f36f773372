source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

# Clock pins whose slew makes register clock pins read over the ECO's clock slew limit at TT on a routed stage's
# extracted wires, for the ECO's repair stages. Sign-off allows 60 ps at the clock pin of every register at TT, a
# corner that the repair sessions do not load. A register pin's slew often comes from above, from a slow input of
# its leaf buffer or of the delay chain ahead of it, so each register pin over the limit is followed up the tree,
# from a pin to its driver's clock input, while that input is over the limit too, and the last pin reached is
# listed: its net is where the slow edge begins.
set clock_slew_limit 55
set stage $::env(STAGE)
set tile_liberty(TT) $tile_views/dfe_tile_tt.lib
read_top_libraries {TT}
read_stage $stage
set ::clock_tree_built 1
read_constraints $sdc_func
read_spef $build_dir/$stage.spef
read_constraints $sdc_func
read_spef $build_dir/$stage.spef

proc pin_slew {iterm} {
  set pin [get_pins -quiet "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    fail "no timing pin for [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  }
  set slew [get_property $pin slew_max]
  return [list [get_full_name $pin] [expr {$slew eq "" ? 0.0 : $slew}]]
}

# the clock input of the cell that drives a pin's net, if that cell is a buffer, inverter or clock gate
proc driver_clock_input {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

set sources [dict create]
set checked 0
set over 0
set worst 0.0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [pin_slew $iterm] name slew
  incr checked
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  incr over
  while 1 {
    set input [driver_clock_input $iterm]
    if {$input eq "" || [$input getNet] eq "NULL" || [lindex [pin_slew $input] 1] <= $clock_slew_limit} {
      break
    }
    set iterm $input
  }
  lassign [pin_slew $iterm] name slew
  dict set sources $name $slew
}
set over_list {}
dict for {name slew} $sources {
  lappend over_list [list $name $slew]
}
set file [open $build_dir/${stage}_clock_slew.txt.partial w]
foreach item [lsort -real -decreasing -index 1 $over_list] {
  puts $file [format "%s %.1f" {*}$item]
}
close $file
file rename -force $build_dir/${stage}_clock_slew.txt.partial $build_dir/${stage}_clock_slew.txt
puts [format "clock slew at TT: %d register clock pins, worst %.1f ps, %d over %d ps, from %d pins up the tree" \
  $checked $worst $over $clock_slew_limit [llength $over_list]]
