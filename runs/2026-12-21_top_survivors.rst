.. ----------------------------------------------------------------------------
.. 2026-12-21_top_survivors.rst : control survivors of the top's mutant draw
.. ----------------------------------------------------------------------------

==========================================
Control survivors of the top's mutant draw
==========================================

1 Cause
=======

The top's mutant draw at N = 32 caught 26 of 30 over all modules and 16 of
20 in control logic. The four control survivors are listed below as
``mutants/mutants.csv`` gives them.

.. code-block:: text

    91,control,survived,,"rtl/chan/capture_fifo_read.sv:129: '!starved' stuck at 1 in 'reading && read_present && !starved', in the logic of u_chan6.u_capture_fifo.u_read.advance"
    98,control,survived,,"rtl/chan/capture_fifo.sv:103: u_chan6.u_capture_fifo.request_next stuck at 0 in '!request_next', in the logic of u_chan6.u_capture_fifo.u_read.live"
    106,control,survived,,"rtl/chan/pilot_phase.sv:92: the case match for 'state <= STEP;' stuck at 1, in the logic of u_chan2.u_pilot_phase.state"
    108,control,survived,,"rtl/top/deskew_writer.sv:57: '(started || start) && in_valid' stuck at 1, in the logic of gen_writer[1].u_deskew_writer.push"

Mutant 91 lets the capture FIFO's read side go on reading after it found a
sample missing. The specification (section 4.4.2) requires zero samples and
stopped pointers for the rest of that block. The ports show the difference
only when a lane clock stops inside a block and runs again before the
block's last read, because the faulted read side then takes the late
samples into the block. Re-acquisition starts at the same frame marker in
both cases. Every stop in the testbench lasted 100 cycles or more, longer
than a block, and the LLRs of the cut block were not compared.

Mutant 106 gives the pilot detector's state register the next state of
SHIFT, which is STEP, in every state after ROTATE. The machine then stays
in STEP after the first unique word, channel 2 never raises
``pilot_valid``, and its errors are missing from the common phase sum. Only the phase loop reads
the pilot error. The one exact closed-loop comparison ran lane 0 alone, and
the eight-lane runs with the loop on compared decisions, which hold with
seven channels in the sum.

Mutant 108 lets a deskew writer store a word in every cycle in which its
``half`` flag is 1, valid or not. The partition sends its LLR symbols in
bursts of 24, so ``half`` is 1 with no valid symbol only after a lane soft
reset that cuts a burst after an odd number of symbols. While the deskew
reads aligned, a member that leaves the ready state keeps its writer until
the next aligned frame marker (section 5.5.4), up to a frame later. The
faulted writer fills its SRAM and its holding buffer within about 200
cycles and overflows, which sets the sticky deskew overflow and realigns in
mid-frame. The specification gives neither for a change of the ready set.
The testbench's one lane soft reset of channel 1 in aligned reading, in
``lane_reset``, did not show it.

Mutant 98 changes no port (section 4).

2 Change
========

The testbench keeps its twelve runs, the most that sign-off allows, and
each new test is added to an existing run.

The run ``late_lane_clock`` ends with a short stop of every lane clock. Each
lane stops after the falling edge that follows frame position 247 at its
pins, so the first missing sample is at frame position 244 or 245, window
position 12 or 13 of block 10, after that block's slot has found its 12
samples. The lane runs again 19 sample periods later, at its old phase.
Together with the write and synchronizer cycles the missing sample then
arrives later than the FIFO's latency of 16 to 26 cycles (section 4.3.4),
and the lane runs well before the block's last read. The LLR checker
requires the first I and Q LLRs of frame positions 250 or 251 to 259, the
last kept position of the block, to lie within one step of 0, and counts
them. Every lane then re-acquires, the deskew underflows, and the run
clears and checks the status bits as ``lane_clock`` does. On the present RTL
these symbols are exactly 0 (word ``ee5500`` in slot 0 at 64-QAM).

