.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and ordering rules
.. ----------------------------------------------------------------------------

=========================
Hambo-FDE interface
=========================

Hambo-FDE is a hard block, ``fde_top``, that contains eight copies of the
channel partition ``fde_chan``. Lane samples enter on the south edge, LLR
symbols leave at the east end of the south edge, and a byte-wide register
ring enters and leaves on the west edge. The function behind these ports is
given in the Hambo-FDE specification.

1 Top-level ports
=================

1.1 Port list
-------------

The ports of ``fde_top`` are listed in the following table. Port names start
with their interface prefix. Every port that switches has a buffer next to
its pin. Lane ``i`` stands for each of ``0`` to ``7``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 16 45

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941.176 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the host
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in_data`` holds a byte
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the host
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_out_data`` holds a byte
   * - ``rx_fclk_i``
     - in
     - 1
     -
     - forwarded clock of lane i, 2,509.804 ps
   * - ``rx_data_i``
     - in
     - 20
     - ``rx_fclk_i``, both edges
     - I in bits 9:0, Q in bits 19:10
   * - ``rx_frame_i``
     - in
     - 1
     - ``rx_fclk_i``, both edges
     - high on the first sample of a frame
   * - ``llr_data``
     - out
     - 192
     - ``core_clk``
     - slot s in bits 24s+23 to 24s
   * - ``llr_valid``
     - out
     - 8
     - ``core_clk``
     - slot s holds an LLR symbol
   * - ``llr_block_start``
     - out
     - 1
     - ``core_clk``
     - the slots hold frame position 0
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 10 ns, shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs

What each port does while the logic behind it is in reset is given in the
Hambo-FDE specification, section 2.5.

Scan chain i runs from ``scan_in[i]`` through chain 0 and chain 1 of
``u_chan<i>`` and the top's own segment to ``scan_out[i]``. The chains are
stitched after placement, so the RTL drives ``scan_out`` with 0.

1.2 Port timing
---------------

The timing at the pins is given in the following table. The core-domain
budgets count from the mean clock arrival at the top's registers (Hambo-FDE
specification, section 8.1).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Ports
     - Reference
     - Timing
   * - ``rx_data_i``, ``rx_frame_i``
     - both edges of ``rx_fclk_i``
     - valid from 250 ps before to 250 ps after each edge
   * - ``llr_data``, ``llr_valid``, ``llr_block_start``
     - ``core_clk``
     - output delay 420 ps, no backpressure
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - input delay 10 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - output delay 10 ns

2 Partition ports
=================

2.1 Port list
-------------

The ports of ``fde_chan`` are listed in the following table. Every partition
port is driven by or captured in a register next to its pin, except the
clocks, ``rst_n``, ``test_mode``, ``scan_en``, the scan chain ports and, at
N = 32, bit 5 of ``coef_raddr``, which is tied to 0.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_fclk``
     - in
     - 1
     -
     - forwarded lane clock
   * - ``rx_data``
     - in
     - 20
     - ``rx_fclk``, both edges
     - I in bits 9:0, Q in bits 19:10
   * - ``rx_frame``
     - in
     - 1
     - ``rx_fclk``, both edges
     - frame marker
   * - ``core_clk``
     - in
     - 1
     -
     - core clock from the top's tree
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - reset, active low, asserted at once by ``core_rst_n`` and released
       on ``core_clk``, used as a synchronous reset
   * - ``scan_clk``
     - in
     - 1
     -
     - the top's muxed core clock, so ``core_clk`` in func and the top's
       ``scan_clk`` in shift
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``
     - in
     - 2
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - ``scan_clk``
     - chain outputs
   * - ``coef_raddr``
     - out
     - 6
     - ``core_clk``
     - bin of the coefficient read, the SRAM word address. Bit 5 is 0 at
       N = 32
   * - ``coef_ren``
     - out
     - 1
     - ``core_clk``
     - coefficient read request
   * - ``coef_first``
     - out
     - 1
     - ``core_clk``
     - with the first read of a block, the bank swap point
   * - ``coef_rdata``
     - in
     - 32
     - ``core_clk``
     - W(k), I in bits 15:0 and Q in bits 31:16, 12 fraction bits
   * - ``coef_rvalid``
     - in
     - 1
     - ``core_clk``
     - ``coef_rdata`` holds a coefficient
   * - ``coef_ready``
     - in
     - 1
     - ``core_clk``
     - the channel is ready
   * - ``coef_clear``
     - out
     - 1
     - ``core_clk``
     - the lane is held in reset
   * - ``train_data``
     - out
     - 32
     - ``core_clk``
     - derotated training bin, I in bits 15:0, Q in bits 31:16
   * - ``train_valid``
     - out
     - 1
     - ``core_clk``
     - ``train_data`` holds a bin
   * - ``train_first``
     - out
     - 1
     - ``core_clk``
     - with the first bin of a training block
   * - ``pilot_err``
     - out
     - 12
     - ``core_clk``
     - phase error of one block, signed, 4096 = 2 pi
   * - ``pilot_valid``
     - out
     - 1
     - ``core_clk``
     - one cycle per block, low while not ready
   * - ``phase``
     - in
     - 12
     - ``core_clk``
     - common phase, unsigned, 4096 = 2 pi
   * - ``llr_data``
     - out
     - 24
     - ``core_clk``
     - six 4-bit LLRs of one symbol
   * - ``llr_valid``
     - out
     - 1
     - ``core_clk``
     - ``llr_data`` holds a symbol, low while not ready
   * - ``llr_first``
     - out
     - 1
     - ``core_clk``
     - with frame position 0
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``core_clk``
     - ring byte from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``core_clk``
     - ring byte to the next node
   * - ``ring_commit``
     - in
     - 1
     - ``core_clk``
     - load the shadow registers at the next frame marker

