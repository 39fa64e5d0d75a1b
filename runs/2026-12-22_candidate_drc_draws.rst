.. ----------------------------------------------------------------------------
.. 2026-12-22_candidate_drc_draws.rst : DRC draws on the release 1.2 candidate
.. ----------------------------------------------------------------------------

===========================
DRC draws on the candidate
===========================

1 Cause
=======

The sign-off command's DRC check runs the deck on a sample of windows: 36
of the partition's 100 and 204 of the top's 1,020 in every run, the same
windows for the same layout unless ``--seed`` draws others. The candidate
changes every layer of both levels, so its windows must be drawn again until
they reach at least release 1.0's coverage, 99 of the partition's windows
and 553 of the top's (run record "DRC draws on the release layout").

2 Runs
======

The draws ran the drc check alone on the work tree's layout of ``4748a7c``,
whose GDS and DEF have the same sums at both levels as the record run's
(``s12_record``), each seed in a folder of its own, beside the record and
release runs::

    signoff run signoff/fde_chan.toml --only drc --seed N --out build/drc12/chan_sN -j 2
    signoff run signoff/fde_top.toml  --only drc --seed N --out build/drc12/top_sN  -j 2   # -j 3 for seeds 9 and 10

``scripts/drc_windows/window_cover.py`` counted the windows that the record
run and the seeds drew::

    python3 scripts/drc_windows/window_cover.py --windows 100 build/signoff/fde_chan build/drc12/chan_s1 ... build/drc12/chan_s15
    python3 scripts/drc_windows/window_cover.py --windows 1020 build/signoff/fde_top build/drc12/top_s1 ... build/drc12/top_s10

The record run's folders are those of the clean checkout. The partition's
seeds 1 to 7 and 15 ran in two streams, and the streams were stopped once
the count reached 99; the seeds 8 and 16 that they were running then were
left unfinished and are not counted.

3 Results
=========

Every draw passed, with no marker in a judged rule. The counts are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Draws
     - Windows drawn, at least
     - Markers in judged rules
   * - Partition
     - 9 (sign-off's and seeds 1 to 7 and 15)
     - 99 of 100
     - 0
   * - Top
     - 9 (sign-off's and seeds 1, 2, 4, 5 and 7 to 10)
     - 630 of 1,020
     - 0

The partition's count rose by 22, 14, 12, 7, 4, 1, 1 and 2 windows with
seeds 1 to 7 and 15. A partition draw took 9 to 14 minutes at two threads
beside the other runs, and the stock markers that the sign-off command
leaves out numbered 13,497 to 13,992 a draw.

The top's count rose by 89, 60, 57, 51, 48, 44, 37 and 40 windows with seeds
1, 4, 2, 5, 7, 8, 9 and 10, and passed release 1.0's 553 with seed 8. A top
draw took 31 to 59 minutes at two or three threads beside the other runs,
and the stock markers numbered 152,744 to 161,323 a draw. Seeds 3 and 6 were
stopped unfinished once the count stood at 630 and are not counted.

4 Not checked
=============

One of the partition's windows and 390 of the top's were never drawn. The
partition's GDS inside the top is covered by the partition's own draws, so
the top's missing windows bear on its own cells, its wiring and the straps
over the partitions. The window counts are lower
bounds, since two windows with the same contents would count as one. No
full-die run of the deck was made.
