.. ----------------------------------------------------------------------------
.. 2026-12-21_timing_dependent_tests.rst : tests that rest on the run's timing
.. ----------------------------------------------------------------------------

=====================================
Tests that rest on the run's timing
=====================================

1 Cause
=======

Several tests reached their target situation only through the clock phases
of the run or a FIFO latency, and none of them checked that it had been
reached. A later change of timing could have left such a test passing
without testing anything. The tests are listed below.

* ``late_lane_clock`` catches the top's mutant 91 only when every lane runs
  again while the stopped block is still being read.
* ``lane_reset`` catches the top's mutant 108 only when its lane soft resets
  land while the deskew reads aligned and cut a burst after an odd number of
  symbols.
* ``core_reset`` compares the closed loop with ``tests/cases/loop``, which
  assumes that the estimator takes channel 3 first and then one channel per
  frame. The run checked the first channel but nothing derived it.
* The partition testbench masked ``STATUS`` bit 0 in its first accesses
  after ``rst_n`` without knowing whether the interface leaves the bit open
  there, and bounded the fall of ``coef_clear`` at one lane phase only.

2 Change
========

2.1 Top testbench
-----------------

Every lane phase can be moved with ``+lane_phase_ps``, which is added to
each lane's own phase. The runs of the sign-off list do not use it.

The short stop in ``late_lane_clock`` now computes, for each lane, how long
before the stopped block's last read the restarted lane's first missing
sample can be seen. The last read comes at least the shortest FIFO residency
after the capture edge of the block's last new sample. The missing sample's
word is written at the first rising edge after the restart, and the core
sees it within two cycles (specification, section 4.3.3). The result must
be positive. The shortest residency is taken as 14.5 ns, below the 14.59 ns
that the partition testbench measures over every lane phase (section 2.2).
That the read side found the sample missing inside the block is shown by
the run's outcome, as before. The symbols from six positions after the first
missing sample to the block's last kept position carry no energy, which a
read side that met its sample in time would not give.

Each round of lane soft resets in ``lane_reset`` now watches the eight slots
from the aligned frame marker at which it starts. A slot is off at its first
cycle of two without valid, which the 3-in-4 read pattern never gives while
the slot is read. Every slot must go off earlier than 4 cycles before the
next aligned frame marker, where the read stops for a change of the ready
set (specification, section 5.5.4). A slot that goes off only there had its
reset land after the aligned reading, where mutant 108 cannot show. The
parity of the cut is not seen at the top's ports (section 5).

``core_reset`` now reads ``ready.hex`` of the loop case and requires
``READY`` to grow along the model's training order. A poll may miss a step
but must not see one out of order, and the first value must be the order's
first.

2.2 Partition testbench
-----------------------

The mask of ``STATUS`` bit 0 in a lane reset now follows the interface
(Hambo-FDE interface, section 5). The bit may still read 1 for up to 20
cycles after the lane domain enters reset, and reads 0 from then on until
the domain is released. The domain enters reset in the cycle before
``coef_clear`` rises. A read masked in bit 0 must lie inside those 20
cycles, and any other read in a reset must lie after them and give 0. Both
need ``coef_clear`` still high when the byte returns. The reads after
``rst_n`` in ``lane_core_reset`` come 111 and 114 cycles into a reset that a
held soft reset began, so bit 0 is now checked there, where the mask hid it.
The reads in ``reset_pulse`` (2 cycles) and after a soft reset is set
(4 cycles) stay masked, and the phase runs show bit 0 reading both 0 and 1
at 2 cycles.

Every release that the ``coef_clear`` watch arms must now end in a measured
fall, so a run that ends early or loses its release fails.

Every run also measures the capture FIFO's residency. The frame sample
leaves the FIFO 105 cycles before the ``llr_first`` register holds it
(specification, section 4.13), and the block's last new sample leaves 23/3
cycles sooner after its capture edge. With ``+residency`` a run requires
both inside the 14.9 ns to 24.3 ns of the specification's section 4.3.4.
The design gives 14.60 ns at the testbench's lane phase, so that check fails
on the present RTL and is listed as the miss ``residency`` of
``make bench-chan-misses``. The RTL and the specification are unchanged.

.. code-block:: text

    cycle 1226: residency: frame sample 21.82 ns and last new sample 14.60 ns after capture, outside 14.9 to 24.3 ns

2.3 Training order of the loop case
-----------------------------------

