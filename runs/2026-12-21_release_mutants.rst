.. ----------------------------------------------------------------------------
.. 2026-12-21_release_mutants.rst : partition mutants with the top testbench alone
.. ----------------------------------------------------------------------------

==============================================
Partition mutants with the top testbench alone
==============================================

1 Cause
=======

The partition's main bench is the top testbench, with the partition as
``dut.u_chan0``, and the partition testbench is an extra bench. An extra
bench counts for the mutant and coverage checks but not at a release, so a
release judges the partition's draw by the top testbench alone. The sign-off
command refuses a release run of one check::

    SIGNOFF ERROR: a release runs every check: drop --only

The count was therefore taken from a scratch copy of the partition's
configuration without the extra bench, kept outside the repository. With it
the top testbench caught 24 of 30 in the draw over all modules, against the
bar of 26, and 18 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 489 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Mutant 10 sets bit 1 of the pilot detector's CORDIC angle on every step with
y >= 0. It moves ``pilot_err`` by one unit in 149 of the static case's 248
blocks, and at the top's pins that shows only through the phase loop. Every
run with the loop on compared decisions only, because no reference followed
the closed loop exactly.

2 Change
========

The run ``core_reset`` now starts with lane 0 alone, 64-QAM, the static
case's noise factor of 20 and the loop at its reset setting (kp 5, ki 7).
Its first three output frames are compared word for word with the new case
``tests/cases/loop`` before the core reset, and the rest of the run is as
before. The case comes from ``model/loop_case.py``, which closes the model's
loop (the cycle model ``PhaseLoop``) around the partition model. A block
takes the phase at the pin 4 cycles before its bin 0 leaves the forward
transform, its pilot error reaches the port register 99 cycles after that
phase, and each frame's training is swapped in at its block 2. The
generator fails unless some word differs from its value at phase 0. It
prints the following.

.. code-block:: text

    loop: lane 0, 3 frames, phases [0, 1, 2, 4095], pilot errors -3 to 4, 27 words away from phase 0

The RTL matches all 2,304 words with these timings. A scratch copy of the
RTL with mutant 10 built in fails the run with 108 wrong words, the number
that the model gives for that fault, the first being
``llr: slot 0 closed-loop frame 0 position 146: 2300b5, expected 3300b5``.
``make cases`` runs the new generator.

The new start of ``core_reset`` moved its later lane soft resets against the
estimator, and the top's coverage lost the branch in which the estimator
abandons a block whose channel shows ``coef_clear``. The run
``coefficient`` therefore ends with a short lane soft reset that lands
within the training block that the estimator is taking, after which the
channel trains again on the same set. The coverage of both levels is then
unchanged.

Checks on the partition's ports were tried first (the pilot error of every
block, ``train_data`` held while ``train_valid`` is low, ``phase`` at 0 with
the loop off, and ``llr_valid`` against ``coef_ready``). They caught
mutant 10 and would have caught 97, but the design check refuses a bench
that reaches inside the design, so they were removed::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/inside: 72 places where the bench reaches inside the design

3 Runs
======

The runs below were made on this worktree at N = 32 with 4 threads.

.. code-block:: text

    make bench bench-sim                                        12 runs in each simulator
    signoff run signoff/fde_top.toml --only design,bench -j 4 --out <folder>
    signoff run <scratch copy without the extra bench> --only mutants -j 4 --out <folder>
    signoff run signoff/fde_top.toml --only mutants -j 4 --out <folder>
    signoff run signoff/fde_top.toml --only coverage -j 2 --out <folder>
    signoff run <scratch copy without the extra bench> --only coverage -j 2 --out <folder>

Every run passes in both simulators. The coverage and partition mutant
figures before come from the same commands on a copy of the commit before
this change, the top's mutants from the last whole sign-off run, and the run
times from the reference runs of the first mutant check. The following table
gives the figures.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Partition mutants, all, top testbench alone    24 of 30        25 of 30
Partition mutants, control, top testbench      18 of 20        18 of 20
Top mutants, all                               26 of 30        26 of 30
Top mutants, control                           16 of 20        16 of 20
Top coverage, lines                            97.81 %         97.81 %
Top coverage, branches                         97.88 %         97.88 %
Partition coverage, top testbench, lines       97.59 %         97.59 %
Partition coverage, top testbench, branches    97.92 %         97.92 %
The 12 top runs in sign-off's build            25.0 s          24.3 s
=============================================  ==============  ==============

The partition mutants after the change were counted before the step of
``coefficient`` was added, which adds a check and removes none. The run
times were taken with other jobs on the machine and vary by about 1 s.

4 Survivors
===========

At a release the partition's draw still misses the bar by one mutant. The
survivors of the top testbench alone are listed below with the reason why
the top's pins cannot show them.

* Mutant 19 drops ``coef_ready`` from ``llr_enable``. The top lowers
  ``coef_ready`` only with ``coef_clear`` or a core reset, after the pipeline
  reset has emptied the channel, and every block that follows samples 0
  until the swap, so the term never removes a symbol.
