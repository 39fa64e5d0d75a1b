.. ----------------------------------------------------------------------------
.. 2026-12-21_capture_fifo_residency.rst : capture FIFO residency over every phase
.. ----------------------------------------------------------------------------

=============================================
Capture FIFO residency over every lane phase
=============================================

1 Cause
=======

Release 1.0 listed the partition miss ``residency``. The ``+residency`` run
of the partition testbench measured a block's last new sample leaving the
capture FIFO 14.60 ns after its capture edge, and the phase runs gave
14.59 ns, against the 14.9 ns to 24.3 ns of the Hambo-FDE specification,
section 4.3.4. That range came from a simulation in 13 ps phase steps and
was a measurement, not a need.

The phase runs of ``make bench-chan-phases`` cover 0 to 313 ps, which holds
every place of the lane's edges against the core clock. Every step of
313.7 ps also moves the frame sample to a neighbouring edge, so that span
gives the frame sample a third of its places against the core clock, and
all 942 runs put it on falling edges. Their summary shows a frame-sample
spread of 0.31 ns, where the specification derived 2.32 cycles.

.. code-block:: text

    bench-chan-phases: 942 runs, 0 failed
    FIFO residency from 14.589 ns (last new sample) to 22.118 ns (frame sample)

A quick run of the stream at phases 0 to 940 ps showed the residency
repeating after one core period, not after 313.7 ps, with a step of one
core period near 470 ps. The range therefore had to be measured over one
core period of phase and on both kinds of edge.

2 Needs
=======

2.1 Clocks
----------

The figures below use the clocks in the following table. A lane sample
comes on each edge of ``rx_fclk``.

================================  ============  ============
Quantity                          Time          Core cycles
================================  ============  ============
``core_clk`` period, C            0.9412 ns     1
``rx_fclk`` period                2.5098 ns     8/3
Sample period, T                  1.2549 ns     4/3
256 symbols (128 lane periods)    321.26 ns     341.33
================================  ============  ============

2.2 Deskew window
-----------------

Two lanes S symbols apart at the pins present ``llr_first`` at the deskew
D = 4S/3 + (F_lag - F_lead)/C cycles apart, where F is each lane's
frame-sample residency and the 105 cycles from the read to ``llr_first``
cancel (specification, section 5.5.5). The control aligns D of at most 342
+ B = 346 cycles. At S = 256 the need is therefore F_lag - F_lead at most
346 - 341.33 = 4.67 cycles, that is 4.39 ns or 1.75 lane periods, over every
pair of lane phases. The measured spread (section 4) is 2.33 cycles
(2.19 ns), so D reaches at most 343.67, which is 343 in whole cycles. The
remaining 2.34 cycles are left for edge jitter, which no run here contains.

2.3 Short stop of the top testbench
-----------------------------------

``late_lane_clock`` stops every lane clock inside block 10 for 19 samples
and checks that the restarted lane is seen before the block's last read.
The last read comes at least the shortest residency L after the nominal
capture edge of the block's last new sample. The restart is seen
(stop + 1)T + 2C after the lane's last falling edge, and that edge lies 16
or 17 sample periods before the block's last new sample. In the worse case
the restart is seen 4T + 2C = 6.90 ns (7.33 cycles, 2.75 lane periods) after
that nominal edge. The check is sound only if L is at most the shortest
residency at every phase, and it tests its situation only if the shortest
residency exceeds 6.90 ns. The bench took L = 14.5 ns, which lies above the
14.432 ns measured in section 4, so it now takes the specification's low
end of 14.43 ns. That the stop is long enough for the read to miss its
sample is shown by the run's outcome, not by a bound. The first missing
sample is captured two edges before the last falling edge and sits at new
position 4 or 5, so with the longest residency its read comes at most
20.1 ns after that edge, 6.9 ns before the restart is seen.

3 Change
========

The RTL is unchanged.

* The partition testbench takes ``+frame_edge=rising`` or ``falling`` and
  moves the traffic start by one sample where needed. Every run prints the
  residency to the picosecond and the frame sample's capture place after a
  rising edge of ``core_clk``.