2.2 Outputs between transfers
-----------------------------

An output with a valid is not always held while its valid is low. What each
partition output shows in a cycle in which its valid is low is given in the
following table, as the RTL drives it. Cycle c is a cycle at the port, and
L is the forward transform's latency (44 at N = 32, Hambo-FDE
specification, section 4.5.1). Every valid, ``coef_first``, ``train_first``
and ``llr_first`` is 0 in every cycle in which ``coef_clear`` is high.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Output
     - Valid
     - Value while the valid is low
   * - ``coef_raddr``
     - ``coef_ren``
     - Not held. It is the forward transform's bin number registered once,
       and counts on between blocks. It is 0 in every cycle in which
       ``coef_clear`` is high. From N - 1 cycles before a ``coef_first`` in
       cycle f it is bitrev((c - f) mod N), the bit-reversed order of that
       block's grid, until the grid of a later block applies. After
       ``coef_clear`` falls in cycle F, it takes transient values in cycles
       F to F + L - N (13 cycles at N = 32) and then follows the grid of a
       block whose ``coef_first`` would be in cycle F + L, until the first
       block's grid applies. Bit 5 is always 0 at N = 32.
   * - ``coef_first``
     - ``coef_ren``
     - 0
   * - ``train_data``
     - ``train_valid``
     - Held at the last bin sent. It is 0 from any cycle in which
       ``coef_clear`` is high until the next training bin.
   * - ``train_first``
     - ``train_valid``
     - 0
   * - ``pilot_err``
     - ``pilot_valid``
     - Held between loads. It is loaded for every block 1 to 31 that
       reaches the pilot detector, ready or not, in the cycle in which a
       ready block pulses ``pilot_valid``. It therefore also changes with
       ``pilot_valid`` low, for a block that is not ready or while
       ``coef_ready`` is low. It is 0 from any cycle in which
       ``coef_clear`` is high until the next load.
   * - ``llr_data``
     - ``llr_valid``
     - Not held. In every cycle it is the demapper's word for the inverse
       transform's output of six cycles before (Hambo-FDE specification,
       section 4.13), in the modulation and scale in use. With
       ``llr_valid`` low it is the demapped discarded output (inverse
       outputs 0 to OVL - 1) of every block, every output of a block that is
       not ready, and the demapped zero symbol (0 in QPSK) while no block
       leaves the inverse transform. The outputs of a block that is not
       ready are unknown in a four-state simulation while the coefficient
       SRAM holds words not written since reset. After a pipeline reset
       shorter than the channel's latency, remains of the blocks in flight
       appear until zeros have flushed the transforms. It is 0 in every
       cycle in which ``coef_clear`` is high.
   * - ``llr_first``
     - ``llr_valid``
     - 0
   * - ``ring_out_data``
     - ``ring_out_valid``
     - 0
   * - ``scan_out``
     -
     - 0 in RTL, chain output after stitching

