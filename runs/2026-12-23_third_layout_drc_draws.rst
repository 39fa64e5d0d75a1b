.. ----------------------------------------------------------------------------
.. 2026-12-23_third_layout_drc_draws.rst : DRC draws on the third layout
.. ----------------------------------------------------------------------------

==============================
DRC draws on the third layout
==============================

1 Cause
=======

The sign-off command's DRC check runs the deck on a sample of windows, 36
of the partition's 100 and 204 of the top's 1,020 in every run. No further
windows had been drawn on the second candidate layout, and the third
layout changes the top's clock tree and hold buffers throughout. Both
levels were therefore drawn again until they reached at least release 1.0's
coverage, 99 of the partition's windows and 553 of the top's.

2 Runs
======

The draws ran the drc check alone in the clean clone of commit ``f0b8509``
that made run ``s14_final``, each seed in a folder of its own, after the
release runs and the hand-off::

    signoff run signoff/fde_top.toml  --only drc --seed N --out build/signoff/drc_top_seedN  -j 12
    signoff run signoff/fde_chan.toml --only drc --seed N --out build/signoff/drc_chan_seedN -j 3

The two levels ran side by side, one seed at a time each, and each stream
stopped once its count reached the bar. ``scripts/drc_windows/window_cover.py``
counted the windows that the sign-off run and the seeds drew::

    python3 scripts/drc_windows/window_cover.py --windows 1020 build/signoff/fde_top build/signoff/drc_top_seed2 ... build/signoff/drc_top_seed7
    python3 scripts/drc_windows/window_cover.py --windows 100 build/signoff/fde_chan build/signoff/drc_chan_seed1 ... build/signoff/drc_chan_seed9

3 Results
=========

Every draw passed, with no marker in a judged rule. The counts are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Draws
     - Windows drawn
     - Markers in judged rules
   * - Partition
     - 10 (sign-off's and seeds 1 to 9)
     - 100 of 100
     - 0
   * - Top
     - 7 (sign-off's and seeds 2 to 7)
     - 556 of 1,020
     - 0

The partition's count rose by 19, 15, 14, 5, 5, 1, 1, 2 and 2 windows with
seeds 1 to 9. A partition draw took 371 to 415 s at three threads, and the
stock markers that the sign-off command leaves out numbered 13,248 to
14,040 a draw.

The top's count rose by 81, 72, 58, 48, 47 and 46 windows with seeds 2 to
7. A top draw took 605 to 669 s at twelve threads, and the stock markers
numbered 152,593 to 161,542 a draw.

4 Not checked
=============

464 of the top's windows were never drawn. The partition's GDS inside the
top is covered by the partition's own draws, so the top's missing windows
bear on its own cells, its wiring and the straps over the partitions. The
partition's layout is the second layout's, so these draws also stand for
that layout's partition, but not for its top.
