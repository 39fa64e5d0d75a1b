.. ----------------------------------------------------------------------------
.. integration.rst : guide for chip integration
.. ----------------------------------------------------------------------------

==============================
Hambo-FDE integration guide
==============================

1 Block
=======

``fde_top`` is a hard block with its signal routing on M1 to M7 and its power
on M8 and M9. It contains eight copies of the hardened partition ``fde_chan``
in a row along its south edge and 16 register-file macros in a strip along
its north edge. Lane samples enter on the south edge, LLR symbols leave at
the east end of the south edge, the register ring and the core clock enter
on the west edge, and the test pins sit on the north edge. The ports and
their protocols are given in the Hambo-FDE interface document and the
function in the Hambo-FDE specification. This guide states what the parent
design must provide and what it can rely on.

Measured figures come from the build of the release 1.2 candidate's third
layout, run ``s14_final`` at commit ``f0b8509`` (sign-off runs
``s14_final_chan`` and ``s14_final_top``, own checks
``s14_final_checks``). The tables stand in the Hambo-FDE integration
figures document, which ``make integration-figures`` writes from a build
folder and its sign-off reports, so that they can be regenerated on the
release build. This guide refers to that document by section and keeps its
own figures few.

2 Clocks
========

2.1 Clock pins
--------------

The block has four clock inputs, listed in the following table with the
reference from which each port budget counts and what the parent's clock
must be balanced to.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 28 30

   * - Clock
     - Pin
     - Period
     - Budget reference
     - Parent's clock
   * - ``core_clk``
     - west edge
     - 941.176 ps
     - mean clock arrival at the top's port registers
     - the decoder's registers must be clocked at the reference, that is at
       the edge at the ``core_clk`` pin plus the reference latency
   * - ``rx_fclk_0`` to ``rx_fclk_7``
     - south edge, in the middle of each lane's pins
     - 2,509.804 ps, both edges
     - the lane's own clock pin
     - none, since data and clock are matched at the pins
   * - ``ring_clk``
     - west edge
     - 20 ns
     - mean clock arrival at the ring port registers
     - none beyond the 10 ns budgets
   * - ``scan_clk``
     - north edge
     - 10 ns, shift mode only
     - mean clock arrival at the top's port registers in ``shift``
     - the tester's clock, with 40% of the period outside the block on each
       side

The insertion delay and skew of every clock at SS, TT and FF, timed flat
across both levels at the final stage, are given in the Hambo-FDE
integration figures document, section 1.1, and the budget references with
the spread of the port registers around them in section 1.2.

2.2 Core clock
--------------

``core_clk`` drives the top's registers, the SRAM clock pins and each
partition's ``core_clk`` pin. The top's tree is balanced to the partitions'
own insertion, and each SRAM is clocked at most 60 ps ahead of the registers
that launch into it, so the skew over every sink, the SRAM clock pins
included, stays within 100 ps and the insertion within 600 ps. In run
``s14_final`` the skew over every sink is 97.3 ps at SS, 79.1 ps at TT and
71.0 ps at FF, and the insertion 486.3 ps at SS. Every port budget of the ``core_clk`` domain counts
from the mean clock arrival at the top's port registers, not from the
``core_clk`` pin. The LLR outputs are therefore valid 420 ps (setup) and
0 ps (hold) before the next edge at that reference, and the decoder's clock
must be balanced to the reference. Its latency behind the pin grows from FF
to SS, so the parent's tree must match it at each corner it signs off, not
at one. In run ``s14_final`` the reference lies 438.9 ps behind the pin at
SS and 276.5 ps at FF.

In ``shift`` the partitions' ``scan_clk`` pins take the top's multiplexed core
clock, so the same tree serves both modes. The parent only drives the top's
``scan_clk`` pin.

2.3 Forwarded clocks
--------------------

