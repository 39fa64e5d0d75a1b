.. ----------------------------------------------------------------------------
.. 2026-12-21_top_north_edge.rst : supply slivers at the top's north edge
.. ----------------------------------------------------------------------------

======================================
Supply slivers at the top's north edge
======================================

1 Cause
=======

The top's first whole run with a finished DRC check (run ``s3_top_drc`` on
the layout of ``830b046``) passed every other check and failed one rule::

    FAIL  drc          3 of 4 items passed, 2904 s
            fail rule/M8.S.5: 8 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm
            and < 120 nm : 80nm' at (134.89, 292.76) in fde_top, (213.97, 292.76) in fde_top, ...

The markers lie in every column along the north edge. There a VDD shape on
M8 100 nm wide (y = 292.626 to 292.726 um) and a VSS shape of the same width
(y = 292.786 to 292.886 um) run 60 nm apart for 10 um to 20 um, with M8 to
M9 vias on them, and M6 carries 32 nm slivers of both rails beside them.
They were already in the floorplan database, so they came from the grid
generator. The deskew SRAMs end at y = 292.80 um, 0.15 um below the core's
edge, and the SRAM grid's 1.0 um halo passed that edge. Two trial
floorplans told the cause apart: without the SRAM grid's M8 straps the
slivers stayed, and with the core's edge above the halo they were gone.

2 Fix
=====

The core now ends at the first row edge above the SRAMs' halo (294.03 um),
which makes the die 294.30 um tall, 1.08 um more, and the top's utilization
47.9% in place of 48.8%. The floorplan stage now stops on any supply shape
on M6 to M9 narrower than its layer's strap width. On the old floorplan it
failed with 49 faults, and on the new one it passes::

    Error: floorplan.tcl, 299 CHECK FAILED grid slivers: 49 faults
    CHECK PASSED grid slivers: none on M6 M7 M8 M9

3 Not checked
=============

The sign-off command's DRC runs on a sample of windows (204 of the top's
1,020 in ``s3_top_drc``), so a fault in windows that no run drew stays
unseen. The floorplan check covers only the supply grid's widths, and
nothing else stands in for the windows left out.
