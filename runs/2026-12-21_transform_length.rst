.. ----------------------------------------------------------------------------
.. 2026-12-21_transform_length.rst : the change of N to 32 and its review
.. ----------------------------------------------------------------------------

==========================================
Transform length 32 and its design review
==========================================

1 Cause
=======

The statement of work lets the transform length take 32 to 64 once trial
synthesis gives the area, and N is then set to come nearest the planned
28,000 instances of a partition. The trial synthesis gave 32,057 cells at
N = 32 and 37,087 at N = 64, so N was changed to 32 and the specification was
derived again before the RTL.

2 Frame
=======

The first derivation kept 16 blocks per frame, which gives a frame of 512
cycles. Three testbench runs failed on it in a scratch copy: ``skew_257``
never set the overflow status, and ``commit`` and ``leading_path`` set it
when they should not. The deskew aligns on frame markers and its range is 342
cycles, so with a 512-cycle frame a skew of 170 to 342 cycles also reads as
the opposite skew. A frame is now 1024/N blocks, 32 at N = 32, and keeps 768
symbols and 1,024 cycles. The block number became 5 bits wide.

3 Synthesis
===========

Both levels were synthesized at N = 32 at the slow corner with the
functional constraints, as ``make synth`` runs it. Standard cells of the flat
netlist per unit are listed beside the N = 64 counts of the same RTL before
the change.

==========================  ==========  ==========
Unit                        N = 64      N = 32
==========================  ==========  ==========
Inverse transform           13,854      10,647
Forward transform           9,605       7,498
Equalizer                   7,343       7,378
Demapper                    2,865       2,830
Capture FIFO                2,812       2,819
Pilot detector              1,572       1,527
Framer                      238         272
Lane capture, registers     449         453
**fde_chan**                **38,738**  **33,422**
Top's own logic             24,300      24,256
==========================  ==========  ==========

Only the transforms shrink. The partition stays 19% above its plan and the
top 43% above; the causes per unit are in the specification's section on
planned size.

4 Design review
===============

The changed specification was given, with the statement of work, to a
reviewer with no part in it, who worked cases through it. Four faults were
shown, and the review table in the design review document lists each with its
fix and the test that covers it:

* a training estimator that waits for ever on a channel that sends no
  training block (high, not specific to N = 32);
* framer tag queues that keep stale block numbers after an off-grid block
  start (high, not specific to N = 32);
* the leading-path case over its 3 dB criterion at kept index 23, because
  the N/8 delay leaves four taps each side (medium, no fix, a listed miss);
* a skew range of 256 symbols that holds between the ``llr_first`` pulses but
  not at the lane pins (medium).

Two text errors were corrected with them (the frequency register's
resolution, and how often a channel is trained).

5 Model checking
================

The Murphi models hold the capture FIFO and the coefficient swap at a scale
that N divides out, so their sizes do not change at N = 32. ``make model``
passed both again (26,084 and 1,571,700 states, about 90 s); only a comment
changed.

6 Unchecked
===========

The reviewer's own floating-point model found wrong 64-QAM decisions at kept
index 23 in the leading-path case (155 in 6,000 blocks), where the project's
bit-exact model finds none; the two use different noise definitions, and the
difference was not settled.
