# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for one level of the design
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS [stages]
lassign $argv top file_list sdc_file out_dir threads stages
if {$threads eq ""} {
    error "synth.tcl: expected TOP FILE_LIST SDC OUT_DIR THREADS \[stages\]"
}
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is read first, so it sets the units (ps, fF) and is the only flavour
# with sequential cells: every flip-flop, latch and clock gate is LVT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "LVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
}

# The SRAMs' views are in ns and pF, so they come last.
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------

# Flip-flops without a scan twin (DFFHQx4, DFFLQx4), latches, and the scan
# cells that the layout swaps in later are kept out. The sub-unit sizes are
# kept out as the platform does, since the router cannot reach their pins.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* *xp*_ASAP7_* *x1p*_ASAP7_*}

# Leakier flavours are priced up to hold SLVT well under its 28% share.
set_layout_estimate -figures {leak_price 0.30}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $channel

if {$top eq "fde_top"} {
    read_rtl -top $top -blackbox fde_chan {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# Units stay modules so that their cells carry the unit's path and can be
# counted and placed by unit.
set_keep_hierarchy -all

# Registers keep their names and stored polarity, including constant and
# duplicate ones, because sign-off compares the netlist register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

if {$stages eq "stages"} {
    file delete -force $out_dir/stages
    synthesize -stages $out_dir/stages
} else {
    synthesize
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/synth.v
report_results           > $out_dir/results.rpt
report_cell_usage        > $out_dir/cells.rpt
report_cell_usage -flat  > $out_dir/cells_flat.rpt
report_estimate          > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
