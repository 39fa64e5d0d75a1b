# ----------------------------------------------------------------------------
# fde_chan.toml : sign-off configuration of the channel partition
# ----------------------------------------------------------------------------

include = "signoff/fde_chan.limits.toml"
design  = "designs/fde_chan.json"

[files]
synth = "build/fde_chan/synth.v"
def   = "build/fde_chan/6_final.def"
gds   = "build/fde_chan/6_final.gds"

# ----------------------------------------------------------------------------
# Footprint of release 1.0
# ----------------------------------------------------------------------------

# The release 1.2 candidate is a full-layer implementation that keeps the
# partition's footprint, which release 1.1 kept byte for byte from release
# 1.0, rebuilt here from its own commit.
[frozen]
start  = "build/base_1.0/source/build/fde_chan/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the clock gating of every register bank, the scan chains stitched along the clock trees and the hold repair at its causes change the netlist, its logic, the clock tree, the placement and every layer, so only the footprint is held; the release 1.1 configuration of the level proves the final netlist against release 1.1's synthesized netlist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, and the two chains and their lockup latches are stitched by location after global placement and again along the clock trees once these are built"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree or edge to another (core_clk, rx_fclk rising, rx_fclk falling)"

[[allow]]
what   = "constant_output"
names  = ["coef_raddr[5]"]
reason = "the coefficient address keeps the six bits of the 64-word SRAM, and at N = 32 its top bit is 0; the top ties that SRAM address bit itself"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The 60 spare groups (spare_<group>_<cell>, floorplan section of the
# specification) hold every input low through their own tie-low cell and
# leave every output open. Each output is a constant that reaches no port,
# register or other net: INVx2, INVx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and
# the spare TIEHIx1 at 1, BUFx2, BUFx4 and AO22x1 at 0, and the flop's QN at
# its power-up value, since its clock and data are tied low. No check
# reports them, so nothing is listed for them here: structure, equiv, rtl,
# lvs, gatesim, constrained and electrical pass on the layout that holds
# them. The spare flops stand outside the scan chains.

# ----------------------------------------------------------------------------
# Area and power
# ----------------------------------------------------------------------------

# The release 1.2 candidate's targets that a figure of this run gives, beside
# the project's own target check
[[goal]]
figure = "placed_cells"
max    = 35400

[[goal]]
figure = "power_mw"
max    = 23.89

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fde_chan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_chan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Lane data against its forwarded clock at the pin, both edges
[[timing.port]]
name       = ["rx_data*", "rx_frame"]
modes      = ["func"]
input_ns   = [0.230, 1.0249]
both_edges = true
against    = "pin"

# Reset, with 30% of the period outside
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.2823]

# Core ports, registered at the pin, with 60% of the period outside
[[timing.port]]
name      = ["coef_*", "train_*", "pilot_*", "phase*", "llr_*", "ring_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5647]
output_ns = [0.0, 0.5647]

# Scan ports in func, which carry no data: scan_out reaches only the next
# segment's scan_in, held off by scan_en, across the 5 um plain channel
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1882]
output_ns = [0.0, 0.1882]

# Functional inputs in shift, held by the tester for 1 ns after the edge
[[timing.port]]
name      = ["rx_data*", "rx_frame", "rst_n", "coef_r*", "coef_ready", "phase*", "ring_in_*", "ring_commit"]
modes     = ["shift"]
input_ns  = [1.0, 4.0]

# Every port in shift, with 40% of the scan period outside
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Crossings between rx_fclk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture_fifo.u_write.write_gray", "u_capture_fifo.u_read.retained_gray"]
reason = "capture FIFO pointers in Gray code, one bit changes per sample word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture_fifo.u_write.overflow_toggle", "u_capture_fifo.u_monitor.heartbeat"]
reason = "toggles of the lane domain (overflow event, lane clock running), sampled as levels in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture_fifo.read_live"]
reason = "level that releases the write side once the read side is live, held for many lane cycles"

[[crossing]]
scheme = "reset"
from   = ["u_capture_fifo.reset_request", "u_capture_fifo.u_lane_reset.u_stage2"]
modes  = ["func"]
reason = "lane reset asserted at once by the core side and released by its own synchronizer, whose output is acknowledged back through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_capture_fifo.u_write.storage"]
reason = "capture FIFO words, read only at addresses that the synchronized write pointer shows as written"

# ----------------------------------------------------------------------------
# Top testbench
# ----------------------------------------------------------------------------

# The top with its eight partitions, as the top's sign-off runs it. An extra
# bench counts for the mutant and coverage checks but not at a release, so
# the partition testbench of the design file must meet their bars alone.
[[extra_bench]]
top      = "fde_top_tb"
files    = [
  "rtl/top/coef_control.sv",
  "rtl/top/deskew_control.sv",
  "rtl/top/deskew_writer.sv",
  "rtl/top/fde_top.sv",
  "rtl/top/phase_loop.sv",
  "rtl/top/remapper.sv",
  "rtl/top/reset_control.sv",
  "rtl/top/ring_bridge.sv",
  "rtl/top/top_regs.sv",
  "rtl/top/training_estimator.sv",
  "tb/cells/AO22x2_ASAP7_75t_L.sv",
  "tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv",
  "tb/cells/ICGx1_ASAP7_75t_L.sv",
  "tb/cells/INVx2_ASAP7_75t_L.sv",
  "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv",
  "tb/lane_source.sv",
  "tb/ring_master.sv",
  "tb/llr_checker.sv",
  "tb/fde_top_tb.sv",
]
plusargs = [
  "+test=workload +verilator+error+limit+100",
  "+test=core_reset +verilator+error+limit+100",
  "+test=ring_reset +verilator+error+limit+100",
  "+test=lane_reset +then=ready_return +verilator+error+limit+100",
  "+test=late_lane_clock +verilator+error+limit+100",
  "+test=skew_range +over_skew=263 +verilator+error+limit+100",
  "+test=dead_lane +verilator+error+limit+100",
  "+test=commit +then=commit_late_lane +verilator+error+limit+100",
  "+test=offset +verilator+error+limit+100",
  "+test=leading_path +verilator+error+limit+100",
  "+test=lane_clock +verilator+error+limit+100",
  "+test=coefficient +verilator+error+limit+100",
]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The stream run carries frames at the full lane rate with every block
# equalized, apart from the few blocks that its readiness steps leave out.
[power]
workload = "+test=stream +verilator+error+limit+100"
