.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan
.. ----------------------------------------------------------------------------

=========================
Hambo-FDE design review
=========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case. A second set of cases (S1 to S5) was found later by reading the
plan and the requirements, and was settled in the specification before the
RTL of the affected units was written. The column "Covered by" names the
testbench run (``+test=NAME``), unit test, model case or check that shows the
fix. A check that does not yet pass is marked there as a miss, with its
figure.

2 Findings
==========

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 20 kHz common offset and one channel trained per period, every
       coefficient set keeps the phase of its own training time, so channels
       settle up to 14 degrees apart and each bank swap steps the loop.
     - high
     - The training spectrum leaves the partition after the common-phase
       derotation, so every coefficient refers to the derotated frame.
     - ``offset`` run; model case ``offset``
   * - R2
     - The anti-causal taps of the MMSE response wrap into the end of the
       block, so kept outputs 60 to 63 carry errors up to +3 dB with h
       proportional to [0.5, 1].
     - high
     - A fixed delay of N/8 samples is folded into every coefficient and the
       framer offsets the unique word and training positions by N/8.
     - ``leading_path`` run; model case ``leading_path``
   * - R3
     - A lane reset from one side of the capture FIFO changes five Gray bits
       at once, and a ring reset alone replays stale bytes.
     - high
     - A reset of either side resets both in a fixed order with a
       synchronized acknowledge, and ports drop transfers until both sides are
       out of reset.
     - ``core_reset``, ``ring_reset``, ``lane_reset`` runs; capture FIFO
       Murphi model and unit tests M1 to M3 of its counterexamples
   * - R4
     - A gated integrator never sees a clock edge in synchronous reset, and a
       lane whose clock starts late is never reset.
     - high
     - Clock gate enables are forced on in reset, reset synchronizers release
       after two edges of their own clock, and a status bit shows each lane
       clock.
     - four-state reset simulation; ``late_lane_clock`` and ``lane_clock``
       runs
   * - R5
     - An untrained channel adds unknown pilot errors to the common loop.
     - high
     - A per-channel ready state gates ``pilot_valid``, ``llr_valid``, the
       phase sum and the deskew alignment.
     - four-state reset simulation; ``late_lane_clock`` and ``coefficient``
       runs; bank swap Murphi model and unit tests M4 to M7 of its
       counterexamples
   * - R6
     - The deskew memory holds only about 240 symbols of usable skew because
       of the write bursts.
     - medium
     - Each deskew writer has a holding buffer sized for the full 256
       symbols, and skew beyond the range sets a sticky overflow and
       realigns.
     - ``skew_range`` run (256 symbols at the pins with the worst pair of
       lane phases, then 263 symbols with overflow)
   * - R7
     - A channel map change takes several ring writes and mixes slots for
       about 16 symbols.
     - medium
     - Shadow registers and a commit that takes effect at a frame boundary.
     - ``commit`` run
   * - R8
     - A throughput floor of 5,990 slots per 1,000 cycles admits a design
       that loses data at high skew.
     - medium
     - The figure must be exactly 6,000 over whole blocks, with the capture
       FIFO and deskew occupancy equal at the window's ends.
     - ``workload`` run (``FIGURE llr_slots_per_kcycle``)
   * - R9
     - Eight partitions and seven channels left 2 um for the 201 LLR nets.
     - high
     - A routing column of at most 12 um east of ``u_chan7`` with a foot at
       the south-east corner, and the die re-derived.
     - floorplan check (pin order, channel and column widths); top route
       with no overflow and no router DRC
   * - R10
     - Measured from the west clock pin, the 420 ps output delay leaves no
       time for a balanced launch register.
     - none
     - No change. Port budgets count from the mean clock arrival at the top's
       registers, and the integration notes state that reference.
     - sign-off timing of the LLR outputs at SS and FF; clock skew script
       (skew and insertion across the hierarchy)
   * - R11
     - A forwarded-clock tree over the FIFO storage needs about 173 ps
       against the 150 ps limit.
     - medium
     - The lane domain holds only the capture flops and the FIFO write side
       at the south edge, with no clock gate.
     - lane capture table script (118.0 ps of insertion at SS, worst lane)
   * - R12
     - Counting macro halos as blockage raises the top's utilization from 51%
       to 57%.
     - medium
     - Utilization is defined with halos in the denominator and the strip
       height includes the halo.
     - utilization check of the floorplan check script, at each level

3 Second review cases
=====================

