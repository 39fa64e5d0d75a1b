.. ----------------------------------------------------------------------------
.. 2026-12-21_shift_clock_balance.rst : shift-mode clock balance at the top
.. ----------------------------------------------------------------------------

=====================================
Shift-mode clock balance at the top
=====================================

1 Cause
=======

In shift mode every root multiplexer passes ``scan_clk``, so the ring side,
the partitions and the top's registers are one domain. On the layout of
commit ``79ca28a`` they were three trees with nothing to balance them. The
partitions' ``scan_clk`` pins and both of the top's roots hung on one net
from the ``scan_clk`` port, repaired as a data net in a zig-zag of small
buffers across the strip, which reached the core root 700 ps after the port
and the ring root at 543 ps. The core tree then put the top's registers at
1,085 ps, the ring tree its registers at 645 ps, and the partitions' clock
pins came anywhere between 119 ps and 671 ps. The last stretch of that net
was also the one with five pins over the slew limit::

    NET net5126 from rebuffer5126 BUFx2_ASAP7_75t_R (62.2,283.0)  loads:
       rebuffer403/A, u_ring_clock.u_mux/B1, u_chan1/scan_clk, load_slew12051/A

so ``load_slew12051`` is a repeater of the ``scan_clk`` feed, not of the LLR
column.

2 Fixes
=======

Each partition's ``scan_clk`` pin takes the top's muxed core clock (RTL, 8
connections in ``fde_top.sv``). The tree step takes these pins off before
the tree, since the partition's model gives them no insertion, and joins each
to the leaf of its own partition's ``core_clk`` pin afterwards. In func the
partition's multiplexer ignores the pin and its model has no arc from it.

The first ring fix delayed the ring root by a chain of RVT ``BUFx2`` sized
from a probe clock on the ``scan_clk`` port (run ``pd_ring_chain``). It
brought the shift hold from -398 ps to -41 ps, but could not close it. The
two roots shared only the port, so 5% derates on about 400 ps of clock on
each side cost some 40 ps on crossings whose data path is a flop straight
into a synchronizer, and the RVT chain took 25 ps a stage at SS and 11 ps at
FF against the LVT tree, so the two sides failed in opposite directions::

    fail removal/shift/SS: -0.076538 ns, u_ring_bridge.core_request$_SDFF_PP1_/QN to u_ring_bridge.u_ring_side_reset.u_stage1/RESETN
    fail hold/shift/SS: -0.040811 ns, u_ring_bridge.u_outbound.write_gray[0]$_SDFFE_PP0P_/QN to u_ring_bridge.u_outbound.u_write_sync.stage1[0]$_DFF_P_/D
    fail hold/shift/FF: -0.011223 ns, u_ring_bridge.u_inbound.storage[70]$_DFFE_PP_/QN to u_ring_bridge.u_inbound.read_data[22]$_SDFF_PP0_/D

The ring root's scan input now takes the core root's output as well (RTL, 1
connection). The tree step takes it off before the tree, finds the lowest
core-tree net shared by every core register of the ring bridge that arrives
before the target, and joins it there through a buffer of its own and as
many LVT delay buffers as bring the ring registers to the bridge's core
registers. On this layout that is ``clknet_6_0_0__1649_`` and one buffer, and
the clock paths above it are shared by both sides of every crossing. The
first try of this placed one delay buffer too many, because the loop knew no
stage delay before its first cell, and came out 26 ps late; the tap's own
cell delay now stands in for it. In func the ring tree is unchanged.

The structural clock trace of the scan stitching followed ``core_clk``
through the ring root's held input and refused the ring registers as
clocked twice, so it now continues only through outputs that the timer sees
the clock at. The partition's domains come out the same. The project's skew
check had the same fault through ``all_registers``, which counted the ring
registers and the partitions' lane registers as ``core_clk`` sinks (skew
797 ps), and now keeps only pins that the clock reaches.