The run ``core_reset`` now starts with all eight lanes at equal phase and
skew, the static case at 64-QAM and the loop at its reset setting, in place
of lane 0 alone. The estimator takes one channel per frame, because the
training blocks meet it in the same cycle, and the settings writes leave its
pointer on channel 3. The deskew realigns at every new ready channel and
reads from frame 8 on. Every slot's words of frames 8 to 10, 18,432 in all,
are compared with the new case ``tests/cases/loop``. The checker finds a
slot's frame from the frame that lane 0's pins are sending at its block
start, and the run checks that channel 3 became ready first. The generator
``model/loop_case.py`` closes the model's loop around the eight lanes with
the timing of the earlier one-lane case, and fails unless the missing pilot
errors of any single lane change a compared word. It prints the following.

.. code-block:: text

    loop: 8 lanes, frames 8 to 10, phases 0 to 4095, words changed by one lane's missing pilot errors: 76, 126, 58, 129, 33, 288, 123, 90

The run ``lane_reset`` keeps its steps with lanes 0 to 2 and then brings
lanes 3 to 7 up, with skews of 130 to 250 symbols so that the estimator can
train several channels in one frame. It then resets all eight channels in
four rounds, one packet after another, from 0 to 3 ring cycles after an
output block start and in reverse order in odd rounds. After each round
READY must be 0, and once all eight are ready again the deskew overflow
must still be clear. Its watchdog is 150 us, as for ``dead_lane``.

3 Runs
======

The runs below were made on this worktree at N = 32.

.. code-block:: text

    signoff run signoff/fde_top.toml --only mutants -j 6 --out build/mut_base           before the change
    make bench bench-sim                                                               12 runs in each simulator
    signoff run signoff/fde_top.toml --only lock,design,bench -j 6 --out build/so_bench
    signoff run signoff/fde_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/so_func
    python3 model/loop_case.py --out tests/cases                                       23 s
    make cases                                                                         every case as committed

Every run passes in both simulators. ``make cases`` writes every case with
the same bytes as committed, ``tests/cases/partition``, ``leading`` and
``saturate`` included, and then stops at the leading-path case, which stays
listed in ``signoff/pending``. Each fault was built into scratch
copies of the RTL outside the repository, one copy for each of the eight
instances, and the run that carries the new test was run on each copy. The
first error of the copy with the drawn instance is shown below, and the
other seven copies fail in the same way in their own slot or writer.

.. code-block:: text

    91, u_chan6, late_lane_clock:  llr: slot 6 frame position 254: 22c479, expected a symbol of zero samples
    106, u_chan2, core_reset:      llr: slot 4 closed-loop frame 8 position 334: 222e97, expected 232e97
    108, gen_writer[1], lane_reset: ring: packet 401003, expected 401002 (mask ffff03)

The last line is TOP_STATUS read with the overflow bit set, after the first
round. Each copy of mutant 106 fails with exactly as many wrong words as
the generator gives for that lane (58 for channel 2). The first round
catches writers 0, 1, 2 and 7, the second writers 4, 5 and 6, and the third
writer 3. A copy with mutant 98 built in for ``u_chan6`` passes all twelve
runs.

The sign-off run ``build/so_func`` reports the following. Mutants 91, 106
and 108 are caught by ``late_lane_clock``, ``core_reset`` and ``lane_reset``,
and the survivors are 1, 11, 12, 15 and 98.

.. code-block:: text

    PASS  bench        25 of 25 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  mutants      2 of 2 items passed, 653 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The top testbench is also the partition's extra bench. With the partition
testbench of this commit, ``signoff run signoff/fde_chan.toml --only
coverage,mutants -j 6 --out build/so_chan_func`` passes with 26 of 30 over
all modules and 20 of 20 in control logic, and 98.69 % of lines and 98.66 %
of branches. No figure of the partition before the change was taken here.

