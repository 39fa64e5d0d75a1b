Core clock skew over every sink
===============================

The statement of work bounds the ``core_clk`` skew across the hierarchy to
100 ps. The project's clock skew check took that skew over the registers
of both levels and printed the 16 SRAM clock pins apart, although they are
sinks of the same clock, and the top's tree clocked each SRAM up to 100 ps
ahead of the registers that launch into it, so that the SRAMs' 50 ps of
input hold needed few buffers. The check now takes every sink together at
SS, TT and FF, and the SRAM clock taps keep within a limit of that skew.

1 The check on the candidate
============================

On the layout of the release 1.2 candidate (commit ``4748a7c``, rebuilt
here with the new check) the check fails at SS::

    NOTE  top          7772 sinks, latency 371.1 to 400.6 ps, insertion 430.4 ps
    NOTE  partitions  44336 sinks, latency 382.8 to 408.5 ps, insertion 443.5 ps
    NOTE  srams          16 sinks, latency 283.6 to 324.1 ps, insertion 344.6 ps
    MISS  core_clk skew SS                         124.9 ps         limit 100.0 ps
    MET   core_clk skew TT                         98.2 ps          limit 100.0 ps
    MET   core_clk skew FF                         86.1 ps          limit 100.0 ps

2 SRAM clock taps
=================

Each SRAM keeps its own clock buffer at its pins, fed from a second buffer
beside the driver of a net up the tree. The tap was the first net up from
the leaf whose arrival lay 100 ps ahead of the mean of the SRAM's launching
registers at SS. The nets are now tried up to six levels up, each with four
tap buffers (BUFx6f, BUFx4, BUFx3 and BUFx2), and the earliest arrival that
stays within 60 ps of the launching registers wins. The weaker buffers fill
the steps between the levels, which were 20 to 50 ps. During repair the SRAM
clock pins carry 13 ps of hold uncertainty in place of the clock's 8 ps, so
that the SRAM inputs keep the target of 10 ps at FF.

The attempts were judged on the candidate's RTL, with the top laid out again
from its floorplan each time, and read with the new check and the sign-off
command's power check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - Skew SS, TT, FF
     - Hold buffers (at SRAM inputs)
     - Top's own cell power
   * - Candidate, 100 ps ahead, first net that reaches it
     - 124.9, 98.2, 86.1 ps
     - 1,213 (127)
     - 11.35 mW (run ``s12_record``)
   * - 45 ps target, 65 ps limit, latest net in between, 16 ps hold
       uncertainty
     - 90.8, 77.6, 70.3 ps
     - 2,346 (1,130)
     - 11.56 mW
   * - earliest net within 60 ps
     - 89.9, 73.4, 66.9 ps
     - 1,986 (968)
     - not run
   * - earliest net and tap buffer within 60 ps, 13 ps hold uncertainty
     - 93.6, 80.5, 73.5 ps
     - 1,894 (758)
     - 11.48 mW

The second attempt left many SRAMs 20 to 35 ps ahead, because the next net
up overshot the limit. The third attempt used the tap buffers to close those
steps. The latest sinks are the remapper's LLR output registers, and the
earliest the coefficient SRAMs. Hold buffers at SRAM inputs are counted as
those whose chain reaches an SRAM pin through at most one other cell.

3 The second layout
===================

The mended RTL was laid out with the third attempt's taps. Its first trial
read 86.2, 75.6 and 72.1 ps. The record run of commit ``50ec68d`` (run
``s13_record_checks``) reads, on a clean checkout::

    NOTE  top          7797 sinks, latency 354.7 to 385.7 ps, insertion 419.0 ps
    NOTE  partitions  44416 sinks, latency 366.8 to 389.9 ps, insertion 421.5 ps
    NOTE  srams          16 sinks, latency 308.0 to 335.0 ps, insertion 356.7 ps
    MET   core_clk skew SS                         81.9 ps          limit 100.0 ps
    MET   core_clk skew TT                         70.0 ps          limit 100.0 ps
    MET   core_clk skew FF                         64.9 ps          limit 100.0 ps

The registers alone span 35.2 ps at SS, and the SRAM clock pins run 46.7 to
54.9 ps ahead of the registers. The same run gave 1,163 hold buffers at the
top, 60 of them first delaying an SRAM input and 310 whose chain reaches an
SRAM pin through at most one other cell (counted on the run's final DEF
outside the run), the top's own cell power
11.15 mW and the worst hold at an SRAM pin at least +13.2 ps at FF, and
every target of ``make targets`` passed.

4 Not covered
=============

* The SRAM clock arrivals rest on the SRAMs' typical-only views, and so does
  every skew figure above.
* The attempts were compared on one layout each. Hold-buffer counts and
  power scatter between layouts of one design, so the differences between
  the attempts are not exact.
* The top's own cell power of the second attempt was not measured.
