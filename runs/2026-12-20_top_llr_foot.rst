.. ----------------------------------------------------------------------------
.. 2026-12-20_top_llr_foot.rst : LLR output registers bound to the foot
.. ----------------------------------------------------------------------------

========================================
LLR output registers bound to the foot
========================================

1 Cause
=======

The top met timing at placement (WNS 30.0 ps on ``core_clk``, commit
``d4822f4`` with local changes), but 203 pins were over the slew limit of
320 ps, and a second electrical repair after the timing repair left 196
drivers over it::

    [WARNING RSZ-9430] The slew limit, less the margin, is still not met at
    196 driver(s) or their loads, such as rebuffer1026/Y.

Every one of these nets runs through the LLR column, which has no rows above
its foot, so no buffer can be placed on it. The placer had put part of the
remapper (``cross_data`` and some ``llr_data`` registers) in the foot and the
rest in the north strip, so remapper-internal nets crossed the column, for
example a 270 um net from ``u_remapper._2239_`` at the strip to a buffer in
the foot with a slew of 607 ps.

2 Trial
=======

The foot was made an exclusive region, and the LLR output registers and their
port buffers were bound to it. These were found by following each LLR port
back through buffers to its register (603 cells). The rest of the remapper
then stayed in the north strip.

The trial was worse on every figure. The column now carried the remapper's
register outputs and the synchronous reset to the output registers, which the
placer could no longer shorten, and the 603 cells crowded the foot's
horizontal tracks::

    -562.52  u_reset_control.top_stage[2]$_DFF_P_ -> u_remapper.llr_data[89]$_SDFF_PP0_
    M4   852589   153305   17.98%   1 /  0 / 328
    Total 7067555 685489    9.70%   3 /  0 / 588

The following table compares the top before and during the trial.

========================  ==========  ==============
Figure                    Before      Foot bound
========================  ==========  ==============
WNS on core_clk           30.0 ps     -562.5 ps
TNS on core_clk           0           -30,741 ps
Pins over slew limit      203         214
Global route overflow     0           588
========================  ==========  ==============

3 Outcome
=========

The binding was taken out again, and the placer keeps its own division of
the remapper between the strip and the foot. The slew through the column is
left open for the routing stage. It can be met by routing the column's nets on
M7, which the estimate at placement does not see, or by a row of repeaters
halfway up the column, which the floorplan's rule of a routing-only column
would then have to allow.