Each lane's data is timed against its own forwarded clock at the pin, on
both edges, with the data valid from 250 ps before to 250 ps after each
edge. The block holds no assumption about the phase between lanes or between
a lane and ``core_clk``. The margins, arrival spread and insertion of every
lane at SS and FF are given in the lane capture table. Each lane clock must
run whenever its lane is in use, and a lane must be held in soft reset
(``LANE_CTRL`` bit 0) before its clock stops. A channel whose clock stops
stays ready, and the output of every slot stops until the clock runs again or
the lane is held in soft reset. A stop can leave the lane's blocks shifted
against its frames, with wrong LLRs and, for a stop of a few samples, nothing
in ``STATUS``. A lane soft reset recovers the lane.

2.4 Ring clock
--------------

``ring_clk`` (50 MHz) is asynchronous to every other clock. The ring pins are
timed against it with 10 ns outside the block on both inputs and outputs.

3 Pin order
===========

The pins follow the neighbours' orders, which the pin-order files of the
flow state. Both orders are set by script from these files, so a change is
made in the file and the top is rebuilt. The lanes and the LLR bus are placed
as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 30 28

   * - Interface
     - File
     - Layer
     - Order, west to east
     - Rebuilt by
   * - Lanes 0 to 7
     - ``flow/pins/lanes.pins``
     - M5
     - lane 0 to lane 7, within a lane ``rx_data[0..9]``, ``rx_fclk``,
       ``rx_data[10..19]``, ``rx_frame``, each pin straight below its
       partition pin
     - ``make layout-top``
   * - LLR (201 pins)
     - ``flow/pins/llr.pins``
     - M5 and M7, alternating
     - ``llr_data[0..191]``, ``llr_valid[0..7]``, ``llr_block_start``, under
       the routing column east of ``u_chan7``
     - ``make layout-top``

The LLR order rests on an assumption that the integrator must confirm
against the decoder's pin list: bit 0 of ``llr_data`` is at the west end of
the column, and the bus runs in ascending bit order to ``llr_block_start`` at
the east end. If the decoder's order differs, the lines of
``flow/pins/llr.pins`` are reordered (one pin and its layer per line, west to
east), and ``make layout-top`` rebuilds the top from its floorplan to GDS and
its views, after which ``make signoff`` must pass again. The lane order
follows the front end's order and is changed in the same way through
``flow/pins/lanes.pins``. A lane pin cannot move away from its partition
pin, because each lane's capture timing rests on the straight connection.

4 Test
======

4.1 Scan chains
---------------

Every register except the reset synchronizers and reset pipeline stages is
a scan flop. The top has eight chains. Chain i runs from ``scan_in[i]``
through chain 0 and chain 1 of ``u_chan<i>`` and the top's own segment to
``scan_out[i]``. Every segment is stitched by location after global
placement and again along the clock trees once they are built. The second
stitch orders the flops leaf by leaf, entering the nearest branch of the
tree each time and going from flop to nearest flop within a leaf, so that
neighbours in a chain share a clock leaf and edge wherever they can, and
keeps the segments' lengths. A lockup latch sits wherever the chain changes
clock or clock edge and where it enters from a partition, and nowhere else. The segments with their lengths, scan-in and
scan-out pins and lockup latches, the whole chains from pin to pin and the
registers outside the chains are given in the Hambo-FDE integration figures
document, sections 2.1 to 2.4. Every scan flop passes its inverted output
on, so a chain with an odd number of flops (chains 1, 4 and 6 in run
``s14_final``) inverts the data between its pins.

The shift clock is ``scan_clk`` at 100 MHz. ``shift`` is the only test mode
that the constraints time.

4.2 Shift protocol
------------------

