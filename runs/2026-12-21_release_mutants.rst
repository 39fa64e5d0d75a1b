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
