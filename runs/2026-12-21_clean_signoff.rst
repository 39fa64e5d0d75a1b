.. ----------------------------------------------------------------------------
.. 2026-12-21_clean_signoff.rst : sign-off from clean checkouts and releases
.. ----------------------------------------------------------------------------

==========================================
Sign-off from clean checkouts and releases
==========================================

1 Runs
======

Each run below is one ``make signoff SIGNOFF_FLAGS="-j 12 --record"`` in a
fresh clone, whose build folder started empty, so that every level was
rebuilt from synthesis to GDS before the sign-off command and the project's
own checks ran. The table gives the verdicts.

=============  ===========  ===============  ===============  ==========  ======
Run            Commit       Partition        Top              Own checks  Time
=============  ===========  ===============  ===============  ==========  ======
``s6_clean``   ``3596dd6``  PASS, 26 passed  PASS, 29 passed  pass        69 min
``s7_record``  ``bf5bc18``  PASS, 25 passed  PASS, 28 passed  pass        41 min
``s8_record``  ``ab7c673``  PASS, 26 passed  PASS, 29 passed  pass        39 min
``s9_record``  ``dd94c86``  PASS, 26 passed  PASS, 29 passed  pass        35 min
=============  ===========  ===============  ===============  ==========  ======

Run ``s7_record`` stood in a folder from which the locked copies of the
limits are not found, so its lock check had nothing to compare and counted
as not applicable, one check fewer at each level.
Run ``s8_record`` and both release runs stood beside them, and their lock
check passed. The layouts are reproducible: the partition's GDS of ``s8``
equals that of ``s7`` byte for byte, and the top's DEF equals that of the
trunk rule's first layout (run record "Top hold margin and the clock trunk
rule"). Runs ``s7`` and ``s8`` ran on a new machine with the build cache
gone.

Run ``s9_record`` took the partition testbench with its three reset and
overflow runs (run record "Reset runs and two survivors of the partition
testbench") and the top testbench with its eight-lane loop comparison and
survivor tests (run record "Control survivors of the top's mutant draw").
Neither RTL nor flow changed since ``s8_record``, and both levels' GDS and
DEF are equal to those of ``s8_record`` byte for byte, so every layout,
timing, power and drop figure is the same. The testbench figures of the two
runs are listed below.

===========================================  ==============  ==============
Figure                                       ``s8_record``   ``s9_record``
===========================================  ==============  ==============
Partition testbench runs                     8               11
Partition mutants, all, both testbenches     26 of 30        28 of 30
Partition mutants, control, both             20 of 20        20 of 20
Partition mutants, all, own testbench alone  26 of 30        28 of 30
Partition coverage, own testbench alone      97.6 %, 97.6 %  98.7 %, 98.7 %
Top mutants, all                             26 of 30        26 of 30
Top mutants, control                         16 of 20        19 of 20
Top coverage, lines and branches             97.8 %, 97.9 %  97.8 %, 97.9 %
Top runs' time in the bench check            16 s            24 s
===========================================  ==============  ==============

In ``s9_record`` the sign-off command proved the partition's mutant 29 (the
demapper's clamp test) equivalent and drew another mutant in its place,
which was caught. The same proof stayed undecided within its time in the
run of the partition testbench's record, on a busier machine, and left
mutant 29 a survivor there (27 of 30). The count of 28 therefore rests on
that proof finishing in time.

The record wrote the same figures to ``runs/signoff.csv`` as ``s8_record``,
since it records no testbench figure, so the file stays unchanged.

2 Record and release
====================

A first attempt to write the record and run the release bars in one run
stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of a run is written to ``runs/signoff.csv`` and committed, and a
release then runs on the same layout at that commit. The release of the
partition (run ``s8_release_chan``, commit ``6311b97``) passed with 27
checks, record and lock among them. Its testbench alone meets the mutant and
coverage bars, which is what a release counts::

    mutants   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    mutants   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The project's own pending row for the leading-path case does not hold a
release, since the sign-off command judges no item under that key. The top's
release (run ``s8_release_top``, same commit) passed with 30 checks, and its
levels check read the partition's release run::

    levels    fde_chan: build/release_chan/report.json says PASS

The releases of ``s9`` (runs ``s9_release_chan`` and ``s9_release_top``,
commit ``dd94c86``) passed with 27 and 30 checks. The partition's testbench
alone caught 27 of 30 there, since the proof of mutant 29 did not finish in
time::

    mutants   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

3 Not checked
=============

The make signoff of ``ab7c673`` did not yet write the top's hand-off views,
which joined the flow in the next commit. They were written by ``make
layout`` in the same checkout at ``6311b97`` (run ``s8_views``), which ran no
other stage, and the sign-off command does not read them.
