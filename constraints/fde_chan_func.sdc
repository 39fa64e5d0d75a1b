# ----------------------------------------------------------------------------
# fde_chan_func.sdc : functional-mode constraints of the channel partition
# ----------------------------------------------------------------------------

# Units are ps and fF, as in the cell libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The top feeds scan_clk from its own core clock multiplexer, which passes
# core_clk in this mode, so the pin carries the core clock as a second
# source. test_mode holds every multiplexer here on core_clk, so that source
# reaches no register. Until the tree stands the pin is held at 0 instead:
# the tree builder would take it as the root of the lane tree, whose
# multiplexer it also reaches, and leave rx_fclk one sink.
set core_period 941.176
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_clock -name core_clk -period $core_period [get_ports {core_clk scan_clk}]
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_case_analysis 0 [get_ports scan_clk]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

set lane_period 2509.804
create_clock -name rx_fclk -period $lane_period [get_ports rx_fclk]
set_clock_uncertainty -setup 40 [get_clocks rx_fclk]
set_clock_uncertainty -hold   8 [get_clocks rx_fclk]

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

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
# Lane interface (rx_fclk, both edges, against the clock at the pin)
# ----------------------------------------------------------------------------

# The top's window at its pins (250 ps either side of each edge) less 20 ps
# of data-to-clock mismatch on the top's own buffers and wires.
set lane_inputs [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_fclk -max 1024.9 $lane_inputs
set_input_delay -clock rx_fclk -min  230.0 $lane_inputs
set_input_delay -clock rx_fclk -clock_fall -max 1024.9 -add_delay $lane_inputs
set_input_delay -clock rx_fclk -clock_fall -min  230.0 -add_delay $lane_inputs

# ----------------------------------------------------------------------------
# Core interfaces (core_clk, against the mean clock arrival)
# ----------------------------------------------------------------------------

# Every core port is registered at its pin. The top takes 60% of the period
# outside each pin, and the partition keeps the rest less the uncertainty.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set core_outside   [expr {0.60 * $core_period}]

set core_inputs [get_ports {coef_rdata[*] coef_rvalid coef_ready phase[*]
                            ring_in_data[*] ring_in_valid ring_commit}]
set_input_delay {*}$core_reference -max $core_outside $core_inputs
set_input_delay {*}$core_reference -min 0.0           $core_inputs

# The reset is not registered at the pin and fans out to every register, so
# the top's last reset stage sits in the channel's column and takes 30%.
set reset_outside [expr {0.30 * $core_period}]
set_input_delay {*}$core_reference -max $reset_outside [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0            [get_ports rst_n]

set core_outputs [get_ports {coef_raddr[*] coef_ren coef_first coef_clear
                             train_data[*] train_valid train_first
                             pilot_err[*] pilot_valid llr_data[*] llr_valid llr_first
                             ring_out_data[*] ring_out_valid}]
set_output_delay {*}$core_reference -max $core_outside $core_outputs
set_output_delay {*}$core_reference -min 0.0           $core_outputs

# The scan ports carry no data here. scan_out feeds only the next chain
# segment's scan_in, which reaches scan inputs that scan_en holds off, so both
# keep only the wire across the plain channel outside. The chain's end needs
# hold buffers for shift, which a 60% share outside would not leave room for.
set scan_outside [expr {0.20 * $core_period}]
set_input_delay  {*}$core_reference -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0.0           [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0           [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Crossings between rx_fclk and core_clk
# ----------------------------------------------------------------------------

# The capture FIFO's write pointer, out-of-reset flag and clock monitor toggle
# reach the core domain through synchronizers, and its storage words are read
# only behind the synchronized pointer. Their delay is held below one core
# period so that a Gray step settles before the next capture, and hold is
# not timed across the crossing.
set_max_delay 850 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]

# The retained pointer and the lane reset request reach the lane domain
# through synchronizers, bounded and exempt from hold for the same reason.
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]
