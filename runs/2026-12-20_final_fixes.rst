.. ----------------------------------------------------------------------------
.. 2026-12-20_final_fixes.rst : shift hold, scan enable slew and SRAM grid
.. ----------------------------------------------------------------------------

===========================================
Shift-mode hold, scan enable and SRAM grid
===========================================

1 Runs
======

Both levels were taken to ``6_final`` again with ``make layout-chan`` and
then ``make layout-top`` on the partition's new views (commit ``f45eda4``
with local changes, 8 threads). The sign-off command's slack, electrical and
clock checks were run on each level's ``6_final``, the partition first. The
partition took 3 minutes from its floorplan to its views and the top 4.5
minutes. The sign-off runs took 8 and 10 minutes, of which the clock audits took
most.

2 Causes and fixes
==================

2.1 Hold in shift mode
----------------------

The ECO repaired hold with the functional constraints alone. In shift mode
``scan_clk`` drives the core and lane trees of the partition together, so
the core-to-lane crossings that the functional mode exempts were timed
across the two trees' insertions and missed hold and removal at SS::

    fail removal/shift/SS: -0.050303 ns (at least 0), u_capture_fifo.reset_request$_SDFF_PP1_/QN to u_capture_fifo.u_lane_reset.u_stage1/RESETN

The ECO stage now reads the shift constraints as a second mode after the
functional repair, which replaces the functional ones in the session, and
runs a second hold repair with the same 10 ps margin. In the partition it
found 58 endpoints and added 601 buffers, on top of the functional pass's
582. The functional figures are taken again at ``6_final`` from a fresh
session.

At the top the same pass found 50 endpoints and added 902 buffers, most of
them on the ring bridge's ``storage`` to ``read_data`` paths. These paths
are functional as well, and the pass does not see functional setup, so
setup at SS fell to -742.3 ps (TNS -17,034 ps) at ``6_final``::

    u_ring_bridge.u_inbound.read_data[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1305.11 2047.43 -742.32 (VIOLATED)

The pass is therefore enabled by a setting of each level, on in the
partition and off at the top. The top's shift-mode hold stays open.

2.2 Scan enable slew
--------------------

The ``scan_en`` tree is built at global placement. Both modes hold
``scan_en`` by case analysis, so the ECO's electrical repair passed over the
net and 10 scan enable pins kept 375 ps of slew at sign-off. The ECO now
frees ``scan_en`` before the electrical repair as well as before the hold
repair. One buffer on the net driven by ``rebuffer459`` was enough, and
sign-off finds no pin over the limit in either mode.

2.3 Grid over the SRAMs
-----------------------

The top's M7 straps stand 10.512 um apart, and an SRAM is 8.36 um wide, so
some SRAMs had the strap of one rail only above them and took the other
rail through M6 from the next column. Sign-off read 3.22% on VDD at
``u_coef_ram0`` and 2.99% on VSS at ``u_coef_ram3``, against the top's 2%.
The SRAMs' macro grid now adds M7 straps of both rails at a pitch of
4.32 um over each SRAM, joined to M6 and M8 with the spaced via arrays.

M6 straps at 2.7 um over the SRAMs were tried first. The global route then
overflowed by 35 tracks over the strip (M6 17, M4 12, M2 6), up to 144% of
capacity near (248.5, 281.6) um, and the stage stopped. Those straps were
removed, and with the M7 straps alone the route ends with no overflow.

3 Results
=========

The following table gives the sign-off items that failed before, on the
partition's ``6_final``.

==========================  ===========================  ===========================
Item                        Before                       After
==========================  ===========================  ===========================
slew/shift/SS               375 ps, 10 pins over         305.1 ps, none over
removal/shift/SS            -50.3 ps                     118.9 ps
hold/shift/SS               -27.9 ps                     29.7 ps
hold/shift/FF               not recorded                 7.8 ps
Slack checks                failed                       39 of 39 passed
Electrical checks           failed                       13 of 13 passed
Clock checks                not run                      13 of 13 passed
==========================  ===========================  ===========================

The following table gives the flow's own figures at ``6_final``. WNS is that
of ``core_clk`` at SS, and hold is the worst over SS and FF in the functional
mode.

=========================  ===============  ===============  ===============
Figure                     Partition        Top, both modes  Top, final
=========================  ===============  ===============  ===============
Setup WNS                  15.9 ps          -742.3 ps        33.3 ps
Setup TNS                  0                -17,034 ps       0
Hold                       12.3 ps          10.0 ps          10.0 ps
ECO cells changed          1,203            3,265            2,235
Router violations          0                0                0
Global route overflow      0                0                0
=========================  ===============  ===============  ===============

The following table gives the top's sign-off items on its final
``6_final``, before on the layout of the previous record.

==========================  ===========================  ===========================
Item                        Before                       After
==========================  ===========================  ===========================
hold/shift/SS               -173.7 ps                    -397.6 ps, 33 endpoints
output_hold/shift/SS        -84.4 ps, 9 of 218           -281.2 ps, 9 of 218
hold/shift/FF               not recorded                 -220.1 ps, 40 endpoints
slew/func/SS                389 ps, 25 pins over         388.7 ps, 5 pins over
port_skew/func/SS core_clk  72.6 ps, 26 of 209 over       33.6 ps, none over
Setup and hold, func        met                          met
Slack checks                failed                       39 of 45 passed
Electrical checks           failed                       11 of 13 passed
Clock checks                failed                       13 of 13 passed
==========================  ===========================  ===========================

The five slew misses are new in kind and lie at 387 to 389 ps together:
``u_chan1/scan_clk`` (against the 268 ps limit of the partition's new
view), ``u_ring_clock.u_mux/B1``, ``rebuffer5126/Y``, ``rebuffer403/A`` and
``load_slew12051/A``. They appear to be one stretch of the top's
``scan_clk`` feed, but their nets were not traced, so it is not shown
whether ``load_slew12051`` is a repeater of the LLR column::

    fail slew/func/SS: 5 pins over; worst u_chan1/scan_clk 0.3869 ns (at most 0.268), load_slew12051/A 0.3887 ns (at most 0.32)
    fail hold/shift/SS: -0.39764 ns (at least 0), u_ring_bridge.u_inbound.storage[49]$_DFFE_PP_/QN to u_ring_bridge.u_inbound.read_data[1]$_SDFF_PP0_/D

4 Open items
============

* Hold in shift mode at the top fails by 397.6 ps at SS, at the ring
  bridge's ``read_data`` and at ``ring_out_valid``, and grew from 173.7 ps
  with the new partition views and layout. Buffering these paths costs
  their functional setup, so the ring clock's shift-mode insertion must
  be matched to the core tree's instead (a ``scan_clk`` distribution with
  the latency of the core tree).
* Five pins at 387 to 389 ps break the slew limits, among them the top's
  ``scan_clk`` feed to ``u_chan1`` and the ring clock multiplexer.

* The static drop was not measured on this layout, since the power and drop
  checks were not part of these sign-off runs. The effect of the M7 straps
  over the SRAMs is therefore not shown.
* The port skew of the LLR output registers and the slew of the repeaters
  in the LLR column were not worked on. The port skew now passes (latest
  ``u_remapper.llr_data[179]`` at 471.5 ps against a mean of 437.9 ps) on
  the new layout alone, and the slew misses fell from 25 pins to 5. Neither result comes from a change made for it.
* The partition was rebuilt once more after its sign-off run, when the shift
  pass became a setting. Its ECO changed the same 1,203 cells and gave the
  same slack, but the sign-off run was not repeated on that build.