The following table gives the figures. Those before come from the draw
and the bench check of the commit before the change, and the coverage from
the release record of commit 6311b97, whose testbench was the same.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Top mutants, all                               26 of 30        26 of 30
Top mutants, control                           16 of 20        19 of 20
Top coverage, lines                            97.81 %         97.81 %
Top coverage, branches                         97.88 %         97.88 %
Simulated time of the 12 runs                  271 us          311 us
Simulated time of ``core_reset``               32 us           40 us
Simulated time of ``lane_reset``               26 us           50 us
Simulated time of ``late_lane_clock``          18 us           26 us
The 12 runs in sign-off's build                15.8 s          24.1 s
=============================================  ==============  ==============

The run times are sign-off's ``rtl_simulation_s``, the sum over the runs,
and were taken with other jobs on the machine. A second bench check after
the change gave 25.4 s, and the unchanged run ``coefficient`` took 1.6 s in
the first check and 2.9 s in the second, so the load moves them by about a
third. Both stay under the 40 s that ``design.json`` allows.

4 Survivors without a port effect
=================================

Mutant 98 takes ``request_next`` out of the read side's ``live``, which is
then the registered ``read_live`` alone. The two differ only in the first
cycle of a reset request, because ``read_live`` is loaded with
``!request_next`` and a request holds until the write side is seen in
reset. In that cycle the faulted read side works once more. It gives one
more valid sample, advances its pointers once and may set a sticky bit.
The in-reset level comes from ``read_live`` in both cases, so the pipeline
reset starts in the same cycle and clears every valid and counter. The
transforms shift zeros in every cycle without a valid sample, so the extra
sample has left them long before the next block, which waits for the write
side's reset, its release and a frame marker, more than 100 cycles later.
A sticky bit set in that cycle is cleared in the next, and no ring read can
reach the channel's node within a cycle of the write that caused the
request. The write side is cleared asynchronously by the request from the
next cycle on, so the extra retained word has no effect there either.

The survivors 1, 11, 12 and 15 of the draw over all modules were argued to
change no output in section 4 of the run record "Rounding case of the top's
workload". Each argument was read again against the RTL.

* Mutant 1 inverts the next value of ``access_write`` at every valid byte.
  The byte count runs 0, 1, 2 on valid bytes only, so the data byte always
  follows an address byte that restored the header's write bit, and
  ``reg_write`` and ``reg_read`` are unchanged. The argument holds.
* Mutant 11 clears bit 16 of ``x`` in ``x < 0``. ``x`` is a signed 24-bit
  register compared with a signed 0, so the result is bit 23 alone. The
  argument holds. The README's list of weaknesses says instead that mutant
  11 shows only in the eight-lane phase sum, which does not agree with it.
* Mutant 12 makes the clamp value -8191. With ``scaled = floor((metric *
  noise + 512) / 1024)`` both values give -8 times the noise factor for
  every factor up to 511, so the words are equal before saturation. The
  argument holds, more widely than stated.
* Mutant 15 clears ``spoiled`` eight cycles after a block's start in place
  of one. It can change a complete flag only when the last write of one
  block of a channel falls within the first nine cycles of that channel's
  next block. The last write is 17 cycles after the last bin, and the next
  block of the same channel comes at least about 45 cycles after it. The
  faulted term also mixes stage 1's valid with stage 9's first flag, which
  can clear a flag early after a block abandoned within its first eight
  bins, but no write of that channel is then in the pipeline. The argument
  holds at the top's ports, and rests on the partitions' timing.

5 Not checked
=============

The short stop was run at one lane phase per lane and one position in the
block. The delay of 19 samples fits the FIFO latency range of section
4.3.4, but a lane whose latency lies outside the simulated range may read
the late samples in neither case, and the check would then pass without
testing the fault. The rounds of lane soft resets do not aim at an odd cut.
Their positions follow from the ring and core clock phases, and their
coverage of all eight writers was shown on the faulted copies only, so a
change of the run's timing can leave a writer untested. The closed-loop case
relies on channel 3 being trained first, which the run checks but the
model does not derive. The one-lane comparison of the first frames with
lane 0 alone is replaced by the eight-lane one. Gate-level runs were not
made with the new tests.
