.. ----------------------------------------------------------------------------
.. 2026-12-21_spare_cells.rst : spare-cell groups at both levels
.. ----------------------------------------------------------------------------

=================================
Spare-cell groups at both levels
=================================

1 Cause
=======

A metal-only change after tape-out needs cells that already stand in the
layout, and the layout of run ``s9_record`` had none. The outlines are held
by the specification's die-area goals (9,005 um2 for the partition and
99,507 um2 for the top), so the spares had to fit inside the frozen outlines.

2 Change
========

``flow/common/spare_cells.tcl`` inserts the groups at the floorplan stage of
both levels, after the taps and the grid and before global placement. A
group stands in one row, holds 12 cells in 4.59 um and takes the nearest
free span to its target point on the site grid: the points of an even grid
over the core, and named spots where the placement of ``s9_record`` put the
logic that a late fix most likely touches. A grid point that finds no span
within 6 um (over a partition or an SRAM) is dropped. The cells are placed
fixed and marked don't-touch, their inputs are tied to the group's tie-low
cell and their outputs stay open. The mix and the spread are given in the
specification's floorplan section.

The floorplan check now counts spare cells apart. Utilization is held to its
limit without them, as the outline was sized, and printed with them, and a
new item holds their area to 1% to 2% of the standard-cell area. Spare flops
are left out of the scan-flop share, since they stay out of the chains.

The first whole partition run on the new layout failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 156 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

Port buffering leaves clock ports alone. In ``s9_record`` a buffer that the
clock-tree stage had put on ``scan_clk`` towards the lane multiplexer hid
that, and with the spares' placement ``scan_clk`` met both clock
multiplexers straight from its pin. The partition's global placement now
puts a named buffer (``scan_clk_port_buffer``) on ``scan_clk`` beside the pin.

3 Runs
======

Both levels were taken from synthesis to GDS with ``make layout-chan
layout-top`` (4.6 min at ``NUM_CORES=8``), and then through ``make signoff
SIGNOFF_FLAGS="-j 10"`` at commit ``2243112`` (run ``s10_spares``, 37 min). The placement of the groups is
given in the following table, from the floorplan log and ``make
floorplan-check``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Partition
     - Top
   * - Groups (grid and spots)
     - 60 (48 and 12)
     - 59 (40 and 19)
   * - Grid points dropped
     - 0
     - 392
   * - Spare cell area
     - 74.4 um2 (1.43%)
     - 73.1 um2 (1.58%)
   * - Utilization without spares
     - 57.9%, limit 58%
     - 47.9%, limit 52%
   * - Utilization with spares
     - 58.8%
     - 48.3%
   * - Scan flop share, spare flops apart
     - 6,301 of 6,303 (60 apart)
     - 7,964 of 7,997 (59 apart)

On the old floorplan of ``s9_record`` the new item fails::

    MISS  spare cells                        0.0 um2, 0.00% of the standard-cell area, target 1% to 2%
    check_floorplan fde_chan: 1 misses

The sign-off figures before and after are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition ``s9_record``
     - Partition ``s10_spares``
     - Top ``s9_record``
     - Top ``s10_spares``
   * - Verdict
     - PASS
     - PASS (28 checks)
     - PASS
     - FAIL, record only
   * - Die area
     - 9,004.1 um2
     - 9,004.1 um2
     - 99,506.4 um2
     - 99,506.4 um2
   * - Placed cells
     - 35,590
     - 36,071
     - 38,181
     - 39,644
   * - Cell area
     - 5,425.2 um2
     - 5,492.6 um2
     - 5,858.3 um2
     - 6,023.5 um2
   * - Setup slack (func, SS)
     - 0 ps
     - 0 ps
     - +50.6 ps
     - +73.0 ps
   * - Hold slack (func, FF)
     - +9.5 ps
     - +9.8 ps
     - +9.1 ps
     - +6.7 ps
   * - Static drop, VDD
     - 0.35%
     - 0.61%
     - 1.20%
     - 1.17%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The top failed only its record check, which compares the figures with the
last recorded run and found the cell area 165 um2 and the setup slack 22 ps
away from them::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 6023.5, recorded as 5858.3 (within 117)
            fail setup_slack_ns: 0.073029, recorded as 0.050565 (within 0.0188)

Both moved with the new layout, so the figures are recorded again by the
release run. The outline goals pass at both levels. The partition's mutant
figure is 27 of 30 because the proof of mutant 29 did not finish in time, as
in the release run of ``s9``. The partition's worst VDD drop moved to a clock
buffer at its west edge (4.24 mV), and the summed drop across both levels
is at most 7.53 mV on VDD at ``u_chan3`` against 18.9 mV. The forwarded
clocks' insertion rose from 116.0 ps to 132.5 ps at SS (limit 150 ps), and
the ``core_clk`` skew across the hierarchy fell from 67.6 ps to 42.0 ps at
SS. The top's hold slack at FF fell from
9.1 ps to 6.7 ps, which is 3.3 ps under the flow's 10 ps repair margin, as
sign-off's extraction reads the fast corner a few picoseconds worse than
the flow.

4 Not checked
=============

No metal-only change was tried on a spare group, so whether the router can
reach every group's pins through the finished wiring is not shown. The
spots follow the placement of ``s9_record``, and the logic near them may
move in later layouts. The spare flop's clock and data are tied low, so its
output holds its power-up value and no test reads it.
