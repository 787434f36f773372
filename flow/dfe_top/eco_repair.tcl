source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl
source flow/dfe_top/eco_lib.tcl

read_top_libraries {SS FF}
read_stage route
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer

# The incremental route needs the capacities of the global route stage. Without them it ended in congestion
# (GRT-0116) on the routed top of run P10.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
source $platform_dir/setRC.tcl

# The global routes are loaded from the database's guides before the repair starts. A fresh session
# that starts an incremental route without them hands the resizer planar routes with no layers,
# which reach one pin of a changed net, and repair stops with RSZ-0074.
estimate_parasitics -global_routing

# timing with the routed database's parasitics, extracted in a session of their own (make rule
# build/dfe_top/route.spef), because extraction rewrites the wires in memory
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
# The SDC's reference register for the port delays is chosen from the timing at the moment the SDC is read, so it
# is read again on the extracted wires (the first read, above, had no wires), and the SPEF after it, because a
# load that the SDC sets after the SPEF is timed wrongly until the SPEF is read again.
read_constraints $sdc_func
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
report_corner_timing eco_before

# repair
# The ECO mends the routed database's last misses and changes as few nets as it can, because every net
# whose wires it removes is routed and timed anew. Run E3 repaired to the margins of the earlier stages (slew
# to 60% of the limit, wires over 150 um, setup 30 ps, hold 15 ps), changed 7,520 nets and read setup -21.2 ps
# after extraction. Here every target is measured on the extracted parasitics, so only what misses, or nearly
# misses, is touched. Setup is left to the next stage (eco_vt.tcl), which swaps cells to a faster Vt on the
# routed wires, because a net that this stage changes is timed on its global route until extraction: in the
# first trial of run E4 the read register met +10 ps here and read -2.7 ps after the reroute.

# hold margin in ps over the extracted figures
set eco_hold_margin 5
# A hold miss that the repair leaves (RSZ-0064) gets this delay cell ahead of its endpoint.
set eco_hold_cell HB1xp67_ASAP7_75t_R
# The nets that the repair changes are timed on global-route estimates, which read low against the extraction.
# In run P14 the repair rebuilt a net of the scan enable's tree (ten clock gate enables over about 110 um) to
# 273.6 ps by its estimate, and once routed and extracted it read 326.6 ps, over the kit's 320 ps (sign-off run
# S10). On that database the 781 input pins over 200 ps extracted read on average 1.20 times their global-route
# estimate (up to 1.85; 28 of them over 1.44). During the slew repair the layers' resistance and capacitance
# therefore count this factor more. Only the nets that the repair changes are estimated, so every other net
# keeps its extracted parasitics. With it the repair of the same routed database (run E5) put 60 buffers where it
# had put 45, and its extraction read no pin over 290 ps (that net 249.5 ps).
set eco_estimate_scale 1.2

# the platform's layer RC with resistance and capacitance scaled, for the estimates of changed nets
proc source_layer_rc {scale} {
  global platform_dir
  rename ::set_layer_rc ::eco_set_layer_rc
  proc ::set_layer_rc {args} [format {
    set scaled {}
    foreach {key value} $args {
      if {$key in {-resistance -capacitance}} {
        set value [expr {$value * %s}]
      }
      lappend scaled $key $value
    }
    ::eco_set_layer_rc {*}$scaled
  } $scale]
  set code [catch {source $platform_dir/setRC.tcl} message]
  rename ::set_layer_rc {}
  rename ::eco_set_layer_rc ::set_layer_rc
  if {$code} {
    fail "layer RC at $scale times the platform's: $message"
  }
}



# A net whose global route guides no longer reach all of its pins stops the resizer with RSZ-0074 when it
# builds that net's tree (net17910 of run M4, a repair buffer's net of 69 loads). Such a net is left out of the
# slew repair, which is run again, and out of the hold repair. The nets are free again before the database is
# written.
set guide_skipped {}
proc repair_around_guides {label script} {
  global guide_skipped
  while 1 {
    utl::teeStringBegin
    set code [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    if {!$code} {
      return
    }
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $log -> name]} {
      fail "$label: $message"
    }
    set net [get_nets -quiet $name]
    if {$net eq "" || $name in $guide_skipped || [llength $guide_skipped] >= 20} {
      fail "$label: RSZ-0074 on net $name, after [llength $guide_skipped] nets left out"
    }
    puts "eco: net $name left out of the $label, because its guides do not reach all of its pins"
    lappend guide_skipped $name
    set_dont_touch $net
  }
}

set before [instance_states]
global_route -start_incremental