``coef_ren``, ``coef_clear``, ``train_valid``, ``pilot_valid``,
``llr_valid`` and ``ring_out_valid`` are levels that hold a value in every
cycle. At the top, ``llr_data`` slot s is 0 while ``llr_valid[s]`` is low
(Hambo-FDE specification, section 5.6), and ``ring_out_data`` holds the
last byte sent while ``ring_out_valid`` is low, or 0 after a ring reset.

3 LLR symbol
============

An LLR symbol holds six 4-bit signed LLRs in the order of the following
table. A positive LLR means that the bit is more likely 0. LLRs that the
modulation does not use are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - LLR
     - Used by
   * - 3:0
     - I bit 0
     - QPSK, 16-QAM, 64-QAM
   * - 7:4
     - Q bit 0
     - QPSK, 16-QAM, 64-QAM
   * - 11:8
     - I bit 1
     - 16-QAM, 64-QAM
   * - 15:12
     - Q bit 1
     - 16-QAM, 64-QAM
   * - 19:16
     - I bit 2
     - 64-QAM
   * - 23:20
     - Q bit 2
     - 64-QAM

4 Ring protocol
===============

4.1 Chain
---------

The register ring is a byte-wide chain of nine nodes, listed in the following
table in the order in which a byte passes them. Bytes enter on ``ring_in``,
cross into the core domain in the ring bridge, pass every node and return
through the bridge to ``ring_out``. There is no backpressure, and the host
sends at most one byte per ``ring_clk`` cycle. The bytes of a packet may be
separated by cycles with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Node
     - Hop
     - Latency
   * - top node
     - 0
     - 2 core cycles
   * - ``u_chan0`` to ``u_chan7``
     - 1 to 8
     - 2 core cycles each

Each node registers the incoming byte and the outgoing byte, so a byte leaves
the node's output two core cycles after it reached its input. The partitions
are joined directly, and the top adds no register between them.

For a packet that meets an empty bridge, the last byte of the reply is at
``ring_out`` at most 11 ``ring_clk`` cycles after the data byte was at
``ring_in``. The path is listed in the following table, counted from the
``ring_clk`` edge at which the pin register samples the data byte.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Length
   * - second register, framing and write of the inbound FIFO
     - 3 ``ring_clk`` edges
   * - write to the first stage of the core-side synchronizer
     - at most 2 core cycles
   * - second stage, FIFO read and shift register to the data byte leaving
       the bridge
     - 5 core cycles
   * - nine nodes
     - 18 core cycles
   * - return input register and framing to the write of the outbound FIFO
     - 3 core cycles
   * - write to the first stage of the ring-side synchronizer
     - the next ``ring_clk`` edge
   * - second stage, FIFO read and shift register to the last byte at
       ``ring_out``
     - 5 ``ring_clk`` edges

The core part takes at most 28 core cycles (26.4 ns), less than two
``ring_clk`` periods, so the ring-side synchronizer takes the packet at the
fifth edge at the latest. The last byte is then driven at the tenth edge and
sampled by the host at the eleventh. The bound holds for any ``ring_clk``
period above 14 core cycles (13.2 ns).

4.2 Packets
-----------

A packet has three bytes, sent as header, register address and
data. The header bits are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7
     - write
     - 1 for a write, 0 for a read
   * - 6
     - done
     - set by the node that performed the access
   * - 5:4
     - 0
     -
   * - 3:0
     - hop
     - number of nodes still to pass before the target

The action of a node on a packet is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Incoming header
     - Action
   * - done = 1
     - forwarded unchanged
   * - done = 0, hop = 0
     - access. A write takes the data byte, and a read replaces the data byte
       with the register value in the cycle of the data byte. A write leaves
       the data byte unchanged. The header leaves with done = 1
   * - done = 0, hop > 0
     - forwarded with hop - 1

To reach the top node the host sends hop 0, and to reach ``u_chan<i>`` it
sends hop i + 1. A packet returns on ``ring_out`` with done = 1 and, for a
read, the register value in its data byte. A packet whose hop exceeds the
number of nodes returns with done = 0 and its hop reduced by 9. A write takes
effect in the cycle in which its data byte reaches the target node.

