.. ----------------------------------------------------------------------------
.. 2026-12-22_patch_drc_draws.rst : DRC windows of release 1.1's patch
.. ----------------------------------------------------------------------------

=======================
DRC draws on the patch
=======================

1 Cause
=======

The sign-off command's DRC check runs the deck on 204 of the top's 1,020
windows of about 10 um, the same windows for the same layout unless
``--seed`` draws others. Release 1.1 changes the top's wires only where the
patch rerouted them, so every window that holds a rerouted wire must be
drawn at least once.

2 Change
========

``scripts/metal_patch/patch_report.py`` writes every wire segment and via
point of the 41 rerouted nets to ``build/fde_top/reports/metal_patch_boxes.tsv``.
``scripts/drc_windows/patch_windows.py`` cuts the die into the check's grid
(34 x 30 windows of 9.944 x 9.810 um on the top's 338.112 x 294.30 um die),
finds the windows that hold a segment, and places each window that a run
drew by the centre of its clip's narrow layers. It refuses runs that read
different layouts, which it did on a draw of release 1.0's layout beside
one of release 1.1's, and a boxes file with a wrong header. Against three
draws of release 1.0's layout every one of the 204 windows of a draw fell
on a tile of its own.

3 Runs
======

The check drew on release 1.1's top twice: the sign-off run's own draw in
run ``s11_record_top``, and seed 1 in the work tree, on a GDS with the same
SHA-256 (run ``s11_drc_top``)::

    signoff run signoff/fde_top.toml --only drc --seed 1 --out build/drc11/top_s1 -j 3
    python3 scripts/drc_windows/patch_windows.py --def build/fde_top/6_final.def \
      --boxes build/fde_top/reports/metal_patch_boxes.tsv /work/clean-ea68545/build/signoff/fde_top build/drc11/top_s1

    34 x 30 windows of 9.944 x 9.810 um; 14 hold rerouted wires
    run                                       drawn  patch   new  covered
    /work/clean-ea68545/build/signoff/fde_top    204     13    13    13/14
    build/drc11/top_s1                          204     13     1    14/14
    windows with rerouted wires never drawn: 0

The seed took 33 minutes at three threads beside the release run, and both
draws passed with no marker in a judged rule. The window that the sign-off
draw left out lies at x 129.3 to 139.2 um, y 274.7 to 284.5 um, around
group 27 (bit 7). Further seeds were stopped once all 14 windows had run.

4 Not checked
=============

A window counts as holding a rerouted wire when a segment or via point of
one lies in its tile; a wire that reaches only a window's margin is not
counted there. Windows without a rerouted wire hold release 1.0's shapes,
whose draws are given in the run record "DRC draws on the release layout".
No full-die run of the deck was made.