* Mutant 3 moves the equalizer's position count by two, which shows only
  when a block is cut after its 29th bin, which no run of the top
  testbench does.
* Mutants 1, 26 and 29 change no output, as section 4 of the run record
  "Saturation run of the partition testbench" explains.
* In control logic, mutant 97 changes ``train_data`` only while
  ``train_valid`` is low, which the estimator never reads. Mutant 93 lets
  bit 3 of the third entry of the inverse tag queue follow the equalizer's
  block number, which changes an output only when block 8 sits in that
  entry and a frame bit restarts the count at 0 right after it.

The bar can then be met at a release only by a bench that counts there and
sees the partition's ports. Making the partition testbench the main bench
of ``designs/fde_chan.json`` was tried in a scratch configuration (``--only
design,bench,coverage,mutants``). It does not serve: alone it catches 24 of
30 as well, missing mutants 12 (a coefficient product bit, which only the
top's leading-path run shows) and 24 (the lane multiplexer's select, which
only the top's late lane clock run shows), and its runs drive ``scan_clk``
at the scan period, which the bench check refuses against the core period
that the partition's functional mode signs off::

    fail clock/scan_clk: period_ns is 0.941176; the runs applied 10.0 ns
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The top testbench stays the partition's main bench, and the release bar
for the partition's draw stays one mutant short.

5 Not checked
=============

No gate-level run was made with this change alone. The partition's draw
and coverage with both benches could not be judged on this change alone,
because it was made beside the partition testbench's update for the new
``coef_clear`` rule (section 2.2 of the run record "Partition testbench
and mutant draw"), without which ``core_reset`` fails on the present RTL.
Both changes are judged together by the whole sign-off runs of both levels
listed in ``runs/runs.csv``.

6 Partition testbench as the main bench
=======================================

6.1 Cause
---------

Section 4 leaves the release one mutant short. The partition testbench as
the main bench had failed for two reasons. Its runs drove ``scan_clk`` at
the scan period, while the design file gives the pin the core period::

    fail clock/scan_clk: period_ns is 0.941176; the runs applied 10.0 ns

The design file is right. The top feeds each partition's ``scan_clk`` pin
from its muxed core clock (specification, section 8.3), so in ``func`` the
pin carries ``core_clk``, and the partition's functional constraints give
``core_clk`` that port as a second source. With the pin driven from the core
clock alone, the partition testbench still caught only 24 of 30 and 19 of 20
in the draw. Two of its survivors are caught by the top testbench::

    note: survivor 12 (all): rtl/chan/cmult.sv:53: u_equalizer.u_coefficient.ri_low[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 25)
    note: survivor 24 (all): rtl/common/clock_mux.sv:17: u_core_clock.test_mode stuck at 0 at pin A of u_lane_clock.u_select_inv

Mutant 12 adds 4 to one partial product of the coefficient multiplier
whenever its bit 2 is 0, so it moves a product only next to a rounding
point. The model shows that in no word of the case ``partition``, in one LLR
word per frame of lane 1 of the leading-path case, which the top's
``leading_path`` run has active, and in two LLR words and one pilot error
per frame of lane 6. Mutant 24 holds the lane multiplexer's functional
select on, so in test mode the lane clock still reaches the capture flops
and the FIFO write side. The top shows it only in the frame in test mode at
the end of its ``late_lane_clock`` run, and every partition run held
``test_mode`` at 0.

6.2 Change
----------

The partition testbench drives ``scan_clk`` from ``core_clk`` as the top
does, drives ``test_mode`` from a variable, and can stop its core clock low.
Two runs are added.

* ``leading_path`` runs lane 6 of the leading-path case at phase 0 with the
  loop open, as the top runs it. ``model/partition_cases.py`` writes the
  lane in the partition testbench's format to ``tests/cases/leading/lane6``,
  from the same samples as the top's case and with the coefficients of the
  model's estimator. The run commits 16-QAM with the case's noise factor of
  44 before traffic and compares every output exactly, as the other runs
  do. It also checks the decisions of every valid data symbol (1,862 in the
  run) against the case's sent bits, because the specification states that
  the case gives no wrong decision although it misses its 3 dB limit
  (section 3.3).
* ``late_lane_clock`` keeps the lane clock stopped through the core reset
  and for 128 cycles after it. ``coef_clear`` must stay high and ``STATUS``
  must show the lane in reset and not running. The channel then acquires,
  trains and becomes ready. Last, the core clock, and with it ``scan_clk``,
  stops low, ``test_mode`` rises and the lane sends a whole frame. No output
  may change, and once both clocks run again in ``func`` every output must
  be exact and ``STATUS`` must read 0x03.

The benches are swapped. The bench of ``designs/fde_chan.json`` is the
partition testbench with its eight runs, the case folders ``partition``,
``leading`` and ``saturate`` and a budget of 10 s. The top testbench, with
the top's RTL and the twelve runs of the top's design file, is the extra
bench of ``signoff/fde_chan.toml``. The partition targets of
``mk/bench.mk`` now read the runs from the design file. The generator
prints the following.

.. code-block:: text

    leading: lane 6, largest coefficient gain 3.46, pilot errors -36 to 44

6.3 Runs
--------

The runs below were made on this worktree at N = 32 with 3 threads.

.. code-block:: text

    make cases                                  fails at its end on the listed leading-path miss
    make bench-chan bench-chan-sim              8 runs in each simulator
    make bench                                  12 runs
    signoff run signoff/fde_chan.toml --only design,bench,coverage,mutants -j 3 --out <folder>
    signoff run <scratch copy without the extra bench> --only mutants,coverage -j 3 --out <folder>
    signoff run <scratch copy without the extra bench> --only mutants -j 3 --out <folder>

The last command was run with only the ``scan_clk`` change, for the middle
column of the table below. Every run passes, and ``make cases`` leaves every
earlier case unchanged. Scratch copies of the RTL with each fault built in
failed one run alone of the eight, and the mutant check gave the same first
errors, which the following table lists.

=======  ===================  ======================================================================
Mutant   Run                  First error
=======  ===================  ======================================================================
12       ``leading_path``     ``llr: frame 0 block 2 output 5: 006cb8, expected 006bb8 (mod 1, noise 44)``
24       ``late_lane_clock``  ``grid: block 928 cycles after the previous one``
=======  ===================  ======================================================================

The new checks were each seen to fail on a scratch copy of the testbench.
The decision check failed with the bits of lane 5
(``decision: frame position 28, LLR 0 is -8, sent bit 0``), the check of
``coef_clear`` with the lane clock running from the start
(``coef_clear low in 128 cycles with the lane clock not started``), and the
hold check with the core clock running in test mode
(``test mode: outputs changed in 9631 steps with scan_clk stopped``).

The following table gives the figures. The first column is the partition's
configuration before this change, with the top testbench as the main bench,
from section 3 and the last whole sign-off run. The second has the partition
testbench as the main bench with its six earlier runs and ``scan_clk`` from
the core clock.

============================================  ============  ============  ============
Figure                                        Before        Swap alone    After
============================================  ============  ============  ============
Main bench                                    top           partition     partition
``clock/scan_clk`` of the bench check         pass          pass          pass
Partition testbench runs                      6             6             8
Mutants, all, main bench alone                25 of 30      24 of 30      26 of 30
Mutants, control, main bench alone            18 of 20      19 of 20      19 of 20
Mutants, all, both benches                    26 of 30      not run       26 of 30
Mutants, control, both benches                20 of 20      not run       20 of 20
Coverage, main bench alone, lines             97.59 %       not run       97.65 %
Coverage, main bench alone, branches          97.92 %       not run       97.59 %
Coverage, both benches, lines                 98.7 %        not run       98.69 %
Coverage, both benches, branches              98.7 %        not run       98.66 %
============================================  ============  ============  ============

The partition testbench alone leaves the survivors 1, 3, 26 and 29 of
section 4, and mutant 99 in control logic, which inverts the capture FIFO's
overflow toggle. No partition run overflows the FIFO, and the top's
``lane_clock`` run catches it with a lane 2% fast.

6.4 Netlists and power
----------------------

With the partition testbench as the main bench, the gate-level check runs
it on both netlists. Its check that ``scan_out`` is 0 failed there, because
the stitched chain drives the pin from its last register, which the
specification's reset table allows (0 in RTL, chain output after
stitching)::

    error run: the workload +test=stream +verilator+error+limit+100 fails on the final netlist: BENCH FAIL, after: [4000000] %Error: fde_chan_tb.sv:296: Assertion failed in fde_chan_tb.report: cycle 4: scan_out 11, expected 0 in RTL

The testbench now judges only that ``scan_out`` is known. No drawn mutant
changes ``scan_out``, so the draw's figures above stand. The power check
now names the ``stream`` run as its workload. On the layout of commit
``3f5d1f3`` the following ran in the main checkout with 3 threads.

.. code-block:: text

    make bench-chan                                                     8 of 8 pass
    signoff run signoff/fde_chan.toml --only lock,design,bench -j 3     PASS  bench 13 of 13
    signoff run signoff/fde_chan.toml --only gatesim,power -j 3         PASS  gatesim 16 of 16, power 5 of 5

The partition's power rises from 19.85 mW with the top testbench's
``workload`` run to 23.69 mW with ``stream``. The clock power stays at
3.1 mW, and the combinational and sequential power rise by 2.5 and 1.4 mW,
because the stream's data toggles more. The top's static drop takes each
partition at the figure of the partition's run, so it rises with it.

6.5 Not checked
---------------

The release run itself was not made with this change alone, since it runs
every check. The whole sign-off runs of both levels that follow it are
listed in ``runs/runs.csv``.