``model/loop_case.py`` now derives the training order with the model's
scheduler (``Scheduler`` in ``model/estimator.py``). It steps the scheduler
through the run's estimator timing, in which every ``coef_clear`` is still
high in the first 9 cycles after the estimator's last reset and the eight
training blocks first meet the estimator in cycle 3,293 and then once a
frame. The generator uses that order in place of a fixed first channel,
exits when a frame is taken twice or missed, and writes ``READY`` after each
take into ``ready.hex``. Its words are unchanged, byte for byte. It prints
the following.

.. code-block:: text

    estimator: pointer on channel 1 after 9 cycles of coef_clear and on 3 after 2 turns, channel 3 taken 980 cycles into its turn and 171 before it ends, order 3, 4, 5, 6, 7, 0, 1, 2

The two timing figures come from the run and not from the model. The
pointer steps once per cycle while the named channel's ``coef_clear`` is
high, so its place depends on the count of those cycles modulo 8, and then
on how many turns of 1,152 cycles end before the first training block. The
specification gives neither to the cycle, and neither is visible at the
top's ports. Both were read at lane phase 0 in a scratch copy of the
testbench, outside the repository, that printed the estimator's pointer and
inputs. The bench's order check stands in for them in every run, and with
a first training block one frame later (a scratch copy that starts the
traffic 1,100 cycles later) it fails as follows.

.. code-block:: text

    closed loop: READY first 00010000, the model's training order starts with 00001000
    closed loop: READY 00010000 after 00001000, not a later step of the model's training order

2.4 Phase runs
--------------

Two targets run the timing-dependent runs at other lane phases, outside the
sign-off lists. The lists of ``design.json``, ``designs/fde_chan.json`` and
the extra bench of ``signoff/fde_chan.toml`` are unchanged, because the
top's twelve runs already take 24.7 of their 40 s.

* ``make bench-phases`` runs ``core_reset``, ``lane_reset`` and
  ``late_lane_clock`` with every lane phase moved by 100 ps and by 200 ps.
* ``make bench-chan-phases`` runs ``lane_reset``, ``lane_core_reset`` and
  ``reset_pulse`` at every integer lane phase from 0 to 313 ps. A lane's
  edges take the same places against the core clock every 313.7 ps of
  phase, the difference of 8 lane periods and 21 core periods, so these are
  every phase that the testbench can set at 1 ps.

3 Runs
======

The runs below were made on this worktree at N = 32 with 4 threads.

.. code-block:: text

    make bench bench-sim                       12 runs in each simulator
    make bench-chan bench-chan-sim             11 runs in each simulator
    make bench-chan-misses                     residency: BENCH FAIL
    make bench-phases                          6 of 6 pass
    make bench-chan-phases                     942 of 942 pass
    python3 model/loop_case.py --out tests/cases
    signoff run signoff/fde_top.toml --only bench,mutants,coverage -j 4 --out build/signoff/top_bench
    signoff run signoff/fde_chan.toml --only bench,mutants,coverage -j 4 --out build/signoff/chan_bench

Each new check was seen to fail once, on the present RTL with a moved stop
or round, or on a scratch copy outside the repository. The first error of
each is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Input
     - First error
   * - restart before the block's last read
     - ``+test=late_lane_clock +stop_samples=30``
     - ``lane 0: stop of 30 samples ends 6.2 cycles after block 10's last
       read can come, so a read side that goes on after a missing sample is
       not tested``, and the same for lanes 1 to 7
   * - resets in aligned reading
     - ``+test=lane_reset +round_delay=30``
     - ``lane reset round 0: slot 4 went off 1024 cycles after the aligned
       frame marker, where the read stops, so its reset did not land in
       aligned reading``
   * - training order
     - scratch testbench, traffic 1,100 cycles later
     - ``closed loop: READY first 00010000, the model's training order
       starts with 00001000``
   * - bit 0 masked only inside its window
     - scratch testbench, the old mask at the read after ``rst_n``
     - ``STATUS bit 0 masked 111 cycles after the lane domain entered reset,
       past the 20 cycles in which it may read 1``
   * - bit 0 reads 0 after its window
     - scratch RTL, the lane clock monitor's toggle not held in reset
     - ``STATUS bit 0 reads 1 111 cycles after the lane domain entered
       reset, expected 0``
   * - every release ends in a fall
     - scratch testbench, ``reset_pulse`` ending after its release
     - ``coef_clear: 1 releases watched, 0 falls measured``
   * - FIFO residency in the specification's range
     - present RTL, ``+test=stream +residency``
     - ``residency: frame sample 21.82 ns and last new sample 14.60 ns after
       capture, outside 14.9 to 24.3 ns``

