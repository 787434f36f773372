# Hold budget of the top's hold buffer chains, for the run records of the top's own cells: how
# many of the hold buffers the hold slack of their own paths could pay for, timed in one session of the corners
# named. Usage (one mode a session, as the flow's own timing sessions):
#   BLOCK=dfe_top BUILD_DIR=<scratch folder> BUDGET_DB=<odb> BUDGET_SPEF=<spef> BUDGET_CORNERS="FF" MODE=func \
#     [TILE_VIEWS=<folder of the tile's views>] openroad -no_init -no_splash -threads 1 -exit tools/hold_budget.tcl
# BUDGET_CORNERS is FF, as sign-off times hold (one corner a session), or "SS FF", as the flow's hold repairs do.
# BUDGET_SPEF "placement" estimates the wires from the placement, as the clock stage does, for its database, and
# "global_routing" from the routing guides, as the global route stage does.
# For every hold buffer chain (consecutive HB cells, as tools/cell_census.tcl counts them) it prints one line:
#   chain GROUP HEAD CELLS DELAY_PS SLACK_PS NAMES
# NAMES lists the chain's cells, comma-separated, from its first.
# GROUP is the input port that drives the chain, directly or through its port buffer and other hold buffers (a port
# path can cross two chains, which then share the port's budget), or else "cell:" and the chain's first cell.
# DELAY_PS is the larger of the rise and fall differences of the earliest arrival at FF across the chain, SLACK_PS
# the worst hold slack at FF through the chain's first input; a chain that the mode does not time gives "untimed GROUP HEAD CELLS VALUES"
# (its arrivals and slack as read). A last line
# "ports N chains M cells K untimed U" gives the counts (N the input ports that drive a chain).
# It reads and changes nothing else; the counts of removable cells are made from its lines by
# tools/hold_budget.py. Wires are as extracted: removing a chain would also change its nets' loads, which this
# first-order estimate leaves out.

source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

set corners $::env(BUDGET_CORNERS)
set mode $::env(MODE)
read_top_libraries $corners
read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
# The SDC's reference register for the port delays is chosen from the timing at the moment the SDC is read. With an
# extraction, the SPEF is read first, as sign-off reads it. With estimates, the SDC is read before them, as the
# global route stage of the flow at commit 1702ab9 reads it, or after them with BUDGET_ORDER=parasitics_first.
set parasitics_first [expr {[info exists ::env(BUDGET_ORDER)] && $::env(BUDGET_ORDER) eq "parasitics_first"}]
if {$::env(BUDGET_SPEF) eq "placement"} {
  # a database before routing, with wires estimated as the clock stage estimates them
  if {!$parasitics_first} {
    read_constraints [set sdc_$mode]
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  if {$parasitics_first} {
    read_constraints [set sdc_$mode]
  }
} elseif {$::env(BUDGET_SPEF) eq "global_routing"} {
  # a globally routed database, with wires estimated from its routing guides, as the global route stage does
  if {!$parasitics_first} {
    read_constraints [set sdc_$mode]
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  if {$parasitics_first} {
    read_constraints [set sdc_$mode]
  }
} else {
  if {[llength $corners] == 1} {
    read_spef $::env(BUDGET_SPEF)
  } else {
    foreach corner $corners {
      read_spef -corner $corner $::env(BUDGET_SPEF)
    }
  }
  read_constraints [set sdc_$mode]
}
# every arrival and required time is found before any is asked for
sta::worst_slack_cmd min
sta::worst_slack_cmd max

proc is_hold {inst} {
  return [string match HB*xp67* [[$inst getMaster] getName]]
}
proc iterm_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}
# the input port that drives a net, directly or through its port buffer and hold buffers; "" for none
proc driving_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![is_hold $driver] && ![regexp {^input[0-9]+$} [$driver getName]]} {
      return ""
    }
    set net [[iterm_of $driver in] getNet]
  }
  return ""
}
proc pin_of {inst iterm} {
  return [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]
}
proc earliest {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

set block [ord::get_db_block]
set chains 0
set untimed 0
set cells 0
set ports [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set in_net [[iterm_of $inst in] getNet]
  # a chain's head is a hold buffer that no hold buffer drives
  set head 1
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set head 0
    }
  }
  if {!$head} {
    continue
  }
  set port [driving_port $in_net]
  if {$port eq ""} {
    set port cell:[$inst getName]
  } else {
    dict set ports $port 1
  }
  # follow the chain while its output drives exactly one hold buffer
  set last $inst
  set length 1
  set names [list [$inst getName]]
  while {1} {
    set loads {}
    foreach iterm [[[iterm_of $last out] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [is_hold [lindex $loads 0]]} {
      set last [lindex $loads 0]
      incr length
      lappend names [$last getName]
    } else {
      break
    }
  }
  set first_pin [pin_of $inst [iterm_of $inst in]]
  set last_pin [pin_of $last [iterm_of $last out]]
  lassign [earliest $first_pin] in_rise in_fall
  lassign [earliest $last_pin] out_rise out_fall
  set slack [get_property $first_pin slack_min]
  # a chain that this mode does not time (a port under case analysis) is listed as such; the script that counts
  # fails on a chain that no mode times
  set timed 1
  foreach value [list $in_rise $in_fall $out_rise $out_fall $slack] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set timed 0
    }
  }
  if {!$timed} {
    puts [format "untimed %s %s %d %s" $port [$inst getName] $length [join [list $in_rise $in_fall $out_rise $out_fall $slack] ,]]
    incr untimed
    continue
  }
  set delay [expr {max($out_rise - $in_rise, $out_fall - $in_fall)}]
  puts [format "chain %s %s %d %.2f %.2f %s" $port [$inst getName] $length $delay $slack [join $names ,]]
  incr chains
  incr cells $length
}
puts "ports [dict size $ports] chains $chains cells $cells untimed $untimed"
