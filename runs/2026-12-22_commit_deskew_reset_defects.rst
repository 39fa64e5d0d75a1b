Commit holding, deskew membership and reset assertion
=====================================================

Three defects of the release 1.2 candidate's RTL (commit 4748a7c) were
mended together, each with a test that fails on that RTL and passes on the
mended one. The failing runs were made on the candidate's RTL with the new
testbench, in the two-state build that sign-off uses, and gave the same
error counts in the four-state simulator.

1 Causes and mends
==================

Commit. A partition kept its commit pending until its own next frame
marker and then loaded ``MOD`` and ``NOISE`` from the live shadows. A
partition without a marker at the commit (a lane clock that starts late, or
the first marker after a commit made with no channel ready) therefore took
writes made after the commit had completed at the top, and could run with a
new ``MOD`` and an old ``NOISE``. The top had the same cause for ``CHMAP``,
which the remapper took from the live shadow four cycles after the top's
load. Each partition now holds ``MOD`` and ``NOISE`` at the ``ring_commit``
pulse, and the top holds the map with the loop gains at its load.

Deskew. The active set was the members, loaded at a flush, ANDed with the
live ready, so a member whose ready fell and returned within a frame was
read again from a buffer that its writer had not filled. A member is now
dropped in the cycle after its ready falls and stays out until the next
flush. The data mask after the SRAM and the holding-buffer overflow check
take the same rule.

Resets. Every register has a synchronous reset, but the reset
synchronizers asserted asynchronously, so a reset that fell near an edge
could reach some loads one edge before others. In the bridge the outbound
FIFO's read registers could resolve apart, and the output shifter, which
follows the pin reset alone, sent the half-reset word. The ring-domain
registers now take a clocked copy of each of the bridge's two
synchronizers. The copy has a first stage of its own, asserts at the first
edge after the event and releases at the second edge after the release, as
the synchronizer does. The synchronizers' asynchronous outputs reach only
the core side's synchronizers.

The same change was first made to the core reset pipelines and the lane
synchronizers, and taken back after the record run of commit ``b6fcb7d``:

* The sign-off crossings check refused a copy that shared the synchronizer's
  first stage ("stage 1 of 2 must feed one flip-flop of its own clock and
  nothing else"), at the lane and at both bridge synchronizers. The copy
  now has a first stage of its own.
* With a clocked last stage in the core reset pipelines, every level ran one
  edge on its power-up state before the reset reached it. The gate-level
  simulation from a random start failed at the first edge in the
  equalizer's ``fetch_latency`` assertion, in every top run at seeds 2 and
  3 (``[1000000] %Error: equalizer.sv:314: Assertion failed in
  fde_top_tb.dut.u_u_chan2.u_equalizer.fetch_latency``).
* With the clocked copy in the lane domains, the top's ``late_lane_clock``
  run failed at seed 2 in the same simulation, at the capture FIFO's
  ``a_retained`` assertion 3.3 us in, on the synthesized and on the final
  netlist. A lane clock that starts late met its reset one edge late, and
  that case was not taken further.

The core domain and the lane domains therefore keep the asynchronous
assertion, and a core or lane reset that falls close to an edge can still
reach some of their registers one edge before others. In the lane domain
no register outside the lane reset takes a half-reset value into use,
because the core side is in reset from the cycle of the request and a
storage entry left half written is written again before it is read. In
the core domain every register of both levels is in the reset, but the
LLR output registers can show one word with its valid high and its data
partly cleared at the edge at which the reset arrives. That case is open.

2 Failing runs on the candidate's RTL
=====================================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Defect
     - Run
     - Result on the candidate's RTL
   * - Commit
     - ``make bench-commit`` (``+test=commit +then=commit_late_lane``)
     - ``ring: packet 400403, expected 400401`` for channels 3 and 5
       (``MOD_ACTIVE`` 0x03) and ``packet 40054d, expected 400528`` for
       channel 5 (``NOISE_ACTIVE`` 0x4D), 12,729 LLR errors, ``BENCH FAIL``
   * - Deskew
     - ``make bench-lane_reset`` (``+test=lane_reset +then=ready_return``)
     - ``llr: slot 3 valid 1 data 222e68 before the realignment``, 128
       cycles of wrong data, 126 LLR errors, ``BENCH FAIL``
   * - Reset
     - ``make unit-ring_reset_spread`` (seed 1, 500 attempts)
     - ``packet 401120 left on ring_out, expected 4053a5 or none``, 172
       errors. Seeds 2 and 3 fail as well

The first test of each top run (``commit``, ``lane_reset``) passes alone on
both RTLs, and the failures all come from the second. In the channel-3
case of the commit run the channel ran with the new ``MOD`` and the old
``NOISE``, as the cause predicts. The unit test passes 1,000 attempts on
the candidate's RTL with ``+no_spread``, so its failures come from the
modelled spread and not from the zero-delay simulation.

The unit test watches every reset net of the bridge's ``ring_clk``
registers. A change within 100 ps of a ring edge, other than at the edge
itself as a register output, leaves each bit of that reset's loads at its
reset or its loaded value at random. On the mended RTL each watched net
changes only at an edge (1,000 times in each seed), no spread is
injected, and the waiting reply returns whole in 501 of 501 attempts.

3 Runs on the mended RTL
========================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``make bench-commit bench-lane_reset``
     - pass, pass
   * - ``make unit-ring_reset_spread``
     - pass at seeds 1 to 3, in both simulators
   * - ``make bench`` and the four-state top runs
     - 12 of 12 and 12 of 12 pass
   * - partition testbench runs and ``make reset-check``
     - pass
   * - existing unit tests that include a changed file
     - ``ring``, ``capture_fifo``, ``capture_fifo_hazard``, ``reacquire``,
       ``deskew`` pass

4 Not covered
=============

* The unit test's checks for a cut packet and for a missing reply after
  the reset were not seen to fail, and a release just after an edge is
  counted but not modelled. No such release occurred in these runs.
* The partition testbench has no run of its own for the held commit
  values. The top's commit run covers them through the ring.
* The split assertion of the core reset and of the lane resets stays, as
  section 1 gives. No test models it.
