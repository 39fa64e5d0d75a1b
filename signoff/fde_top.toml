# ----------------------------------------------------------------------------
# fde_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/fde_top.limits.toml"
design  = "design.json"

[files]
synth = "build/fde_top/synth.v"
def   = "build/fde_top/6_final.def"
gds   = "build/fde_top/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fde_chan"
lef  = "build/fde_chan/fde_chan.lef"
gds  = "build/fde_chan/6_final.gds"
lib  = { slow = "build/fde_chan/fde_chan_SS.lib", typical = "build/fde_chan/fde_chan_TT.lib", fast = "build/fde_chan/fde_chan_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, and the eight chains and their lockup latches are stitched through the partitions by location after global placement and again along the clock trees once these are built"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain leaves a partition, whose flops shift on the partition's own scan clock tree, and where it passes to and from ring_clk"

# ----------------------------------------------------------------------------
# Resets and crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous pins, asserted at once and released by their own reset synchronizers. The ring-domain registers take the ring synchronizer's clocked copy, which asserts at the first ring_clk edge with a full cycle to resolve before its loads sample it and releases with the synchronizer. The remapper, which drives the LLR pins, takes the core synchronizer's clocked copy through a pipeline of plain stages of the same depth as the reset pipelines, so every LLR output register takes the assertion and the release at one edge"

[[crossing]]
scheme = "reset"
from   = ["u_ring_bridge.core_request", "u_ring_bridge.u_ring_pin_reset.u_stage2", "u_ring_bridge.u_ring_side_reset.u_stage2"]
modes  = ["func"]
reason = "ring bridge reset order: the core side requests the ring-side reset and the ring pin reset raises that request. Each synchronizer's asynchronous output reaches only the core side's two-stage synchronizer, as the acknowledge. The ring_clk registers take the synchronizer's clocked copy, which asserts at a ring_clk edge with a full cycle to resolve and releases with the second stage, so every load takes the assertion and the release at the same edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.u_inbound.write_gray", "u_ring_bridge.u_inbound.read_gray", "u_ring_bridge.u_outbound.write_gray", "u_ring_bridge.u_outbound.read_gray"]
reason = "ring bridge FIFO pointers in Gray code, one bit changes per byte"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.core_live", "u_ring_bridge.ring_live"]
reason = "levels that open each side of the bridge once the other side is out of reset, held for many cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.u_inbound.gen_entry[*].word", "u_ring_bridge.u_outbound.gen_entry[*].word"]
reason = "ring bridge FIFO words, read only at addresses that the synchronized write pointer shows as written"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The 59 spare groups (spare_<group>_<cell>, floorplan section of the
# specification) hold every input low through their own tie-low cell and
# leave every output open. Each unused output is a constant that reaches no
# port, register or other net: INVx2, INVx4, NAND2x1, NOR2x1, AOI21x1,
# OAI21x1 and the spare TIEHIx1 at 1, BUFx2, BUFx4 and AO22x1 at 0, and the
# flop's QN at its power-up value, since its clock and data are tied low. No
# check reports them, so nothing is listed for them here: structure, equiv,
# rtl, lvs, gatesim, constrained and electrical pass on the layout that
# holds them. The spare flops stand outside the scan chains.

# ----------------------------------------------------------------------------
# Footprint of release 1.0
# ----------------------------------------------------------------------------

# The release 1.2 candidate is a full-layer implementation that keeps the
# top's footprint, which release 1.1 kept in these kinds, from release 1.0's
# final layout rebuilt from its own commit.
[frozen]
start  = "build/base_1.0/source/build/fde_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the clock gating of every register bank, the scan chains stitched along the clock trees and the hold repair at its causes change the netlist, its logic, the clock tree, the placement and every layer, so only the footprint is held; the release 1.1 configuration of the level proves the final netlist against release 1.1's synthesized netlist"

# ----------------------------------------------------------------------------
# Area and power
# ----------------------------------------------------------------------------

# The release 1.2 candidate's targets that the figures of this run give,
# beside the project's own target check. The top's own standard-cell power
# leaves out the partitions and the SRAMs.
[[goal]]
figure = "placed_cells"
max    = 32000

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 11.5

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fde_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports in functional mode, half the period outside
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4705]
output_ns = [0.0, 0.4705]

# Functional inputs in shift, held by the tester for 1 ns after the edge
[[timing.port]]
name      = ["ring_in_*", "rx_data_*", "rx_frame_*"]
modes     = ["shift"]
input_ns  = [1.0, 4.0]

# Every port in shift, with 40% of the scan period outside
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
