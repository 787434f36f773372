# The SPEF is read by a Python helper, because a Tcl reader took about 12 s over the top's 4.9 million lines
# against about 2 s.
set spef_check_reader [file join [file dirname [file normalize [info script]]] spef_check.py]

# a *D_NET for every routed signal net of the block, and the last one closed
proc check_spef {spef} {
  global spef_check_reader
  set block [ord::get_db_block]

  # A net with no wire (a single pin, or pins that abut) has nothing to extract, so it may be missing from
  # the SPEF. It is still passed, as a name that a *D_NET may carry.
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set kind [expr {[$net getWire] eq "NULL" ? "unwired" : "routed"}]
    append nets "$kind [$net getName]\n"
  }

  set python python3
  if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
  }
  set reader [open |[list $python $spef_check_reader $spef << $nets 2>@1]]
  puts -nonewline [read $reader]
  if {[catch {close $reader}]} {
    fail "$spef is not a whole SPEF of [$block getName]"
  }
}
