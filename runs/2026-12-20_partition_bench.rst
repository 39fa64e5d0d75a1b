.. ----------------------------------------------------------------------------
.. 2026-12-20_partition_bench.rst : partition testbench and its mutant draw
.. ----------------------------------------------------------------------------

=====================================
Partition testbench and mutant draw
=====================================

1 Runs
======

The partition testbench ``tb/fde_chan_tb.sv`` drives ``fde_chan`` alone. It
plays the top's side of every interface: coefficient returns two registers
after the address, ``coef_ready`` at the swap edge, ring packets and commits.
It chooses the phase of every block itself, with the loop open, and drives a
scrambled word in every cycle that the partition does not sample. The
expected values come from ``model/partition_cases.py`` (case
``tests/cases/partition``), which gives every inverse output, training bin
and pilot error for 64 phase slots. Every output is compared in every cycle,
valid or not, as the outputs between transfers are now stated. The bench
takes its sizes from the package's N, as the top's testbench now does.

The runs below were made on this worktree at N = 64 with 4 threads.

.. code-block:: text

    make bench bench-sim                 top testbench, 12 runs in each simulator
    make bench-chan bench-chan-sim       partition testbench, 4 runs in each simulator
    make bench-chan-misses               the two runs that fail on the present RTL
    signoff run signoff/fde_chan.toml -j 4 --only mutants,coverage --out build/so_final

Every run of both testbenches passes in both simulators. In the sign-off
command's build the four partition runs take 0.19 s together and the top's
twelve 20.5 s. The partition testbench also passed unchanged at N = 32 on a
scratch copy with N = 32, a 4-symbol unique word in ``pilot_phase`` and the
model at N = 32. That copy is not kept.

2 Findings in the RTL
=====================

2.1 Tag queues after a late re-acquisition
------------------------------------------

The run ``frame_edge`` stops the lane clock for 12 cycles in block 15, so
that the re-acquisition starts soon after the missed slot. The transforms
then drop the starved block in flight, as the specification's block timing
allows, but the framer's tag queues keep its entries::

    cycle 2183: fetch: bin 63 of block 14: ren 0 first 0
    %Error: framer.sv:173: Assertion failed in fde_chan_tb.dut.u_framer.inverse_order
    cycle 2259: block 0 of a new acquisition
    cycle 2262: train: position 0: valid 0 first 0

The inverse queue is read for a block whose last bin never reached it, and
the forward queue keeps the tag of a block dropped before its first output.
Every later block then carries the tag of the one before it until the next
pipeline reset. The new block 0 gives no training bins, and its frame marker
and unique word come a block late. A lane stop or an overflow that ends in
the last one or two blocks of a frame is enough. The RTL was left unchanged
then, and the run left out of sign-off as a listed miss. The review at
N = 32 found the same fault (design review V2): an off-grid block start now
empties the framer's first tag queue, and ``frame_edge`` runs in sign-off
and passes.

2.2 Outputs in the first cycle of a core reset
----------------------------------------------

With ``rst_n`` low, ``coef_clear`` was set at the first edge, but the
datapath is cleared by the pipeline reset one edge later. In that cycle
``coef_ren``, ``llr_valid`` and the held data still showed the block in
flight while ``coef_clear`` was high (N = 64)::

    cycle 1554: valid output while coef_clear is high: ren 1 first 0 train 0 0 pilot 0 llr 1 0
    cycle 1554: llr: data f0b474 while coef_clear is high

Commit ad04705 registers ``coef_clear`` from the pipeline reset alone, so it
is the pipeline reset one cycle late during ``rst_n`` too. It rises at the
second edge of ``rst_n``, together with the cleared valids, and in the first
cycle every output still continues the cycle before. The specification's
table of ports in reset was changed to match.

The testbench follows the new rule. It keeps its block records and the
demapper settings in use until it sees ``coef_clear`` high, so the first
cycle of ``rst_n`` is judged against the blocks in flight. ``coef_clear``
must keep its level in that cycle while the lane is steady and must be 1
from the second cycle on. No cycle is exempt from the rule that every valid
is 0 while ``coef_clear`` is high, so ``+strict_reset`` and the listed miss
were removed. The run ``core_reset`` now has a second core reset whose first
cycle falls on a pilot error inside the training tap (N = 32)::

    cycle 1329: first cycle of rst_n, coef_clear 0, ren 1, train 0, pilot 0, llr 1
    cycle 5285: first cycle of rst_n, coef_clear 0, ren 1, train 1, pilot 1, llr 0

