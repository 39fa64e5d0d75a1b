# ----------------------------------------------------------------------------
# compare_sdc.tcl : sign-off against hand-off worst slack
# ----------------------------------------------------------------------------

set tolerance 1.0
set runs [lassign $argv work_dir]
set faults 0
if {[llength $runs] == 0} {
  puts "SDC COMPARISON FAIL: no run named"
  exit 1
}

proc read_slacks {file} {
  set slacks {}
  if {![file exists $file]} {
    return $slacks
  }
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] check group slack
    dict set slacks [list $check $group] $slack
  }
  close $channel
  return $slacks
}

puts [format "%-9s %-6s %-6s %-6s %-14s %12s %12s %10s" \
  Level Mode Corner Check Group Sign-off Hand-off Difference]
foreach run $runs {
  lassign [split $run :] level mode corner
  set signoff [read_slacks $work_dir/${level}_${mode}_$corner.signoff.slack]
  set handoff [read_slacks $work_dir/${level}_${mode}_$corner.handoff.slack]
  if {![dict size $signoff] || ![dict size $handoff]} {
    puts "MISS  $level $mode $corner: no slack read from one of the sessions"
    incr faults
    continue
  }

  # A group or port that only one side times is a fault as well. Port rows
  # are summed up unless they fail.
  set keys [lsort -unique [concat [dict keys $signoff] [dict keys $handoff]]]
  set ports 0
  set largest 0.0
  foreach key $keys {
    lassign $key check group
    set left  [expr {[dict exists $signoff $key] ? [dict get $signoff $key] : "none"}]
    set right [expr {[dict exists $handoff $key] ? [dict get $handoff $key] : "none"}]
    set failed 0
    if {$left eq "none" || $right eq "none"} {
      set difference "missing"
      set failed 1
    } else {
      set difference [format %.4f [expr {$right - $left}]]
      set failed [expr {abs($difference) > $tolerance}]
    }
    incr faults $failed
    set port [regexp {^(from|to) } $group]
    if {$port} {
      incr ports
      if {$difference ne "missing" && abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
      }
    }
    if {!$port || $failed} {
      puts [format "%-9s %-6s %-6s %-6s %-14s %12s %12s %10s" \
        $level $mode $corner $check $group $left $right $difference]
    }
  }
  puts [format "%-9s %-6s %-6s %-6s %-14s %12s %12s %10s" \
    $level $mode $corner ports "$ports checks" - - [format %.4f $largest]]
}

if {$faults > 0} {
  puts "SDC COMPARISON FAIL: $faults groups or ports differ by more than $tolerance ps or are timed on one side only"
  exit 1
}
puts "SDC COMPARISON PASS: every group and port within $tolerance ps"
