# ----------------------------------------------------------------------------
# verdict.tcl : item lines, sessions and verdict of the checks
# ----------------------------------------------------------------------------

set misses 0

# One line per item: MET or MISS, the item, its figure and its limit
proc item {name passed figure limit} {
  global misses
  set mark [expr {$passed ? "MET " : "MISS"}]
  if {!$passed} {
    incr misses
  }
  puts [format "%s  %-40s %-38s limit %s" $mark $name $figure $limit]
}

# An item that could not be measured is a miss.
proc unmeasured {name reason limit} {
  item $name 0 $reason $limit
}

proc note {text} {
  puts "NOTE  $text"
}

proc finish {name} {
  global misses
  if {$misses > 0} {
    puts "$name FAIL"
    exit 1
  }
  puts "$name PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# One session per corner or mode
# ----------------------------------------------------------------------------

# The script runs itself once per session, with the session's settings in
# the environment, and keeps each session's log. Item and note lines are
# passed on, and a session that ends without its verdict counts as a miss.
proc run_sessions {name sessions log_dir} {
  global misses
  file mkdir $log_dir
  foreach session $sessions {
    set label [join [dict values $session] _]
    set log $log_dir/$label.log
    set saved [array get ::env]
    dict for {key value} $session {
      set ::env($key) $value
    }
    set ::env(CHECK_SESSION) 1
    set command [list [info nameofexecutable] -exit]
    if {[info exists ::env(THREADS)]} {
      lappend command -threads $::env(THREADS)
    }
    set status [catch {exec {*}$command [info script] > $log 2>@1} message]
    array unset ::env
    array set ::env $saved

    set verdict ""
    set channel [open $log r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^(MET |MISS|NOTE)  } $line]} {
        puts $line
      } elseif {[regexp "^$name \[A-Za-z0-9_ \]*(PASS|FAIL)\$" $line -> verdict]} {
        puts $line
      }
    }
    close $channel
    if {$verdict ne "PASS"} {
      if {$verdict eq ""} {
        unmeasured "session $label" "ended without a verdict" "see $log"
      } else {
        incr misses
      }
    }
  }
}