The phase runs of the top give the following figures at both shifts. Every
lane's restart comes 8.1 cycles before the block's last read at the
earliest (8.5 cycles at the default phases), and the slots go off between
144 and 659 cycles after the aligned frame marker, against a limit of 1,020.
``core_reset`` takes channel 3 first at both shifts, and also at each of 25
shifts from 0 to 312 ps in steps of 13 ps.

The partition's phase runs give the following spread over the 942 runs.

=========================================================  =================
Figure                                                     Over all phases
=========================================================  =================
Fall of ``coef_clear`` after the reset ends                9 to 12 cycles
``STATUS`` bit 0 at 2 cycles into the reset (masked)       0 in 157, 1 in 471
``STATUS`` bit 0 at 4 cycles into the reset (masked)       1 in 942
``STATUS`` bit 0 at 111 and 114 cycles (checked)           0 in 628
Residency of a block's last new sample, shortest           14.59 ns
Residency of the frame sample, longest                     22.12 ns
=========================================================  =================

The faults of mutants 91 and 108 were built into a scratch copy of the RTL,
outside the repository, and switched on for one instance at a time by a
plusarg. The runs that carry the tests were made at the default phases and
with every lane phase moved by 100 and 200 ps. All 48 runs fail. Each copy
of mutant 91 fails in its own slot with ``expected a symbol of zero
samples``. Each copy of mutant 108 fails on the deskew overflow bit, in the
round given in the following table, so the round that catches a writer
moves with the phase.

=========  ===============  ===============  ===============
Writer     Default phases   Moved 100 ps     Moved 200 ps
=========  ===============  ===============  ===============
0          round 0          round 0          round 0
1          round 0          round 0          round 0
2          round 0          round 0          round 0
3          round 2          round 2          round 2
4          round 1          round 1          round 1
5          round 1          round 1          round 1
6          round 1          round 1          round 0
7          round 0          round 1          round 1
=========  ===============  ===============  ===============

The sign-off command reported the following for the top.

.. code-block:: text

    PASS  bench        25 of 25 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 784 s
    all: 86.667 % (at least 85), 26 of 30 caught
    control: 95 % (at least 70), 19 of 20 caught

The partition's run reported the following.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 361 s
    all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Its survivors are 1, 26 and 29. The earlier figure of 28 of 30 rests on the
sign-off command's proof of mutant 29, which did not finish here, as in the
releases of the run record "Sign-off from clean checkouts and releases".
The same check on an export of the commit before this change, outside the
repository, also gave 27 of 30 with the same survivors, and the verdict of
every drawn mutant is the same in both runs::

    signoff run signoff/fde_chan.toml --only mutants -j 4 --out <build>/signoff/chan_base     27 of 30, 20 of 20

4 Results
=========

The following table gives the figures before and after the change. The
top's figures before come from the run record "Control survivors of the
top's mutant draw", the partition's mutant figures from the check on the
export above, and its coverage and run time from the run record "Reset runs
and two survivors of the partition testbench".

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Top mutants, all                               26 of 30        26 of 30
Top mutants, control                           19 of 20        19 of 20
Top coverage, lines                            97.81 %         97.81 %
Top coverage, branches                         97.88 %         97.88 %
Partition mutants, all, both testbenches       27 of 30        27 of 30
Partition mutants, control, both testbenches   20 of 20        20 of 20
Partition coverage, lines                      98.69 %         98.69 %
Partition coverage, branches                   98.66 %         98.66 %
The partition's 11 runs in sign-off's build    0.35 s          0.36 s
The top's 12 runs in sign-off's build          24.3 s          24.7 s
Lane phases run by the partition's resets      1               314
Lane phases run by the top's timed runs        1               3
Listed testbench misses                        0               1
=============================================  ==============  ==============

The top's survivors are still 1, 11, 12, 15 and 98.

5 Not checked
=============

The restart check of the short stop rests on a residency bound that the
partition testbench measures, not on the top's own FIFOs, because the
deskew hides each partition's block grid from the top's ports. It gives
the same margin for every lane, since it is taken from the lane's own pins.
The rounds of lane soft resets are checked to land in aligned reading, but
the odd cut that mutant 108 needs is not seen at the ports. It was shown for
every writer at three phases on the faulted copies only. The two figures
behind the training order were read at lane phase 0 only, and the model
takes them as given. The top's phase runs move all lanes together and keep
their spread of 0.15 ns, so no other spread of lane phases was run. The
residency miss is listed and not answered, and the specification's range
is unchanged. Neither testbench was run on a netlist with these changes.
