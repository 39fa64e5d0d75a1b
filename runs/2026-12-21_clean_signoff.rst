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

3 Not checked
=============

The make signoff of ``ab7c673`` did not yet write the top's hand-off views,
which joined the flow in the next commit. They were written by ``make
layout`` in the same checkout at ``6311b97`` (run ``s8_views``), which ran no
other stage, and the sign-off command does not read them.
