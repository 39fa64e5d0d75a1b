# ----------------------------------------------------------------------------
# time_sdc.tcl : worst slack of every path group
# ----------------------------------------------------------------------------

source scripts/handoff/read_level.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)

read_level $level [list $corner]

# The hand-off constraints take the corner's reference registers from this
# variable. The sign-off constraints do not read it.
set ::timing_corner $corner
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

set out [open $::env(SLACK_FILE) w]
foreach {check delay} {setup max hold min} {
  sta::with_output_to_variable text \
    [list report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -digits 4]
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^Path Group: (.+)$} $line -> name]} {
      set group [string trim $name]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)} $line -> slack]} {
      if {$group eq ""} {
        error "slack without a path group in the $check report"
      }
      puts $out [join [list $check $group $slack] "\t"]
      set group ""
    }
  }
}
# ----------------------------------------------------------------------------
# Worst path of each port
# ----------------------------------------------------------------------------

# A budget on a port that is not the worst of its group leaves the group's
# slack alone, so every port's own worst path is recorded as well.
proc worst_slack {text} {
  set worst ""
  foreach {match slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
  foreach port [lsort [lmap object $ports {get_full_name $object}]] {
    foreach {check delay} {setup max hold min} {
      sta::with_output_to_variable text \
        [list report_checks -path_delay $delay -$direction [get_ports $port] -group_path_count 1 \
           -endpoint_path_count 1 -format end -digits 4]
      set slack [worst_slack $text]
      if {$slack ne ""} {
        puts $out [join [list $check "$direction $port" $slack] "\t"]
      }
    }
  }
}
close $out
