.. ----------------------------------------------------------------------------
.. 2026-12-21_top_sram_grid.rst : top grid over the SRAMs for static drop
.. ----------------------------------------------------------------------------

===============================
Top grid over the SRAM strip
===============================

1 Cause
=======

Sign-off read 2.62% on VDD at ``u_coef_ram0`` and 2.24% on VSS at
``u_deskew_ram2`` on the layout of commit ``79ca28a``, against the top's 2%.
It feeds each rail over its M9 pin shapes, so the drop builds up between M9
and the SRAMs' M4 supply bars. The M9 straps stood at a uniform 21.6 um per
rail, and the SRAMs sit at the same place in every 43.2 um column, so each
coefficient SRAM had a VSS strap above it and its nearest VDD strap 10 um to
the east, and each deskew SRAM the reverse. ``u_coef_ram0`` at the die's
west edge had no VDD strap on its other side at all::

    u_coef_ram0.u_ram,VDD,M1,4.1800,307.6800,0.681639
    u_coef_ram1.u_ram,VDD,M1,47.3800,307.6800,0.688641

The drop was located with OpenROAD's own analysis in a scratch session, on
sign-off's layout with sign-off's powers for the SRAMs (8.85 mW and 9.86 mW)
and partitions (24.55 mW) and the M9 pin shapes as the only sources, which
gave the same 18.3 mV at ``u_coef_ram0``. Taking the resistance of one
layer away at a time showed where it arises. On VDD the current ran
sideways from the M9 strap to the SRAM on M8 and M6 in parallel, and on VSS
it also ran along the M7 straps over the SRAM from the core grid's M8,
21.6 um apart. The vias and M9 itself carried almost none of it.

=====================  ===========================  ===========================
Layer without          Worst VDD drop               Worst VSS drop
resistance
=====================  ===========================  ===========================
none                   18.3 mV                      15.7 mV
M8                     7.7 mV                       11.4 mV
M7                     15.7 mV                      10.0 mV
M6                     7.5 mV                       11.3 mV
M5                     16.5 mV                      13.1 mV
M4                     15.7 mV                      13.9 mV
V4 to V8, M9           17.0 to 18.3 mV              14.6 to 15.7 mV
=====================  ===========================  ===========================

2 Fix
=====

The M9 straps, on which the bumps land, now stand in one VDD and VSS pair
centred over each SRAM, at the column pitch, placed from the SRAMs of the
first column and the column pitch that the floorplan finds. Every SRAM thus
has both rails straight above it. The SRAMs' macro grid also gets M8 straps
of both rails at the 5.4 um M6 pitch, joined to the M9 pair above, which
cuts the run along M7. M8 and M9 carry no signals, so neither change costs
a routing track. Denser M6 over the strip, which overflowed the global
route before, was not needed.

The trials were judged first on the floorplan's database with the same
analysis, with the SRAM and partition powers and without the standard
cells, and then on a routed layout of the flow.

=================================  ==============  ==============  ==================
Grid                               VDD             VSS             Database
=================================  ==============  ==============  ==================
Uniform M9 (as signed off)         18.0 mV         15.3 mV         floorplan
M9 pairs over the SRAMs            9.1 mV          13.5 mV         floorplan
M9 pairs and SRAM M8 straps        5.1 mV          6.0 mV          floorplan
M9 pairs and SRAM M8 straps        5.2 mV          6.1 mV          routed
=================================  ==============  ==============  ==================

With the pairs alone the VSS drop at the coefficient SRAMs was left on M7
(7.2 mV with M7 taken away), which the SRAM M8 straps answer. The drop at
the partitions' pins grew from 3.0 mV to 3.8 mV at worst, because their M9
straps are no longer evenly spread.

3 Results
=========

The following table gives the sign-off drop before (run ``final_top``) and
on the last layout (run ``so_pd_ir``).

==========  =============================  =============================
Rail        final_top                      so_pd_ir
==========  =============================  =============================
VDD         2.62% (18.4 mV), u_coef_ram0   1.09% (7.63 mV), a clock buffer
VSS         2.24% (15.7 mV), u_deskew_ram2 1.01% (7.08 mV), a hold buffer
==========  =============================  =============================

The sign-off run counted the partitions with no power (162 mW in all,
against 359 mW in ``final_top``), because their own sign-off run no longer
matches the partition's GDS and RTL, both of which changed after that run.
Its worst nodes are therefore standard cells at the strip's north edge, and
its SRAM pins read 5.2 mV on VDD (``u_coef_ram0``) and 6.1 mV on VSS
(``u_coef_ram6``). The project's own analysis on the same layout, with every
partition at 24.55 mW, gives the same 5.2 mV (0.74%) and 6.1 mV (0.87%) at
the SRAMs, because the partitions draw their current through the M9 straps
over their own columns. For the same reason the summed check of this run
(2.68 mV at ``u_chan7``) holds only the partitions' own drop, and the top's
drop at their pins, 3.8 mV at worst in the trials above, is not in it.

4 Not checked
=============

The grid was not run through the kit's DRC, which the sign-off command
leaves to its ``drc`` check. The M8 straps of the SRAM grid and the core
grid's M8 straps meet over the SRAMs' halos, and the via arrays between M8
and M9 keep the spaced cut pitch of the core grid.