* With ``+residency`` a run is held to 14.43 ns to 23.85 ns, and the range
  itself must leave the frame sample at most 4.67 cycles of spread and must
  not start below the top's short-stop bound. The sign-off list of the
  partition now carries two stream runs, ``residency_long`` (rising edges,
  790 ps) and ``residency_short`` (falling edges, 465 ps), each 5.5 ps
  inside the step next to its extreme, in place of the stream run at the
  default phase, because the sign-off command's design check allows 12
  runs and fails 13 (``bench/runs: 13 runs (at most 12)``, seen in the first
  release 1.1 run). The stream at the default phase stays the power
  workload.
* ``make bench-chan-residency`` runs ``+test=stream +residency`` at every
  integer phase from 0 to 940 ps on both edges, 1,882 runs, and prints the
  extremes with their phases.
* The top testbench takes ``+lag_phase_ns`` for lane 7 in the skew runs,
  prints the frame-sample place of each skew lane, and uses 14.43 ns in the
  short stop. ``make bench-deskew-phases`` runs ``skew_256 +pin_worst`` with
  lane 0 at the place of the shortest frame-sample residency and with lane
  7 at the place of the longest, and checks the printed places.
* Sections 4.3.4 and 5.5.5 of the specification state the range, the run
  and both needs. ``residency`` leaves ``signoff/pending`` and the
  partition's misses, and the release notes gain a Release 1.1 section.

The lane table's "14.9" (lane 4's arrival spread at SS, in ps) is not a
residency. That file is generated by ``scripts/lane_table/lane_table.tcl``
and was left alone.

4 Runs
======

The runs below were made on this worktree at N = 32 with 3 threads.

.. code-block:: text

    make bench-chan-residency           run s11_residency_phases, 1,882 of 1,882 pass
    make bench-chan-phases              942 of 942 pass
    make bench-chan bench-chan-sim      13 runs in each simulator
    make bench-deskew-phases            2 of 2 pass
    make bench                          11 of 12 pass, core_reset fails (section 6)
    make bench-phases                   4 of 6 pass, core_reset fails at both shifts
    make bench-sim-late_lane_clock bench-sim-skew_range   both pass
    make synth-fde_chan
    signoff run signoff/fde_chan.toml --only bench,mutants -j 3 --out build/signoff/chan_bench

Run ``s11_residency_phases`` printed the following.

.. code-block:: text

    bench-chan-residency: 1882 runs, 0 failed
    last new sample: shortest 14.432 ns (falling 470 ps)
    frame sample: shortest 21.648 ns (falling 470 ps), longest 23.842 ns (rising 785 ps)
    residency figures read from 1882 runs

The residency falls by 1 ps for every picosecond of phase and rises by one
core period where the read moves to the next cycle. Runs in 0.2 ps steps in
a scratch testbench outside the repository put the steps at 470.5 ps on
falling edges and 784.4 ps on rising edges, with 14.4316 ns just before the
first and 23.8430 ns just after the second. The places of the extremes are
given in the following table.

===============================  ==========  =======  ======  ================
Figure                           Residency   Edge     Phase   After core_clk
===============================  ==========  =======  ======  ================
Last new sample, shortest        14.432 ns   falling  470 ps  940.6 ps
Frame sample, shortest           21.648 ns   falling  470 ps  940.6 ps
Frame sample, longest            23.842 ns   rising   785 ps  628.1 ps
===============================  ==========  =======  ======  ================

The reset runs of ``make bench-chan-phases`` were also run at the phases
314 to 940 ps (1,881 runs) by a command line outside the makefile. All
pass, and ``coef_clear`` falls 9 to 13 cycles after the reset ends, where
the 942 runs give 9 to 12.

The deskew runs printed the following. The lane that is not placed follows
at exactly 256 sample periods.

.. code-block:: text

    skew 256, shortest frame-sample residency: BENCH PASS
    lane 0: phase 0.4700 ns, frame sample captured on falling edges of rx_fclk, 940.6 ps after a rising edge of core_clk
    lane 7: phase 1.7249 ns, frame sample captured on rising edges of rx_fclk, 313.1 ps after a rising edge of core_clk
    skew 256, longest frame-sample residency: BENCH PASS
    lane 0: phase 0.7850 ns, frame sample captured on falling edges of rx_fclk, 314.4 ps after a rising edge of core_clk
    lane 7: phase 2.0399 ns, frame sample captured on rising edges of rx_fclk, 628.1 ps after a rising edge of core_clk

