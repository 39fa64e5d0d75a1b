# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a stitched layout
# ----------------------------------------------------------------------------

# Fill, taps and decaps have no signal pins and no simulation model, so they
# are left out as the flow's own stage netlists leave them out.
source flow/common/save_stage.tcl

read_db $::env(SCAN_DB)
write_verilog -remove_cells [physical_only_masters] $::env(SCAN_NETLIST)
