.. ----------------------------------------------------------------------------
.. 2026-12-20_signoff.rst : whole sign-off runs of both levels
.. ----------------------------------------------------------------------------

============================
Sign-off runs of both levels
============================

1 Runs
======

The sign-off command judged each level in full four times on the routed
layouts. The first pair (``first_chan`` on the layout of commit ``cf964ab``
before its ECO fixes, ``first_top`` on the layout before the last top rerun)
found the misses below. The last pair (``final_chan`` and ``final_top``, both
at commit ``79ca28a``) were run with ``--record`` and give the figures in
``runs/signoff.csv`` and the README. The partition took 18.5 minutes and the
top 38 minutes, of which the top's DRC took 38 minutes alone because it reads
the eight partitions' GDS.

2 Misses and fixes
==================

The partition's first run failed five checks::

    FAIL  electrical   fail port_buffers: 24 ports meet logic with no buffer
    FAIL  slack        fail hold/shift/SS: -0.033013 ns, rx_frame to u_lane_capture.rise_sample[20]
                       fail removal/shift/FF: -0.001231 ns, ... to u_capture_fifo.u_lane_reset.u_stage2/SETN
    FAIL  gatesim      fails from seed2, seed3, ones: slot 0 valid at 2 ns before channel 0 was ready
    FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught

Every port is now buffered at global placement. Functional inputs in shift
mode take the tester's hold of 1 ns, since they carry no shift data, and the
ECO repairs hold a second time with the shift constraints loaded, which took
removal from -50.3 ps to +118.9 ps. The testbench judges no output before the
reset has acted. Two mutants were caught by new stimulus; the draw still
misses (24 of 30).

The top's first run failed, besides the same gate-level start, on clock port
skew (72.6 ps against 47.1 ps for 26 LLR output registers), static drop
(3.22% on VDD at ``u_coef_ram0``), slew (25 pins) and hold in shift mode.
The gate-level runs at the top then showed the partitions' assertions firing
before the reset had reached them, because the reset pipeline released its
stages one cycle at a time from a random start. Each stage is now set by the
raw reset, and the assertions are off at time zero, where a random start can
show a clock edge. M7 straps over every SRAM brought the drop down.

3 Results
=========

The following table gives the checks that changed between the first and the
last run of each level.

===========  ===========================  ================================
Check        First run                    Last run
===========  ===========================  ================================
fde_chan     FAIL, 22 passed              FAIL, 25 passed (mutants only)
electrical   24 ports without buffer      pass
slack        hold/shift -33 ps            pass (hold +7.8 ps at FF)
gatesim      0 of 24                      24 of 24
mutants      22 of 30, 19 of 20           24 of 30, 19 of 20
fde_top      FAIL, 23 passed              FAIL (see below)
clocks       port skew 72.6 ps            pass (33.6 ps)
ir           3.22% VDD, 2.99% VSS         2.62% VDD, 2.24% VSS
electrical   25 pins over slew            5 pins over slew
slack        hold/shift -173 ps           hold/shift -398 ps
gatesim      0 of 24                      0 of 24 (RTL fixed after the run)
===========  ===========================  ================================

The top's gate-level miss was answered after ``final_top`` started. A rebuild
of sign-off's gate bench from that run's own command passed the workload,
reset, late-clock and coefficient runs from seeds 1 to 3 on the fixed RTL,
which failed on the run's RTL, and a sign-off run of the gate-level check
alone (``top_gatesim``) then passed all 24 items.

4 Open
======

The following misses remain and stand in ``signoff/pending``.

* The partition's own mutant draw (24 of 30).
* Hold in shift mode at the top, at the ring bridge and ``ring_out_valid``
  (-398 ps at SS). Repairing it with buffers broke functional setup, because
  the top's ``scan_clk`` and ``ring_clk`` trees in shift mode are not balanced
  with the partitions' scan clock feed.
* Five slew limits at the top, on the partitions' ``scan_clk`` feed and on
  repeaters in the LLR column.
* Static drop at the top, 2.62% on VDD at the coefficient SRAM of column 0
  against the top's 2%.
* The top's levels check, which needs a passing run of the partition.