4.3 Framing from reset
----------------------

Every node counts bytes from its own reset, and the first valid byte after
the reset is a header. The nodes are reset only by the core reset, the top's
node from the top's reset pipeline and each partition's node from its
``rst_n``. A lane soft reset leaves the node of that channel running. The
bridge frames packets at the ring pins from the release of ``ring_rst_n`` and
in the core domain from the release of ``core_rst_n``, so a reset of either
domain alone never moves the count of the other.

4.4 Bridge rules
----------------

The bridge crosses whole packets. A packet is accepted only if the bridge is
open when its header arrives, and is otherwise dropped whole, in both
directions. Each crossing holds one packet per entry and sends it on as three
consecutive bytes. A reset of either domain closes the bridge in both
directions until both sides are out of reset.

The byte framing at the ring pins starts with the first byte offered after
``ring_rst_n`` is released. The pin register and a second register ahead of
the framing are not reset, and together they match the two-edge release of
the ring reset synchronizer, so a header offered at the first rising edge of
``ring_clk`` after the release is counted as a header. A packet whose header
arrives before the bridge is open, which is within seven ``ring_clk`` edges of
the release, is dropped whole, and the framing is kept.

After a core reset alone the bridge drops whole packets until it is open
again, within six ``ring_clk`` cycles after ``core_rst_n`` is released.
Packets inside the chain at a core reset are lost, because every node is
reset. A host therefore treats a packet that does not return as lost and
sends it again once the bridge is open.

5 Channel registers
===================

Each channel's registers are reached at hop i + 1 for channel i. They are
listed in the following table. Unused addresses and bits read 0 and ignore
writes, and a shadow register reads back its shadow value.

.. list-table::
   :header-rows: 1
   :widths: 8 14 9 7 8 24 30

   * - Address
     - Name
     - Access
     - Reset
     - Shadow
     - Takes effect
     - Bits
   * - 0x00
     - ``LANE_CTRL``
     - RW
     - 0x00
     - no
     - at once
     - 0 lane soft reset, held while 1
   * - 0x01
     - ``MOD``
     - RW
     - 0x00
     - yes
     - at the channel's frame marker after a commit (section 7)
     - 1:0 modulation, 0 QPSK, 1 16-QAM, 2 or 3 64-QAM
   * - 0x02
     - ``NOISE``
     - RW
     - 0x20
     - yes
     - at the channel's frame marker after a commit (section 7)
     - 7:0 LLR scale, unsigned
   * - 0x03
     - ``STATUS``
     - RO, W1C
     - 0x04
     - no
     - clear at once
     - 0 lane clock running, 1 ready, 2 lane in reset, 3 overflow (sticky),
       4 re-acquire (sticky)
   * - 0x04
     - ``MOD_ACTIVE``
     - RO
     - 0x00
     - no
     -
     - 1:0 modulation in use
   * - 0x05
     - ``NOISE_ACTIVE``
     - RO
     - 0x20
     - no
     -
     - 7:0 LLR scale in use

A write of 1 to ``STATUS`` bit 3 or 4 clears that bit. The sticky bits are
also cleared while the lane is held in reset, by ``rst_n`` or by a lane soft
reset. ``STATUS`` bit 1 is the registered ``coef_ready``, and bit 2 is the
level behind ``coef_clear`` before its register. Bit 0 is set when the core
domain sees a change of a register that toggles at every rising lane clock
edge, through a two-stage synchronizer, and falls after 16 core cycles
without one. A reset on ``rst_n`` clears it at once. The register stands still
while the capture domain is in reset, so bit 0 reads 0 from at most 20 core
cycles after a lane soft reset or a core reset has taken that domain into
reset until the domain leaves it and its clock runs.

6 Top registers
===============

