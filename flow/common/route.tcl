# ----------------------------------------------------------------------------
# route.tcl : detailed route, antenna check and router DRC
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open_stage.tcl

open_stage 5_1_global_route

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $report_dir/5_route_drc.rpt \
  -verbose              1

# The router can stop with a few violations left in a crowded spot, where
# their count falls too slowly. A second call goes on from its wires.
if {[report_router_violations $report_dir/5_route_drc.rpt] > 0} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $report_dir/5_route_drc.rpt \
    -verbose              1
}

# ASAP7's technology LEF holds no antenna rules, so the check finds nothing
# there. It stays in the stage for a kit that has them.
set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $report_dir/5_route_drc.rpt
}

report_router_violations $report_dir/5_route_drc.rpt

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_stage_parasitics 5_route
report_stage 5_route
