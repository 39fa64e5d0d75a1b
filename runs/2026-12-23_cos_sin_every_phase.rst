.. ----------------------------------------------------------------------------
.. 2026-12-23_cos_sin_every_phase.rst : cosine and sine at every phase
.. ----------------------------------------------------------------------------

==============================
Cosine and sine at every phase
==============================

1 Cause
=======

A one-line fault in the partition's cosine and sine unit passed every test
that CI runs. In ``rtl/chan/cos_sin.sv`` it changes the coarse table entry
58 as follows::

    old: 7'd58 : coarse = {16'd24812, 16'd21403};
    new: 7'd58 : coarse = {16'd24813, 16'd21403};

C(58) is 24812 by the specification's section 4.7. The entry is scaled by
2^15 and the result by 2^12 after the fine rotation's rounding, so a table
LSB moves the unrounded cosine by 1/8 of an output LSB. The model's
``cos_sin`` with the faulty entry differs from the correct one at 8 of the
4096 phases, each by one LSB of the cosine or the sine:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Correct (cos, sin)
     - With 24813
   * - 465
     - (3097, 2680)
     - (3098, 2680)
   * - 559
     - (2680, 3097)
     - (2680, 3098)
   * - 1489
     - (-2680, 3097)
     - (-2680, 3098)
   * - 1583
     - (-3097, 2680)
     - (-3098, 2680)
   * - 2513
     - (-3097, -2680)
     - (-3098, -2680)
   * - 2607
     - (-2680, -3097)
     - (-2680, -3098)
   * - 3537
     - (2680, -3097)
     - (2680, -3098)
   * - 3631
     - (3097, -2680)
     - (3098, -2680)

A block derotated at one of these phases gives other training words,
symbols, LLR words and pilot error, so the fault can show at the
partition's ports and at the top's LLR pins. Neither level's testbench runs
a block at any of them:

* The partition testbench drives ``phase`` from its cases. The 128 phase
  slots of the partition case, the 64 of the saturation case and the 32 of
  the leading-path lane hold none of the 8 phases (read from each case's
  ``phase.hex``).
* At the top, ``phase`` comes only from the common phase loop. Every top
  run that compares whole LLR words has the phase at 0: the loop is off, or,
  in the closed-loop case of the ``core_reset`` run, the lanes turn no
  phase and the model's loop stays at 0 in every block (read from
  ``model/loop_case.py``'s ``run`` on that case's lanes). The ``offset`` run,
  whose phase falls through the fourth quadrant into the third, and the
  runs after a core reset with the loop on compare decisions only.

2 Test
======

The unit test ``cos_sin`` (``tests/unit/chan/cos_sin_tb.sv``, ``make
unit-cos_sin``) drives the unit alone. Its expected words are the model's
``cos_sin`` of all 4096 phases, written by ``tests/unit/chan/gen_vectors.py``
to ``tests/cases/chan/cos_sin_out.hex``. Two sweeps present a new phase in
every cycle, first in increasing order and then in the order
(1100 + 2749 k) mod 4096, which changes quadrant and fold between cycles. A
third pass holds 16 phases at the ends of every quadrant and at every fold
for five cycles each. Each result is compared three cycles after its phase,
8,272 results in all. The run passes only when every result matches, none
is unknown and the count is whole.

The generator also prints the largest error against 4096 cos and 4096 sin
over all phases: 0.702 LSB. The specification's section 4.7 gave 0.71 and
now gives 0.70 (0.702).

3 Runs
======

In the work tree with the files of ``87df0ae``, both simulators, one run each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - ``rtl/chan/cos_sin.sv`` as committed
     - ``UNIT PASS cos_sin 8272 results over all 4096 phases``
   * - a scratch copy with 24813 in entry 58
     - ``UNIT FAIL cos_sin 16 errors in 8272 results, at phases 465 559
       1489 1583 2513 2607 3537 3631``, the first error reading ``phase
       1489: cosine -2680 sine 3098, expected -2680 and 3097``

The scratch run was made with ``make unit-cos_sin
cos_sin_FILES="build/scratch/table_fault/cos_sin.sv
tests/unit/chan/cos_sin_tb.sv" UNIT_BUILD=build/scratch/table_fault/unit``.
Every unit test passed with ``make unit`` (58 s at four threads). No RTL,
constraint, flow file or level testbench changed, so the layouts and the
sign-off runs of the third layout (``s14_final``) stand for this commit's
design.

4 Not done
==========

* Neither level's testbench was given a run at the 8 phases. Sign-off's
  mutant draws run the level testbenches only, so a fault of this kind that
  the draw picks would still count as a survivor there. Bringing every
  phase into the partition testbench needs 4,096 blocks, about 18 times the
  230 blocks of its longest run. The command allows twelve runs, which the
  partition testbench already has, and 40 seconds for all of them together.
  Choosing the 8 phases for a case would fit it to this one fault.
* A top run that compares whole words with the phase away from 0 needs the
  model's closed loop on lanes that turn, which the closed-loop case does
  not model. No such run was made.