``test_mode`` selects ``scan_clk`` at every clock root through a
multiplexer that is not glitch-free, and ``scan_en`` switches every scan
flop to its scan input and opens every clock gate. Both are static in
``shift`` and are not timed as data, so they must change only while every
clock into the block is low. The steps are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Stop ``core_clk``, ``ring_clk``, every ``rx_fclk_i`` and ``scan_clk``
       low.
   * - 2
     - Set ``test_mode`` to 1.
   * - 3
     - Set ``scan_en`` to 1.
   * - 4
     - Shift on ``scan_clk``. The tester drives ``scan_in`` and samples
       ``scan_out`` within 40% of the period on each side of the reference,
       and changes functional inputs no sooner than 1 ns after a
       ``scan_clk`` edge.
   * - 5
     - With ``scan_clk`` low, set ``scan_en`` to 0, then ``test_mode`` to 0.
   * - 6
     - Start the functional clocks and apply ``core_rst_n`` and
       ``ring_rst_n``, since every register holds shifted data.

The resets do not act on the shift, because every scan flop takes its scan
input while ``scan_en`` is 1 and the reset flops are outside the chains.

4.3 Registers outside the chains
--------------------------------

The asynchronous set and reset flops of the reset synchronizers and of the
core reset pipeline have no scan twin in ASAP7 and stay outside the chains,
and so do the clocked copies of the ring bridge's synchronizers, which are
the same cell.
They are listed in the Hambo-FDE integration figures document, section 2.4,
which counts every register whose scan input is open by name. The spare
flops (prefix ``spare_``) are plain flops with their clock and data tied low
and stand outside the chains as well.
The faults of these registers cannot be observed through the chains.

4.4 Clock gates
---------------

Every clock gate is the kit's integrated gate behind the ``clock_gate``
wrapper. Its test enable is ``scan_en``, so in ``shift`` every gated register
receives ``scan_clk``, and in ``func`` the gate follows its own enable, which
is forced on while its domain is in reset. The share of registers behind a
gate and the gates whose test enable traces back to the ``scan_en`` pin are
given in the Hambo-FDE integration figures document, section 2.5.

4.5 Coverage
------------

No test-pattern generation has been run on either level, so the stuck-at
coverage is not measured. What is verified is the shift alone: the project's
scan shift simulation passes a pattern through every chain of both routed
netlists (run ``s14_final_checks``). A capture with ``test_mode`` at 1 and
``scan_en`` at 0 is not a mode of the constraints, so its timing is not
checked. Pattern generation would need such a mode first.

5 Reset
=======

5.1 Reset inputs
----------------

