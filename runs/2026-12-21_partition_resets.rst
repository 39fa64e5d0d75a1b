.. ----------------------------------------------------------------------------
.. 2026-12-21_partition_resets.rst : reset runs and survivors of the partition bench
.. ----------------------------------------------------------------------------

===========================================================
Reset runs and two survivors of the partition testbench
===========================================================

1 Cause
=======

The partition testbench tested each reset alone, in mid-traffic and with an
access in the first cycle after it. No run applied a core reset while a lane
soft reset was held, and no run gave ``rst_n`` for exactly one core cycle,
the case in which the capture FIFO's reset order must complete a request
that has already ended (Hambo-FDE specification, section 4.3.5).

Two mutants of the partition's draw also survived the partition testbench,
which is what a release counts. Mutant 3 inverts bit 1 of the value to which
the equalizer's position count returns at each first bin. Mutant 99 stops
the capture FIFO's overflow toggle, and only the top testbench's run
``lane_clock`` caught it. The mutant check reported the following on the
commit before this change.

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 221 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 3 (all): rtl/chan/equalizer.sv:115: bit 1 of a constant inverted in 'position_5 <= '0;'
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

With mutant 3 the count reaches 31, and so marks the block's last bin, at
bin 29. A complete block pushes its tag into the framer's inverse queue two
cycles early, which changes nothing. A block that the forward transform cuts
after 30 or 31 bins pushes a tag that the original does not push, and every
later block then leaves the inverse transform with the tag of the block
before it. A reset cannot show this, because the pipeline reset clears the
tag queue together with the count. Only a block start off the grid cuts a
block and leaves the queue running.

2 Change
========

2.1 Release watch
-----------------

The testbench has a watch on ``coef_clear`` for the runs that hold the lane
in reset. While a run holds the lane, ``coef_clear`` must be high in every
cycle. After the last reset ends, it must stay high for at least 8 cycles,
fall within 24, and then stay low for a frame. The lower bound follows from
the reset order. The write side leaves reset two rising lane edges after the
request ends, which is at least one lane period (2.7 core cycles). That
release then passes the two-stage synchronizer into the core domain, the
read side's register, the pipeline reset and the ``coef_clear`` register.
The runs measure 9 to 12 cycles at the testbench's lane phase.

2.2 New runs
------------

The partition testbench gains three runs and one step of an existing run,
listed in the following table. Every output is still compared in every
cycle, as in the other runs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Checked from the specification
   * - ``lane_core_reset``
     - ``LANE_CTRL`` bit 0 set and held, then ``rst_n`` low for N cycles,
       twice. The first time the host writes nothing after ``rst_n``. The
       second time it sets the soft reset again in the first cycle after
       ``rst_n`` and clears it 3N cycles later.
     - ``coef_clear`` held through both resets, ``LANE_CTRL`` at 0 after
       ``rst_n``, ``STATUS`` bit 0 low while the soft reset is held, a commit
       pending across the soft reset cleared by ``rst_n``, an access in the
       first cycle after each reset, and acquisition, training and exact
       outputs afterwards
   * - ``reset_pulse``
     - ``rst_n`` low for one cycle, once with LLR symbols in flight and once
       in the cycle of a pilot error inside the training tap, with a header
       byte offered in that cycle
     - outputs of the first cycle continue the cycle before, ``coef_clear``
       high from the next cycle through the whole reset order, the byte
       dropped and the next byte taken as a header, every register at its
       reset value, and acquisition, training and exact outputs afterwards
   * - ``overflow``
     - lane clock 25% fast until a slot finds no block, then back to its
       rate
     - ``STATUS`` with the sticky overflow and re-acquire bits set, each
       cleared by its own write of 1, and a new acquisition
   * - ``frame_edge``
     - a third pause of the lane clock, of 10 cycles, after those of 12 and
       8 cycles
     - block 30 cut after exactly 30 bins, and the tags of the blocks after
       it

``LANE_CTRL`` is reset by ``rst_n``, so a held soft reset always ends in the
first cycle of a core reset, and the core reset ends last. A soft reset can
outlast the core reset only when the host sets it again, which is the second
case of ``lane_core_reset``. Its write lands before the read side is
released, so the lane stays in reset without a gap.

