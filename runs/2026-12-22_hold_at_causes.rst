.. ----------------------------------------------------------------------------
.. 2026-12-22_hold_at_causes.rst : hold buffers fixed at their causes
.. ----------------------------------------------------------------------------

===================================
Hold buffers fixed at their causes
===================================

1 Cause
=======

Release 1.1 holds 1,199 hold buffers in the partition and 10,443 at the
top (run record "Causes of release 1.1's hold buffers"). Most of them have
one of three causes:

#. Scan shift paths. The chains were stitched by location after global
   placement, before the clock trees existed, so neighbours of a chain
   often hang on different branches. A shift path is only clock-to-output
   and a short wire, and fails hold against the skew and derate of the
   branches that its two flops do not share (981 of the partition's
   buffers, 5,896 of the top's).
#. SRAM inputs. The SRAMs' models ask 50 ps of hold at every corner, and
   each SRAM's clock buffer hung on the nearest leaf, 60 to 90 ps after the
   registers that launch into it at SS. About five buffers stood on every
   input, 3,768 at the top, 2,712 of them behind the inverters of the
   deskew writers' ``write_word``, ``sram_waddr`` and ``sram_wen``.
#. Margins. The partition's hold repair kept 10 ps in hand, against the 4
   to 6 ps by which flat timing reads hold worse than the partition alone,
   so every delay line and registered port that met hold narrowly was
   padded.

2 Change
========

Scan. The chains are still stitched by location after global placement,
so that placement sees them, and are taken apart and stitched again in the
clock tree stage, once the trees stand and before any repair
(``flow/common/scan_stitch.tcl``). The second stitch orders each domain's
flops by a walk over its tree that enters the nearest unvisited branch
each time and goes from flop to nearest flop within a leaf, so neighbours
share a leaf and edge wherever they can. The segments are cut from that
walk at release 1.1's lengths (3,151 and 3,150 flops in the partition, 995
and 996 at the top), each other clock goes whole to one segment, and a
lockup latch stands only where the clock or edge changes and where a chain
enters from a partition (3 in the partition, 10 at the top, as before).
Buffers that served only the old chains are removed with them.

SRAM clocks. Each SRAM keeps its own buffer at its pins, now fed from a
second buffer beside the driver of a net further up the core tree. The
nets above the SRAM's leaf are tried in turn, up to six, until the SRAM's
clock pin arrives 100 ps ahead of the mean arrival of the top registers
that launch into it at SS (about 60 ps at FF), and otherwise the earliest
is kept (``flow/fde_top/cts.tcl``).

Margins. The partition keeps 6 ps of hold in hand at every stage. The
top's output ports keep 40 ps of hold by delay cells between the port
buffer and the pin, named and counted as hold buffers: with the chains
along the trees, the project's flat timing check read shift-mode hold at
the outputs up to 30 ps worse than the top alone, since its budgets take a
partition register as reference, and failed at ``scan_out[0]`` (-4.1 ps)
and then ``ring_out_valid`` (-1.2 ps) in two trials until the margin
covered every output.

Clock gates. With the gated RTL, each clock gate is held at the middle of
its registers during the incremental placement after the first stitch, so
that the tree below it starts where its registers are.

3 Runs
======

Each step was judged at the clock tree stage by the hold buffers that the
repair adds there, and then through the routed ECO. The runs were made in
the work tree with ``make layout`` at ``NUM_CORES=8 THREADS=4``, and the
counts are those of ``make hold-causes`` on the final netlists and of the
repair's own messages (``RSZ-0032``) in each stage's log.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Top, clock tree stage
     - Top, final
     - Partition, clock tree stage
     - Partition, final
   * - Release 1.1 (release 1.0's layout)
     - 5,560
     - 10,443
     - 313
     - 1,199
   * - Chains along the trees, SRAM buffer at the tapped driver, release
       1.1's RTL
     - 2,543
     - 3,419
     - 123
     - 395
   * - SRAM buffer halfway between tap and pins
     - 640
     - 1,737
     - 123
     - 395
   * - Gated RTL, partition margin 6 ps, output margin 40 ps
     - 1,195
     - 2,372
     - 100
     - 367
   * - Two SRAM buffers, tap beside the driver
     - 125
     - 1,333
     - 100
     - 367
   * - Lockup latches beside the flop whose clock they take (candidate
       ``4748a7c``, run ``s12_record``)
     - 70
     - 1,213
     - 94
     - 200

With the gated RTL and a margin of 10 ps the partition took 481 and then
659 hold buffers in two trials, against 367 with 6 ps. Moving the lockup
latches changed the partition's placement around its three latches and took
it from 367 to 200, which shows how much these counts scatter between
layouts of the same design. The final counts by class, from ``make hold-causes`` on the layout of run
``s11_record`` and on the candidate's of run ``s12_record``, are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Delayed pin
     - Release 1.1, top
     - Candidate, top
     - Release 1.1, partition
     - Candidate, partition
   * - scan input of a flop or lockup latch
     - 5,672
     - 204
     - 981
     - 20
   * - logic ahead of a flop
     - 2,770
     - 318
     - 1
     - 0
   * - SRAM input
     - 991
     - 4
     - 0
     - 0
   * - data input of a flop
     - 663
     - 664
     - 214
     - 180
   * - output port
     - 0
     - 23
     - 0
     - 0
   * - two of these classes at once, or a partition input
     - 347
     - 0
     - 3
     - 0
   * - all
     - 10,443
     - 1,213
     - 1,199
     - 200

Of the buffers ahead of logic, those that pass the inverter behind a
QN-only flop to an SRAM pin were 2,777 in release 1.1 and are 123 in the
candidate, 114 of them on the deskew writers' ``write_word``. Most of the
rest of the candidate's 318 lead through that inverter to flops' data inputs.

In the candidate's clock tree stage the SRAM clock pins arrive 302 to
341 ps at SS, against 473 to 496 ps on the nearest leaf, with their
launching registers at 410 to 422 ps. Six of the sixteen reach the 100 ps
advance and the others stop 1 to 20 ps short, because the wire from a net
further up costs more than the net gains. On the routed layout the
project's clock skew check puts the SRAM clock pins 84 to 88 ps ahead of the
registers at SS and 53 to 59 ps at FF.

4 What stays
============

* At the top, 664 buffers on data inputs and 189 ahead of the inverters
  that lead to them. Of these, 162 follow partition
  outputs into the top's registers, whose models carry the partitions'
  clock-to-output at FF, and most of the rest sit between the deskew
  writers' holding words, input data and first symbol, which are direct
  register-to-register paths across different leaves and clock gates.
* At the top, 127 buffers at SRAM inputs, 114 of them on the deskew
  writers' ``write_word``, where the SRAM's clock stops short of the
  advance.
* In the partition, the transforms' delay lines and the twiddle
  multipliers' sums, direct register-to-register paths whose hops between
  leaves meet hold narrowly, and the registered core inputs, which the
  partition's budget times from a minimum input delay of 0. That budget is
  kept, because the top's launching registers may arrive up to the
  hierarchy's skew ahead of the partition's reference.
* The 23 buffers at the top's outputs, which the flat check's reference
  needs.

5 Not checked
=============

The rows above the last come from trials in the work tree; the last is the
candidate's record run, whose layout the work tree's last trial equals byte
for byte. The stitch's balance and lockup rule were read
from the stitch reports, and the chains were shifted only by the sign-off
run's scan shift simulation. No layout was made with each change alone,
so the table gives the steps in the order they were made, not each change's
share.
