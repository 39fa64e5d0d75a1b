.. ----------------------------------------------------------------------------
.. 2026-12-21_partition_saturation.rst : saturation run of the partition bench
.. ----------------------------------------------------------------------------

=========================================
Saturation run of the partition testbench
=========================================

1 Cause
=======

The partition's mutant draw at N = 32 caught 25 of 30 against the bar of 26.
Two survivors sit in saturation logic: mutant 26 in the limit of the inverse
transform's third step and mutant 29 in the demapper's metric clamp. No run
drove the partition beyond its constellations, so no saturation of the
specification was compared.

2 Change
========

The partition testbench has a fifth run, ``saturate``, with its own case
``tests/cases/saturate`` from ``model/partition_cases.py``. Lane samples are
at full scale and every coefficient is at a corner of its range, a gain of
11.3. Blocks 1 to 15 repeat one period whose bins add in phase at one
inverse output, and the other blocks hold random full-scale samples and one
constant block. Two frames of phases turn the peak towards each axis. The
run commits 64-QAM with a noise factor of 1 before traffic and 64-QAM (MOD 3)
with 255 in frame 1. Every output is compared exactly in every cycle, as in
the other runs. The case file now lists every demapper setting at which the
bench's demapper is checked against the model, and the partition case gained
one line for it.

The demapper's metrics clamp long before the inverse output's limit, so only
the pilot error shows the limit's exact value. A block with the peak in its
unique word takes the phase at which the pilot error changes when the limit
moves one LSB inside, and the generator fails unless that holds for all four
limits. It prints the following.

.. code-block:: text

    saturate: 2 frames of N = 32, inverse outputs at their limits I at +32767 6,
    I at -32768 8, Q at +32767 8, Q at -32768 8, 328 more beyond the metric range,
    1 equalizer products limited, pilot errors -2000 to 2015,
    limits told by a pilot error 4 of 4

3 Runs
======

The runs below were made on this worktree at N = 32 with 4 threads.

.. code-block:: text

    python3 model/partition_cases.py --out tests/cases
    make bench-chan bench-chan-sim       partition testbench, 5 runs in each simulator
    signoff run signoff/fde_chan.toml -j 4 --only mutants --out <folder>

Every run passes in both simulators. A scratch copy of the RTL was built
four times, each with one limit broken, and only ``saturate`` failed on each.

=======================================  ==========================================================
Broken limit                             First error of ``saturate``
=======================================  ==========================================================
Inverse output +32767 read as +32766     ``pilot: pilot_err -775 with valid 1, expected -774``
Inverse output -32768 read as -32767     ``pilot: pilot_err -1812 with valid 1, expected -1811``
Metric clamp below -16384, not -8192     ``llr: frame 0 block 0 output 19: d7d737, expected d8d837``
Equalizer product I without its limit    ``llr: frame 0 block 20 output 0: 080808, expected 080807``
=======================================  ==========================================================

The following table gives the figures before and after.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Partition testbench runs                       4               5
Time of those runs in sign-off's build         0.21 s          0.27 s
Partition mutants, all                         25 of 30        25 of 30
Partition mutants, control                     20 of 20        20 of 20
Inverse outputs at a limit                     0               30
=============================================  ==============  ==============

The top's twelve runs took 17.5 s in the same build, so both testbenches
stay well inside sign-off's 40 s.

4 Survivors
===========

The survivors are still 1, 3, 15, 26 and 29, and no port can show four of
them.

* Mutant 1 inverts ``access_write`` at every ring byte, so it turns over at
  the header and back at the address byte, and the data byte, its only user,
  always sees the header's write bit.
* Mutant 3 shows only when a block is cut in flight, which needs the run
  ``frame_edge``, a listed miss until the framer's tag queues are fixed.
* Mutant 15 needs ``in_valid`` without ``in_first`` at position 0, but the
  capture FIFO gives samples only in whole blocks that start with their first
  flag, and every first flag restarts the transform's position counter.
* Mutant 26 needs the third inverse step's sum below -131072. That sum takes
  four bins, whose magnitudes add to at most 2 x 2896 x 11.3 = 65,500,
  because the forward bins of one block hold at most 2896 in root-sum-square
  and no coefficient exceeds 11.3. No inner step of the inverse transform can
  reach its 18-bit limit, and only the output limit of 16 bits is reached.
* Mutant 29 sets bit 10 in the test against -8192, which changes no value,
  because every value from -9216 to -8193 already has bit 10 set (checked
  over all 65,536 inputs).

5 Not checked
=============

The run ``saturate`` has not been run on a netlist, and the top's testbench
was not run. The specification's remark that the forward output can take a
coefficient gain of 4 before the inverse limit acts is a sufficient bound
only, since by the bound above no gain that the coefficient format allows
makes the inner limits act. The model's saturations match the specification
in every step.
