# ----------------------------------------------------------------------------
# resolve_reference.tcl : reference registers of the port budgets
# ----------------------------------------------------------------------------

source scripts/handoff/read_level.tcl

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corners $::env(CORNERS)
set sdc     constraints/${level}_$mode.sdc

read_level $level $corners

# Each budget reference is a variable that the constraints set from the
# mean clock arrival. Its value, once read, names the register.
set channel [open $sdc r]
set text [read $channel]
close $channel
set references [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text]
if {[llength $references] == 0} {
  error "no budget reference found in $sdc"
}

read_sdc $sdc

set out [open $::env(REFERENCE_FILE) w]
foreach {line variable clock} $references {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$variable in $sdc has no reference pin on the final layout"
  }
  set pin [get_full_name [lindex $words [expr {$at + 1}]]]
  puts $out [list $variable $clock $pin]
  puts "reference $variable $clock $pin"
}
close $out
