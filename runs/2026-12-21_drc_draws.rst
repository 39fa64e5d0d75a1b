.. ----------------------------------------------------------------------------
.. 2026-12-21_drc_draws.rst : further DRC draws on the release layout
.. ----------------------------------------------------------------------------

=================================
DRC draws on the release layout
=================================

1 Cause
=======

The sign-off command's DRC check runs the deck on a sample of windows: 36 of
the partition's 100 and 204 of the top's 1,020 in every run, the same
windows for the same layout unless ``--seed`` draws others. A fault in a
window that no run drew stays unseen.

2 Runs
======

The draws ran the drc check alone on the layout of release 1.0, in the clean
checkout of ``2cdf2e8`` whose ``make signoff`` built it (run
``s10_record``), each seed in a folder of its own::

    signoff run signoff/fde_chan.toml --only drc --seed N --out build/drc/chan_sN -j 6   # N = 1 to 14
    signoff run signoff/fde_top.toml  --only drc --seed N --out build/drc/top_sN  -j 8   # N = 1 to 5, and 7 at -j 6

A partition draw took 5 to 6 minutes and a top draw 15 to 22 minutes, two at
a time. Every draw passed with no marker in a judged rule. The markers that
the sign-off command leaves out, in the rules that stock blocks break too,
numbered 12,752 to 13,728 per partition draw.

``scripts/drc_windows/window_cover.py`` counts the windows that the draws
ran. A window's clip is the same for the same layout whichever run drew it,
so the boxes of its shapes on every layer name it. The script refuses runs
that read different layouts, which it did on the runs of ``s9_record`` and
``s10_spares``, and a folder whose windows do not give
distinct names. Two windows with the same contents would count as one, so
the figures are lower bounds. The counts are given in the following table::

    python3 scripts/drc_windows/window_cover.py --windows 100 build/signoff/fde_chan build/drc/chan_s1 ... build/drc/chan_s14
    python3 scripts/drc_windows/window_cover.py --windows 1020 build/signoff/fde_top build/drc/top_s1 ... build/drc/top_s7

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Draws
     - Windows drawn, at least
     - Markers in judged rules
   * - Partition
     - 15 (sign-off's and seeds 1 to 14)
     - 99 of 100
     - 0
   * - Top
     - 7 (sign-off's, seeds 1 to 5 and 7)
     - 553 of 1,020
     - 0

The partition's count rose by 21, 15, 11, 6 and 4 windows with the first
five seeds and by none with the last four, so one window was never drawn.
The top's draws added fewer new windows than a uniform draw would (88 with
the first seed and 44 with the last), so the sample is not uniform over the
die.

3 Not checked
=============

One of the partition's windows and about half of the top's were never run
by the deck. The partition's GDS inside the top is covered by the
partition's own draws, so the top's missing windows bear on its own cells,
its wiring and the straps over the partitions. No full-die run of the deck
was made, because one top draw of 204 windows took 15 to 22 minutes.