The block has two asynchronous, active-low reset inputs, listed in the
following table. Either can be asserted without a running clock, and either
release can be asynchronous to every clock.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Pin
     - Assertion
     - Release
   * - ``core_rst_n``
     - at once, in every core-domain register of both levels, through the
       set inputs of the reset synchronizer and of every reset pipeline
       stage, except the remapper, which takes the synchronizer's clocked
       copy, so the LLR pins are 0 from the second ``core_clk`` edge (from
       the third where the reset falls within the copy's setup time)
     - two ``core_clk`` edges in the synchronizer and three pipeline stages,
       so the top and all partitions leave reset on the same edge, the fifth
       after the release
   * - ``ring_rst_n``
     - at once in the ring pin synchronizer, whose clocked copy resets the
       pin framing at the second ``ring_clk`` edge and raises the request
       that resets both sides of both ring bridge FIFOs
     - two ``ring_clk`` edges, then the bridge's own order

The two resets may be asserted and released in any order. At power-up both
should stay asserted until ``core_clk`` and ``ring_clk`` run. A lane clock that
starts after the core reset is released is covered by the capture FIFO's
reset order, whose write side stays in reset until two edges of its own
clock. The reset pins are timed with a maximum delay of 850 ps to every
synchronizer and pipeline stage that they set. The specification states no minimum pulse
width. The shortest core reset that the top's testbench applies lasts two
``core_clk`` cycles, and the partition's testbench holds ``rst_n`` low for
one cycle.

5.2 Start-up
------------

The ring bridge drops whole packets until both of its sides are out of reset.
It is open within six ``ring_clk`` cycles after ``core_rst_n`` is released and
within seven ``ring_clk`` edges after ``ring_rst_n`` is released (Hambo-FDE
interface, section 4.4). The top's testbench sends its first packet eight
``ring_clk`` cycles after a release and requires it to return whole. A
channel becomes ready only after its first bank swap following a complete
training, and the channels are trained one per training period, so the LLR
slots start one by one. In the four-state start-up check (run
``s14_final_checks``) the first LLR left 1,207 ``core_clk`` cycles after the
release and the last channel became ready after 6,284 cycles.

5.3 Lane soft resets
--------------------

Each channel has a soft reset in bit 0 of its ``LANE_CTRL`` register (Hambo-FDE
interface, section 5). It resets that lane's capture domain and the channel's
pipeline in the fixed order of the Hambo-FDE specification, section 4.3.5,
while the channel's ring node and registers keep running. The top drops the
channel's ready state and realigns the other channels, and the slot that
carries the channel shows valid and data 0 until the channel is ready and
aligned again, also when it is ready again before the realignment.

5.4 Outputs in reset
--------------------

What each top-level output shows while the logic behind it is in reset is
given in the following table, from the RTL, the Hambo-FDE interface
document, section 2.2, and the Hambo-FDE specification, section 2.5, with the
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Outputs
     - Reset
     - Value
     - Checked by
   * - ``llr_valid``, ``llr_block_start``
     - core reset
     - 0 from the second ``core_clk`` edge after the reset falls (the
       third where it falls within the clocked copy's setup time), a whole
       word before
     - top testbench (run ``core_reset``), from eight cycles after the
       assertion, the four-state start-up check (no unknown from cycle 16
       after the release), and the unit test ``llr_reset_spread`` at every
       edge with the reset's spread modelled
   * - ``llr_data``
     - core reset
     - as ``llr_valid``: 0, or the whole word of a slot whose valid is high
     - unit test ``llr_reset_spread``. The top testbench reads data only
       with its valid high
   * - ``llr_valid[s]``, ``llr_data`` slot s
     - lane soft reset of the lane mapped to slot s
     - 0 until the channel is ready and aligned again
     - top testbench (run ``lane_reset``), for the valid, and for valid and
       data of a channel ready again before the realignment
   * - ``ring_out_data``, ``ring_out_valid``
     - core reset
     - a packet that is being sent, or that starts at the first
       ``ring_clk`` edge of the bridge's reset, is sent whole, then no
       further packet
     - top testbench (run ``core_reset``), ``ring_out_valid`` low ten
       ``ring_clk`` cycles after the assertion, and the bridge's unit test
       ``ring_reset_spread``, whole packets only with the reset spread over
       its loads
   * - ``ring_out_data``, ``ring_out_valid``
     - ring reset
     - 0
     - top testbench (run ``ring_reset``), for the valid
   * - ``scan_out``
     - any
     - the last flop of the chain, which reset does not force
     - the four-state check (no unknown after the release)

6 Power
=======

6.1 Supply and loads
--------------------

Supply is brought in by an area bump array over the block on M9. The power
of each level at TT on its workload run, the current of each rail, the
shares of clock, macro and leakage power, and the top's power by load are
given in the Hambo-FDE integration figures document, sections 3.1 and 3.2.
The partition runs its testbench's stream run and the top its sustained
workload, at 6,000 filled LLR slots per 1,000 cycles. Power at SS and FF is
not measured, and the rail current is the TT power over the 0.7 V supply.
The SRAMs count 4 mW per deskew macro and 3 mW per coefficient macro beside
their Liberty power.

6.2 Bumps and straps
--------------------

The bumps must land on the block's M9 straps, which are its supply pins and
carry nothing else. They stand in pairs of VDD and VSS, 1.6 um wide, one
pair 2 um apart centred over each SRAM, so two pairs in every column of
41.472 um. M8 also carries only power, and no signal of the block is routed
above M7. The strap rules of every layer are given in the Hambo-FDE
specification, section 7.5.

6.3 Static drop
---------------

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2% from its M9 pins to the partitions' pins
and each partition 1% from its M6 pins. The parent's package and bump drop
is outside both, since the block's analysis takes ideal supplies at every M9
strap. The drops of both levels and rails, their shares of the 3% and their
worst nodes are given in the Hambo-FDE integration figures document,
section 3.3. The project's summed check adds both levels at every
partition's pins and is given in the Hambo-FDE specification, section 7.6.

7 Timing
========

Both levels are signed off in ``func`` and ``shift`` at SS, TT and FF with
extracted parasitics and 5% OCV. The worst path of every path group in each
level, mode and corner, with its start and end point, and the other slack
items (recovery, removal, output paths, pulse width and minimum period) are
given in the Hambo-FDE integration figures document, sections 4.1 and 4.2.

The partition's setup slack reads 0 in sign-off, because its lockup latches
borrow time. Its worst setup between edge-triggered flops, which borrows
nothing, is given in the Hambo-FDE integration figures document,
section 4.3. In run ``s14_final`` that path, in the twiddle multiplier of
the inverse transform's stage 2, has 18.9 ps at SS with the flow's
parasitics, and the top's sign-off reads the same 18.9 ps as the
minimum-period slack at the partitions' ``core_clk`` pins (run
``s14_final_top``). This is the
partition's real setup margin at SS, and an integrator who runs the block
faster or with more clock uncertainty loses it first.

The top's Liberty view leaves out the path exceptions that name
intermediate or end points, and reads the reset pins looser than the top's
own timing (section 9). Timing through the SRAMs rests on their typical-only
Liberty with a 10% derate and is an estimate.

8 Instances
===========

The standard-cell instances of both levels' final databases, by kind, and
the hold buffers by the pin that they delay are given in the Hambo-FDE
integration figures document, sections 5.1 and 5.2, beside release 1.1's.
In run ``s14_final`` the top places 34,175 instances of its own, against
42,621 in release 1.1, and 23,823 after synthesis of the gated RTL. Of the
10,352 added by the layout, 2,358 are hold buffers (10,443 in release 1.1).
The chains are stitched along the clock trees, so 193 of them delay a scan
input (5,896). The SRAMs are clocked at most 60 ps ahead of the registers
that launch into them, which leaves 100 buffers at their inputs and more
ahead of the inverters that lead to them. The top's tree came out deeper
than in the second layout, and 470 buffers delay the output ports, against
131 there. Most of the rest delay the data inputs of the deskew
writers' holding words and of the top's registers that take the
partitions' outputs (Hambo-FDE run record "Hold buffers fixed at
their causes"). Row end cells, repeaters, tie cells, most of them on the
SRAMs' constant inputs, clock tree buffers and port buffers make up the
rest. Spare cells are counted in their own row.

9 Views
=======

``make handoff`` writes the hand-off of each level from its final database
into ``build/handoff/fde_top`` and ``build/handoff/fde_chan``. Each folder
contains the GDS, DEF, LEF and netlist, the Liberty and SPEF of the slow,
typical and fast corners, the SDC of both modes, the pin-order files, the
lane capture table, the scan chain description and a manifest. The manifest
gives the SHA-256 and size of every file, the commit, whether the tree was
clean, and the tool versions. Each level's LEF, Liberty and SPEF are written
from its final routed database, one corner per session, from the functional
SDC without driving cells. Timing through the SRAMs rests on their
typical-only Liberty with a 10% derate and is an estimate.

The hand-off SDC is generated from the project's own SDC and reads without
any other file. Its port budgets count from the mean clock arrival at the
level's own registers, as sign-off takes them, and the final layout puts
that mean nearest a different register at each corner. The file names the
register of each corner, and ``timing_corner`` must be set to ``SS``, ``TT``
or ``FF`` before it is read (``all`` selects one register for a session that
holds every corner). Port slack follows the register taken, by tens of
picoseconds at some ports, because the clock path that a port's register
shares with the reference changes with it.

The top's Liberty holds no timing exception and describes the functional
mode only. Its reset pins ``core_rst_n`` and ``ring_rst_n`` carry a setup arc
against their clock, while the top's own constraints bound them by a maximum
delay that ignores clock latency, so the view reads those pins looser than
the top's own timing. The file ``fde_top_view_exceptions.txt`` of the
hand-off lists every exception of the top with the port arcs that it covers
and the slack of both readings at each corner.

9.1 Release 1.1
---------------

Release 1.1 changes the top in the metal layers alone and leaves the
partition as released (Hambo-FDE specification, section 7.8). The
partition's hand-off folder equals release 1.0's file for file, as its
manifest states against the release 1.0 manifest. In the top's folder the
LEF, the pin-order files, the lane table and the scan chain description are
unchanged, so the top's pins, outline and blockages stand where release 1.0
put them and a parent floorplan made for release 1.0 needs no change. The
GDS, DEF, netlist, Liberty and SPEF of the top are new, and the parent's
timing must be read again from them. The two SDC files differ from release
1.0's only in the register that each corner names as its reference.

Software can tell the releases apart by the register ``REVISION`` at the
top's address 0x13, which reads 0x11 in release 1.1 and 0x00 in release 1.0
(Hambo-FDE interface document, section 6).

9.2 Release 1.2 candidate
-------------------------

The candidate implements both levels again inside release 1.0's footprint.
The LEF and the pin-order files of both levels equal release 1.1's, as each
manifest of its third layout (run ``s14_handoff``) states against release
1.1's, so a parent floorplan made for release 1.0 or 1.1 needs no change.
Every other file of both folders is new, the partition's included, and the
parent's timing and the test program's chain lengths, order and inversions
must be read again from them (Hambo-FDE integration figures, section 2).
The third layout's function differs from release 1.1's in the commit
holding, the deskew membership, the ring bridge's reset (Hambo-FDE release
notes, sections 6 and 7) and the LLR outputs' reset, which takes effect
one ``core_clk`` edge later than the rest of the top. ``REVISION`` still reads 0x11, because the
release has not been cut, so software cannot tell the candidate from
release 1.1, and the candidate is not for tape-out.

