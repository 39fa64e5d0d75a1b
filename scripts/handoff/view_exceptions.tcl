# ----------------------------------------------------------------------------
# view_exceptions.tcl : top exceptions against its Liberty view
# ----------------------------------------------------------------------------

source scripts/handoff/read_level.tcl

set corner  $::env(CORNER)
set kind    $::env(KIND)
set sdc     $::env(SDC)
set level   fde_top

# ----------------------------------------------------------------------------
# Exceptions of the constraints
# ----------------------------------------------------------------------------

# Only exceptions that start at ports, or run from one clock to another,
# can cover a port arc of the view. Any other form is listed unexamined.
set channel [open $sdc r]
set exceptions {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]} {
    lappend exceptions [string trim $line]
  }
}
close $channel

proc exception_form {line} {
  if {[regexp {\s-through\s} $line]} {
    return through
  }
  if {[regexp {\s-from \[get_ports \{?([^\]\}]+)\}?\]} $line -> ports] && ![regexp {\s-to\s} $line]} {
    return [list ports $ports]
  }
  if {[regexp {\s-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]} $line -> from to]} {
    return [list clocks $from $to]
  }
  return other
}

# Worst slack and endpoint count of the paths from one port
proc port_paths {port delay} {
  sta::with_output_to_variable text \
    [list report_checks -path_delay $delay -from [get_ports $port] -group_path_count 100000 \
       -endpoint_path_count 1 -format end -digits 2]
  set worst ""
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [list $count $worst]
}

# Port arcs between two clocks: inputs launched by one and captured by the
# other, and outputs the other way round
proc crossing_ports {from to} {
  set ports {}
  sta::with_output_to_variable text \
    [list report_checks -path_delay max -from [all_inputs -no_clocks] -to [get_clocks $to] \
       -group_path_count 100000 -endpoint_path_count 1 -digits 2]
  foreach {match port} [regexp -all -inline -line "^Startpoint: (\\S+) \\(input port clocked by $from\\)" $text] {
    lappend ports $port
  }
  sta::with_output_to_variable text \
    [list report_checks -path_delay max -from [get_clocks $from] -to [all_outputs] \
       -group_path_count 100000 -endpoint_path_count 1 -digits 2]
  foreach {match port} [regexp -all -inline -line "^Endpoint: (\\S+) \\(output port clocked by $to\\)" $text] {
    lappend ports $port
  }
  return [lsort -unique $ports]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

if {$kind eq "own"} {
  read_level $level [list $corner]
  set ::timing_corner $corner
  read_sdc $sdc
} else {
  # The view stands alone under a wrapper with the same ports, clocked at
  # its pins as an integrator would. The exceptions that start at ports are
  # given again at the wrapper's pins.
  read_liberty $::env(BUILD_ROOT)/$level/${level}_$corner.lib
  set wrapper $::env(WORK_DIR)/${level}_view.v
  set netlist [open $::env(BUILD_ROOT)/$level/$level.v r]
  set declarations {}
  set connections {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
      lappend declarations "  $direction $range$port;"
      lappend connections ".$port\($port\)"
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $netlist
  set channel [open $wrapper w]
  puts $channel "module ${level}_view ([join [lmap item $connections {regsub {^\.(\w+)\(.*$} $item {\1}}] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $level u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_view

  set channel [open $sdc r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set\s+\w+_period\s} $line]
        || [regexp {^\s*(create_clock|set_clock_uncertainty)\s.*(core_clk|ring_clk)} $line]} {
      uplevel #0 $line
    }
  }
  close $channel
  foreach line $exceptions {
    if {[lindex [exception_form $line] 0] eq "ports"} {
      uplevel #0 $line
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open $::env(FIGURE_FILE) w]
foreach line $exceptions {
  set form [exception_form $line]
  switch [lindex $form 0] {
    ports {
      set delay [expr {[regexp {\s-hold\s|set_min_delay} $line] ? "min" : "max"}]
      foreach port [lsort [lmap object [get_ports [lindex $form 1]] {get_full_name $object}]] {
        lassign [port_paths $port $delay] count worst
        puts $out [list $line $port $delay $count $worst]
      }
    }
    clocks {
      if {$kind eq "own"} {
        puts $out [list $line crossing "" [llength [crossing_ports {*}[lrange $form 1 2]]] ""]
      }
    }
    default {
      puts $out [list $line unexamined "" "" ""]
    }
  }
}
close $out