Two slews turned up on the new layouts: ``test_mode`` at ``u_chan0`` (342 ps
against 250 ps) and ``scan_en`` at LLR output registers in the foot (338 ps
against 320 ps). ``test_mode`` is held in both modes, so no repair saw it.
The top's placement and ECO now free ``test_mode`` and ``scan_clk`` for the
electrical repair, and the ECO keeps 10% slew margin at the top, because
sign-off read the ``scan_en`` pins 6% over the limit that the ECO's own
repair had met.

LLR output registers placed in the repeater band took a clock down the
column up to 70 ps after those in the foot, and the port skew of
``core_clk`` failed (84.2 ps against 47.1 ps). A soft placement blockage
over the band keeps the placer's cells out and leaves it to the repairs'
buffers. The output registers now sit 114 in the foot and 87 in the strip.

The first run on the new netlist (``pd_route_stuck``) stopped in detailed
route with 15 violations in a crowded spot under ``u_deskew_ram5``, whose
shorts stopped the extraction. The route stage now calls the router a
second time when violations remain. Later runs routed clean on the first
call, so the second call is untried.

3 Results
=========

The following table gives the sign-off items before (run ``final_top``),
after the first ring fix (``so_pd_1``) and on the last layout (``so_pd_2``).

==========================  =================  =================  =================
Item                        final_top          so_pd_1            so_pd_2
==========================  =================  =================  =================
hold/shift/SS               -397.6 ps, 33      -40.8 ps, 30       +28.3 ps
hold/shift/FF               -220.1 ps, 40      -11.2 ps, 30       +9.5 ps
removal/shift/SS            +397.4 ps          -76.5 ps           +14.3 ps
removal/shift/FF            not recorded       -21.1 ps           +1.7 ps
output_hold/shift/SS        -281.2 ps, 9       +112.8 ps          +95.1 ps
setup/func/SS               +43.0 ps           +51.4 ps           +39.5 ps
hold/func/FF                +4.6 ps            +10.2 ps           +9.5 ps
slew, pins over             5 (389 ps)         11 (343 ps)        0 (273 ps)
port_skew/func/SS core_clk  33.6 ps            84.2 ps            25.0 ps
port_skew/shift/SS          409.6 ps           83.4 ps            25.2 ps
==========================  =================  =================  =================

The project's checks on the last layout (``make flat-timing clock-skew
lane-table slvt-share STAGE=6_final``) gave the figures in the following
table.

======================================  ===================  ===================
Check                                   SS                   FF
======================================  ===================  ===================
Flat hold, shift                        +18.1 ps             +3.0 ps
Flat hold, func                         +29.0 ps             +10.4 ps
core_clk skew across the hierarchy      42.6 ps              38.5 ps
core_clk insertion                      492.7 ps             308.8 ps
Lane insertion, worst lane              118.6 ps             n/a
Lane spread, worst lane                 20.2 ps              n/a
SLVT share, top                         7.39%                n/a
======================================  ===================  ===================

At the flow's last stage the top has WNS +41.9 ps, hold +10.4 ps, no global
route overflow, no router violation and no pin over the electrical limits.
In shift mode its ring registers arrive at 396.9 ps and the bridge's core
registers at 400.3 ps, and each partition's two clock pins within 0.4 ps.

4 Not checked
=============

The removal check of ``core_request`` into the ring-side reset synchronizer
passes at FF by 1.7 ps only. On the new RTL and layout the scan shift
simulation of the top passed every chain (``make scan-shift-fde_top
SCAN_STAGE=6_final``), the floorplan check passed at both levels, and the
early sign-off of the top's netlist passed its constraint checks. The
sustained workload ran in the power check. The gate-level runs,
equivalence, crossings, DRC and the rest of a whole sign-off were not run,
nor was the partition's own sign-off, whose layout is unchanged. A rebuild
of the top from its floorplan with the final scripts gave the same DEF and
netlist byte for byte. The LLR column's repeaters were left as they are:
the worst slew on the top, 273 ps against 320 ps, is on a column net 132 um
long from the band to the foot, and the column gets shorter with the
partition.
