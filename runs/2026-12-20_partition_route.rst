.. ----------------------------------------------------------------------------
.. 2026-12-20_partition_route.rst : partition from placement to its final views
.. ----------------------------------------------------------------------------

==============================================
Partition clock trees, routing and final views
==============================================

1 Runs
======

The partition was taken from its placed database through the clock trees,
global and detailed routing, the ECO stage and fill to ``6_final``, and its
GDS, LEF, timing views and parasitics were written (``make layout-chan``,
commits ``0b0f419`` and ``ad8c33e`` with local changes, 8 threads). Every
stage after placement loads the SS and FF libraries as two scenes, so hold is
repaired at both corners. Figures from the global route on are timed on the
router's estimate, and from the detailed route on with extracted parasitics.
The whole chain from synthesis to the views took under three minutes, of
which the detailed route took 8 s. The last run added port buffers after a
sign-off check, and its figures are the ones given below.

2 Failures and fixes
====================

The first global route, with every routing layer derated by 10%, ended with
145 tracks of overflow on M3 and M5, which carry the partition's
south-to-north data flow::

    M3              426564        103164           24.18%             0 /  2 / 72
    M5              294216         56349           19.15%             0 /  2 / 73
    Total          1481308        273008           18.43%             0 /  4 / 145

The router accepts such overflow where real tracks are free, so the stage had
passed. Usage is 16% with the full capacity, which is ample reserve, so the
derating was removed and the stage now stops on any overflow. The global
route then ended with none.

The fill stage stopped at once::

    [ERROR DPL-0050] No fillers found for RVTN.

Every threshold flavour needs fill cells of its own implant, so the fill list
now takes the filler cells of all three flavours.

The first sign-off run of slack and electrical checks on ``6_final`` found 24
inputs that met logic with no buffer::

    fail port_buffers: 24 ports meet logic with no buffer or pad between: coef_ready, coef_rvalid, phase[0], ...

Global placement now puts a buffer on every port but the clocks and the
ports under case analysis (78 inputs and 91 outputs, BUFx3 in SLVT), and the
check passes.

3 Clock trees
=============

One call builds both trees, with the clock wires estimated on M5, a skew
bound of 30 ps and no non-default rules. The ``rx_fclk`` tree's root
multiplexer and buffers are then swapped to SLVT. Its insertion at SS is
104 ps from the partition's pin to the latest of its 761 registers (125 ps
before the port buffers, when the tree builder made no copies of the lane
multiplexer), which leaves the top's port buffer and wire well within the
150 ps limit. The following table gives the trees at the final stage, with
derates, from the earliest to the latest register.

==========  ======  ===========================  =====================
Clock       Corner  Latency (ps)                 Spread at registers
==========  ======  ===========================  =====================
core_clk    SS      199.8 to 254.6               54.8 ps
core_clk    FF      122.2 to 159.3               37.1 ps
rx_fclk     SS      74.1 to 104.2                30.1 ps
rx_fclk     FF      47.4 to 64.2                 16.8 ps
==========  ======  ===========================  =====================

4 Results
=========

The following table gives the figures of each stage of the last run. WNS and
TNS are those of ``core_clk`` at SS, hold is the worst over both corners (at
FF in every stage), and area and utilization are those of the placed cells
with taps over the core of 10,665 um2. The netlist entered placement at 58.0%.

=================  =======  =====  ========  ========  =====  ==========  ===========
Stage              WNS ps   TNS    Hold ps   Overflow  DRC    Area um2    Utilization
=================  =======  =====  ========  ========  =====  ==========  ===========
3_place            23.0     0      -9.9      0         n/a    6,342       59%
4_cts              16.1     0      10.0      n/a       n/a    6,440       60%
5_1_global_route   12.5     0      10.0      0         n/a    6,468       61%
5_route            16.9     0      9.1       n/a       0      6,468       61%
6_eco              16.9     0      11.4      n/a       0      6,511       61%
6_final            16.9     0      11.4      n/a       0      6,511       61%
=================  =======  =====  ========  ========  =====  ==========  ===========

Hold at placement is against ideal clocks and is shown for comparison only.
The ECO stage found hold at FF 0.9 ps under its 10 ps margin after the
detailed route, resized or added 584 cells, took the wires off their 1,168
nets and routed them again with no violation. No pin is over a slew,
capacitance or fanout limit of the functional mode at any routed stage, and
the antenna check finds nothing, because the kit's LEF carries no antenna
rules. SLVT cells are 8.4% of the partition's cells.

5 Stage checks
==============

Both new stops were run once on a bad input, in a scratch copy of the flow
on the partition's databases. With every layer derated by 10% the global
route ended with 249 tracks of overflow, and the stage stopped::

    Error: global_route.tcl, 30 CHECK FAILED global route overflow: 1 faults

The ECO stage was run on the database that the ECO had already repaired,
with a hold margin of -0.5 ps, and found nothing to change. It kept the
routed files as they were and ended cleanly::

    eco: 0 cells new, resized or moved, 0 removed, 0 nets to route again
    eco: nothing to repair

With the margin of 10 ps the same run padded 866 endpoints that met hold
narrowly with 532 buffers and routed their 1,085 nets again, with no
violation. The hold repair always pads such endpoints, so the ECO changes
cells on every run with a margin above zero.

6 Open items
============

The second sign-off run of slack and electrical checks on ``6_final``
(``signoff run --only slack,electrical``) still fails in shift mode::

    fail slew/shift/SS: 10 pins over; worst u_equalizer.u_train_gate.u_icg/SE 0.375 ns (at most 0.32)
    fail removal/shift/SS: -0.050303 ns (at least 0), u_capture_fifo.reset_request$_SDFF_PP1_/QN to u_capture_fifo.u_lane_reset.u_stage1/RESETN
    fail hold/shift/SS: -0.027935 ns (at least 0), u_capture_fifo.read_live$_SDFF_PP0_/QN to u_capture_fifo.u_write.u_live_sync.stage1$_DFF_P_/D

In shift mode ``scan_clk`` drives both trees, and the paths between the core
and lane domains, which the functional mode exempts from hold, are timed
across the 150 ps between the two trees' insertions. The flow repairs hold in
the functional mode alone, so these need a repair in the shift mode as
well. The ``scan_en`` tree is built at placement and not kept to the slew
limit after it, so the ECO stage needs the same repair with ``scan_en``
free. The tree builder also copied the lane multiplexer in the last run,
which shortened the lane tree and widened that gap. Neither was fixed in
these runs, and the full sign-off was not run.
