# ----------------------------------------------------------------------------
# ir_sum.tcl : static drop of partition and top added per rail
# ----------------------------------------------------------------------------

source scripts/flat_timing/verdict.tcl
set name     "IR SUM"
set chan_dir $::env(IR_CHAN_DIR)
set top_dir  $::env(IR_TOP_DIR)
set limit_mv [expr {0.03 * 630.0}]

# Drop of every node in a voltage file, in mV, by instance. The sources are
# ideal, so the node nearest the supply sits at the supply itself.
proc read_drops {file rail} {
  set channel [open $file r]
  set header [split [gets $channel] ,]
  set instance_column [lsearch $header Instance]
  set voltage_column  [lsearch $header Voltage]
  if {$instance_column < 0 || $voltage_column < 0} {
    close $channel
    error "$file has no Instance and Voltage columns"
  }
  set nodes {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields $voltage_column]
    if {[string is double -strict $voltage]} {
      lappend nodes [string map {\\ {}} [lindex $fields $instance_column]] $voltage
    }
  }
  close $channel
  if {[llength $nodes] == 0} {
    error "$file holds no voltages"
  }

  set voltages [lsort -real [dict values $nodes]]
  set supply [expr {$rail eq "VSS" ? [lindex $voltages 0] : [lindex $voltages end]}]
  set drops {}
  foreach {instance voltage} $nodes {
    set drop [expr {1000.0 * abs($voltage - $supply)}]
    if {![dict exists $drops $instance] || [dict get $drops $instance] < $drop} {
      dict set drops $instance $drop
    }
  }
  return $drops
}

foreach rail {VDD VSS} {
  set chan_file $chan_dir/$rail.voltage.csv
  set top_file  $top_dir/$rail.voltage.csv
  set missing {}
  foreach file [list $chan_file $top_file] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing] > 0} {
    unmeasured "static drop $rail" "no IR result" [format "%.1f mV" $limit_mv]
    note "missing [join $missing {, }]"
    continue
  }

  set chan_drops [read_drops $chan_file $rail]
  set own [tcl::mathfunc::max {*}[dict values $chan_drops]]
  set top_drops [read_drops $top_file $rail]
  note [format "%s partition's own worst drop %.2f mV" $rail $own]

  for {set channel 0} {$channel < 8} {incr channel} {
    set instance u_chan$channel
    if {![dict exists $top_drops $instance]} {
      unmeasured "static drop $rail $instance" "no node of $instance in the top's result" \
        [format "%.1f mV" $limit_mv]
      continue
    }
    set at_pins [dict get $top_drops $instance]
    set total [expr {$own + $at_pins}]
    item "static drop $rail $instance" [expr {$total <= $limit_mv}] \
      [format "%.2f mV (%.2f top + %.2f own)" $total $at_pins $own] [format "%.1f mV" $limit_mv]
  }
}

finish $name
