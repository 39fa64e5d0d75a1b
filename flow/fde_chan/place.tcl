# ----------------------------------------------------------------------------
# place.tcl : partition placement, repair and legalization
# ----------------------------------------------------------------------------

source flow/fde_chan/setup.tcl
source flow/common/read_kit.tcl
source flow/common/save_stage.tcl

set_thread_count $::env(NUM_CORES)
read_kit_libs $::env(CORNER)
read_db $::env(BUILD_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
read_kit_wires
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_place_electrical.rpt

# Congestion estimate from a first global route
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt

save_stage 3_place
