lassign $argv handoff_dir run
set entries [lrange $argv 2 end]
set manifest $handoff_dir/MANIFEST.txt
file delete $manifest

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# every view present and not empty
set missing {}
foreach entry $entries {
  set view [lindex [split $entry =] 0]
  set path $handoff_dir/$view
  if {![file isfile $path]} {
    lappend missing "$view is missing"
  } elseif {[file size $path] == 0} {
    lappend missing "$view is empty"
  }
}
if {[llength $missing]} {
  foreach line $missing {
    puts "handoff: $line"
  }
  puts "handoff: FAIL, [llength $missing] of [llength $entries] views missing or empty, no manifest written"
  exit 1
}

# the checkout the views were built from
set commit [exec git rev-parse HEAD]
set changes [split [string trimright [exec git --no-optional-locks status --porcelain --untracked-files=normal]] \n]
set changes [lsearch -all -inline -not -exact $changes ""]
if {$run eq ""} {
  set run "not named"
}

set lines [list "Hand-off views of dfe_top" "" \
  "run     $run" \
  "commit  $commit" \
  "tree    [expr {[llength $changes] ? "not clean, [llength $changes] files differ from the commit" : "clean"}]" \
  "built   [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S UTC} -gmt 1]" \
  "" \
  [format "%-22s %12s  %-64s  %s" file bytes sha256 from]]
set sources {}
foreach entry $entries {
  lassign [split $entry =] view from
  set from [split $from ,]
  set path $handoff_dir/$view
  lappend lines [format "%-22s %12d  %-64s  %s" $view [file size $path] [sha256 $path] [join $from ", "]]
  foreach source $from {
    if {$source ni $sources} {
      lappend sources $source
    }
  }
}

lappend lines "" [format "%-64s  %s" "sha256 of the source" source]
foreach source $sources {
  lappend lines [format "%-64s  %s" [sha256 $source] $source]
}
if {[llength $changes]} {
  lappend lines "" "files that differ from the commit"
  foreach change $changes {
    lappend lines "  $change"
  }
}

set handle [open $manifest.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $manifest.partial $manifest
puts "handoff: PASS, [llength $entries] views in $manifest"
