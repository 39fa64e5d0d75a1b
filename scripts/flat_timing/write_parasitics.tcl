# ----------------------------------------------------------------------------
# write_parasitics.tcl : SPEF of one level and corner
# ----------------------------------------------------------------------------

set level      $::env(LEVEL)
set corner     $::env(CORNER)
set stage      $::env(STAGE)
set parasitics $::env(PARASITICS)
set spef       $::env(SPEF_FILE)

source flow/$level/setup.tcl
source flow/common/read_kit.tcl
source flow/common/read_views.tcl

read_kit_libs $corner
if {$level eq "fde_top"} {
  read_sram_libs
  read_partition_lib $corner
}
read_db $::env(BUILD_ROOT)/$level/$stage.odb
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc constraints/${level}_func.sdc
read_kit_wires

# Placed stages get the estimate that the flow itself times with.
file mkdir [file dirname $spef]
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written to $spef"
}
