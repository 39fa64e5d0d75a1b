.. ----------------------------------------------------------------------------
.. 2026-12-21_release_run.rst : sign-off and hand-off of release 1.0
.. ----------------------------------------------------------------------------

=====================================
Sign-off and hand-off of release 1.0
=====================================

1 Cause
=======

Release 1.0 needs one ``make signoff`` from a clean checkout of its commit,
with SIGNOFF PASS at both levels and their outline goals and every own check
passing, the release runs of both levels on that layout, CI in a fresh
clone, and the hand-off set built from the same layout. The release commit
is ``2cdf2e8``, the first commit with the spare cells, the hand-off
constraints, ``make handoff``, the integration guide and the tests that
check their own timing situation.

2 Runs
======

The runs were made in a clean clone of ``2cdf2e8`` beside the locked limits,
with its build folder empty at the start::

    make signoff SIGNOFF_FLAGS="-j 12 --record"                         # 42 min
    signoff run signoff/fde_chan.toml --release --out build/release_chan -j 12
    signoff run signoff/fde_top.toml --release --out build/release_top -j 12
    make -j3 handoff                                                    # 1 min
    HOME=$(mktemp -d) THREADS=2 bash .ci/run                            # fresh clone, 13.9 min

The layout that ``make signoff`` built is equal byte for byte to that of run
``s10_spares`` (GDS and DEF of both levels), so the DRC draws of the run
record "DRC draws on the release layout" were made on it in the same clean
checkout. The verdicts are given in the following table, and the excerpts of
the four sign-off runs stand in ``runs/`` under their names.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Run
     - Verdict
     - Figures
   * - ``s10_record_chan``
     - SIGNOFF PASS, 27 checks
     - outline 9,004.1 um2 (goal 9,005), setup 0 at the lockup latches,
       hold +9.8 ps at FF, drop 0.61%, mutants 27 of 30 and 20 of 20,
       coverage 98.7% and 98.7%
   * - ``s10_record_top``
     - SIGNOFF PASS, 29 checks
     - outline 99,506.4 um2 (goal 99,507), setup +73.0 ps at SS, hold
       +6.7 ps at FF, drop 1.17%, mutants 26 of 30 and 19 of 20, coverage
       97.8% and 97.9%, 12 runs in 26.3 s of 40 s
   * - ``s10_record_checks``
     - every check passed
     - ``core_clk`` skew 42.0 ps at SS, lane insertion 132.5 ps at SS, flat
       hold +8.0 ps at FF, summed drop 7.53 mV of 18.9 mV, scan shift 512 and
       2,048 bits without a wrong bit, spare cells 1.43% and 1.58%
   * - ``s10_release_chan``
     - SIGNOFF PASS, 28 checks
     - the record's figures met, mutants 27 of 30 and 20 of 20 by the
       partition testbench alone
   * - ``s10_release_top``
     - SIGNOFF PASS, 30 checks
     - levels passes against ``s10_release_chan``, mutants 26 of 30 and
       19 of 20
   * - ``s10_handoff``
     - SDC COMPARISON PASS
     - 0.0 ps between the hand-off and the sign-off SDC in all 120 group
       rows and every port, manifests written from a clean tree
   * - ``ci_2cdf2e8``
     - 5 of 5 steps
     - empty ``HOME``, two threads

The partition's mutant figure is 27 of 30 in both runs, because the proof
of mutant 29 did not finish in time, and its bar is 26. The record replaced
the figures of ``s9_record`` in ``runs/signoff.csv``, since the spare cells
moved the cell area and the slack, and the release runs compared theirs
with the new record.

3 Not checked
=============

The release runs and CI ran side by side, so CI's time is not that of a
quiet machine. The hand-off SDC was timed with the layout tool's timer only,
and no other timer read the hand-off set. The sign-off DRC ran on its sample
of windows, and the further draws cover the windows that their run record
counts.
