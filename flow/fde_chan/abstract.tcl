# ----------------------------------------------------------------------------
# abstract.tcl : partition LEF, timing view and parasitics of one corner
# ----------------------------------------------------------------------------

source flow/fde_chan/setup.tcl
source flow/common/read_kit.tcl
source flow/common/save_stage.tcl

# One corner a session: with several loaded, every view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)
set build_dir $::env(BUILD_DIR)
read_kit_libs $corner
read_db $build_dir/$stage.odb

# The constraints leave out the driving cell, which the view would count
# into every arc. Routed stages carry their clock tree.
set routed [regexp {^[56]_} $stage]
set ::views_without_drivers 1
set ::clock_tree_built [regexp {^[456]_} $stage]
read_sdc $::env(SDC_FILE)
read_kit_wires
read_clock_wires

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set tag $kit_corner_tag($corner)
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/fde_chan_$tag.spef
  read_spef $build_dir/fde_chan_$tag.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The LEF and the netlist do not depend on the corner.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/fde_chan.lef
  write_verilog -remove_cells [physical_only_masters] $build_dir/fde_chan.v
}
set view fde_chan_$tag
write_timing_model -library_name $view $build_dir/$view.lib
