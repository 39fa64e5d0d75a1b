.. ----------------------------------------------------------------------------
.. 2026-12-21_leading_path.rst : leading-path case and its closure attempts
.. ----------------------------------------------------------------------------

===========================
Leading-path case at N = 32
===========================

1 Cause
=======

The model case ``leading`` (h proportional to [0.5, 1] at 30 dB, 16-QAM,
``EST_NOISE`` 1) is the one listed miss of the model. The case generator
prints the following and fails after writing every case.

.. code-block:: text

      16: -22.9 17: -22.6 18: -22.9 19: -23.2 20: -22.2 21: -22.4 22: -21.5 23: -18.8
    leading: mean -22.2 dB, worst kept index 3.3 dB above it
    leading: the error is not even over the kept positions

With the delay of N/8 the equalizer reaches 4 symbols ahead of its main tap
at kept index 23. The channel's zero lies at z = -2, so the equalizer's
anti-causal taps fall only by half per symbol, and the taps beyond the fourth
wrap onto the start of the window. Three attempts were measured with the
bit-exact model, each over 1,000 frames (31,000 data blocks, 30,000 data
symbols per kept index) as well as over the case's own 8 frames.

2 Noise definition
==================

The case adds complex noise at 30 dB below the mean power of the received
frame, per complex sample and after the channel's gain of 0.45 (-3.5 dB). The
frame's mean includes the training and the unique word, so the data symbols
see 30.3 dB. This is the definition that the design review's finding R2
uses. Because h is given only up to a factor, the SNR must be taken at the
receiver, and a floating-point model with exact channel knowledge gives
R2's figures only with this definition. At N = 64 with no delay it gives
-27.8 dB in the middle of the block and -14.9, -9.0, -3.0 and +3.0 dB at
outputs 60 to 63, against R2's -28, -15, -9, -3 and +3 dB. Noise per real
dimension gives -24.8 dB in the middle, and noise against the transmitted
power gives -24.3 dB.

The figures with each definition are listed in the following table, at
delay 4 with the case's settings.

=========================  ===========  ===========  ===================  ======================
Noise definition           Mean error   Index 23     16-QAM wrong         64-QAM wrong symbols,
                                        above mean   symbols (LLR)        index 23 and others
=========================  ===========  ===========  ===================  ======================
Received, complex (case)   -22.14 dB    3.30 dB      2 (13)               2,991 and 5,304
Transmitted, complex       -18.83 dB    1.88 dB      182 (1,064)          6,338 and 56,024
Received, per dimension    -19.27 dB    2.04 dB      96 (609)             5,738 and 44,550
=========================  ===========  ===========  ===================  ======================

A wrong LLR is a sign against the sent bit or a zero, as the case counts it.
With the case's definition, 16-QAM shows 2 wrong symbols in 30,000 at index
23 and none elsewhere, so the case's 240 symbols at that index show none.
64-QAM at this SNR gives wrong decisions at every kept index (about 0.9% of
symbols) and 10% at index 23, because the coefficients come from one noisy
training block. The floating-point model with exact channel knowledge and
the case's definition gives 146 wrong 64-QAM symbols at index 23 in 6,000
blocks, one at index 22 and none elsewhere, close to the 155 of the review's
own model (Transform length 32 and its design review, section 6). The
difference most likely lies in the channel estimate and the modulation, not
in the noise definition. The review's model itself was not available.

3 Attempts
==========

The delay was changed in the model only, by folding it into the estimator's
reference table and moving the kept positions and the training span with it.
The RTL stays at 4. The noise term was derived from section 5.2.2 of the
specification, where ``EST_NOISE`` is the noise-to-signal ratio in units of
2^-10 for a channel of unit gain. The coefficient must therefore use the
noise against the transmitted data power, 1024 (0.45 x 0.94 x 10^-3) = 0.43
in 16-QAM and in 64-QAM. The case's setting of 1 is the specification's
example of 30 dB and leaves out the channel's gain. The register is an
integer, so the derived setting is 0. Counting also the error of the one-block
estimate (the noise over the training power of 65,536) gives 1.5, between 1
and 2. Settings 2 to 4 are listed only to show the sensitivity.

The attempts are listed in the following table. The first four columns of
figures are the 16-QAM case, the first of them its index-23 excess over the
case's own frames. The static case is noiseless 64-QAM with its own noise
terms.

=====================  ==========  ===========  ===========  ============  ==============  ============
Attempt                Case's 8    Mean error   Index 23     16-QAM wrong  64-QAM wrong    Static case
                       frames      1,000        above mean   symbols       symbols, index  wrong symbols
                                   frames                    (LLR)         23 and others   (LLR)
