.. ----------------------------------------------------------------------------
.. 2026-12-20_trial_synthesis.rst : trial synthesis and the choice of N
.. ----------------------------------------------------------------------------

==========================================
Trial synthesis and the transform length
==========================================

1 Run
=====

Both levels were synthesized with the project's synthesis script at the slow
corner, with the functional constraints, scan-capable flip-flops, the RTL's
own clock gates, and register names and polarity kept (``make synth`` at
commit ``e9fbdd9``). The partition was synthesized a second time at N = 32,
from the same commit with only the package's N changed, in a scratch copy.
Neither run was placed. Cell counts are standard cells in the flat netlist.

2 Cell counts
=============

The partition's units at both lengths are listed in the following table.

==================  ==========  ==========  ===============
Unit                N = 64      N = 32      Plan at N = 64
==================  ==========  ==========  ===============
Inverse transform   13,260      10,135      7,000
Forward transform   9,209       7,179       8,000
Equalizer           7,359       7,440       6,000
Capture FIFO        2,823       2,829       2,000
Demapper            2,362       2,381       2,000
Pilot phase         1,372       1,403       1,500
Framer, registers,  602         602         1,500
lane capture, ring
**fde_chan**        **37,087**  **32,057**  **28,000**
==================  ==========  ==========  ===============

The top's own logic at N = 64 holds 23,608 cells (training estimator 8,350,
deskew writers 7,869, remapper 1,809, phase loop 1,406, ring bridge and node
1,519, deskew control 1,136, coefficient control 960, top registers 487,
reset and clocks 72) against a plan of 17,000. The whole design holds
8 x 37,087 + 23,608 = 320,304 cells, against about 241,000 planned. The
locked sizes (56,000 and 34,000) are met at both levels.

3 Choice of N
=============

N = 32 brings the partition nearer the planned 28,000 instances (32,057
against 37,087), because only the two transforms shrink. N stays at 64 in this
build, for these reasons:

* The coefficient memory of the statement of work holds one word per bin in a
  64-word macro, so half of every coefficient macro would be unused at
  N = 32.
* The frame format scales with N. At N = 32 a block holds 24 new symbols, so
  the 8-symbol unique word would take a third of every block, and the
  training sequence, unique word and model cases would have to be derived
  again before any test could run.
* Even at N = 32 the partition exceeds the plan by 14%. The excess at N = 64
  lies in the inverse transform and the equalizer, where the word lengths and
  the flip-flops without a true output (every stored bit costs an inverter
  with same-polarity mapping) cost more than the plan assumed.

The choice against the cell-count rule is listed as open: the partition is
32% and the top 39% above the plan. The next step to close it is area work
in the inverse transform (narrower delay lines) and in the deskew writers'
holding buffers, not a change of N.

4 Timing in synthesis
=====================

Synthesis met 941 ps by its own layout estimate at both levels, with 1 ps and
2 ps to spare, because it sizes cells until the clock is just met. Before any
repair the worst paths were -92 ps in the partition (demapper noise scaling)
and -43 ps at the top (training estimator). Both were sent back to the RTL for
another pipeline stage.
