# ----------------------------------------------------------------------------
# global_place.tcl : top port buffers, global placement and scan chains
# ----------------------------------------------------------------------------

source flow/fde_top/setup.tcl
source flow/common/read_kit.tcl
source flow/common/read_views.tcl
source flow/common/checks.tcl
source flow/common/save_stage.tcl
source flow/common/clock_tree.tcl

set_thread_count $::env(NUM_CORES)
read_kit_libs $::env(CORNER)
read_sram_libs
read_partition_lib $::env(CORNER)
read_db $::env(BUILD_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc_strict $::env(SDC_FILE)
check_unconstrained_endpoints

read_kit_wires
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports

# Lane port buffers go to the south strip, straight under their partition.
set block [ord::get_db_block]
set strip_group [odb::dbGroup_create [$block findRegion south_strip] south_strip]
foreach bterm [$block getBTerms] {
  if {![string match rx_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      $strip_group addInst $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location, to be stitched again along the clock
# trees once these are built. The placer takes no account of clock nets, so
# each clock gate is held at the middle of its registers while any cell
# that the stitching added is placed among the others.
source flow/common/scan_stitch.tcl
stitch_scan_chains
global_connect

set gates [hold_clock_gates_at_sinks]
global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY)
foreach gate $gates {
  $gate setPlacementStatus PLACED
}
puts "clock gates: [llength $gates] set down at the middle of their registers"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Cells lie between rows until they are legalized, so the grid is checked
# without them.
check_macros
check_supplies VDD VSS 0

save_stage 3_1_global_place
