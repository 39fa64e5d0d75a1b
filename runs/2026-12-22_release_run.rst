.. ----------------------------------------------------------------------------
.. 2026-12-22_release_run.rst : sign-off and hand-off of release 1.1
.. ----------------------------------------------------------------------------

======================================
Sign-off and hand-off of release 1.1
======================================

1 Cause
=======

Release 1.1 must build from a clean checkout of its commit through release
1.0's rebuilt base and the scripted patch, pass the sign-off command at both
levels with the frozen checks and the outline goals, pass its release runs
and CI, and give a hand-off set.

2 Runs
======

Every run took a clean clone of the work tree at ``ea68545`` in
``/work/clean-ea68545``, beside the locked copies, with ``build/`` linked to
an empty folder::

    make signoff SIGNOFF_FLAGS="-j 12 --record"
    signoff run signoff/fde_chan.toml --release --out build/release_chan -j 12
    signoff run signoff/fde_top.toml --release --out build/release_top -j 12
    make -j 3 handoff

CI ran ``bash .ci/run`` in a fresh clone with an empty ``HOME`` at
``THREADS=2``, beside the release runs.

A first attempt at ``8837918`` rebuilt the base, matched the manifests and
failed the partition's design check (``bench/runs: 13 runs (at most 12)``),
because the residency work had added two runs to the partition's sign-off
list. The run was stopped, and ``ea68545`` runs the stream at the two
extreme residency places in place of the default phase.

3 Results
=========

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Run
     - Verdict
     - Figures
   * - ``make signoff`` (``s11_record``)
     - every level and check passed, 28 min
     - base rebuilt and matched in 3 min 13 s; patch applied; own checks
       pass (``s11_record_checks``)
   * - ``s11_record_chan``
     - SIGNOFF PASS, 28 checks
     - frozen 4 of 4 against release 1.0's final netlist, 0 cells added,
       removed or resized; hold +9.8 ps at FF; mutants 28 of 30 and 20 of
       20 (survivors 1 and 26); coverage 98.7% and 98.7%
   * - ``s11_record_top``
     - SIGNOFF PASS, 30 checks
     - frozen 7 of 7 against release 1.0's final DEF, 8 cells added as the
       check counts them, 0 removed, resized or moved, 41 nets rerouted;
       equiv 6 of 6 against the synthesized RTL of release 1.1; setup
       +73.0 ps at SS, hold +6.7 ps at FF; mutants 26 of 30 and 19 of 20;
       coverage 97.8% and 97.9%; wire length 337,417 um (+278 um)
   * - ``s11_release_chan``
     - SIGNOFF PASS, 29 checks
     - 5 min 50 s
   * - ``s11_release_top``
     - SIGNOFF PASS, 31 checks
     - levels passes against ``s11_release_chan``; 17 min
   * - ``s11_handoff``
     - both folders, tree clean
     - SDC COMPARISON PASS, every group and port within 1.0 ps; the
       partition's 16 files equal release 1.0's, and 7 of the top's 19
   * - ``ci_ea68545``
     - 6 passed, 0 failed
     - 10.1 min at two threads

The record run wrote three changed figures of the top into
``runs/signoff.csv``, with which the release runs compared theirs::

    -fde_top,hold_slack_ns,0.006686
    +fde_top,hold_slack_ns,0.006689
    -fde_top,synth_cells,24267
    +fde_top,synth_cells,24292
    -fde_top,wire_length_um,337139
    +fde_top,wire_length_um,337417

The first hand-off in the clean checkout ran with that file changed, so its
manifests read "not clean". The file was set back and ``make handoff``
wrote both manifests again from a clean tree; those stand in
``tools/manifests/release_1.1_*.txt``. Their comparison with the release 1.0
manifests lists the top's DEF, GDS, netlist, Liberty, SPEF, SDC and
exception list as changed, and its LEF, pin files, lane table and scan
chains as equal. The SDCs differ from release 1.0's only in the register
that each corner names as its reference.

Against release 1.0's runs, the partition's figures are the same apart from
the mutant score (27 to 28 of 30, since mutant 29's proof finished), and
the top's timing figures move by at most 0.3 ps (TT setup). Excerpts stand
in ``runs/2026-12-22_signoff_s11_record_*.txt`` and
``runs/2026-12-22_signoff_s11_release_*.txt``.

3.1 Cells that the frozen check counts as added
-----------------------------------------------

The 8 cells that the top's frozen check counts as added are the 8 spare
tie-high cells that the patch joined (``spare_6_tiehix1``,
``spare_7_tiehix1``, ``spare_19_tiehix1``, ``spare_27_tiehix1``,
``spare_43_tiehix1``, ``spare_50_tiehix1``, ``spare_51_tiehix1`` and
``spare_53_tiehix1``). They were found by comparing the two DEFs: both hold
the same 155,523 components, and these 8 are the only cells that stand on no
net in release 1.0's final DEF and on one in release 1.1's. A spare tie-high
has no input and its output is left open, so before the patch none of its
pins is connected. The other 11 spare cells of the patch had their inputs on
their groups' tie-low nets already and are not counted. The comparison was
made with a scratch script on ``build/base_1.0/source/build/fde_top/6_final.def``
and the release build's ``build/fde_top/6_final.def``.

The partition's refusal ("frozen.start is the final layout itself") was
tried again with the sign-off command's version 1.6d, on release 1.1's
partition against release 1.0's rebuilt final DEF with every kind kept. It
still refuses, so the byte comparison stays the stand-in for release 1.1.

4 Not checked
=============

The DRC check drew 204 of the top's 1,020 windows in each run, and the
further draw of the patch's windows is given in the run record "DRC draws
on the patch". The partition's layout kinds of the frozen check were not
judged by the command, and its byte equality with release 1.0 stands in
(``frozen_partition_layout``). The leading-path model case stays missed.
