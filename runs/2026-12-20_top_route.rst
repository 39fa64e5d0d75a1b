.. ----------------------------------------------------------------------------
.. 2026-12-20_top_route.rst : top clock tree, LLR column and routing
.. ----------------------------------------------------------------------------

=====================================
Top clock tree, LLR column and routes
=====================================

1 Runs
======

The top was placed again on the partition's final views and taken through
its clock tree, routing, ECO and fill to ``6_final`` and its GDS (``make
layout-top``, commit ``ad8c33e`` with local changes, which holds the
registered deskew-to-remapper crossing). Each stage after placement loads SS
and FF as two scenes. A whole run from the floorplan to the GDS took four to
six minutes on 8 threads, of which the detailed route took 1.5 minutes.

2 Clock tree
============

The first tree missed by far. The tree builder copied the ``core_clk``
multiplexer 18 times, spread the copies over the die and built a second tree
above them, which zig-zagged from the west pin to x = 338 um and back before
reaching any copy::

    clkbuf_1_0_0_core_clk   BUFx12f_ASAP7_75t_L  (215.2, 283.0)  arr 90.9
    clkbuf_2_0_0_core_clk   BUFx12f_ASAP7_75t_L  (338.6, 283.0)  arr 144.3
    clone_2_u_core_clock_u_mux  AO22x2_ASAP7_75t_SL  (242.1, 283.8)  arr 257.9

Copies of gates are now barred (``-no_gate_clones``). The same run showed two
more faults. The SRAM clock pins were hung on the leaves found below the
multiplexer's own net, which after the copies held only eight leaves at the
foot, so all 16 SRAMs shared one leaf across the die (hold -10,318.9 ps). The
leaves are now searched from the clock port through buffers, inverters and
the multiplexer, and each SRAM gets a buffer of its own on the nearest leaf,
because two SRAMs on one leaf left it at 355 ps of clock slew. The lane
clocks' tree buffers were placed outside the fenced south strip, up to 543 um
from their partition, and are now moved into the strip under their lane's
pin and made SLVT.

The following table gives the ``core_clk`` arrivals at SS on placement
estimates, latest edge with derates.

========================  =================  =================
Sinks                     Gate copies        No copies
========================  =================  =================
Partition clock pins      400 to 412 ps      281 to 293 ps
Top registers             609 to 706 ps      480 to 564 ps
SRAM clock pins           651 to 735 ps      523 to 585 ps
========================  =================  =================

3 LLR column
============

The column nets run 270 um from the SRAM strip to the foot with no room for
a buffer. On global routes 77 to 90 pins stayed over the 320 ps slew limit
after repair, whichever layers the column kept. Region shares on M3 and M5
left the long nets on M3 in the narrow gcell at the die's edge, which takes
no share. With M3 closed by an obstruction the nets moved to M5 and still
reached 430 ps to 450 ps, even from BUFx16f drivers::

    net3219 BUFx16f_ASAP7_75t_R (338,283)->(342,9) M7 18 M5 269
    u_remapper.llr_data[80]$_SDFF_PP0_/D  320.00  450.28 -130.28 (VIOLATED)

The column is crossed by 180 nets, more than M7 holds there, so no layer
choice closes it. The floorplan now keeps a band of 14 repeater rows halfway
up the column (y = 149.58 um to 153.36 um), with the rest of the column as
before. The placer also put some LLR output registers in the band. On global
routes the band left 9 pins over the limit, and none once extracted.

4 Partition edge
================

The first detailed route ended with 89 shorts on M1 and M2, all at
x = 340.415 um, the east edge of ``u_chan7``::

    Violations left: 87 Short on M1, 2 Short on M2.
      6 at ( 340.42 1.62 ) - ( 340.42 2.71 ): pins or wires hemmed in by obstructions or supply wires

The foot's and the band's rows started at the partition's edge, where the
top's rails met the partition's, which reach 23 nm past its outline. These
rows now start 0.216 um (four sites) east of the edge, and the route ends
with none.

5 Band height
=============

With the partition's port buffers in place, a band of 20 rows was tried, to
take the five column nets that the 14-row band had no room for. The placer
then put the LLR output registers in the foot, whose clock comes down the
column, and the checks failed on the clock::

    NOTE  top          7765 sinks, latency 409.4 to 584.6 ps, insertion 621.6 ps
    MISS  core_clk skew SS                         175.1 ps                               limit 100.0 ps
    MISS  setup WNS func SS                        -26.5 ps                               limit >= 0 ps

