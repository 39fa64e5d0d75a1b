.. ----------------------------------------------------------------------------
.. 2026-12-21_layout_n32.rst : both levels laid out again at N = 32
.. ----------------------------------------------------------------------------

==================================
Layout of both levels at N = 32
==================================

1 Runs
======

Both levels were laid out again from synthesis at N = 32 with ``make
layout-chan`` and ``make layout-top`` (8 threads), on the partition width of
36.288 um that the specification's floorplan section derives. Each attempt
below is a row of ``runs/runs.csv``. Judgement was made at global route and
on the router's fault report, and each fix went into the next run.

2 Partition
===========

The first route at the new width left 70 faults. 13 stood at north pins that
fell on or next to the partition's M5 straps, because the straps' positions
relative to the centred pin row had moved with the width::

    violation type: Metal Spacing   srcs: net:ring_in_data[3] net:VDD
    bbox = (3.8400, 247.4640) - (3.8640, 247.5060) on Layer M5

The pins now take the free M5 tracks of their pitch, found from the grid's
straps. The other 57 lay along the north edge of the lane band, where all 672
storage outputs of the capture FIFO leave the band for the read multiplexer
above it. Sized at 45%, the band routed clean, but the ECO's 864 hold
buffers left 12 faults at the same edge, and at 40% the route left 16, then
2 after a second call. The multiplexer's cells (1,741, found as the logic
between the storage flops and the next registers) now join the band, so only
the selected word crosses its edge. Route and ECO were then clean at the
first call.

Sign-off's slack check then failed one item, the chain's end in ``func``::

    fail output_setup/func/SS: -0.025581 ns (at least 0), llr_data[7]$_SDFF_PP0_/QN to scan_out[1]

The scan ports carry no data in ``func`` and now keep 20% of the period
outside, the wire to the next partition's ``scan_in``, which ``scan_en`` holds
off.

3 Top
=====

The top's placement check stopped on eight unconstrained endpoints, the
coefficient SRAMs' ``raddr_in[5]``, because the partition's model has no arc
for its constant ``coef_raddr[5]``. The top now ties those address bits
itself (an RTL change of the top, no logic added).

The first route left 105 faults, and 149 after a second call, nearly all M6
shorts over ``u_deskew_ram5``, where the deskew read buses run east to the
remapper and M6 is the only layer that runs east and west over the SRAMs.
Global routing had left 30 gcells at capacity there. The band of logic rows
under the SRAMs was raised from 6.48 um to 8.64 um, and global routing holds
back a tenth of M6. A tenth of every layer left one track of overflow in the
band, so only M6 keeps it.

The next routes left about 90 faults along the partitions' north edges. 48 of
them were the top's vias at partition pins shorted to the partition's own M6
wires at its edge, which the partition now keeps clear with a 0.5 um M6
keep-out. Most of the rest were the top's M5 straps running down onto
partition pins: at a 5.4 um pitch that does not divide the 41.472 um column
pitch, the straps met each partition at a different place. Both levels now
use a pitch of 5.184 um (an eighth of the column pitch) at the same offset,
so the top's straps above each partition stand on the partition's own, which
its pins keep clear of.

4 Results
=========

The last layout of both levels (commit ``b7823b6``) routed clean at the
first call of the router, route and ECO alike. The figures are given in the
following table.

==================================  =====================  =====================
Item                                fde_chan               fde_top
==================================  =====================  =====================
Outline                             36.288 x 248.13 um     338.112 x 293.22 um
Utilization at placement            58.0%                  48.8%
Router faults, route and ECO        0 and 0                0 and 0
Flow's setup slack at SS, final     +515 ps                +461 ps
Flow's hold slack, final            +12.4 ps               +10.3 ps
Standard cells placed, taps incl.   38,022                 41,025
==================================  =====================  =====================

The project's checks on this layout (``make checks STAGE=6_final``) met every
item but the summed drop, which had no partition result: lanes within their
window (setup 194.1 ps and hold 159.9 ps at SS, spread 14.8 ps, insertion
126.7 ps), ``core_clk`` skew 56.9 ps and insertion 489 ps at SS, flat timing
in both modes (shift hold +0.7 ps at FF), SLVT 7.6% and 5.9%.

5 Unchecked
===========

The partition's whole sign-off run failed its power and drop checks on the
partition's ``scan_clk`` period (see ``signoff/pending``), so the top's drop
was computed without partition current and the summed drop was not measured.
The top's whole run was still in DRC when this record was written.