The run ``overflow`` needs a lane clock off the 3/8 ratio, since a locked
lane cannot fill the FIFO. The blocks read while the lane is fast are not
compared, and each pause of ``frame_edge`` must cut the number of bins that
it was chosen for, so that a later change of latency cannot quietly remove
the cut at bin 29.

3 Runs
======

The runs below were made on this worktree at N = 32. The figures before
come from the same commands on an export of the commit before this change,
kept outside the repository, and from the mutant draw of section 1.

.. code-block:: text

    make bench-chan bench-chan-sim                      11 runs in each simulator
    signoff run signoff/fde_chan.toml --only mutants -j 6 --out build/mut_base
    signoff run signoff/fde_chan.toml --only lock,design,bench -j 6 --out build/so_bench
    signoff run signoff/fde_chan.toml --only lock,design,bench,coverage,mutants -j 6 --out build/so_func
    signoff run <scratch copy without the extra bench> --only coverage,mutants -j 6 --out build/so_main

Every run passes in both simulators, and the sign-off command printed the
following for the partition testbench with the top testbench.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 209 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

A scratch copy of the RTL, outside the repository, was built once for each
fault in the following table and run through all 11 runs. Only the run
named failed on each, and its first error is given.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Fault built in
     - Failing run
     - First error
   * - FIFO reset request not held until the acknowledge is seen low
     - ``reset_pulse``
     - ``a_retained`` assertion of the FIFO read side, then
       ``coef_clear fell 3 cycles after the reset ended``
   * - ``LANE_CTRL`` not reset by ``rst_n``
     - ``lane_core_reset``
     - ``ring: valid 1 byte 01, expected 00 (mask ff)``, then
       ``coef_clear still high 25 cycles after the reset ended``
   * - Pending commit not cleared by ``rst_n``
     - ``lane_core_reset``
     - ``llr: frame 2 block 0 output 12: 791783, expected 000081 (mod 0, noise 32)``
   * - Soft reset to the FIFO gated by the lane-running status
     - ``lane_core_reset``
     - ``coef_clear low while the lane is held in reset``
   * - Ring node input register not reset by ``rst_n``
     - ``reset_pulse``
     - ``ring: valid 1 byte c0 out of turn``
   * - Mutant 3
     - ``frame_edge``
     - ``llr: block 0 output 12: valid 1 first 0, expected valid 1``
   * - Mutant 99
     - ``overflow``
     - ``overflow: every slot started a block with the lane 25% fast``, then
       ``ring: valid 1 byte 03, expected 1b (mask 1f)``

The runs ``lane_reset`` and ``core_reset`` pass on the copies with the gated
soft reset and the ring input register. The cut check of ``frame_edge``
fails on the present RTL when it is given a pause that cuts another length
(``+edge_pause=9 +edge_bins=30`` gives
``frame edge: pause of 9 cut 1 blocks, expected one after 30 bins``).

4 Results
=========

The following table gives the figures before and after the change.

=============================================  ==============  ==============
Figure                                         Before          After
=============================================  ==============  ==============
Partition testbench runs                       8               11
Time of those runs in sign-off's build         0.27 s          0.35 s
Partition mutants, all, both testbenches       26 of 30        27 of 30
Partition mutants, control, both testbenches   20 of 20        20 of 20
Partition mutants, all, its own alone          26 of 30        27 of 30
Partition mutants, control, its own alone      19 of 20        20 of 20
Coverage, lines, both testbenches              98.69 %         98.69 %
Coverage, branches, both testbenches           98.66 %         98.66 %
Coverage, lines, its own alone                 97.65 %         98.69 %
Coverage, branches, its own alone              97.59 %         98.66 %
=============================================  ==============  ==============

The survivors are now 1, 26 and 29, which the run record "Saturation run of
the partition testbench" (section 4) argues cannot be seen at the ports.

5 Not checked
=============

The new runs have not been run on a netlist, and the top testbench was not
run. ``STATUS`` bit 0 is masked in the first accesses after ``rst_n``,
because the specification does not give the lane-running status before the
write side has toggled again. The release bounds of ``coef_clear`` were
measured at one lane phase only (0.3 ns). A one-cycle pulse of the top's
``core_rst_n``, which its reset synchronizer and pipeline stretch before it
reaches ``rst_n``, is not covered here.
