# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the hierarchy
# ----------------------------------------------------------------------------

source scripts/flat_timing/verdict.tcl
set name "FLAT TIMING"

if {![info exists ::env(CHECK_SESSION)]} {
  set sessions {}
  foreach mode {func shift} {
    foreach corner {ss ff} {
      lappend sessions [dict create MODE $mode CORNER $corner]
    }
  }
  run_sessions $name $sessions $::env(CHECK_DIR)/flat_timing
  finish $name
}

# ----------------------------------------------------------------------------
# One corner and mode
# ----------------------------------------------------------------------------

source scripts/flat_timing/flat_design.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
read_flat_design $corner $mode

set label "$mode [string toupper $corner]"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $figure]} {
    error "no slack was found ($figure)"
  }
}

# Zero slack at a borrowing latch reads as -0.0 otherwise.
foreach figure {setup_wns setup_tns hold_wns hold_tns} {
  set $figure [expr {[set $figure] + 0.0}]
}

item "setup WNS $label" [expr {$setup_wns >= 0.0}] [format "%.1f ps" $setup_wns] ">= 0 ps"
item "setup TNS $label" [expr {$setup_tns >= 0.0}] [format "%.1f ps" $setup_tns] "0 ps"
item "hold WNS $label"  [expr {$hold_wns >= 0.0}]  [format "%.1f ps" $hold_wns]  ">= 0 ps"
item "hold TNS $label"  [expr {$hold_tns >= 0.0}]  [format "%.1f ps" $hold_tns]  "0 ps"

# Worst paths of each kind, for the log
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

finish "$name [string toupper $corner] $mode"
