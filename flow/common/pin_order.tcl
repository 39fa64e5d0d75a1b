# ----------------------------------------------------------------------------
# pin_order.tcl : reader for the pin-order files
# ----------------------------------------------------------------------------

# Each line holds a port bit, its layer and an optional anchor, in edge order.
proc read_pin_order {file} {
  set pins {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend pins $line
  }
  close $channel
  return $pins
}