10 Known limits
===============

The following limits apply to the hand-off of run ``s14_final``.

* Timing through the 16 register-file macros rests on their typical-only
  Liberty with a 10% derate at every corner and is an estimate. This covers
  the SRAM clock arrivals, the paths into and out of the SRAMs and the hold
  buffers at their inputs.
* The sign-off DRC check runs on a sample of windows, 204 of the top's
  1,020 and 36 of the partition's 100 in each run. Further draws on the
  first candidate layout ran at least 99 of the partition's windows and 630
  of the top's, and on the third layout all 100 of the partition's and 556
  of the top's, with no marker (run records "DRC draws on the candidate" and
  "DRC draws on the third layout"). None were made on the second layout. A
  fault in a window that no run drew stays unseen.
* The sign-off equivalence check leaves 447 of the top's 27,305 compare
  points (in the training estimator's divider) and 1,142 of the partition's
  19,030 (in the demapper's products) resting on 20,000 random cycles, not
  on a proof. Both levels are compared with ``scan_en`` at 0 only.
* The leading-path model case misses its criterion (3.3 dB at one kept
  position against 3 dB), after three recorded attempts. The README lists it
  with the design's other weaknesses, and the design is not signed off.
* No test-pattern generation has been run, and no capture mode is
  constrained (section 4.5).
* Power is measured at TT only, on one workload run per level.
* The clock arrivals and the partition's setup between flops come from the
  flow's parasitics, not the sign-off extraction, which reads the
  partition's worst path between flops at 30.8 ps rather than 21.8 ps at
  SS.
* Items that this guide could not establish: the decoder's LLR pin order
  (section 3), and the rail current as a measured figure rather than power
  over supply (section 6.1).