The run passes in both simulators. Three scratch copies of ``fde_chan.sv``,
which are not kept, were run through ``core_reset`` to see the checks fail.
The following table gives the errors, the same in both simulators.

==========================================  ======  ===================================================================
RTL of ``fde_chan.sv``                      Errors  First report
==========================================  ======  ===================================================================
before ad04705                              17      ``coef_clear 1 in the first cycle of rst_n, 0 in the cycle before``
``coef_clear`` rising at the third edge     8       ``coef_clear low from the second cycle of rst_n``
datapath cleared at the first edge          11      ``fetch: bin 10 of block 5: ren 0 first 0``
ad04705                                     0
==========================================  ======  ===================================================================

With the new testbench the sign-off command's coverage and mutants of the
partition give the same figures as the last whole sign-off at N = 32: lines
98.7% (777 of 787), branches 98.7% (379 of 384), and 26 of 30 mutants with
20 of 20 in the control logic caught. The survivors are 1, 3, 26 and 29.

2.3 Address between blocks
--------------------------

``coef_raddr`` follows the outputs note except at the start. After
``coef_clear`` falls in cycle F, the address shows transient values up to
cycle F + L - N + 1 and then runs in the grid of a block at F + L (L = 77),
where the note gives L - N transient cycles and the grid F + L - 1. The
testbench follows the RTL.

3 Weaknesses answered
=====================

3.1 Directed test M3
--------------------

A write side that tests fullness against P differs from one against R only
while P is ahead of R, in the last OVL reads of a block. A lane that is
steadily 2% or 5% fast reaches a full FIFO at the block start, where P and
R agree, so both variants drop the same word. M3 now has a second part in
which the lane runs at twice its rate during the replay reads only. The
broken variant (``retained_gray`` taken from P while the read side runs) was
run on a scratch copy of ``rtl/chan/capture_fifo_read.sv``. It passed the
old test and fails the new one with every seed, in both simulators, and with
the RTL assertions switched off as well::

    capture_fifo_hazard_tb seed 1: 0 passed, 1 failed (16 errors)
    ERROR 6638114328 cycle 7053: replay position 0 holds 0, previous window had 6168

The test also has a watchdog now, because a cruder variant hung it.

3.2 Reset check seen to fail
----------------------------

A scratch copy of the repository had the reset of the loop's frequency
register removed in ``rtl/top/phase_loop.sv``. ``make reset-check`` then
failed on all eight broadcast phases::

    UNKNOWN u_chan0.phase first at cycle 16, unknown in 12273 cycles
    ...
    UNKNOWN u_chan7.phase first at cycle 16, unknown in 12273 cycles
    RESET CHECK FAIL

The unchanged worktree passes the same target.

3.3 Second quadrant of the cosine and sine
------------------------------------------

The partition testbench steps the sampled phase through all four quadrants,
with both ends and the fold of each. In the run ``stream`` 27 of 89 blocks
were derotated in the second quadrant, and their training bins, LLR words
and pilot errors were compared exactly with the model.

4 Results
=========

The following table gives the figures before and after this work.

=========================================  =================  =================
Figure                                     Before             After
=========================================  =================  =================
Partition mutants, all                     24 of 30           26 of 30
Partition mutants, control                 19 of 20           20 of 20
Partition lines and branches               97.6%, 97.9%       98.5%, 98.4%
M3 against the fullness test on P          passes             fails, 4 seeds
Reset check on a bad input                 never run          fails
Blocks compared in the second quadrant     0                  27 (``stream``)
=========================================  =================  =================

The survivors are 1, 3, 15 and 28. Mutants 1, 15 and 28 change no output.
The inverted ``access_write`` of mutant 1 is inverted again before every
data byte. The capture FIFO never gives a valid sample at position 0 without
its first flag, which mutant 15 would need. Setting bit 10 of a value below
-8192 (mutant 28) cannot bring it above. Mutant 3 moves the inverse tag
write from bin 63 to bin 31, which shows only when a block is cut in flight,
and that is the fault of section 2.1.

5 Not checked
=============

At a release only the design's own bench counts, and it catches 24 of 30
(80%) of the partition's draw. The partition testbench has not been run on
a netlist. The top's testbench was not run at N = 32. The reset check keeps
its own frame constants for N = 64.