=====================  ==========  ===========  ===========  ============  ==============  ============
Delay 4, noise 1       3.31 dB     -22.14 dB    3.30 dB      2 (13)        2,991 / 5,304   0 (0)
Delay 5, noise 1       1.01 dB     -22.41 dB    1.14 dB      0 (0)         685 / 4,851     88 (583)
Delay 6, noise 1       0.36 dB     -22.48 dB    0.30 dB      0 (0)         330 / 4,756     248 (1,510)
Delay 4, noise 0       3.38 dB     -22.05 dB    3.34 dB      2 (20)        3,147 / 5,617   unchanged
Delay 4, noise 2       3.22 dB     -22.19 dB    3.25 dB      2 (12)        2,872 / 5,178   unchanged
Delay 4, noise 3       3.12 dB     -22.21 dB    3.18 dB      1 (10)        2,799 / 5,133   unchanged
Delay 4, noise 4       3.02 dB     -22.20 dB    3.09 dB      1 (10)        2,720 / 5,264   unchanged
=====================  ==========  ===========  ===========  ============  ==============  ============

A delay of 5 or 6 evens out the leading case but breaks the static case at
kept index 0 (and 1 at delay 6), where the equalizer keeps only 3 or 2 taps
behind its main tap. Every static failure in 200 frames at delay 5 is in
lane 3, whose taps are 0.82, 0 and 0.18 - 0.12j, and lane 6 adds wrong
symbols at delay 6. The case's own frames show it too.

.. code-block:: text

    static 64qam, delay 5, est_noise as the case, no noise, 1000 frames (31000 data blocks)
         0     -28.2    30000        583             88
      mean -34.25 dB, worst kept index 0 at 6.03 dB above it, wrong LLR 583, wrong symbols 88 of 607000

The derived noise term moves the figure by 0.04 dB, because the channel's
weakest bin (abs(H)^2 = 0.09) is far above any of these terms, and the
taps still fall by half per symbol. No setting derived from the case's
noise meets the criterion.

No other fix without a change of the RTL was found. The delay is held in the
estimator's reference table and in the framer's positions, and the
coefficients have no other source. The ideas below need the RTL.

* A ring setting of the delay per channel (4 or 5): a second reference table
  or one rotation by exp(-j 2 pi k/N) in the estimator, per-channel framer and
  pilot offsets, and a rule for choosing the setting. Both levels would be
  signed off again.
* N = 64, with 8 taps each side. The trial synthesis gave 37,087 cells per
  partition against 32,057, about 40,000 more over eight partitions.
* Coefficients limited in time to the kept reach, by two more transforms in
  the estimator. A floating-point check with exact channel knowledge gives an
  even error of -22.7 dB against a mean of -27.0 dB without the limit, so the
  spread goes at the cost of about 4 dB in the mean.

4 Runs
======

The runs below were made on this worktree with 2 processes. The figures over
1,000 frames use the seeds 100,000 + i (data) and 200,000 + i (noise), and
``--seed`` gives the case's own.

.. code-block:: text

    python3 model/gen_cases.py --out <folder>                               the case as it stands
    python3 model/leading_path.py --seed 31 --frames 8                      the case's figure, same as above
    python3 model/leading_path.py --case static --mod 64qam --seed 11 --frames 8
    python3 model/leading_path.py [--mod 16qam|64qam] [--noise received|transmitted|dimension]
    python3 model/leading_path.py [--mod 16qam|64qam] --delay 5|6
    python3 model/leading_path.py --case static --mod 64qam --delay 4|5|6
    python3 model/leading_path.py [--mod 16qam|64qam] --est-noise 0|2|3|4
    python3 model/leading_path.py --batch 8                                 scatter of an 8-frame figure

The present design's figure does not rest on the case's seeds. The last run
prints the following.

.. code-block:: text

    leading 16qam, delay 4, est_noise as the case, noise against received, 1000 frames (31000 data blocks)
      mean -22.14 dB, worst kept index 23 at 3.30 dB above it, wrong LLR 13, wrong symbols 2 of 608000
      excess in 125 sets of 8 frames: min 2.28, median 3.29, max 4.10, over 3 dB in 106

5 Not checked
=============

The delays of 5 and 6 were run in the model only, not in the RTL or the
testbench, and the other cases were not run with them. The review's
floating-point model was not available, so the cause of its count is
inferred from a model of this project's. The floating-point checks were
scratch scripts and are not kept. An 8-frame figure scatters from 2.3 to
4.1 dB between frame sets, so the case's check alone cannot tell 3.0 dB from
3.3 dB. The noise definition of the case was left as it is.
