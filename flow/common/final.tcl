# ----------------------------------------------------------------------------
# final.tcl : filler cells and the final database
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open_stage.tcl

open_stage 6_eco

# A layout that the router left with faults goes no further.
check_router_violations $::env(BUILD_DIR)/reports/6_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies VDD VSS

# The database is written before extraction, which drops the router's
# patches.
save_stage 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_stage_parasitics 6_final
report_stage 6_final
