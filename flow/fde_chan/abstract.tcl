# ----------------------------------------------------------------------------
# abstract.tcl : partition LEF and timing view of one corner
# ----------------------------------------------------------------------------

source flow/fde_chan/setup.tcl
source flow/common/read_kit.tcl

# One corner a session: with several loaded, every view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
read_kit_libs $corner
read_db $::env(BUILD_DIR)/$::env(ABSTRACT_STAGE).odb

# The constraints leave out the driving cell, which the view would count
# into every arc.
set ::views_without_drivers 1
read_sdc $::env(SDC_FILE)
read_kit_wires
estimate_parasitics -placement

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/fde_chan.lef
}
set view fde_chan_$kit_corner_tag($corner)
write_timing_model -library_name $view $::env(BUILD_DIR)/$view.lib
