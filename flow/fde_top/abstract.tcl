# ----------------------------------------------------------------------------
# abstract.tcl : top LEF, timing view and parasitics of one corner
# ----------------------------------------------------------------------------

source flow/fde_top/setup.tcl
source flow/common/read_kit.tcl
source flow/common/read_views.tcl
source flow/common/save_stage.tcl

# One corner a session, as for the partition: with several loaded, every
# view takes the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set build_dir $::env(BUILD_DIR)
read_kit_libs $corner
read_sram_libs
read_partition_lib $corner
read_db $build_dir/6_final.odb

set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_kit_wires
read_clock_wires
read_upper_wires

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set tag $kit_corner_tag($corner)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/fde_top_$tag.spef
read_spef $build_dir/fde_top_$tag.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/fde_top.lef
  write_verilog -remove_cells [physical_only_masters] $build_dir/fde_top.v
}
set view fde_top_$tag
write_timing_model -library_name $view $build_dir/$view.lib
