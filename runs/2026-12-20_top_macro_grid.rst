.. ----------------------------------------------------------------------------
.. 2026-12-20_top_macro_grid.rst : top floorplan against the macro check
.. ----------------------------------------------------------------------------

==================================
Macro grid at the top floorplan
==================================

1 Run
=====

The top's floorplan was run on the synthesized top for the first time
(commit ``9b49e53`` with local changes, in a scratch copy), with the macro
check in the flow. The check holds every macro (partitions and SRAMs) to R0
or MY, to the placement grid (sites across and rows up from the core's
corner), to the core and clear of the others.

2 Failure
=========

The stage stopped with 37 faults. Every partition and SRAM but those of
column 0 lay off the site grid, and every SRAM reached 0.1 um above the core::

    u_chan7 at (294336, 1620) dbu is off the site and row grid
    u_coef_ram0.u_ram reaches outside the core
    Error: floorplan.tcl, 280 CHECK FAILED macros: 37 faults

3 Diagnosis and fix
===================

The plain channels were 4.032 um wide (21 tracks of 0.192 um), which keeps
the column pitch on the M5 and M7 pitch but not on the 0.054 um site. The
channels are now 5.184 um (3 x 1.728 um), so the column pitch of 43.2 um is
on both grids. The deskew SRAM's x is rounded down to a site, and the
coefficient SRAM's y to the 2.16 um macro grid.

The core top was the SRAM edge plus 33.6 um, which is not a whole number of
rows, and the floorplan rounded the core down below the SRAMs. The core top is
now rounded up to a row.

4 Results
=========

The following table gives the floorplan before and after the fix.

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Macro check                37 faults           24 macros legal
Plain channels             4.032 um            5.184 um
Die (um)                   343.872 x 306.03    351.936 x 306.18
Utilization (netlist)      49.4%               48.3%
=========================  ==================  ==================

The channels stay within the 12 um limit. The die and channel figures of the
specification's floorplan section follow the old channel width and must be
brought up to date.