A scratch copy of the top testbench outside the repository printed the
distance of the two partitions' ``llr_first`` pulses. Both cases, and the
default lead phase of 0.2 ns, give 343 cycles. A scratch copy of the RTL
whose window accepts 343 cycles passes both cases, and one that accepts 342
fails both, so the runs stand exactly at the largest distance that 256
symbols can give.

The partition's sign-off bench passed with the new list, on the RTL and on
the synthesized netlist. Its mutant check did not run (section 6).

.. code-block:: text

    PASS  bench        18 of 18 items passed, 51 s
    ERROR mutants      0 of 1 items passed, 60 s

Each new check was seen to fail once on a bad input. The inputs and the
first error of each are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Input
     - First error
   * - range, high end
     - scratch RTL with a third synchronizer stage on the write pointer,
       ``residency_long``
     - ``residency: frame sample 24.779 ns and last new sample 17.563 ns
       after capture, outside 14.43 to 23.85 ns``
   * - range, low end
     - scratch testbench with the low end at 14.44 ns, ``residency_short``
     - ``residency: frame sample 21.653 ns and last new sample 14.437 ns
       after capture, outside 14.44 to 23.85 ns``
   * - range against the deskew window
     - scratch testbench with the high end at 27.0 ns
     - ``residency: the range lets frame samples spread by 5.69 cycles,
       beyond the 4.67 that the deskew window leaves at 256 symbols``
   * - range against the short stop
     - scratch testbench with the short-stop bound at 14.5 ns
     - ``residency: the range starts at 14.43 ns, below the 14.50 ns that
       the top's short stop assumes``
   * - deskew case places
     - the longest case's place given as 628.2 ps in the makefile
     - ``longest: lane 7's frame sample is not on rising edges 628.2 ps
       after core_clk``
   * - deskew at 256 symbols
     - scratch RTL whose window accepts 342 cycles
     - ``no block start for 5855 ns`` in both cases

With the extra synchronizer stage, ``stream +residency`` at the default
phase passes (22.759 ns), and the sweep fails 934 of the 941 runs on rising
edges and none on falling ones.

5 Results
=========

The following table gives the figures before and after the change.

=============================================  ==================  ===================
Figure                                         Before              After
=============================================  ==================  ===================
Stated residency of a new sample               14.9 to 24.3 ns     14.43 to 23.85 ns
Shortest new sample measured                   14.59 ns            14.432 ns
Longest frame sample measured                  22.12 ns            23.842 ns
Frame-sample spread, measured                  0.31 ns             2.33 cycles
Frame-sample phases run                        314, falling only   941 on each edge
Short-stop bound of the top testbench          14.5 ns             14.43 ns
Earliest restart before the last read          8.1 cycles          8.0 cycles
Distance at 256 symbols, extreme places        not run             343 cycles
Partition runs in the sign-off list            11                  13
Listed partition misses                        1                   0
Entries of ``signoff/pending``                 2                   1
=============================================  ==================  ===================

6 Not checked
=============

No run contains edge jitter, and the range is measured at 1 ps steps and
rounded outward to 10 ps. Every run acquires with the least fill that the
read side allows. A re-acquisition after an overflow, which needs a lane off
the 3/8 ratio, can start block 0 with more samples and was not swept (the
``overflow`` run gives 14.54 ns to 21.82 ns). The residency is measured in
the partition testbench, and at the top only through the scratch copy that
read the ``llr_first`` pulses. Of the sign-off runs only
``residency_long`` catches a shift of one cycle toward longer residency,
because the other two lie at least 2.03 ns below the high end. A shift
toward shorter residency fails ``residency_short`` and also the stream at
the default phase, which lies 0.17 ns above the low end. The two deskew
cases place one lane at an extreme each, since with exactly 256 symbols the
other lane's place follows, and no other pair of places was run at the
top.

The top testbench's ``core_reset`` run fails at this commit and at
``3fe8c06`` before it: ``ring: packet 401311, expected 401300``. That
commit made address 0x13 the ``REVISION`` register, which reads 0x11, and
the bench still reads it as an unused address. It is not answered here.
For the same reason the partition's mutant check did not run, since it
runs the top's list on the RTL first.

The README still gives the release 1.0 range and the ``residency`` miss,
and was not edited here. The occupancy figures of the specification's
section 4.3.3, from the same 1,000-combination simulation, were not run
again. No layout or gate-level simulation with delays was run.
Synthesis ran for 7 s with its own default of 4 threads.
