# ----------------------------------------------------------------------------
# cts.tcl : top clock trees balanced to the partitions
# ----------------------------------------------------------------------------

source flow/fde_top/setup.tcl
source flow/common/open_stage.tcl

set ::env(CLOCK_TREE_BUILT) 0
open_stage 3_place

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set sram_masters [list $::env(COEF_SRAM_MASTER) $::env(DESKEW_SRAM_MASTER)]
set sram_clocks [detach_macro_clocks $sram_masters $::env(SRAM_CLOCK_PINS)]
puts "clock tree: [llength $sram_clocks] SRAM clock pins taken off before the tree"

# The partitions' models carry their own tree's insertion, so the tree
# reaches each partition's core_clk pin that much ahead of the top's
# registers. Copies of the clock multiplexer are barred, because the tree
# builder would spread them over the die and put a second tree above them.
clock_tree_synthesis \
  -no_gate_clones \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -max_skew                     $::env(CTS_MAX_SKEW) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none

attach_macro_clocks $sram_clocks core_clk $::env(SRAM_CLOCK_BUFFER)

# The lane clocks' tree buffers are placed outside the fenced south strip,
# far from their partitions. They join the strip under their lane's clock
# pin, and are SLVT to stay within the lane's insertion limit.
set block [ord::get_db_block]
set strip [$block findGroup south_strip]
set strip_y [[$block getCoreArea] yMin]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [[$block findBTerm rx_fclk_$lane] getFirstPinLocation] found pin_x pin_y
  set cells [clock_path_cells [get_ports rx_fclk_$lane]]
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $strip addInst $inst
    }
    $inst setLocation $pin_x $strip_y
  }
  swap_vt $cells SL
}

# ----------------------------------------------------------------------------
# Timing and hold repair
# ----------------------------------------------------------------------------

set ::env(CLOCK_TREE_BUILT) 1
read_stage_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Shift paths into SI are timed only while scan_en is free.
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
