.. ----------------------------------------------------------------------------
.. 2026-12-21_metal_patch.rst : REVISION register as a metal-only patch
.. ----------------------------------------------------------------------------

===================================
REVISION register on spare cells
===================================

1 Cause
=======

Release 1.1 adds the read-only register ``REVISION`` at the top's address
0x13 (Hambo-FDE specification, section 5.8) as a change in the metal layers
alone, on release 1.0's routed top. No tool computes a functional patch, so
the patch was derived by hand and kept as a map that a scripted stage
applies.

2 Derivation
============

The RTL change adds one item to the top registers' read case, so the only
registers whose next state changes are the ring node's output byte
``u_ring_node.ring_out_data[7:0]``, which takes the read data on a read.
In the release 1.0 netlist each read data bit is one top-level net from the
top registers' read multiplexer (an AO21 or OR5) to one pin of the ring
node's forward multiplexer, with no other load: ``_3056_`` to ``_3063_``
for bits 0 to 7. At address 0x13 the old read data is 0, since the address
was unused, so the new bit is the old bit ORed with the address match ANDed
with the bit's value.

The address match reuses two terms of the release 1.0 netlist,
``u_top_regs._0189_`` (a4 and not a5, a6, a7) and ``u_top_regs._0158_``
(not a2 and not a3), read from the netlist's cells, with the address
register's true outputs ``_2825_`` (a0) and ``_2826_`` (a1). The gates, on
the spare mix of the specification's section 7.7, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Gate
     - Spare cell
     - Pins
   * - match_high
     - ``spare_53_nand2x1``
     - A ``u_top_regs._0189_``, B ``u_top_regs._0158_``
   * - match_low
     - ``spare_7_nand2x1``
     - A ``_2825_``, B ``_2826_``
   * - match
     - ``spare_53_nor2x1``
     - the two NANDs, output ``patch_match``
   * - bit i
     - ``spare_G_ao22x1``
     - A1 ``patch_match``, A2 the value's tie cell, B1 the old bit, B2 the
       group's tie-high; output to the ring node's pin in place of the old
       bit

Each bit takes the AO22 of one of the eight groups nearest the ring node's
address register and read path (groups 50, 6, 7, 53, 43, 51, 19 and 27 for
bits 0 to 7, all within 23 um of the address register), and the group's
tie-high drives B2 and, for the 1 bits (0 and 4), A2. The map ``flow/fde_top/metal_patch.map`` lists every
pin with the net that it joins and the net that it leaves, 65 lines of which
59 move a pin.

3 Stage
=======

``flow/common/metal_patch.tcl`` is the top's final stage when a base
release is set. It opens release 1.0's final database (``6_base``), checks
every pin of the map against the net that it must leave before anything
changes, then, inside an incremental global route, frees each used spare
and tie net from don't-touch, moves the pins, holds them again, and takes
the wires off only the 39 nets that the map touches. Detailed routing
follows, and the stage stops if a router violation stays, if any cell was
added, removed, resized or moved, or if placement or supplies fail their
checks. It then writes the final database, DEF and netlist, extracts and
reports as the flow's final stage does, and the GDS merge and the three
one-corner view sessions follow unchanged.

The stage ran in 7 s at four threads and in the flow at eight, with the
same DEF both times (run ``s11_patch``)::

    metal patch: 65 map lines, 59 pins moved, 39 nets touched, 19 spare cells used
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    CHECK PASSED router violations: none in build/fde_top/reports/6_final_drc.rpt

4 Results
=========

``make patch-reports`` compares the patched DEF with the base
(``scripts/metal_patch/patch_report.py``)::

    Instances: 155523 in the base, 155523 patched; 0 added, 0 removed, 0 resized, 0 moved
    Nets: 19 new, 0 gone, 20 with other pins, 41 with other wires (2 of them not named by the map)
    Wire added: 277.96 um over the rerouted nets

The sign-off command's frozen check in run ``s11_record_top`` counts the
same 41 rerouted nets, and its wire length grew by 278 um, from 337,139 um
to 337,417 um. The router moved two neighbours' wires as well, ``_0014_`` (2.91 to
2.95 um) and ``u_top_regs._0118_`` (1.49 to 1.42 um), which the map does not
name. The longest new nets are ``patch_match`` (72.2 um to the eight AO22)
and ``patch_rdata_5`` (35.7 um, from group 51 at x = 170 um back to the
ring node at x = 139 um).

The picture ``doc/images/fde_top_patch.png`` (``make
doc/images/fde_top_patch.png``) shows the rerouted nets alone over the
patch's corner of the top.

The spares used, with their places, are given in the following table, from
``build/fde_top/reports/6_final_spares.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Group
     - Cells used
     - x (um)
     - y (um)
   * - ``spare_6``
     - AO22 (bit 1), TIEHI
     - 135.2
     - 253.8
   * - ``spare_7``
     - NAND2 (match_low), AO22 (bit 2), TIEHI
     - 154.4
     - 253.8
   * - ``spare_19``
     - AO22 (bit 6), TIEHI
     - 135.2
     - 264.3
   * - ``spare_27``
     - AO22 (bit 7), TIEHI
     - 136.7
     - 275.4
   * - ``spare_43``
     - AO22 (bit 4), TIEHI
     - 134.8
     - 259.7
   * - ``spare_50``
     - AO22 (bit 0), TIEHI
     - 140.4
     - 254.9
   * - ``spare_51``
     - AO22 (bit 5), TIEHI
     - 170.4
     - 254.9
   * - ``spare_53``
     - NAND2 (match_high), NOR2 (match), AO22 (bit 3), TIEHI
     - 147.7
     - 261.9

The worst slack at the eight patched registers' data pins, with each
layout's own extraction and one corner a session
(``scripts/metal_patch/patched_paths.tcl``), is given in the following
table in ps. Hold is unchanged, and the patched paths are not the top's
worst at any corner.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Corner
     - Mode
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - SS
     - func
     - 178.6
     - 81.4
     - 161.0
     - 161.1
   * - TT
     - func
     - 382.1
     - 332.9
     - 119.3
     - 119.3
   * - FF
     - func
     - 500.5
     - 465.0
     - 88.8
     - 88.9
   * - SS
     - shift
     - 9167.4
     - 9070.2
     - 161.0
     - 161.1
   * - TT
     - shift
     - 9370.9
     - 9321.8
     - 119.3
     - 119.3
   * - FF
     - shift
     - 9489.3
     - 9453.8
     - 88.8
     - 88.9

The worst patched path at SS runs from ``u_ring_node.reg_addr[1]`` through
the old read multiplexer for bit 5 and ``spare_51_ao22x1`` to
``ring_out_data[5]``. The AO22 takes 104 ps there, driving 8.8 fF back to
the ring node, since group 51 is the farthest of the eight. The nearest
groups met setup at SS with 81 ps to spare, so no other spares were taken,
and no multicycle or false path was set on the patched paths. In shift mode
the data pins are timed against the scan clock's 10 ns period.

5 Not checked
=============

The address match rests on the functions of two release 1.0 nets read from
the netlist; the sign-off command's equiv and rtl checks prove the patched
netlist against the synthesized RTL of release 1.1 and against the RTL
itself. The slack in section 4 comes from the flow's extraction; the
sign-off figures stand in the release run's record. The router's moves of
two neighbours were not prevented.
