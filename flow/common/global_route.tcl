# ----------------------------------------------------------------------------
# global_route.tcl : global route and repair on its wires
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open_stage.tcl

open_stage 4_cts

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# A level can route its clock trunks, the nets between tree buffers, at
# double spacing. A trunk beside long signal wires otherwise takes most of
# its capacitance as coupling, whose place along the wire the flow's
# extraction and sign-off's read differently. Leaf nets to the registers
# keep the default rule.
proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr buffers
      }
    }
    if {$sinks > 0 && $sinks == $buffers} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

if {[info exists ::env(CLOCK_TRUNK_SPACING)]} {
  create_ndr -name clock_trunk -spacing $::env(CLOCK_TRUNK_SPACING)
  set trunks [clock_trunk_nets]
  if {[llength $trunks] == 0} {
    check_failed "clock trunk rule" [list "no net between clock tree buffers was found"]
  }
  foreach name $trunks {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "clock trunks: [llength $trunks] nets at spacing $::env(CLOCK_TRUNK_SPACING)"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The router accepts overflow against the adjusted capacity where real
# tracks are free. Any overflow stops the stage all the same, because the
# detailed route is judged on a clean global route.
tee -variable route_log [list global_route -verbose \
  -congestion_report_file $report_dir/5_1_global_route_congestion.rpt]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $route_log -> overflow]} {
  check_failed "global route overflow" [list "no congestion report in the router's output"]
}
if {$overflow > 0} {
  check_failed "global route overflow" [list "$overflow tracks over capacity"]
}
check_passed "global route overflow" "none"

estimate_parasitics -global_routing
report_stage 5_1_global_route_before

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
if {[info exists ::env(SRAM_HOLD_UNCERTAINTY)]} {
  pad_macro_hold $sram_masters $::env(SRAM_CLOCK_PINS) $::env(SRAM_HOLD_UNCERTAINTY)
}
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_global_route

save_stage 5_1_global_route
