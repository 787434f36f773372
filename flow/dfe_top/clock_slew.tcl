source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

# Clock pins over the ECO's clock slew limit at TT on a routed stage's extracted wires, for the ECO's repair
# stages. Sign-off allows 60 ps of slew on every pin of the clock network at TT, a corner that the repair
# sessions do not load. A pin whose net's driver already reads over the limit at its input is left out, because
# its slew comes from above and is mended there.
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

set over {}
set checked 0
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set inherited 0
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        if {[lindex [pin_slew $iterm] 1] > $clock_slew_limit} {
          set inherited 1
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_slew $iterm] name slew
    incr checked
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_limit && !$inherited} {
      lappend over [list $name $slew]
    }
  }
}
set file [open $build_dir/${stage}_clock_slew.txt.partial w]
foreach item [lsort -real -decreasing -index 1 $over] {
  puts $file [format "%s %.1f" {*}$item]
}
close $file
file rename -force $build_dir/${stage}_clock_slew.txt.partial $build_dir/${stage}_clock_slew.txt
puts [format "clock slew at TT: %d pins checked, worst %.1f ps, %d over %d ps where the driver's input is not" \
  $checked $worst [llength $over] $clock_slew_limit]
