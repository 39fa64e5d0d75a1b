# ----------------------------------------------------------------------------
# fde_top_func.sdc : functional-mode constraints of the top
# ----------------------------------------------------------------------------

# Units are ps and fF, as in the cell libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941.176
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

set lane_period 2509.804
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_fclk_$lane -period $lane_period [get_ports rx_fclk_$lane]
    set_clock_uncertainty -setup 40 [get_clocks rx_fclk_$lane]
    set_clock_uncertainty -hold   8 [get_clocks rx_fclk_$lane]
}

set ring_period 20000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold    8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every clock multiplexer passes the functional clock.
set_case_analysis 0 [get_ports test_mode]
# Scan multiplexers and the clock gates' test enables stay closed.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside shift.
set_case_analysis 0 [get_ports scan_clk]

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
# Lanes (rx_fclk_0 to rx_fclk_7, both edges, against the clock at the pin)
# ----------------------------------------------------------------------------

# Data is valid from 250 ps before to 250 ps after each edge of the lane's
# own forwarded clock.
set lane_valid 250.0
set lane_late  [expr {$lane_period / 2.0 - $lane_valid}]
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_inputs [get_ports [list "rx_data_${lane}\[*\]" rx_frame_$lane]]
    set_input_delay -clock rx_fclk_$lane -max $lane_late  $lane_inputs
    set_input_delay -clock rx_fclk_$lane -min $lane_valid $lane_inputs
    set_input_delay -clock rx_fclk_$lane -clock_fall -max $lane_late  -add_delay $lane_inputs
    set_input_delay -clock rx_fclk_$lane -clock_fall -min $lane_valid -add_delay $lane_inputs
}

# ----------------------------------------------------------------------------
# LLR stream and scan ports (core_clk, against the mean clock arrival)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set llr_outputs [get_ports {llr_data[*] llr_valid[*] llr_block_start}]
set_output_delay {*}$core_reference -max 420.0 $llr_outputs
set_output_delay {*}$core_reference -min 0.0   $llr_outputs

# Scan ports stay timed in this mode at half the period on each side.
set core_half [expr {0.50 * $core_period}]
set_input_delay  {*}$core_reference -max $core_half [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0.0        [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0        [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring (ring_clk, against the mean clock arrival)
# ----------------------------------------------------------------------------

set ring_reference [at_mean_arrival ring_clk]
set ring_outside   10000.0

set_input_delay  {*}$ring_reference -max $ring_outside [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring_reference -min 0.0           [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_reference -max $ring_outside [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_reference -min 0.0           [get_ports {ring_out_data[*] ring_out_valid}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The ring bridge FIFOs pass Gray pointers through synchronizers and read
# their words only behind them, and the ring reset release and acknowledge
# cross the same way. The delay is held below one core period so that a
# Gray step settles before the next capture, and hold is not timed across.
set_max_delay 850 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Both resets are asynchronous pins that assert their reset synchronizers at
# once and are released by them, so only their delay is bounded.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
