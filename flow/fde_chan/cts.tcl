# ----------------------------------------------------------------------------
# cts.tcl : partition clock trees, timing and hold repair
# ----------------------------------------------------------------------------

source flow/fde_chan/setup.tcl
source flow/common/open_stage.tcl

set ::env(CLOCK_TREE_BUILT) 0
open_stage 3_place

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One call builds core_clk through its multiplexer and clock gates, and the
# lane tree from rx_fclk. The same trees carry scan_clk in shift mode.
clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -max_skew                     $::env(CTS_MAX_SKEW) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none

# The lane tree's insertion counts from the top's pin, through a port
# buffer and the partition's multiplexer, so its cells are SLVT.
set lane_cells [clock_path_cells [get_ports rx_fclk]]
swap_vt $lane_cells SL
puts "clock tree: [llength $lane_cells] cells of the rx_fclk tree in SLVT"

# ----------------------------------------------------------------------------
# Scan chains along the trees
# ----------------------------------------------------------------------------

# The chains stitched by location at placement join flops of different
# branches, whose shift paths then miss hold by the skew and derate of the
# branches they do not share. They are stitched again leaf by leaf.
source flow/common/scan_stitch.tcl
unstitch_scan_chains
stitch_scan_chains tree
global_connect

# ----------------------------------------------------------------------------
# Timing and hold repair
# ----------------------------------------------------------------------------

set ::env(CLOCK_TREE_BUILT) 1
read_stage_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Shift paths into SI are timed only while scan_en is free. Both modes run
# on the same trees below the multiplexer, so their hold is repaired here.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

detailed_placement
check_placement -verbose
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts
