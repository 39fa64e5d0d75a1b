.. ----------------------------------------------------------------------------
.. 2026-12-20_bench_n32.rst : testbenches at N = 32 and runs for three faults
.. ----------------------------------------------------------------------------

==========================================
Testbenches at N = 32 and three new misses
==========================================

1 Runs
======

Both testbenches were run on commit ``17a8f0e`` with local changes, in
Verilator and in the simulator, with 4 threads. The sign-off command's
function checks were run on both levels.

.. code-block:: text

    make bench bench-sim                 top testbench, 12 runs in each simulator
    make bench-chan bench-chan-sim       partition testbench, 4 runs in each simulator
    make bench-misses bench-chan-misses  the listed misses of both testbenches
    signoff run signoff/fde_chan.toml -j 4 --only lock,design,bench
    signoff run signoff/fde_top.toml -j 4 --only lock,design,bench

2 Causes and fixes
==================

2.1 Blocks per frame
--------------------

Both testbenches and the partition case took 16 blocks per frame, while the
specification now makes a frame 1024/N blocks, 32 at N = 32, so that it keeps
768 symbols and 1,024 cycles. Every top run stopped at the first case read::

    %Error: tests/cases/static/lanes.hex:3073: $readmem file address beyond bounds of array

The testbenches now derive the blocks per frame as 1024/N from the package's
N. The partition case already had 32 blocks and is unchanged when generated
again. The coefficient run's landing times follow from N and were seen to
land as intended at N = 32: the short lane reset 17 cycles into the block
that made the swap, and the later one 16 cycles into the 32 shadow writes.

2.2 Lane phases of the skew runs
--------------------------------

The skew runs set the phases of lanes 0 and 7 after both lanes had started
at time zero, so the phases never took effect. Lane 0 ran at 0 ns and lane 7
at 1.05 ns, and the runs named 256 and 257 symbols ran at about 256.8 and
257.8 symbols in time. A lane that runs from time zero now reads its phase
0.1 ns later, which leaves every other run's timing as it was.

2.3 Skew at the pins
--------------------

A pin skew of S symbols reaches the deskew as 4S/3 cycles plus the difference
of the two lanes' latencies from the pins to ``llr_first``. For the frame
sample, which always sits at window position 8 of block 0, that latency
depends only on the lane's phase against the core clock and on the edge that
carries the sample. The partition alone was simulated over 60 phases of the
leading lane for each pair of edges, with the lagging lane exactly S sample
periods later in time. The cycles between the two ``llr_first`` pulses are
listed in the following table.

=====  ================  =================  ================  =================
S      rising, rising    rising, falling    falling, rising   falling, falling
=====  ================  =================  ================  =================
255    340               338, 339           341, 342          340
256    341, 342          340                342, 343          341, 342
257    342, 343          341, 342           344               342, 343
258    344               342, 343           345, 346          344
259    345, 346          344                346, 347          345, 346
260    346, 347          345, 346           348               346, 347
261    348               346, 347           349, 350          348
262    349, 350          348                350, 351          349, 350
=====  ================  =================  ================  =================

The first edge named is that of the leading lane. At 256 symbols the two
lanes reach the deskew 343 cycles apart for two thirds of the phases when
the leading frame sample is on a falling edge and the lagging one on a
rising edge, one cycle more than the range of section 5.5.3 of the
specification. The new run ``skew_range`` uses that pair, with lane 0 at
0.2 ns, which gives 343. The run ``skew_256`` keeps both frame samples on
rising edges and measures 342, and ``skew_257`` uses the worst pair and
measures 344.

3 Runs for the faults
=====================

The following runs fail on the present RTL and are listed as misses.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus and result on the present RTL
   * - ``dead_lane``
     - Lane 0 runs its clock without frame markers from the reset, then
       channel 3 is reset, then lane 0's markers come, then lane 0's clock
       stops after acquisition while channel 5 is reset. The estimator stops
       on channel 0, and channel 1 never becomes ready
       (``READY 11111100 after 17348 ns, expected 11111110 set``).
   * - ``skew_range``
     - 256 symbols with the worst pair, then lane 7 leaves and comes back
       ``over_skew`` symbols behind (257 unless given). The output stays off
       at 256 (``no block start for 5855 ns``, overflow status set).
   * - ``frame_edge`` (partition)
     - Two lane stops near the end of a frame. After a pause of 12 cycles
       block 31 is dropped inside the forward transform, and after one of 8
       block 30 is cut short in both transforms. The new block 0 gives no
       training bins, its frame marker and unique word come a block late, and
       the framer's queue assertion fires.

The partition testbench now models the discard that a block start off the
grid causes: ``coef_ren`` stops 43 cycles before the new block's
``coef_first`` and ``llr_valid`` 13 cycles after it. A block cut short may
leave its first outputs, but never a frame marker. Before this, a cut block
was reported as a fault of the fetch.

Each run was also made on a scratch copy of the RTL with a stand-in for the
fix, which is not kept: a framer that empties its first queue at a block start
off the grid and writes its second queue at a block's first bin, an estimator
that moves on after 1,056 idle cycles, and a deskew window of 346 cycles.
``frame_edge``, ``dead_lane`` and ``skew_range +over_skew=260`` then passed
in both simulators, and every other run but ``skew_257`` passed in
Verilator. The 344 cycles of ``skew_257`` lie within that window, and
``skew_range`` failed there with 257, as it must.

4 Results
=========

The following table gives the figures before and after this work.

=========================================  =================  =================
Figure                                     Before             After
=========================================  =================  =================
Top runs passing, both simulators          0 of 12            12 of 12
Partition runs passing, both simulators    0 of 4             4 of 4
Listed misses failing, both simulators     2                  4
Top runs in sign-off's build               not run            18.1 s
=========================================  =================  =================

Both sign-off runs gave PARTIAL with design and bench passed and the
throughput figure of 6,000. In the same build ``dead_lane`` took 4.2 s and
``skew_range`` 1.8 s on the scratch copy, so that the runs of section 3 in
place of ``skew_256`` and ``skew_257`` would bring the top to about 22 s.

5 Not checked
=============

The fixes themselves have not been run, only the stand-ins above. The skew
at which the overflow must start depends on the window that the fix
chooses. No mutant draw and no gate-level run was made on these testbenches.
The table of section 2.3 comes from simulation without metastability, so a
synchronizer that resolves late can add a cycle on either lane.
