.. ----------------------------------------------------------------------------
.. 2026-12-20_flow_checks.rst : flow checks on bad inputs
.. ----------------------------------------------------------------------------

===========================
Flow checks on bad inputs
===========================

1 Checks
========

The flow stops with a non-zero exit and a ``CHECK FAILED`` line on each of the
faults in the following table. The checks are in ``flow/common/checks.tcl``.
They run at the end of the floorplan stage (macros, supplies), after the SDC
is read in global placement (objects, endpoints) and in the place stage
(objects), and at the end of both placement stages (macros, supplies).

=========================  ================================================================
Check                      Rule
=========================  ================================================================
Constraints match objects  no query of the SDC matches nothing
Unconstrained endpoints    none in the functional mode, scan inputs excepted
Macros                     R0 or MY, on the site and row grid, inside the core, no overlap
Supplies                   every supply pin on VDD or VSS, every shape and cell on the grid
=========================  ================================================================

Scan inputs are left to the shift mode, which times them, and are open until
the chains are stitched. Before detailed placement the grid is checked without
the cells, which lie between rows until they are legalized.

2 Runs
======

Each fault was put into a scratch copy of the checkout (commit ``4ca6713``
with local changes) and the stage was run by make. Every run failed as
expected, with the messages in the following table.

======================  =============================================  ===================================================
Fault                   Change in the copy                             Message
======================  =============================================  ===================================================
Unmatched object        exception to ``u_equalizer.no_such_register``  ``CHECK FAILED constraints match objects``
Unconstrained endpoint  ``llr_data`` taken off the output delays       ``CHECK FAILED unconstrained endpoints: 24 faults``
Open supply pin         VDD connection rule names no pin               ``CHECK FAILED supplies: 41336 faults``
Open grid               vias from M2 to M5 left out                    ``CHECK FAILED supplies: 2 faults`` (PSM-0069)
Macro orientation       coefficient SRAMs in R180                      ``CHECK FAILED macros: 8 faults``
Macro off the grid      coefficient SRAMs 0.1 um down                  ``CHECK FAILED macros: 8 faults``
======================  =============================================  ===================================================

An overlap and a macro outside the core were shown on the top's floorplan
database in a scratch session, by moving ``u_coef_ram3`` onto
``u_deskew_ram3`` and 5.4 um up. Both stopped with ``CHECK FAILED macros``.
The same checks pass on the real design at both levels.