The band went back to 14 rows. On the new partition views this left no pin
over the slew limit after the ECO, and the skew at 64 ps.

6 Results
=========

The following table gives the runs on the way, with WNS and TNS of
``core_clk`` at SS on the stage named, and the skew from the project's clock
check where it was run.

=======================  ================  =======  ========  ========  ========  =====  =====  ========
Run                      Stage             WNS ps   TNS ps    Hold ps   Overflow  DRC    Slew   Skew ps
=======================  ================  =======  ========  ========  ========  =====  =====  ========
Gate copies              4_cts             n/a      n/a       -10,319   n/a       n/a    n/a    n/a
Derated 10%              5_1_global_route  12.9     0         7.0       169       n/a    79     n/a
Column shares            5_1_global_route  24.2     0         7.3       0         n/a    77     n/a
Repeater band            6_eco             48.0     0         8.3       0         89     0      n/a
Edge gap                 6_final           38.0     0         9.0       0         0      9      n/a
SRAM buffers             6_final           34.0     0         9.2       0         0      5      113.6
Band of 20 rows          6_final           2.0      0         8.4       0         0      1      175.1
Band of 14 rows          6_final           45.7     0         7.2       0         0      0      63.9
ECO hold margin 10 ps    6_final           45.7     0         10.2      0         0      0      64.2
=======================  ================  =======  ========  ========  ========  =====  =====  ========

The following table gives each stage of the last run. Hold is the worst over
both corners (at FF in every stage), and the slew column counts the pins over
the limit.

=================  =======  =======  ========  ========  =====  =====
Stage              WNS ps   TNS ps   Hold ps   Overflow  DRC    Slew
=================  =======  =======  ========  ========  =====  =====
3_place            32.2     0        30.6      0         n/a    15
4_cts              24.0     0        5.4       n/a       n/a    19
5_1_global_route   19.9     0        5.0       0         n/a    8
5_route            45.7     0        5.6       n/a       0      2
6_eco              45.7     0        10.2      n/a       0      0
6_final            45.7     0        10.2      n/a       0      0
=================  =======  =======  ========  ========  =====  =====

Placement is timed with ideal clocks. At ``6_final`` the top's standard
cells take 5,839 um2 without taps and fill (4,632 um2 as the netlist entered
placement) and the SRAMs 4,120 um2, which is 55.4% of the free core of
17,966 um2 with every buffer counted, and 48.7% by the specification's
definition. The ECO took the FF hold from 5.6 ps to its 10 ps margin with
3,677 cells resized, added or moved, and routed their 6,900 nets again clean.

The project's checks on both levels at ``6_final`` (``make checks
STAGE=6_final``, 2.5 minutes) gave the figures in the following table.

==========================================  ===================  ===================
Check                                       SS                   FF
==========================================  ===================  ===================
Flat timing, func, setup WNS and TNS        met, 0               met, 0
Flat timing, func, hold WNS                 23.0 ps              -5.7 ps (miss)
Flat timing, shift, hold WNS                -327.9 ps (miss)     -201.5 ps (miss)
core_clk skew across the hierarchy          64.2 ps              66.0 ps
core_clk insertion                          472.9 ps             316.0 ps
SRAM clock insertion                        495.2 ps             302.6 ps
Lane setup margin, worst lane               225.2 ps             222.6 ps
Lane hold margin, worst lane                151.6 ps             184.5 ps
Lane arrival spread, worst lane             14.2 ps              8.1 ps
Lane clock insertion, every lane            118.0 ps             74.6 ps
SLVT share, partition and top               8.36%, 8.30%         n/a
Static drop, sum of levels                  not measured         n/a
==========================================  ===================  ===================

The lane table is written to ``build/checks/lane_table.rst``.