The top's registers are reached at hop 0. They are listed in the following
table. Unused addresses and bits read 0 and ignore writes, a shadow register
reads back its shadow value, and the active values of the top's shadows are
not readable.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 7 8 22 30

   * - Address
     - Name
     - Access
     - Reset
     - Shadow
     - Takes effect
     - Bits
   * - 0x00
     - ``COMMIT``
     - RW
     - 0x00
     - no
     - section 7
     - 0 write 1 to request a commit, reads 1 while pending
   * - 0x01
     - ``CHMAP0``
     - RW
     - 0x88
     - yes
     - at the second aligned frame marker after a commit (section 7)
     - 7:0 of the channel map
   * - 0x02
     - ``CHMAP1``
     - RW
     - 0xC6
     - yes
     - as ``CHMAP0``
     - 15:8 of the channel map
   * - 0x03
     - ``CHMAP2``
     - RW
     - 0xFA
     - yes
     - as ``CHMAP0``
     - 23:16 of the channel map
   * - 0x04
     - ``LOOP``
     - RW
     - 0x75
     - yes
     - as ``CHMAP0``
     - 3:0 kp, 7:4 ki
   * - 0x05
     - ``LOOP_CTRL``
     - RW
     - 0x01
     - yes
     - as ``CHMAP0``
     - 0 loop on
   * - 0x08 to 0x0F
     - ``EST_NOISE[c]``
     - RW
     - 0x04
     - no
     - sampled when a training block of channel c is taken
     - 7:0 MMSE noise term of channel c
   * - 0x10
     - ``STATUS``
     - RO, W1C
     - 0x00
     - no
     - clear at once
     - 0 deskew overflow (sticky), 1 aligned
   * - 0x11
     - ``READY``
     - RO
     - 0x00
     - no
     -
     - bit c ``coef_ready`` of channel c
   * - 0x12
     - ``CLEAR``
     - RO
     - 0xFF
     - no
     -
     - bit c ``coef_clear`` of channel c, registered
   * - 0x13
     - ``REVISION``
     - RO
     - 0x11
     - no
     -
     - 7:4 major and 3:0 minor release number, 0x11 in release 1.1 (release
       1.0 reads 0x00)

The channel map gives each output slot s its physical lane in bits 3s + 2 to
3s, so that slot s carries logical channel s. The reset map is the identity
(slot s carries lane s). A write of 1 to ``STATUS`` bit 0 clears it.

7 Commit
========

Registers that change traffic (``MOD``, ``NOISE``, ``CHMAP``, ``LOOP`` and
``LOOP_CTRL``) are written to shadows and take effect together at a commit,
in these steps:

#. A write of 1 to ``COMMIT`` bit 0 marks a commit as pending.
#. At the deskew's next aligned frame marker, of some frame f, the top
   pulses ``ring_commit`` to every partition for one cycle.
#. Each partition holds ``MOD`` and ``NOISE`` as they are at the pulse, and
   loads the held values at its next frame marker, which is frame f + 1 in
   every running lane, because the skew and the pipeline latency together
   stay below one frame. The symbol of frame position 0 and every
   symbol after it use the new values, so a change always starts at
   ``llr_first``.
#. At the aligned frame marker of frame f + 1 the top loads ``CHMAP``,
   ``LOOP`` and ``LOOP_CTRL`` and clears the pending bit. The remapper takes
   the map loaded there, and the new map applies from that frame's first
   symbol at the output.

Every setting therefore changes on frame f + 1 in every slot. A partition
whose lane has no frame marker yet (a lane clock that starts late, or a
commit made while no channel is ready) loads the values of that commit at
its first marker, however late, and a later ``ring_commit`` replaces the
held values. A pending
commit in a partition is cleared only by ``rst_n`` and survives a lane soft
reset. The cases in which a commit meets other requests are given in
section 8.

