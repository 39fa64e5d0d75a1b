# ----------------------------------------------------------------------------
# fde_top_shift.sdc : scan shift constraints of the top
# ----------------------------------------------------------------------------

# Units are ps and fF, as in the cell libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every clock multiplexer passes scan_clk, so all domains are one domain in
# this mode.
set_case_analysis 1 [get_ports test_mode]
# Scan multiplexers select the chain and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while the chains shift.
set_case_analysis 0 [get_ports {core_clk ring_clk rx_fclk_*}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_load 5.0 [all_outputs]

# Timing views are written with views_without_drivers set to 1, because the
# abstract writer would fold the clock port's driver into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Ports (scan_clk, against the mean clock arrival)
# ----------------------------------------------------------------------------

# The tester takes 40% of the shift period on each side of a pin. Functional
# ports keep the same budget, since their registers are clocked by scan_clk.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set scan_outside   [expr {0.40 * $scan_period}]

# Functional inputs carry no shift data, and the tester changes them no
# sooner than 1 ns after the scan clock edge, so that the lane capture
# flops, whose trees are later than the mean arrival, keep their hold.
set scan_hold 1000.0

set chain_inputs [get_ports {scan_in[*]}]
set shift_inputs [get_ports {ring_in_data[*] ring_in_valid rx_data_*[*] rx_frame_*}]
set_input_delay {*}$scan_reference -max $scan_outside $chain_inputs
set_input_delay {*}$scan_reference -min 0.0           $chain_inputs
set_input_delay {*}$scan_reference -max $scan_outside $shift_inputs
set_input_delay {*}$scan_reference -min $scan_hold    $shift_inputs

set_output_delay {*}$scan_reference -max $scan_outside [all_outputs]
set_output_delay {*}$scan_reference -min 0.0           [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Both resets are asynchronous pins that assert their reset synchronizers at
# once and are released by them, so only their delay is bounded.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