The sign-off command's slack and electrical checks on the top's
``6_final`` (``signoff run --only slack,electrical``, 4 minutes) met setup
(54.8 ps) and hold in the functional mode at every corner, and failed on the
lines below::

    fail slew/func/SS: 25 pins over; worst rebuffer666/A 0.3888 ns (at most 0.32)
    fail hold/shift/SS: -0.17372 ns (at least 0), u_ring_bridge.u_inbound.storage[50]$_DFFE_PP_/QN to u_ring_bridge.u_inbound.read_data[2]$_SDFF_PP0_/D
    fail output_hold/shift/SS: -0.084353 ns (at least 0), u_ring_bridge.ring_out_valid$_SDFF_PP0_/QN to ring_out_valid

7 Run on the new reset pipeline
===============================

Both levels were run once more from synthesis on commit ``5724b6d`` with
local changes, which sets every stage of the core reset pipeline from the raw
reset and gives functional inputs a hold of 1 ns in shift mode. The
partition came out the same as before. The top's figures moved with its new
netlist, as the following table shows.

=================  =======  =======  ========  ========  =====  =====
Stage              WNS ps   TNS ps   Hold ps   Overflow  DRC    Slew
=================  =======  =======  ========  ========  =====  =====
3_place            15.8     0        30.3      0         n/a    20
4_cts              -201.0   -1,359   5.0       n/a       n/a    12
5_1_global_route   4.7      0        8.3       0         n/a    4
5_route            20.0     0        6.8       n/a       0      0
6_eco              18.9     0        10.1      n/a       0      0
6_final            18.9     0        10.1      n/a       0      0
=================  =======  =======  ========  ========  =====  =====

The ECO added 1,986 hold buffers and routed 4,172 nets again with no
violation. The top's standard cells take 5,884 um2, which with the SRAMs is
55.7% of the free core, and 48.7% by the specification's definition. The
checks on this run (``make checks STAGE=6_final``) gave the figures in the
following table.

==========================================  ===================  ===================
Check                                       SS                   FF
==========================================  ===================  ===================
Flat timing, func, setup WNS and TNS        met, 0               met, 0
Flat timing, func, hold WNS                 23.0 ps              10.1 ps
Flat timing, shift, hold WNS                -713.8 ps (miss)     -364.5 ps (miss)
core_clk skew across the hierarchy          86.3 ps              56.5 ps
core_clk insertion                          551.0 ps             339.7 ps
SRAM clock insertion                        557.1 ps             336.8 ps
Lane setup margin, worst lane               206.3 ps             216.2 ps
Lane hold margin, worst lane                168.9 ps             190.7 ps
Lane arrival spread, worst lane             19.7 ps              10.9 ps
Lane clock insertion, every lane            118.0 ps             74.6 ps
SLVT share, partition and top               8.36%, 6.38%         n/a
Static drop, worst partition (VSS)          2.43 mV              n/a
==========================================  ===================  ===================

The static drop, against a limit of 18.9 mV, is summed from the sign-off
runs that had been made on the earlier layouts of both levels, not on these.

8 Open items
============

The following misses stand after the last runs.

* The flow repairs hold in the functional mode alone. In shift mode
  ``scan_clk`` drives the ring, core and lane trees together, so the ring
  bridge's crossings, the ring outputs and the partitions' crossings are
  timed for hold across the trees' different insertions, and fail.
* The sign-off extraction puts 25 repeater inputs of the LLR column over the
  slew limit (389 ps at worst), where the flow's own extraction finds none.
  The band of 14 rows is about full.

* Hold in shift mode fails flat, by 714 ps at SS in the last run (328 ps
  before), from the partitions' outputs to the top's registers, and by
  98 ps inside the partitions from the capture FIFO's reset request to the
  lane reset synchronizer. The partitions' ``scan_clk``
  pins are fed from the port by repair buffers, while the top's registers
  take ``scan_clk`` through the top's multiplexer and its 450 ps tree, and
  inside each partition both trees run from ``scan_clk``. A ``scan_clk``
  distribution at the top with the latency of the partitions' ``core_clk``
  pins, and a hold repair in shift mode at both levels, are needed.
* In the run before the last, flat hold at FF missed by 5.7 ps at
  ``scan_out[7]`` in the functional mode, because flat timing takes the port
  budget from a register inside a partition. The last run meets it with
  10.1 ps, but the margin that the ECO keeps does not cover it by itself.
* The static drop of these layouts was not measured, since the sign-off
  runs that the drop check reads were made on earlier ones.
* The LLR output registers sit partly in the repeater band, not all in the
  foot as the specification's clock section assumes.