set scan_inputs [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_inputs
set_max_transition $eco_slew_limit [current_design]

# pins over the limit on the extracted wires, found before the slew repair, after which the timer reads none
set extracted_violators [extracted_slew_violators]
puts "eco: [llength $extracted_violators] pins over the limit on the extracted wires"
source_layer_rc $eco_estimate_scale
repair_around_guides "slew repair" {repair_design -slew_margin 0}
source_layer_rc 1.0
read_constraints $sdc_func
set_max_transition $eco_slew_limit [current_design]
# The repeaters go in after the repair, because insert_buffer crashes in the placer's legality check
# (Opendp::pointOffMacro) when it is the first placement change of the session.
puts "eco: [mend_extracted_slew $eco_slew_buffer $extracted_violators] repeaters for pins over the limit on the extracted wires"
puts "eco: [mend_extracted_slew $eco_clock_buffer [read_clock_slew $build_dir/route_clock_slew.txt] eco_clock 1] clock buffers for clock pins over the limit at TT"
read_constraints $sdc_func
set_max_transition $eco_slew_limit [current_design]

# The nets that the slew repair changed keep the estimates made at the raised RC until they are estimated again,
# and a slower net would hide hold misses, so they are estimated at the platform's RC before the hold repair.
proc report_shift_hold {label} {
  global sdc_func eco_slew_limit
  set scan_inputs [get_ports {scan_en scan_in*}]
  unset_case_analysis $scan_inputs
  set_input_delay {*}[at_mean_arrival clk] -max 0 $scan_inputs
  puts [format "$label hold FF with the scan inputs released wns %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
  read_constraints $sdc_func
  set_max_transition $eco_slew_limit [current_design]
}
report_shift_hold eco_slew_repaired
set estimated 0
foreach name [eco_changed_nets $before [instance_states]] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    est::estimate_parasitic_net $net
    incr estimated
  }
}
puts "eco: $estimated nets of the slew repair estimated again at the platform's RC"
report_shift_hold eco_estimated

# the hold repair keeps those nets out too; it reports through a redirect of its own, so it is not wrapped
set before_hold [instance_states]
repair_hold_both_modes $eco_hold_margin
report_corner_timing eco_hold_repaired

# The hold repair may put a buffer where a setup path passes too. In run M4 it put a 130 ps HB4xp67 (at SS) on the
# reset synchroniser's net that also feeds the enables of clock gates clocked about 250 ps ahead of their registers,
# and the estimated setup slack there fell from about +29 ps to -101.8 ps. Every buffer that the hold repair added
# and through which a setup path at SS now misses is taken out again, its loads joined back to its input net; the
# hold misses that this leaves are mended ahead of their endpoints below, where no other path passes.
proc setup_slack {how pin} {
  set path_ends [find_timing_paths -path_delay max $how $pin -scenes SS -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}
proc take_out_buffer {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    return 0
  }
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {[llength [$output_net getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  est::estimate_parasitic_net [get_nets [$input_net getName]]
  return 1
}
proc take_out_setup_breaking_buffers {before} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || ![[$inst getMaster] isCore]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set slack [setup_slack -through [get_pins "$name/[[$output getMTerm] getName]"]]
    if {$slack ne "" && $slack < 0} {
      set master [[$inst getMaster] getName]
      if {[take_out_buffer $inst]} {
        puts [format "eco: hold buffer %s (%s) taken out, setup through it %.1f ps" $name $master $slack]
        lappend taken $name
      } else {
        fail "hold buffer $name ($master) breaks setup ([format %.1f $slack] ps) and cannot be taken out"
      }
    }
  }
  return $taken
}
set taken [take_out_setup_breaking_buffers $before_hold]
puts "eco: [llength $taken] hold buffers taken out because setup through them misses"

# Hold endpoints under zero after the repair, in both modes, each get a delay cell ahead of it, beside its
# instance, in up to three rounds, so that a miss longer than one cell gets a second one. A cell after which the
# endpoint's setup at SS misses, where it met before or by less, is taken out again, and the hold miss is left to
# the stage's report.
proc hold_endpoints {} {
  set scan_inputs [get_ports {scan_en scan_in*}]
  unset_case_analysis $scan_inputs
  set_input_delay {*}[at_mean_arrival clk] -max 0 $scan_inputs
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
      puts "eco: hold miss at port $name is left to the repair's report"
      continue
    }
    lappend pins $name
  }
  return [lsort -unique $pins]
}
proc mend_hold {cell} {
  global sdc_func
  set count 0
  set placed 0
  set given_up {}
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach name [hold_endpoints] {
      if {$name ni $given_up} {
        lappend pins $name
      }
    }
    read_constraints $sdc_func
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set box [[$iterm getInst] getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      set buffer eco_hold_$count
      set setup_before [setup_slack -to [get_pins $name]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name $buffer -net_name eco_hold_net_$count
      incr count
      set slack [setup_slack -to [get_pins $name]]
      if {$slack ne "" && $slack < 0 && ($setup_before eq "" || $slack < $setup_before)} {
        take_out_buffer [[ord::get_db_block] findInst $buffer]
        puts [format "eco: %s ahead of %s would leave setup at %.1f ps, so the hold miss stays" $cell $name $slack]
        lappend given_up $name
        continue
      }
      puts "eco: $cell ahead of $name (round $round)"
      incr placed
    }
  }
  read_constraints $sdc_func
  return $placed
}
puts "eco: [mend_hold $eco_hold_cell] hold cells ahead of endpoints that the repair left"
foreach name $guide_skipped {
  unset_dont_touch [get_nets $name]
}
puts "eco: [llength $guide_skipped] nets left out of the repairs: [join $guide_skipped {, }]"
report_corner_timing eco_repaired

# legalisation
legalize_changed_cells $before
global_connect

# routing
# A net loses its wires when one of its instances is new, removed, resized or moved, or when a pin joined or left
# it. Every other net keeps its detailed route, the clock tree's among them, so that the timing outside the repair
# stays as extracted. The incremental global route may end over capacity in a few edges, which detailed routing
# resolves.
set block [ord::get_db_block]
set changed [eco_changed_nets $before [instance_states]]
puts "eco: [llength $changed] nets of changed cells and pins"
puts "eco: wires of [destroy_wires $block $changed] nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt

# The detailed route is a stage of its own (eco.tcl), which starts from this database and its guides in a fresh
# session, so that a route that stops (DRT-1231) can begin again without repeating the repair.
check_constraints eco_repair
write_stage eco_repair
