Clocked reset of the LLR output path
====================================

The core reset pin is asynchronous, and every core register takes the
reset pipelines' asynchronously asserted outputs as a synchronous reset. A
reset that fell just before an edge could therefore reach the remapper's
output registers partly at that edge and partly at the next, and the LLR
pins could show a word with its valid high and its data partly cleared.
The RTL of commit ``f6af84c`` listed this as open. Commit ``b712601`` mends
it, and the unit test ``llr_reset_spread`` fails on the earlier RTL and
passes on the mended one.

1 Cause and mend
================

``reset_control`` set every stage of the nine reset pipelines from the raw
``core_rst_n``, and the remapper took the top's pipeline output as its
reset. The mend gives the core reset synchronizer a clocked copy with a
first stage of its own, as the ring bridge's synchronizers have, and feeds
it into a tenth pipeline of ``RESET_STAGES`` plain stages
(``reset_copy_stage``), each of which loads its predecessor ANDed with the
copy. The output, ``llr_rst_n``, is the last stage ANDed with the copy, so
it falls at the edge after the copy asserts and rises in the same cycle as
the other pipelines. Every remapper register now takes it, so the LLR pins
go to 0 at one edge, the second after the reset falls or the third where
it falls within the copy's setup time of the first.

The other pipelines are unchanged, so every other register still takes the
reset at the first edge after power-up. A clocked last stage in those
pipelines was tried before and let every level run one edge on its
power-up state (run record "Commit holding, deskew membership and reset
assertion"). The remapper alone now runs that edge, and it holds no state
that outlives the reset.

Upstream registers still take the reset one edge apart, and the remapper
reads them. A half-reset value enters the remapper's input and crossbar
registers at the second edge at the earliest and would reach the output
registers at the third, where they take the reset in either case. This
holds while the raw reset reaches the copy's first stage within 850 ps of
every pipeline stage, which the reset pins' maximum delay constraint gives.

The banks whose outputs leave the core reset or a lane reset in other
places were listed with the reason why none takes a half-reset value into
use (Hambo-FDE specification, section 2.3). Two of those reasons were
tested with the same kind of model: the ring bridge's core side and the
capture FIFO's two sides (section 3).

2 Failing run on the earlier RTL
================================

The test was run on ``f6af84c``'s RTL with the define
``LLR_RESET_FROM_TOP_PIPELINE``, which connects the remapper's reset to the
top's pipeline output, as that RTL does, and changes nothing else. It made
300 resets at each seed, 145 to 157 of them 1 to 99 ps before an edge.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Seed
     - Four-state simulator
     - Two-state build
     - First errors
   * - 1
     - 1,408 errors
     - 1,408 errors
     - ``slot 0 in reset valid 0 data 294363, expected valid 1 data fdcf7b or 0``,
       ``slot 1 in reset valid 1 data 90d0d8, expected valid 1 data f7d7f9 or 0``
   * - 2
     - 1,448 errors
     - 1,448 errors
     - ``slot 0 in reset valid 0 data 011047, expected valid 1 data ffdfef or 0``
   * - 3
     - 1,416 errors
     - 1,416 errors
     - ``slot 0 in reset valid 0 data 297367, expected valid 1 data 7bff7f or 0``

Each run ended with ``UNIT FAIL llr_reset_spread seed N``. With
``+no_spread`` the same RTL passed all three seeds in both simulators, so
the failures come from the modelled spread and not from the zero-delay
simulation.

The test models the spread as the ring bridge's test does. A reset net
that changes within 100 ps of a rising edge, other than at the edge as a
register output, leaves each bit of its loads at its reset value or its
loaded value at random after that edge. The nets are the top's pipeline
output at a model of the upstream registers (the deskew columns' symbols
and the top's held map) and the remapper's own reset. Each slot must carry
the word that the upstream model offered under the active map, or valid 0
and data 0, and stay 0 until words offered after the release arrive.

3 Runs on the mended RTL
========================

The runs on commit ``b712601`` and its tests are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make unit-llr_reset_spread``, seeds 1 to 3, 300 resets each
     - pass in both simulators. ``llr_rst_n`` changed only at an edge (600
       times a seed) and was never spread. The upstream net was spread 221
       to 232 times a seed, and 59,000 to 61,000 words were checked whole
   * - ``make bench``
     - 12 of 12 pass
   * - ``make unit-ring_reset_spread`` with ``+core_spread``, seeds 1 to 3,
       500 resets each
     - pass in both simulators. The bridge's core-side reset, the request's
       next state, both FIFOs' core-side resets and every node's reset were
       spread 703 to 719 times a seed, with a reply on ``ring_out`` at 429
       to 435 of the resets
   * - ``make unit-capture_fifo_reset_spread``, seeds 1 to 3, 150 resets each
     - pass in both simulators. The lane reset was spread 80 to 93 times a
       seed and the read side's resets 60 to 94 times each, with 546 to 590
       blocks checked

Every check of the two new spread models was seen to fail once: on scratch
copies of the ring bridge (a stale packet, a packet after the bridge's
first reset edge, a cut packet, no traffic after the release, a ring side
reset late) and of the capture FIFO (a first block without its frame
sample, a false overflow), and on wrong values injected by the testbench
(stale and half-written samples, frame bit, stream gaps, a sample or a
sticky bit during reset). With ``+no_spread`` each ends ``UNIT FAIL``,
because it requires the modelled spread to have happened.

4 Layout and sign-off
=====================

Both levels were laid out again from commit ``da907be``, whose design and
flow equal the final commit's, in a clean clone with ``make signoff
--record`` (run ``s14_record``). The partition's netlist and layout are
unchanged, and it passed with 27 checks. The top failed one check, the
mutant draw, which section 6 explains, and passed the other 28. Every own
check and target passed. The run ``s14_final`` of commit ``f0b8509``, which
adds the pending row of section 6, gave the same figures, the partition
SIGNOFF PASS and the top SIGNOFF OPEN. The figures are given beside the
second layout's (run ``s13_record``) in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Second layout
     - This layout
     - Target
   * - ``core_clk`` skew over every sink, SS, TT and FF
     - 81.9, 70.0, 64.9 ps
     - 97.3, 79.1, 71.0 ps
     - 100 ps
   * - ``core_clk`` insertion at SS
     - 421.5 ps
     - 486.3 ps
     - 600 ps
   * - Registers alone, skew at SS
     - 35.2 ps
     - 50.0 ps
     - -
   * - Top hold buffers (on scan inputs)
     - 1,163 (188)
     - 2,358 (193)
     - 3,000 (800)
   * - Top ``placed_cells``
     - 29,945
     - 31,198
     - 32,000
   * - Top's own standard-cell power
     - 11.15 mW
     - 11.33 mW
     - 11.5 mW
   * - Top hold at FF, functional and shift mode
     - +9.8 ps
     - +13.1 ps
     - pass
   * - Top's worst hold at an SRAM pin, FF (bound)
     - +13.2 ps
     - +13.7 ps
     - +10 ps
   * - Top mutants, all and control
     - 26 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 26 and 14

5 Clock tree
============

The top's tree is deeper than the second layout's, and that accounts for
the larger skew, insertion, hold buffer count and cell count. The tree
builder set the first branch points of the core tree at 155.6 um and
295.6 um, against 90.2 um and 228.1 um before, and so moved its root
multiplexer to 213.2 um, 52 um east of its earlier place, while the sinks'
centre of gravity moved by 2 um. Every partition's clock pin now sits one
buffer deeper (6 against 5), and since the top's registers are balanced to
the partitions' own insertion, they moved down as well: 567 registers stand
at level 14, and the tree has 14 levels against 12. The partitions' sinks
reach 421.8 to 451.2 ps at SS, 55 ps later than before.

Two changes were tried on the work tree and taken back. Holding the root
multiplexer at the middle of its sinks during global placement gave a
skew of 84.7 ps and 1,725 hold buffers, but the tree builder still moved the
multiplexer, to 144.5 um, so that result came from a different placement
and not from the root's place. Fixing the multiplexer there through the
tree gave the same branch points and depth as without it (tree skew
42.8 ps, 14 levels). The builder's branch points follow its own clustering
of the sinks, and no setting that the flow passes was found to steer them.
The layout keeps the flow unchanged, and every target is met, with less
room than before.

6 Top mutant draw
=================

The draw is made from the RTL's text, so the new pipeline brought a new
mutant into it: number 29 holds the input of the LLR pipeline's first
stage at 1. The remapper then leaves reset one edge before the top's
pipeline, while every register ahead of it is still held at its reset
value, so it loads reset values and no port changes. The sign-off command
counted it as a survivor, and with the four survivors of the earlier draws
(1, 12, 13 and 17, each argued to change no port) the top caught 25 of 30
against the bar of 26. A second run of the mutant check alone with
``patience = 3`` gave the same result. The mutant's only load is an
instantiated reset flop, which the command's proof cuts out.

A test at the top's ports cannot catch a mutant that changes no port. The
unit test ``llr_reset_spread`` therefore also checks that the remapper's
reset ends at the same edge as the top pipeline's. With mutant 29 built
into a scratch copy of the RTL, it failed at every release (600 errors at
seed 1, all of them release errors and none at the pins), and it passes on
the RTL. The item stands in ``signoff/pending`` with a ``tool:`` reason.

7 Not covered
=============

* A release just after an edge is counted but not modelled, since the
  loaded values of that edge are gone. None occurred in the LLR runs.
* Metastability is not modelled. Each spread load takes its reset or its
  loaded value at random, and the clocked copy is assumed to resolve within
  its cycle.
* The remapper's map clock gate is not masked on its own. Only the map
  register behind it is.
* The remapper runs the first edge after power-up on its power-up state,
  so the LLR pins are 0 from the second edge. The start-up check and the
  gate-level simulations from a random start judge the pins after the reset.
* In 42 to 49 of the capture FIFO's 150 resets a seed, its output valid was
  still high in the cycle after the first reset edge, possibly with a
  partly reset sample. Under a core reset the partition's datapath is in
  the same reset then, so nothing outside the reset takes it. A lane soft
  reset comes from a register and does not spread in the core domain,
  although the test models that too. The specification's "in the same
  cycle" for the read side holds only to within one edge under the
  spread.
* A core reset seen at a single edge resets the capture FIFO's read side
  alone and stalls it (``a_window`` and ``a_retained`` fail). The reset
  pipelines hold ``rst_n`` for at least five edges, and the lane soft reset
  is a register, so the design cannot produce such a pulse. The test holds
  its resets for at least that long.
* The spread is modelled in RTL simulation only. No gate-level simulation
  with the reset's real net delays was run.
