# ----------------------------------------------------------------------------
# place.tcl : top repair, legalization and placed timing
# ----------------------------------------------------------------------------

source flow/fde_top/setup.tcl
source flow/common/read_kit.tcl
source flow/common/read_views.tcl
source flow/common/checks.tcl
source flow/common/save_stage.tcl

set_thread_count $::env(NUM_CORES)
read_kit_libs $::env(CORNER)
read_sram_libs
read_partition_lib $::env(CORNER)
read_db $::env(BUILD_DIR)/3_1_global_place.odb
read_sdc_strict $::env(SDC_FILE)
read_kit_wires
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Case analysis holds scan_en, test_mode and scan_clk at 0, so their nets
# are freed for the electrical repair alone, which then builds their buffer
# trees.
estimate_parasitics -placement
set held_ports [concat $::env(SCAN_ENABLE_PORT) $::env(REPAIR_FREE_PORTS)]
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin 0

# Timing repair removes and moves buffers on long nets, which can leave
# slews over the limit, so the electrical repair runs once more.
repair_design
detailed_placement

# The soft blockage over the LLR column's repeater band holds only for
# global placement, and legalization after the repair moved an LLR output
# register into the band, whose clock comes down the column 65 ps late.
# Registers found there go to the top row of the foot at their own x and
# are legalized again.
set block [ord::get_db_block]
set column_x [[[$block findInst u_chan7] getBBox] xMax]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [[$blockage getBBox] xMin] >= $column_x} {
    set band [$blockage getBBox]
  }
}
set foot_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [$band xMin] && [$box yMax] <= [$band yMin]} {
    set foot_y [expr {max($foot_y, [$box yMin])}]
  }
}
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isSequential] && $x >= [$band xMin] && $x < [$band xMax]
      && $y >= [$band yMin] && $y < [$band yMax]} {
    $inst setLocation $x $foot_y
    incr moved
  }
}
puts "place: $moved registers moved from the LLR band to the foot"
if {$moved > 0} {
  detailed_placement
}
check_placement -verbose
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_place_electrical.rpt

# Congestion estimate from a first global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt

# Timing again on the global routes, which know the layer of each net
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $report_dir/3_place_route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_place_route_electrical.rpt

save_stage 3_place