8 Ordering rules
================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Cycles are core cycles.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Coefficient fetch and shadow write to one coefficient word in one
       cycle
     - The SRAM gives unknown data on the written (shadow) half only. The top
       selects the active half, so the fetch returns the correct value.
   * - Swap request during the fetches of a block
     - A swap is made only at the block's first read (``coef_first``) and
       applies to that read, so every read of a block comes from one bank. A
       complete flag set during a block waits for the next block's first
       read.
   * - Swap request while a shadow write is in progress
     - Cannot happen, because the complete flag is 0 from the taking of the
       training block until its last write.
   * - Swap request in the cycle of the last shadow write
     - No swap, because the complete flag still reads 0. The next block's
       first read swaps.
   * - Swap read in the cycle after the last shadow write
     - The read swaps and returns the new bank, written one edge earlier.
   * - Training block of a channel whose complete flag is set, or whose
       previous block's writes are still in the estimator's pipeline
     - The block is not taken and the pointer stays on the channel. The
       channel's next training block is taken, after the swap. No write of a
       block can therefore meet the swap.
   * - Training block taken in the cycle of a swap
     - Cannot happen, because a swap needs the complete flag and the block
       is then not taken.
   * - ``coef_clear`` with a swap or a complete flag set
     - The complete flag and ready are 0 afterwards.
   * - Coefficient return in flight across a lane reset
     - Dropped. The partition takes a coefficient only for a read that it
       issued three cycles earlier, and its record of issued reads is
       cleared by the lane reset.
   * - Pilot errors from several channels in one cycle
     - All are added in that cycle's error sum and none is lost, so with n
       ready channels the loop makes n updates per block. An error from a
       channel that is not ready counts 0.
   * - Ring write to a shadow register in the cycle in which its value is
       held (the ``ring_commit`` pulse in a partition, the load at the top)
     - The held value is the old shadow value, and the shadow keeps the new
       one, which takes effect at the next commit.
   * - Ring write to a shadow register while a commit is pending, before its
       value is held
     - The commit takes the new value. In a partition the value is held at
       the ``ring_commit`` pulse, at the aligned marker of frame f, and at the
       top at its load, at the aligned marker of frame f + 1. A write after
       the pulse waits for the next commit in a partition, also while
       ``COMMIT`` still reads 1. A write is sure to be in a commit if its
       packet has returned on ``ring_out`` before ``COMMIT`` is written, and
       sure to wait for the next commit if it is sent after ``COMMIT`` has
       read 0 again.
   * - Write of 1 to ``COMMIT`` while a commit is pending
     - No effect. The pending commit goes on unchanged.
   * - Write of 1 to ``COMMIT`` in the cycle of an aligned frame marker
     - The commit waits for the next aligned frame marker.
   * - ``ring_commit`` in the cycle of a partition's frame marker
     - The partition loads at its next frame marker.
   * - Commit while no channel is ready
     - The commit acts at once. The top's new active values, the cleared
       pending bit and the ``ring_commit`` pulse all appear in the second
       cycle after the write, and the remapper's map in the third. Each
       partition holds its values at the pulse and loads them at its next
       frame marker, whether its block is ready or not.
   * - Change of the ready set while a commit is pending
     - The deskew realigns, and the next step of the commit waits for the
       first aligned frame marker after the realignment.
   * - Ring access during a core reset
     - The packet is dropped, and packets inside the chain are lost. No
       packet returns, and the host sends it again once the bridge is open.
   * - Ring access during a ring reset
     - Bytes at the pins are dropped, and packets returning from the chain
       are dropped whole. An access already made by a node stays made.
   * - Ring access during a lane soft reset
     - Served normally, because the channel's node and registers are reset
       only by ``rst_n``. ``STATUS`` bit 2 reads 1, and a write of 0 to
       ``LANE_CTRL`` ends the soft reset.
   * - Ring access in the first cycles after a reset
     - As section 4.4 gives for ``ring_rst_n`` and for ``core_rst_n``.
   * - Lane reset of a channel during its training
     - The estimator abandons the block and moves on, the complete flag stays
       0 and the partial writes, which went to the shadow half only, are
       overwritten by the channel's next training. The channel is not ready
       until its first swap after a complete training that starts after the
       lane reset.
   * - Estimator turn of a channel whose lane is in reset
     - The channel is skipped, one channel per cycle, and is served at its
       next turn.
   * - Estimator turn of a channel that sends no training block, with
       ``coef_clear`` low (a lane clocked without frame markers, or whose
       clock stopped after acquisition)
     - The turn ends after 1,152 idle cycles and the pointer moves on. A
       block whose ``train_first`` comes in the last of them is taken.
   * - Training block cut short, ``train_valid`` falling before the Nth bin
       (an off-grid block start in the partition)
     - The estimator abandons the block and moves on, as for a lane reset
       during training. No complete flag is set, and the partial writes to
       the shadow half are overwritten by the channel's next training.
   * - Write to ``EST_NOISE[c]`` while a block of channel c is taken
     - The value sampled when the block was taken is used for the whole
       block. The new value is used at the channel's next training.
   * - Write of 1 to a sticky ``STATUS`` bit in the cycle of a new event
     - The bit stays set, at both levels.
   * - Two slots mapped to one lane
     - Both slots carry the same symbols.
