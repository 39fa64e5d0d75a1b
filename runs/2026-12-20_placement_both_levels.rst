.. ----------------------------------------------------------------------------
.. 2026-12-20_placement_both_levels.rst : both levels placed on real netlists
.. ----------------------------------------------------------------------------

==========================================
Placement of both levels on real netlists
==========================================

1 Runs
======

Both levels were synthesized, floorplanned and placed from the checkout with
``make place floorplan-check images`` (commit ``4ca6713`` with local changes).
Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with
5% OCV, scan flops and clock gates in, ideal clocks and wires estimated from
the placement. The top is timed with the partition's placed SS view, and the
SRAMs with their typical-only models, so the top's figures are estimates.
Repeated runs on the same netlists gave identical figures.

Each level is also timed on the global routes that end the stage, which know
each net's layer. These figures are given beside the placement figures.

2 Results
=========

The following table gives the placed figures of both levels. Utilization is
taken as the specification defines it, as the netlist's cell area (with the
SRAMs at the top) over the core less the partitions and plain channels. The
placed figure adds taps and repair buffers.

=============================  ==============  ==============
Figure                         fde_chan        fde_top
=============================  ==============  ==============
Core area (top: free area)     10,665 um2      17,961 um2
Utilization, netlist           58.0%           47.8%
Utilization, placed            59.3%           50.1%
Standard-cell area, placed     6,328 um2       4,887 um2
WNS on core_clk, placement     18.7 ps         30.0 ps
WNS on core_clk, global route  23.1 ps         -43.5 ps
TNS on core_clk, placement     0               0
TNS on core_clk, global route  0               -43.5 ps
Worst hold, ideal clocks       -11.4 ps        17.1 ps
Global route overflow          0               0
Routing usage                  15.4%           8.1%
Densest 1% of placement bins   1.34 of target  1.31 of target
Pins over the slew limit       0               203
=============================  ==============  ==============

Both levels meet the target of -47 ps on ``core_clk`` at placement. Taps
take 76 um2 and 81 um2. The top's SRAMs add 4,120 um2 to its cell area.

3 Worst paths
=============

The following table gives the worst paths with their slack in ps at
placement and on global routes, and whether logic or wire sets them.

=====  ==============================================  =====================================================  =========  =========  ===========
Level  Start                                           End                                                    Placed     Routed     Cause
=====  ==============================================  =====================================================  =========  =========  ===========
chan   ``u_fft_inv.g_stage[5]...u_twiddle.w_sum[9]``   ``u_fft_inv.g_stage[5]...u_multiplier.imag_high[24]``  18.7       25.6       logic
chan   ``u_fft_inv.g_stage[3]...u_twiddle.w_diff[9]``  ``u_fft_inv.g_stage[3]...u_multiplier.real_high[25]``  22.0       23.1       logic
top    ``u_deskew_control.symbol[39]``                 ``u_remapper.cross_data[39]``                          30.0       over 48.5  wire
top    ``u_training_estimator.reciprocal_12[12]``      ``u_training_estimator.product_im_high_13[16]``        over 54.9  -43.5      logic, wire
top    ``u_training_estimator.h_re[12][0]``            ``u_training_estimator.product_re_middle_13[23]``      33.0       22.3       logic
=====  ==============================================  =====================================================  =========  =========  ===========

The partition's worst paths are the twiddle multipliers of the inverse
transform, 29 cells deep on short wires. The training
estimator's products at the top are of the same kind. Both are set by the RTL
and leave 20 ps to 30 ps for the clock tree. The top's worst path at
placement runs from the deskew control to the remapper, with 303 ps on one
buffer that drives the long wire to the east end. The training estimator's
path on global routes has 224 ps on one full adder's sum output, which
drives 11.5 fF after a detour, and is left to the repair on global routes.

4 Open items
============

The clock trees, hold repair, routing and DRC were not run, so hold, overflow
after detailed routing and DRC count are not known. The hold misses in the
partition (-11.4 ps, from ``scan_in[1]`` to ``u_demapper.out_llr[15]``) are on
scan inputs against ideal clocks. The slew misses at the top lie on nets
through the LLR column, which has no room for buffers (see the record of the
LLR foot trial).

5 CI stage
==========

``make ci-place`` ran from a clean build in 368 s on 8 threads. It holds
synthesis of both levels, the partition's floorplan and global placement with
the flow's checks, the floorplan check, the equivalence proof of the placed
netlist (about 40 s), the partition's views from global placement, and both
early sign-off runs (about 170 s for the partition and 90 s for the top).
