.. ----------------------------------------------------------------------------
.. 2026-12-21_top_rounding.rst : rounding case of the top's workload run
.. ----------------------------------------------------------------------------

====================================
Rounding case of the top's workload
====================================

1 Cause
=======

The top's mutant draw at N = 32 caught 25 of 30 against the bar of 26, with
survivors 1, 4, 11, 12 and 15. Only mutant 4 can change an output. It
inverts bit 2 of the partial product ``real_low`` in the group-32 twiddle
multiplier of channel 6's inverse transform, which moves the product's Q
part by 4 units of 2^-14. The rounded result changes only where the exact
product lies less than 4 units from its rounding point, and the change then
passes two halved stages and the demapper. The static case repeats one frame
per lane, and the model shows no product of that kind in lane 6 whose change
reaches an LLR word. The frame repeats, so no later frame adds one.

2 Change
========

The run ``workload`` takes a new case, ``tests/cases/rounding``, from the new
generator ``model/rounding_case.py``. It starts from the static case's
frames and replaces block positions 4 to 23 of blocks 1 to 30 with converter
samples drawn over the whole range. Each block aims in turn at one twiddle
step of the inverse transform (step 2, group 8, or step 5, group 32) and one
part of its product, and keeps the candidate whose product at a rounding
point is nearest to it and changes a kept LLR word when its rounded result
moves by one LSB. The training windows are untouched, so the coefficients are
the static case's. The noise factor is 255 on every lane, which gives the
LLRs their finest step and makes the static blocks' LLRs clamp. The loop is
off and every LLR word is compared with the model in every frame, as
before, and the bench's demapper is checked against the model's words of the
case. The generator runs the candidates through the model's own butterfly
and twiddle functions on numpy arrays, checks every chosen block against the
model, and prints the following.

.. code-block:: text

    rounding: lane 6, 30 of 30 blocks with rounding points that reach an LLR word,
    by inverse twiddle step and part: step 2 I 8, step 2 Q 8, step 5 I 7, step 5 Q 7

Every lane gives the same counts, except lane 4 with 9 in step 2 Q. The
generator takes about 90 s and fails if a block or a target is missed.

3 Runs
======

The runs below were made on this worktree at N = 32 with 4 threads.

.. code-block:: text

    make cases                           all cases, the rounding case identical on a second run
    make bench bench-sim                 12 runs in each simulator
    signoff run signoff/fde_top.toml -j 4 --only mutants --out <folder>
    signoff run signoff/fde_top.toml -j 1 --only bench --out <folder>

Every run passes in both simulators. A scratch copy of the RTL with mutant 4
built in fails ``workload`` with 4 wrong words in slot 6 in every frame, the
first being ``llr: slot 6 lane 6 frame 1 position 294: 780878, expected
781878``. The sign-off draw now catches mutant 4 in ``workload``, and no
other verdict changed.

A model of each low partial product of both inverse twiddle steps with one
of its bits 0 to 5 inverted was run over every lane. The following table
counts the faults that change an LLR word in every one of the 8 lanes, out
of 36 (3 partial products, 2 steps, 6 bits).

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Top mutants, all                               25 of 30        26 of 30
Top mutants, control                           16 of 20        16 of 20
Low partial-product faults shown on every lane 0 of 36         30 of 36
Run ``workload`` in sign-off's build           1.25 s          1.48 s
The 12 top runs in sign-off's build, -j 1      23.6 s          26.1 s
=============================================  ==============  ==============

Both bench timings were taken in one hour on the shared machine, with a load
of 5 to 8. Repeated, the workload took 1.20 to 1.42 s of processor time
before and 1.22 to 1.29 s after, so the change costs no measurable time. The
partition's runs are unchanged, and both testbenches stay well inside
sign-off's 40 s.

4 Survivors
===========

The survivors are 1, 11, 12 and 15, and no port can show any of them.

* Mutant 1 inverts ``access_write`` at every ring byte, so it turns over at
  the header and back at the address byte, and the data byte, its only user,
  always sees the header's write bit.
* Mutant 11 clears bit 16 of x in the CORDIC's test ``x < 0``. The test is
  signed and depends on bit 23 alone, so it is unchanged for all 2^24 values.
* Mutant 12 makes the metric's lower clamp -8191 in place of -8192. For every
  noise factor from 1 to 255 both give the LLR -8, and for 0 both give 0, so
  no LLR word changes (checked over all 256 factors).
* Mutant 15 reads ``first[9]`` in place of ``first[1]``, so ``spoiled`` is
  cleared 8 cycles later in a block. A bounded check of the estimator alone
  against the mutant, with free inputs, found one difference at step 68: a
  channel's block is taken whole, ``coef_clear`` of that channel pulses while
  its last writes are in the pipeline, and the same channel presents a new
  training block 14 cycles after its last bin. The original then sets the
  complete flag of the spoiled block, and the mutant does not. A partition
  cannot do this. The pulse must start after the last bin, or the block is
  abandoned, and ``train_first`` follows the fall of ``coef_clear`` by at
  least about 43 cycles (section 5.2.1 of the specification). The new block
  therefore comes at least about 45 cycles after the last bin, and the last
  write is 17 cycles after it.

5 Not checked
=============

Gate-level runs and coverage were not run with the new case. The forward
transform's twiddle multipliers are not aimed at. Of the 36 partial-product
faults above, bit 0 of three partial products and bits 2, 4 and 5 of
``imag_low`` in step 2 leave at least one lane unchanged. The bounded check
of mutant 15 is no proof. It also shows that the estimator alone breaks the
complete-flag rule of section 5.2.3 when a channel restarts within its own
write pipeline, because ``held`` looks only at the last run's channel. The
partition's timing keeps this from happening.
