# ----------------------------------------------------------------------------
# clock_skew.tcl : core_clk skew and insertion across the hierarchy
# ----------------------------------------------------------------------------

source scripts/flat_timing/verdict.tcl
set name            "CLOCK SKEW"
set skew_limit      100.0
set insertion_limit 600.0

if {![info exists ::env(CHECK_SESSION)]} {
  if {!$::env(CLOCK_TREE)} {
    foreach corner {SS TT FF} {
      unmeasured "core_clk skew $corner" "not measurable before the clock tree" "$skew_limit ps"
      unmeasured "core_clk insertion $corner" "not measurable before the clock tree" "$insertion_limit ps"
    }
    finish $name
  }
  run_sessions $name [list [dict create CORNER ss] [dict create CORNER tt] [dict create CORNER ff]] \
    $::env(CHECK_DIR)/clock_skew
  finish $name
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

source scripts/flat_timing/flat_design.tcl
set corner $::env(CORNER)
read_flat_design $corner func
set label [string toupper $corner]

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

# Each sink's latency is taken midway between its early and late arrival,
# as the port budgets take it, and its insertion at the late arrival.
set period [get_property [get_clocks core_clk] period]
foreach group {top partitions srams} {
  set latency($group) {}
  set insertion($group) 0.0
}
# all_registers follows a clock through multiplexers whose select the mode
# holds, so the ring registers and the lane registers behind the scan
# inputs of their roots come back too. Only pins that the clock reaches are
# kept.
foreach edge {rise fall} {
  set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
  foreach pin [all_registers -${edge}_clock core_clk -edge_triggered -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
      set group srams
    } elseif {[string match u_chan*/* [get_full_name $cell]]} {
      set group partitions
    } else {
      set group top
    }
    set late  [expr {[number $pin arrival_max_$edge] - $offset}]
    set early [expr {[number $pin arrival_min_$edge] - $offset}]
    lappend latency($group) [expr {($late + $early) / 2.0}]
    set insertion($group) [expr {max($insertion($group), $late)}]
  }
}

foreach group {top partitions srams} {
  if {[llength $latency($group)] == 0} {
    error "no core_clk sinks found in group $group"
  }
  set sorted($group) [lsort -real $latency($group)]
  note [format "%-10s %6d sinks, latency %.1f to %.1f ps, insertion %.1f ps" $group \
    [llength $latency($group)] [lindex $sorted($group) 0] [lindex $sorted($group) end] $insertion($group)]
}

# Every sink together: the top's registers, every partition's registers
# and the SRAM clock pins
set sinks [lsort -real [concat $latency(top) $latency(partitions) $latency(srams)]]
set skew [expr {[lindex $sinks end] - [lindex $sinks 0]}]
set sink_insertion [expr {max($insertion(top), $insertion(partitions), $insertion(srams))}]
item "core_clk skew $label" [expr {$skew <= $skew_limit}] [format "%.1f ps" $skew] "$skew_limit ps"
item "core_clk insertion $label" [expr {$sink_insertion <= $insertion_limit}] \
  [format "%.1f ps" $sink_insertion] "$insertion_limit ps"

set registers [lsort -real [concat $latency(top) $latency(partitions)]]
note [format "registers alone %s: skew %.1f ps" $label [expr {[lindex $registers end] - [lindex $registers 0]}]]
note [format "SRAM clock pins %s: earliest %+.1f ps from the earliest register, latest %+.1f ps from the latest" \
  $label [expr {[lindex $sorted(srams) 0] - [lindex $registers 0]}] \
  [expr {[lindex $sorted(srams) end] - [lindex $registers end]}]]

finish "$name $label"
