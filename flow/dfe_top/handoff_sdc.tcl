source flow/lib/flow.tcl
source flow/dfe_top/setup.tcl
source flow/dfe_top/views.tcl

set mode $::env(MODE)
set top $::env(HANDOFF_TOP)/final/$design_name
set output $::env(HANDOFF_DIR)/$design_name.$mode.sdc
set sdc [set sdc_$mode]

read_top_libraries {SS FF}
read_db $top.odb
foreach corner {SS FF} {
  read_spef -corner $corner $top.spef
}
set ::clock_tree_built 1
read_constraints $sdc
check_constraints handoff_$mode

# The port delays count from the register nearest the mean clock arrival, which the sign-off library finds in
# the session. The delivered file names that register, so that it reads without the library.
set signoff_library /opt/signoff/sdc.tcl
set arrival [at_mean_arrival clk]
if {[llength $arrival] != 4} {
  fail "no clock arrival at the registers of $top.odb"
}
set reference [get_full_name [lindex $arrival 3]]
puts "handoff $mode: port delays from $reference"

proc resolve {file} {
  global signoff_library reference
  set handle [open $file]
  set text [string trimright [read $handle]]
  close $handle
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(.+)$} $line -> argument]} {
      set path [subst [string map [list {[info script]} [list $file]] $argument]]
      if {$path eq $signoff_library} {
        lappend lines "# clock tree of the routed block" "set_propagated_clock \[all_clocks\]"
      } else {
        lappend lines "# $path" {*}[resolve $path]
      }
      continue
    }
    lappend lines [regsub -all {\[at_mean_arrival (\w+)\]} $line "\[list -clock \\1 -reference_pin \[get_pins {$reference}\]\]"]
  }
  return $lines
}

set lines [resolve $sdc]
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[lsearch -regexp $lines "^\[^#\]*\\m$word\\M"] >= 0} {
    fail "$output still calls $word"
  }
}
if {[lsearch -regexp $lines {-reference_pin}] < 0} {
  fail "$output has no port delay from the mean clock arrival"
}
set handle [open $output.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $output.partial $output