The cases of the second review are listed in the following table, with their
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The training spectrum was tapped after the coefficient multiplier, so
       a flat channel of 0.5 with an active coefficient of 2 estimates H = 1
       and the coefficients alternate between right and wrong.
     - high
     - The derotator stands before the coefficient multiplier and the
       training tap lies between the two.
     - ``offset`` run (successive trainings give equal coefficients)
   * - S2
     - A channel that becomes ready later joins the lockstep read without
       realignment, so symbols are paired out of order within the skew range.
     - high
     - Whenever the set of ready channels changes, the deskew stops reading
       at the next frame marker and realigns all ready channels.
     - ``late_lane_clock`` run (channels become ready in turn with skew)
   * - S3
     - No port carries a lane reset to the top or readiness back, so one lane
       reset stops all output.
     - high
     - ``coef_clear`` from the partition clears the channel's ready state,
       training, pending swap and deskew state at the top, and ``coef_ready``
       from the top gates the partition's valids.
     - ``lane_reset`` run
   * - S4
     - A modulation commit can take effect on different frames in lanes with
       different skew.
     - high
     - The top holds a commit until the deskew's aligned frame marker, then
       sends ``ring_commit`` to every partition, which loads its shadows at
       its next frame marker. The top's own shadows load one aligned frame
       later, so every setting changes on the same frame.
     - ``commit`` run with the largest skew
   * - S5
     - The top's IR analysis has no current for the eight partitions, so both
       levels can pass while the summed drop exceeds 3%.
     - medium
     - The top's analysis counts every partition copy with the power of the
       partition's own sign-off run, and the partition's own drop is added to
       the top's drop at the partition's pins and checked against 3%.
     - sign-off IR run at the top, a miss (3.22% on VDD at the coefficient
       SRAMs against the top's 2%); summed IR check, not yet run on that
       result

3 Review of the change to N = 32
================================

The specification derived again for N = 32 was reviewed in the same way, by a
reviewer who had only the statement of work and the changed specification.
One fault (N1) was found earlier, while the frame was derived, by testbench
runs in a scratch copy. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With 16 blocks per frame at N = 32 a frame lasts 512 cycles, less than
       twice the deskew range of 342 cycles, so a skew of 170 to 342 cycles
       also reads as the opposite skew, and ``skew_257`` saw no overflow.
     - high
     - A frame is 1024/N blocks, so it keeps 768 symbols and 1,024 cycles at
       every N.
     - ``skew_range``, ``commit`` and ``leading_path`` runs
   * - V1
     - A lane that is clocked but carries no frame marker never sends a
       training block, and the estimator's pointer waits on it for ever, so
       no channel becomes ready after a core reset.
     - high
     - The estimator ends a turn after 1,152 idle cycles and moves on, and
       abandons a training block that is cut short.
     - ``dead_lane`` run; unit test ``estimator_turn`` (cases ``silent``,
       ``edge``, ``cut`` and ``order``)
   * - V2
     - A re-acquisition that starts block 0 off the grid while the forward
       transform holds block 31 leaves the stale tag in the framer's queue,
       so every later block carries the previous block's number.
     - high
     - An off-grid block start empties the framer's first tag queue, and a
       transform drops a block whose valid falls before its last sample.
     - ``frame_edge`` run of the partition testbench; unit test
       ``reacquire``
   * - V3
     - In the leading-path case (h proportional to [0.5, 1] at 30 dB) the
       error at kept index 23 is 3.3 dB above the mean, against the 3 dB
       criterion, because a delay of N/8 leaves the equalizer four taps on
       each side of its main tap.
     - medium
     - None. N/8 is the delay that the plan fixes. A delay of 5 or 6
       gives wrong 64-QAM decisions in the static case, and the estimator's
       noise term from the specification's rule changes the excess by
       0.04 dB. The miss is listed.
     - model case ``leading`` (a listed miss); ``leading_path`` run passes
       with no wrong 16-QAM decision; run record "Leading-path case at
       N = 32"
   * - V4
     - Two lanes 256 symbols apart at the pins can reach the deskew up to
       344 cycles apart, beyond the 342-cycle window, because the FIFO
       residency differs between lanes by up to 2.3 cycles.
     - medium
     - The alignment window widens by 4 cycles to 346. The 8-word holding
       buffer covers up to 350. Overflow is certain from 263 symbols.
     - ``skew_range`` run; deskew unit test case ``pins``; the residency
       over every lane phase (``make bench-chan-residency``, 2.33 cycles)
       and 256 symbols at its extreme places (``make bench-deskew-phases``,
       343 cycles)
