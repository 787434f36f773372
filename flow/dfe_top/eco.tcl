source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/backend.tcl
source flow/dfe_top/views.tcl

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
#
# Slew: 290 ps, about nine tenths of the kit's 320 ps limit, with no repeaters by length, and with the scan
# inputs released from case analysis, because sign-off judges slew in mode shift, where the scan enable's tree
# switches. Under mode func's case analysis the repair passed over that tree (first trial of run E4), whose nets
# read up to 339 ps after extraction on run P13.
set eco_slew_limit 290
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

proc placed_as_before {states other name} {
  if {![dict exists $other $name]} {
    return 0
  }
  set state [dict get $states $name]
  set old [dict get $other $name]
  regsub {_ASAP7_75t_(L|SL|R)$} [lindex $state 0] {} master
  regsub {_ASAP7_75t_(L|SL|R)$} [lindex $old 0] {} old_master
  return [expr {$master eq $old_master && [lrange $state 1 3] eq [lrange $old 1 3]}]
}

proc eco_changed_nets {before after} {
  set nets [dict create]
  foreach states [list $before $after] other [list $after $before] {
    dict for {name state} $states {
      if {[placed_as_before $states $other $name]} {
        set old [dict get $other $name]
        foreach net [lrange $state 4 end] old_net [lrange $old 4 end] {
          if {$net ne $old_net} {
            foreach changed [list $net $old_net] {
              if {$changed ne ""} {
                dict set nets $changed 1
              }
            }
          }
        }
        continue
      }
      foreach net [lrange $state 4 end] {
        if {$net ne ""} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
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
source_layer_rc $eco_estimate_scale
repair_around_guides "slew repair" {repair_design -slew_margin 0}
source_layer_rc 1.0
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
repair_hold_both_modes $eco_hold_margin

# Hold endpoints under zero after the repair, in both modes, each get a delay cell ahead of it, beside
# its instance.
proc mend_hold {cell} {
  global sdc_func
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
  set count 0
  foreach name [lsort -unique $pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set box [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    puts "eco: $cell ahead of $name"
    incr count
  }
  read_constraints $sdc_func
  return $count
}
puts "eco: [mend_hold $eco_hold_cell] hold cells ahead of endpoints that the repair left"
foreach name $guide_skipped {
  unset_dont_touch [get_nets $name]
}
puts "eco: [llength $guide_skipped] nets left out of the repairs: [join $guide_skipped {, }]"
report_corner_timing eco_repaired

# legalisation
# An instance is placed as before when its master, up to the kit's flavour (L, SL, R), its location and its
# orientation are. A swap between flavours keeps the cell's size and pins. Such instances are locked, so that
# only new and resized cells move, and the global routes of the other nets stay as they were timed.
set repaired [instance_states]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [placed_as_before $repaired $before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}
global_connect

# routing
# A net loses its wires when one of its instances is new, removed, resized or moved, or when a pin joined or left
# it. An instance that stays placed as before keeps the wires of its other nets: a scan enable pin that a
# repeater now drives does not reroute its clock gate's clock nets. Every other net keeps its detailed route,
# the clock tree's among them, so that the timing outside the repair stays as extracted. In run E4's first
# attempt, which counted every net of an instance with a changed pin, 2,394 nets lost their wires for 60 new
# cells. The incremental global route may end over capacity in a few edges (GRT-0116 on the top of run P10),
# which detailed routing resolves.
set block [ord::get_db_block]
set changed [eco_changed_nets $before [instance_states]]
puts "eco: [llength $changed] nets of changed cells and pins"
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "eco: wires of [destroy_wires $block $changed] nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt

# A pin of an untouched net can be left without an access point (DRT-1231). Its net is then routed again
# as well, up to a few rounds.
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $build_dir/logs/eco_maze.log -verbose 1} message]} {
    break
  }
  if {$round > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    fail "eco detailed route: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "eco detailed route: $message, and the pin has no net"
  }
  set name [[$iterm getNet] getName]
  puts "eco: $pin has no access point, net $name is routed again"
  destroy_wires $block [list $name]
}
set violations [detailed_route_num_drvs]
set unrouted [unrouted_nets]
set file [open $report_dir/eco_summary.txt w]
foreach channel [list stdout $file] {
  puts $channel "eco violations $violations, unrouted nets $unrouted"
}
close $file
if {$violations || $unrouted} {
  write_db $build_dir/eco_failed.odb
  fail "the ECO route leaves $violations violations and $unrouted unrouted nets (build/$block_name/eco_failed.odb)"
}

check_supply_pins
check_macros
check_constraints eco
report_cells eco
write_stage eco
