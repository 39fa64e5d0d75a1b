.. ----------------------------------------------------------------------------
.. specification.rst : function, clocking and floorplan of Hambo-FDE
.. ----------------------------------------------------------------------------

=============================
Hambo-FDE specification
=============================

1 Design
========

Hambo-FDE equalizes eight bonded single-carrier channels of an E-band
backhaul receiver. It is built in ASAP7 with a core clock of 1.0625 GHz. Each
channel is a hardened partition, ``fde_chan``, placed eight times
(``u_chan0`` to ``u_chan7``) in a row along the south edge of the top level,
``fde_top``. The top holds the shared training estimator, the coefficient
control, the common phase loop, the deskew buffers, the remapper, the ring
bridge, the clock and reset logic and all 16 SRAMs.

A channel captures its converter lane on both edges of the lane's forwarded
clock, transforms overlapped blocks of N samples, multiplies every bin by the
common-phase rotation and by its MMSE coefficient, transforms back, and
demaps every kept symbol into six 4-bit LLRs. The top aligns the eight LLR
streams and sends eight slots per cycle, in symbol order, to the LDPC decoder.
The ports, the ring protocol, the registers and the ordering rules are given
in the Hambo-FDE interface document.

The main sizes follow from the transform length N, which is a parameter of
the package ``fde_pkg`` (32 to 64, a power of two) and is 32 in this build.
The following table lists them, with the values at N = 64 beside.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 44

   * - Quantity
     - N = 32
     - N = 64
     - Rule
   * - Block length
     - 32
     - 64
     - N samples per transform
   * - Replayed samples per block (OVL)
     - 8
     - 16
     - N/4, retained from the previous block
   * - New samples per block (NEW)
     - 24
     - 48
     - 3N/4
   * - Coefficient delay (DLY)
     - 4
     - 8
     - N/8 samples, folded into every coefficient
   * - Unique-word symbols (UW_LEN)
     - 4
     - 8
     - N/8, at the start of every block but block 0
   * - Blocks per frame
     - 32
     - 16
     - 1024/N
   * - Symbols per frame
     - 768
     - 768
     - 1024/N x 3N/4
   * - Core cycles per block
     - 32
     - 64
     - N, one sample per cycle
   * - Core cycles per frame
     - 1,024
     - 1,024
     - 1024/N x N

The frame keeps 1,024 cycles at every N because the deskew aligns the
channels on their frame markers, and its range of 346 cycles (section 5.5.3)
must stay below half a frame. With 16 blocks at N = 32 the frame would last
512 cycles. A skew of 166 to 346 cycles would then also read as the opposite
skew of 512 cycles less that, which is within the range, so channels could be
aligned one frame apart, and a skew beyond the range would be aligned instead
of setting the overflow status.

A lane delivers 3 samples per 4 core cycles (796.875 MS/s on both edges of a
398.4375 MHz clock). Each block therefore streams one sample per cycle with
no idle cycle, for any N. The output carries exactly 6,000 filled LLR slots
per 1,000 cycles over any steady window of whole blocks, with the capture
FIFO and deskew occupancy equal at the start and end of the window.

1.1 Planned size
----------------

The statement of work plans about 28,000 instances for each partition and
17,000 for the top's own logic. N is set within its range to come nearest
that plan, which the trial synthesis gave as N = 32 (32,057 partition cells
against 37,087 at N = 64). The plan of each unit is corrected below to the
synthesized counts at N = 32, standard cells with scan-ready flops mapped,
before placement. The layout adds taps and row end cells, port buffers,
repeaters, the clock trees, tie cells, spare cells and hold buffers on top. Hold buffers
are the largest of these at the top, and more than half of them delay the
scan input of a flop, because a shift path from one flop to the next has
almost no delay of its own. The partition's units are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Unit
     - First plan
     - Synthesized
     - Cause of the difference
   * - Inverse transform
     - 7,000
     - 10,593
     - 18-bit words with saturation in every stage after the first halving,
       three-multiplier twiddles over three cycles, and an inverter behind
       every stored bit, since the only plain flop has an inverted output
   * - Forward transform
     - 8,000
     - 7,426
     - within the plan
   * - Equalizer
     - 6,000
     - 7,329
     - two pipelined complex products (derotation and coefficient), the
       training tap and the cosine and sine table
   * - Capture FIFO
     - 2,000
     - 2,813
     - 16 words of 42 bits in flops and a 16-to-1 read multiplexer, which
       the depth of section 4.3.3 fixes
   * - Soft demapper
     - 2,000
     - 2,831
     - noise scaling of six LLRs per symbol over four pipeline stages
   * - Pilot phase detector
     - 1,500
     - 1,530
     - within the plan
   * - Lane capture, framer, registers, ring node and clock logic
     - 1,500
     - 716
     - below the plan
   * - **fde_chan**
     - **28,000**
     - **33,238**
     - 19% above the plan

The top's own units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Unit
     - First plan
     - Synthesized
     - Cause of the difference
   * - Training estimator
     - 7,000
     - 8,177
     - the per-bin division over 17 pipeline stages
   * - Deskew writers and control
     - 4,000
     - 9,254
     - each writer's holding buffer of 8 words of 64 bits in flops (4,096
       flops over eight channels), which keeps the full 256 symbols of skew
       usable (section 5.5.2)
   * - Remapper
     - 2,000
     - 2,219
     - input and output registers of 201 bits each
   * - Common phase loop
     - 1,000
     - 1,566
     - sum and accumulator held as sum and carry words, and one broadcast
       register of 12 bits for each channel column
   * - Coefficient control
     - 1,000
     - 960
     - within the plan
   * - Ring bridge, ring node and top registers
     - 1,000
     - 2,016
     - two asynchronous FIFOs and the shadow registers with their commit
   * - Clock, reset and port logic
     - 1,000
     - 75
     - below the plan
   * - **fde_top**
     - **17,000**
     - **24,267**
     - 43% above the plan

The whole design holds 8 x 33,238 + 24,267 = 290,171 cells after synthesis,
against about 241,000 planned instances, with the 16 SRAMs apart. Section
7.3 gives the instances placed at the final stage.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed in the following table. Their names are used unchanged
in the constraints, the limits and every script.

.. list-table::
   :header-rows: 1
   :widths: 18 22 15 45

   * - Clock
     - Source port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``, west
     - 941.176 ps
     - datapath, ring chain, SRAMs
   * - ``rx_fclk_0`` .. ``rx_fclk_7``
     - ``rx_fclk_i``, south (``rx_fclk`` in the partition)
     - 2,509.804 ps
     - capture flops and FIFO write side of one lane, both edges
   * - ``ring_clk``
     - ``ring_clk``, west
     - 20 ns
     - ring side of the ring bridge
   * - ``scan_clk``
     - ``scan_clk``, north
     - 10 ns
     - every register, shift mode only

The forwarded clocks are frequency-locked to ``core_clk`` at 3/8 with an
unknown phase. They are treated as asynchronous to ``core_clk`` and to each
other. ``ring_clk`` is asynchronous to every other clock.

2.2 Modes
---------

There are two modes. In ``func`` the inputs ``test_mode`` and ``scan_en`` are
0. In ``shift`` both are 1, and a clock multiplexer at every clock root (the
``clock_mux`` wrapper, inside each level) selects ``scan_clk``. The core and
ring roots are multiplexed in the top, and each lane clock inside its
partition. Every clock gate is the ``clock_gate`` wrapper, whose test enable
is ``scan_en``.

ASAP7 has no 2:1 multiplexer, so ``clock_mux`` is an AO22 with the select
inverted for the functional clock, in LVT because it sits at every root.
``clock_gate`` holds the kit's latch-based ICG. The only asynchronous flops
of the design are in ``reset_sync``, two set/reset flops of which the first is
cleared and the second set by the reset, and in ``reset_stage``, the stage of
the core reset pipeline (section 5.9), which is one such flop set by the
reset. The core reset's ``reset_sync`` and the two of the ring bridge also
hold a second chain of two such flops for their clocked copy, a first stage
cleared by the reset and a second stage with both controls tied off.
``reset_copy_stage``, the stage of the LLR path's clocked pipeline (section
5.9), is one such flop with both controls tied off. None has a test-mode bypass, because the
design has no scan capture mode. ``sync_bits`` is a plain two-flop synchronizer without reset, and every
source that it samples is a register.

2.3 Reset structure
-------------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low top inputs.
A reset synchronizer (``reset_sync``) asserts at once and releases after two
edges of its own clock, so a domain whose clock starts late still sees its
reset. All other registers have synchronous resets, because no ASAP7 scan
flip-flop has an asynchronous one. A reset that falls at any phase of the
clock could reach some of these registers one edge before others. That is
harmless among registers that are all in the reset, but not where a bank's
outputs are used by logic outside it. Such banks therefore take a clocked
copy of the synchronizer (``sync_rst_n``), which asserts at the first edge
after the event and releases at the second edge after the release, as the
synchronizer does. These are every register of the ring domain, whose
synchronizers' asynchronous outputs reach only the core domain's own
synchronizers as a request or an acknowledge, and the remapper, whose
output registers drive the LLR pins (section 5.9). Every other core and
lane register keeps the asynchronous assertion, so that every level is held
from the first edge after power-up and a lane clock that starts late meets
its reset at its first edge. The gate of every bank that a reset clears is forced on while
that reset is asserted (section 2.6).

The other outputs of a bank in the core or a lane reset are used outside
it only as given in the following table. In each case the user is in reset,
or ignores the value, before a half-reset value can reach it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Bank
     - Used by
     - Why a half-reset value is not taken into use
   * - ring bridge core side: outbound write pointer, inbound read pointer,
       FIFO entries
     - ring side of the bridge, through two-stage synchronizers
     - the core request resets the ring side through its synchronizer's
       clocked copy no later than the ``ring_clk`` edge at which a pointer
       that jumped could first leave the two-stage synchronizer (section
       5.7)
   * - capture FIFO read side: retained pointer, run flag
     - lane write side, through two-stage synchronizers
     - the request register, loaded at the edge at which the read side
       enters reset, clears the lane synchronizer at once, and every write
       is gated by its asynchronous output (section 4.3.5)
   * - lane write side: write pointer, overflow toggle, storage entries
     - capture FIFO read side
     - the read side is in reset from the cycle of the request until the
       write side's release is seen, and an entry left half written is
       written again before it is read (section 4.3.5)
   * - coefficient and deskew SRAMs
     - the same level after the reset
     - a write made at the reset edge can leave one entry wrong. A core
       reset clears every channel's complete and ready flags, so the
       coefficients are read only after a full training has rewritten the
       half, and a deskew entry is read only after the writer has filled it
       again (sections 5.3 and 5.5)

The synchronized core reset reaches every partition's ``rst_n`` and the top's
own core logic through pipelines of equal depth (section 5.9), so that both
levels leave reset in the same cycle. Every stage of these pipelines is set
asynchronously by the raw ``core_rst_n``, like the synchronizer's second
stage. A reset therefore reaches every level at once, and only its release
is pipelined, by three stages after the two-stage synchronizer.

Inside the partition, the ring node and the channel registers are reset by
``rst_n`` only. Every datapath unit is reset by the pipeline reset, which is
asserted one cycle after ``rst_n`` is low or the capture FIFO holds its read
side in reset, and released one cycle after both have ended. The lane domain
is reset by its own synchronizer from a request of the core domain (section
4.3.5).

2.4 Reset of one domain alone
-----------------------------

A reset of one domain alone has the effect given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets every core-domain register at both levels. Each capture FIFO
       and both ring bridge FIFOs reset their other side too, in the fixed
       order of sections 4.3.5 and 5.7. Ring packets inside the chain are lost,
       because every node is reset. Ring bytes and lane samples offered
       during the reset are dropped. Every channel leaves the ready state.
   * - ``ring_rst_n``
     - Resets both sides of both ring bridge FIFOs and the byte framing at
       the ring pins, which starts again with the first byte offered after
       the release. The ring nodes keep their byte framing and every
       register keeps its value. Packets offered during the reset are
       dropped, and packets returning from the chain are dropped whole.
   * - Lane soft reset (``LANE_CTRL`` bit 0 of one channel)
     - Resets that lane's capture domain and the FIFO write side, then the
       read side, the framer, the pilot detector and the pipeline valids of
       that channel. The channel's ring node and registers keep running. The
       top drops the channel's ready state, partial training, pending swap
       and deskew state, and realigns the remaining channels.

2.5 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. A reset of
the ring domain takes effect at the second ``ring_clk`` edge after the
event, and a core or lane reset at the first edge, except at the LLR pins,
where a core reset takes effect one edge later (section 5.9).
What each port does in that time is given in the following table. The partition ports
are listed with the level at which they are seen. What a partition output
shows in any other cycle in which its valid is low is given in the Hambo-FDE
interface document, section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Reset
     - Behaviour
   * - ``rx_data_i``, ``rx_frame_i``
     - core reset or lane soft reset
     - captured, but every word is dropped until both FIFO sides are out of
       reset and the write side sees the read side's run flag (section
       4.3.5)
   * - ``llr_data``, ``llr_valid``, ``llr_block_start``
     - core reset
     - 0 from the second ``core_clk`` edge after the reset falls, or from
       the third where it falls within the clocked copy's setup time of the
       first. Until then every slot carries a whole word. From power-up
       with the reset low, 0 from the second edge
   * - ``llr_valid[s]``, ``llr_data`` slot s
     - lane soft reset of the lane mapped to slot s
     - valid 0 and data 0, from the cycle in which the channel leaves the
       ready state until it is ready and aligned again, also when its ready
       returns before the realignment (section 5.5.4)
   * - ``ring_in_data``, ``ring_in_valid``
     - ring reset
     - bytes dropped and not counted, and the framing starts with the first
       byte offered after the release
   * - ``ring_in_data``, ``ring_in_valid``
     - core reset
     - whole packets dropped, and the framing at the pins is kept
   * - ``ring_out_data``, ``ring_out_valid``
     - ring reset
     - 0
   * - ``ring_out_data``, ``ring_out_valid``
     - core reset
     - a packet that is being sent, or that starts at the first ``ring_clk``
       edge of the bridge's reset, is sent whole, and no further packet is
       sent
   * - ``scan_out``
     - any
     - 0 in RTL, chain output after stitching
   * - partition ``coef_ren``, ``coef_first``, ``train_valid``,
       ``train_first``, ``pilot_valid``, ``llr_valid``, ``llr_first``
     - ``rst_n`` or lane soft reset
     - 0 in every cycle in which ``coef_clear`` is high
   * - partition ``coef_clear``
     - ``rst_n`` or lane soft reset
     - the pipeline reset one cycle late: 1 from the second cycle of
       ``rst_n``, and two cycles after the capture FIFO's in-reset level, so
       it stays 1 until two cycles after the read side is released
   * - partition ``ring_out_data``, ``ring_out_valid``
     - ``rst_n``
     - 0, and incoming bytes are dropped
   * - partition ``ring_commit``
     - ``rst_n``
     - ignored. A pending commit survives a lane soft reset
   * - top ``coef_rdata``, ``coef_rvalid``, ``coef_ready``
     - core reset
     - 0
   * - top ``phase``
     - core reset
     - 0

2.6 Clock gating
----------------

Every register bank that holds its value in at least a quarter of the
workload's cycles and is at least 4 bits wide is clocked through the
``clock_gate`` wrapper. ASAP7 has no flip-flop with an enable, so an enabled
bit without a gate costs an AO22 multiplexer. In the kit's LEF the AO22x1 is
0.486 um by 0.270 um (0.131 um2) and the ICGx1 is 0.972 um by 0.270 um
(0.262 um2), the area of two multiplexer bits. A gate over the bank width of
4 bits therefore saves at least its own area, which leaves room for its
enable logic and its share of the clock tree.

A gate's enable is the OR of every condition under which any bit of its bank
may change: the functional load, each synchronous reset or clear (the
deskew flush, the pipeline reset that a lane soft reset asserts) and the
reset of the domain. The reset and clear terms are the same signals that the
registers' synchronous resets use, never registered copies, so a reset of a
single cycle reaches the bank. A bank without a reset (FIFO entries, the
deskew writer's first symbol, the estimator's held noise factor) has no reset
term, because it does not change in reset. The older gates over the deskew
writers' holding buffers and the estimator's datapath also open in reset, so
those registers load values in reset, which no valid or write enable passes
on. The test enable is ``scan_en``.
Under the gated clock each register is written without an enable of its
own, so synthesis leaves no multiplexer, and the reset keeps its priority in
the register's process. Where several conditions load one bank, they keep
the priority that they had without the gate.

Each enable is an OR of signals that the unit computes without the gate
(valids, state decodes, register address compares, and conditions such as
the deskew writer's ``pop`` or the deskew control's ``filled``), because
every enable path must meet setup at SS in both modes against the gate's
early clock without a timing exception. The layout checks these paths. The
deepest terms are ``filled`` and ``all_started`` of the deskew control,
which compare the eight writers' pointers and start flags.

A bank's load share is the number of cycles of its clock in which the
gate's enable is high, over all cycles of that clock. A probe bound to every
``clock_gate`` instance counts both (``make gating-shares``) in the sign-off
power runs: the partition testbench's ``+test=stream`` run (5,577 core
cycles) and the top testbench's ``+test=workload`` run (14,641 core cycles,
689 ring cycles). Both counts include the reset, in which every reset bank's
gate is open. Every candidate bank was gated and measured first, and a bank
that loads in more than 75% of the cycles stays ungated.

The gated banks of the partition are given in the following table, with
their shares from the stream run. Every enable also holds the reset of the
bank (the pipeline reset, or ``rst_n`` for the ring node and the channel
registers).

.. list-table::
   :header-rows: 1
   :widths: 34 30 7 17 12

   * - Gate
     - Bank
     - Bits
     - Enable
     - Share
   * - ``u_pilot_phase.u_symbol_gate``
     - ``symbol_re``, ``symbol_im``, ``symbol_index``, ``symbol_ready``
     - 35
     - ``uw_valid``
     - 12.1%
   * - ``u_pilot_phase.u_term_gate``
     - ``term_re_q``, ``term_im_q``, ``term_index``, ``term_ready``
     - 39
     - ``symbol_valid``
     - 12.0%
   * - ``u_pilot_phase.u_vector_gate``
     - ``x``, ``y``
     - 48
     - ``term_valid``, ``ROTATE`` with x below 0, ``STEP``
     - 48.4%
   * - ``u_pilot_phase.u_angle_gate``
     - ``z``, ``iteration``
     - 20
     - ``ROTATE``, ``STEP``
     - 38.1%
   * - ``u_pilot_phase.u_shift_gate``
     - ``x_shifted``, ``y_shifted``, ``arctangent``
     - 64
     - ``SHIFT``
     - 35.2%
   * - ``u_pilot_phase.u_error_gate``
     - ``pilot_err``
     - 12
     - ``DONE``
     - 3.3%
   * - ``u_equalizer.u_block_gate``
     - ``cosine_q``, ``sine_q``, ``block_1``
     - 33
     - first bin of a block
     - 3.4%
   * - ``u_equalizer.u_block_3_gate``
     - ``block_3``
     - 5
     - ``first_pipe[2]``
     - 3.4%
   * - ``u_equalizer.u_block_7_gate``
     - ``block_7``, ``ready_7``
     - 6
     - ``first_pipe[6]``
     - 3.4%
   * - ``u_equalizer.u_train_gate``
     - ``train_data``
     - 32
     - bins of block 0
     - 3.8%
   * - ``u_framer.u_block_gate``
     - ``last_block``
     - 5
     - ``decide``
     - 3.5%
   * - ``u_framer.gen_forward[0..3].u_entry_gate``
     - one forward tag entry each
     - 4 x 5
     - ``decide`` at that entry
     - 1.1% each
   * - ``u_framer.gen_inverse[0..3].u_entry_gate``
     - one inverse tag entry each
     - 4 x 6
     - ``inverse_push`` at that entry
     - 1.1% each
   * - ``u_chan_regs.u_noise_gate``
     - ``noise_shadow``
     - 8
     - write of ``NOISE``
     - 0.3%
   * - ``u_ring_node.u_address_gate``
     - ``reg_addr``
     - 8
     - address byte
     - 0.8%

The gated banks of the top are given in the following table, with their
shares from the workload run. Every enable holds the top's core reset, or
the ring pin reset for the two banks on ``ring_clk``, apart from the banks
without a reset named above. The deskew writers' and the FIFO entries'
shares are the range over their instances.

.. list-table::
   :header-rows: 1
   :widths: 34 30 7 17 12

   * - Gate
     - Bank
     - Bits
     - Enable
     - Share
   * - ``gen_writer[*].u_deskew_writer.gen_hold[*].u_entry_gate``
     - one holding buffer word each
     - 64 x 50
     - ``keep`` at that entry
     - 2.6% to 2.8%
   * - ``gen_writer[*].u_deskew_writer.u_first_gate``
     - ``symbol_a``
     - 8 x 25
     - first symbol of a pair (no reset)
     - 16.0% to 18.1%
   * - ``gen_writer[*].u_deskew_writer.u_pointer_gate``
     - ``write_pointer``
     - 8 x 8
     - ``pop``, ``flush``
     - 16.6% to 18.6%
   * - ``u_deskew_control.u_members_gate``
     - ``members``
     - 8
     - ``flush``
     - 0.6%
   * - ``u_deskew_control.u_window_gate``
     - ``window_count``
     - 9
     - counting in ``ALIGN``, ``flush``
     - 12.4%
   * - ``u_deskew_control.u_position_gate``
     - ``position``
     - 10
     - ``FILL`` done, advance in ``RUN``, ``flush``
     - 31.6%
   * - ``u_deskew_control.u_pointer_gate``
     - ``read_pointer``
     - 8
     - odd position in ``RUN``, ``flush``
     - 16.1%
   * - ``u_remapper.u_map_gate``
     - ``map_active``
     - 24
     - tagged or immediate map load
     - 0.6%
   * - ``u_ring_bridge.u_pin_packet_gate``
     - ``pin_packet`` (``ring_clk``)
     - 24
     - ``pin_valid``
     - 31.2%
   * - ``u_ring_bridge.u_ring_shift_gate``
     - ``ring_shift`` (``ring_clk``)
     - 24
     - returned packet or shifting
     - 31.2%
   * - ``u_ring_bridge.u_chain_packet_gate``
     - ``chain_packet``
     - 24
     - ``chain_valid``
     - 2.0%
   * - ``u_ring_bridge.u_core_shift_gate``
     - ``core_shift``
     - 24
     - inbound packet or shifting
     - 2.0%
   * - ``u_ring_bridge.u_inbound.gen_entry[*].u_entry_gate``
     - one FIFO entry each (``ring_clk``)
     - 4 x 24
     - write at that entry (no reset)
     - 2.5% to 2.6%
   * - ``u_ring_bridge.u_outbound.gen_entry[*].u_entry_gate``
     - one FIFO entry each
     - 4 x 24
     - write at that entry (no reset)
     - 0.1%
   * - ``u_ring_node.u_address_gate``
     - ``reg_addr``
     - 8
     - address byte
     - 1.0%
   * - ``u_top_regs.gen_map[*].u_map_gate``
     - one byte of ``map_shadow`` each
     - 3 x 8
     - write of ``CHMAP0`` to ``CHMAP2``
     - 0.6%
   * - ``u_top_regs.gen_noise[*].u_noise_gate``
     - one ``est_noise`` byte each
     - 8 x 8
     - write of its ``EST_NOISE`` address
     - 0.6%
   * - ``u_top_regs.u_loop_gate``
     - ``loop_shadow``
     - 8
     - write of ``LOOP``
     - 0.6%
   * - ``u_top_regs.u_gain_gate``
     - ``loop_gain``, ``loop_on``
     - 9
     - ``load_top``
     - 0.6%
   * - ``u_training_estimator.u_clock_gate``
     - datapath and pipeline tags
     - 1,409
     - ``accept``, bins in the pipeline
     - 7.8%
   * - ``u_training_estimator.u_count_gate``
     - ``count``
     - 5
     - ``accept``
     - 5.4%
   * - ``u_training_estimator.u_noise_gate``
     - ``noise_hold``
     - 8
     - ``start`` (no reset)
     - 0.2%

The flops that stay ungated fall into the kinds of the following table.
The layout's own lists name every one of them by pattern and kind, one list
a level in its flow folder (``ungated.list``), and its gating check fails on
an ungated flop that no pattern holds and on a pattern that matches nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Kind
     - Registers
     - Reason
   * - ``reset``
     - reset synchronizers, the core reset pipeline, the partition's
       pipeline reset and ``coef_clear``, the capture FIFO's and ring
       bridge's reset requests and release levels
     - they make the resets that open every gate
   * - ``lane``
     - lane capture flops, the capture FIFO write side with its 672 storage
       bits, the lane heartbeat
     - the lane domain has no gate, to hold its insertion delay
       (section 4.2)
   * - ``synchronizer``
     - every ``sync_bits`` stage
     - a gate would delay the sampled level
   * - ``spare``
     - spare-cell flops (``spare_*``)
     - they are added by the layout and are not used
   * - ``every_cycle``
     - the transforms, equalizer datapath, demapper, phase loop, deskew read
       and remapper registers, port registers and valids, which have no
       enable and whose outputs with the valid low are specified in the
       Hambo-FDE interface document, section 2.2
     - they load in every cycle
   * - ``every_cycle``
     - ``u_capture_fifo.u_read.grid`` (5 bits) and ``read_pointer`` (6)
     - measured at 98.8% of the stream run's cycles (78.4% in the top's
       workload)
   * - ``every_cycle``
     - ``u_capture_fifo.u_monitor.idle_cycles`` (5 bits)
     - measured at 99.8% (99.9% in the top's workload)
   * - ``every_cycle``
     - ``u_equalizer.position_5`` (5 bits)
     - measured at 97.9% (78.1% in the top's workload)
   * - ``narrow``
     - enabled registers under 4 bits, such as state registers, FIFO
       pointers of the ring bridge, the deskew writer's ``hold_head`` and
       ``hold_tail`` and one-bit flags
     - a gate costs more than their multiplexers

The sizes of section 1.1 and the floorplan of section 7 rest on release
1.1's synthesis. With the gates of this section, synthesis gives 33,136
partition cells (4,714.3 um2) and 23,580 top cells (8,022.7 um2), fewer at
both levels, so the floorplan keeps its margins.

3 Signal formats and frame structure
====================================

3.1 Samples and constellations
------------------------------

A lane sample is 10-bit I (``rx_data[9:0]``) and 10-bit Q (``rx_data[19:10]``)
in two's complement, one sample on each edge of ``rx_fclk``, with
``rx_frame`` high on the first sample of a frame. The transmitted levels per
component are listed in the following table. Each component carries one,
two or three Gray-mapped bits (b0 b1 b2), and b0 is the sign bit.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Modulation
     - MOD code
     - Levels
     - Bits b0 b1 b2, in the order of the levels
   * - QPSK
     - 0
     - +256, -256
     - 0, 1
   * - 16-QAM
     - 1
     - +384, +128, -128, -384
     - 01, 00, 10, 11
   * - 64-QAM
     - 2 or 3
     - +448, +320, +192, +64, -64, -192, -320, -448
     - 011, 010, 000, 001, 101, 100, 110, 111

3.2 Frame
---------

A frame is 32 blocks of 24 symbols (768 symbols), and block b carries the new
symbols of frame positions 24b to 24b + 23. Block 0 and the second half of
block 31 of the previous frame carry the training sequence. Blocks 1 to 31
start with a 4-symbol unique word. The remaining symbols carry data in the
current modulation. The positions are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Block
     - Positions in the block
     - Content
   * - 0
     - 0 to 23
     - training ``t[8]`` to ``t[31]``
   * - 1 to 30
     - 0 to 3
     - unique word ``u[0]`` to ``u[3]``
   * - 1 to 30
     - 4 to 23
     - data
   * - 31
     - 0 to 3
     - unique word ``u[0]`` to ``u[3]``
   * - 31
     - 4 to 11
     - data
   * - 31
     - 12 to 23
     - training ``t[28]`` to ``t[31]`` (cyclic prefix), then ``t[0]`` to
       ``t[7]``

The training sequence is the 32-periodic Chu sequence
``t[n] = round(256 exp(j pi n^2 / 32))``, with I and Q rounded half up to
integers. Frame position p from -8 to 23 holds ``t[p + 8]``, so the training
window of block 0 (frame positions -8 to 23) holds ``t[0]`` to ``t[31]``
behind the 4-symbol cyclic prefix ``t[28]`` to ``t[31]`` at positions -12 to
-9. The training takes 36 of the frame's 768 symbols. Its spectrum T(k) is
the exact DFT of t[n] divided by 8 (the forward transform's output scale),
not the transform's rounded output. Its modulus lies between 180.86 and
181.35 in every bin, against 256 sqrt(32)/8 = 181.02 for the unrounded
sequence.

The unique word is the QPSK sequence in the following table, sent as
256 (uI + j uQ). Its largest aperiodic autocorrelation side lobe is 2 against
a peak of 8, which is the least possible for four QPSK symbols, because the
side lobe at lag 3 is a single product of magnitude 2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - k
     - uI
     - uQ
   * - 0
     - +1
     - +1
   * - 1
     - +1
     - +1
   * - 2
     - +1
     - -1
   * - 3
     - -1
     - +1

Every symbol, training and unique word included, leaves the partition as one
LLR symbol in the active modulation.

3.3 Kept positions and the coefficient delay
--------------------------------------------

The window of block b holds frame positions 24b - 8 to 24b + 23, so window
position w carries frame position 24b - 8 + w, and the frame bit lies at
window position OVL (8) of block 0. Every coefficient carries a delay of N/8
samples, so inverse-transform output n (8 to 31) of block b is the symbol
of frame position 24b + n - 12, and kept index k = n - 8 (0 to 23) gives
frame position 24b + k - 4. Every frame position leaves exactly once. The
LLR symbol of frame position 0 (output 12 of block 0) is marked by
``llr_first``, and the first 4 LLR symbols of block 0 belong to the end of the
previous frame.

The delay of N/8 leaves the equalizer's response 4 symbols on each side of
its main tap before it wraps into the kept outputs, half of the span at
N = 64. The model case with a leading weaker path (h proportional to
[0.5, 1] at 30 dB) therefore ends with a larger error at the last kept index
(23) than elsewhere, 3.3 dB above the mean of -22.2 dB against a limit of
3 dB. Its 8 frames give no wrong 16-QAM decision, and 1,000 frames give 2
wrong symbols in 30,000 at that index and none elsewhere. A delay of 5 or 6
would even out that case but gives wrong 64-QAM decisions in the static
model case, whose taps reach up to 3 symbols after the main one. At 30 dB,
64-QAM gives wrong decisions at every kept position whatever the delay,
because the coefficients come from one noisy training block.

4 Channel partition
===================

4.1 Data flow
-------------

Data enters at the south edge and leaves at the north edge, through the
units listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Lane capture
     - 21 bits captured on both edges of ``rx_fclk`` next to the pins, two
       samples per FIFO write
   * - Capture FIFO
     - asynchronous, Gray pointers, overlap replay, block grid
   * - Forward transform
     - N-point radix-2^2 single-path delay feedback, natural order in,
       bit-reversed order out
   * - Equalizer
     - common-phase derotation, training tap, product with the MMSE
       coefficient
   * - Inverse transform
     - bit-reversed order in, natural order out, first N/4 outputs discarded
   * - Soft demapper
     - max-log LLRs for QPSK, 16-QAM and 64-QAM scaled by the noise factor
   * - Pilot phase detector
     - unique-word correlation and one phase error per block, beside the
       demapper
   * - Framer, ring node and registers
     - block numbers, frame marker, channel registers

The capture FIFO's read side starts a block every N core cycles, and every
later unit works on that grid with a fixed latency and a block-valid flag,
so no unit ever stalls. The derotator stands before the coefficient
multiplier and the training spectrum is taken between the two, so the
estimator sees the channel alone and every coefficient refers to the
derotated frame.

4.2 Lane capture
----------------

Each lane is captured next to its pins by 21 flops on the falling edge and
21 on the rising edge of ``rx_fclk``. A third rank of 21 flops moves the
falling-edge sample to the rising edge, so that every rising edge presents
one 42-bit word, which is written into the FIFO at the following rising
edge. The older sample (falling edge) is in bits 20:0 and the newer (rising
edge) in bits 41:21, and each sample is ``{frame, Q[9:0], I[9:0]}``. The lane
domain holds only these flops and the FIFO write side, and has no clock gate.

4.3 Capture FIFO
----------------

4.3.1 Storage and pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO stores 16 words of two samples (32 samples) in flops of the lane
domain. The write pointer counts words and crosses to the core domain in Gray
code through a two-stage synchronizer. The read side keeps two pointers in
samples, the read pointer P and the retained pointer R, which marks the start
of the current window. R crosses to the lane domain as the Gray code of its
word address (R/2, rounded down). The write side declares the FIFO full when
its pointer is 16 words ahead of the synchronized R, and then drops the word.
P is never used for fullness.

4.3.2 Status
~~~~~~~~~~~~

The FIFO's status outputs are listed in the following table. The sticky bits
are cleared through the channel's ``STATUS`` register (Hambo-FDE interface,
section 5) and by any reset of the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Meaning
   * - lane running
     - a toggle of the lane domain was seen changing within the last 16 core
       cycles. The toggle changes only while the write side is out of reset
   * - overflow
     - sticky, a word was dropped because the FIFO was full
   * - re-acquire
     - sticky, a slot found too few samples, or followed a missing sample
       or an overflow
   * - in reset
     - level, either side is held in reset (behind ``coef_clear``)

4.3.3 Depth and margins
~~~~~~~~~~~~~~~~~~~~~~~

The margins follow from the rates (0.75 sample in per core cycle, one read
per cycle) and from the crossing delays. The core sees the write pointer
between one and two core cycles after the lane edge (0.94 ns to 1.88 ns, less
than one lane period of 2.51 ns), so at most one word is in flight. The write
side sees R as it was two lane edges earlier (5.0 ns, about 5.3 core cycles).

Underrun sets the slot requirement. A block needs sample R + k at cycle k,
while the synchronized write pointer grows by 0.75k samples less two samples
of word granularity and two of synchronizer jitter. This needs
0.25(N - 1) + 4 = 11.75 samples beyond R at the slot, so a later slot
requires 12 (OVL + ``SLOT_NEW``, ``SLOT_NEW`` = 4). Acquisition starts with
16 or 17 (``START_NEW`` = 8), which leaves four samples of margin against
jitter between slots.

Overflow sets the depth. The fill is largest at a block start, at most 17
samples seen plus one word in flight, 19 samples. During the first two lane
edges of the block the write side still sees the old R and adds two words. A
bound that takes the worst case of each term reaches 23 samples, 12 words.
The depth in words is a power of two, because the pointers wrap in Gray
code, and 8 words are below the bound, so the FIFO keeps 16 words. Over 1,000
combinations of lane phase (13 ps steps across the 314 ps of distinct phases)
and frame position, with up to 150 ps of random edge jitter, the write side
saw at most 11 of its 16 words in use (22 samples) and never dropped a word.
The margin is therefore 5 words over the simulated maximum and 4 words over
the bound.

4.3.4 FIFO latency
~~~~~~~~~~~~~~~~~~

A new sample (window position OVL or later) leaves the FIFO between
14.43 ns and 23.85 ns after the lane edge that captured it (15.33 to 25.34
core cycles). Its residency depends on its position in the block and on the
place of the block's capture edges against the core clock. The NEW new
samples of a block arrive over N cycles and are read on NEW consecutive
cycles, so the first new sample stays longest and the last shortest, 23/3 =
7.67 cycles apart. The frame sample is the first new sample of block 0 and
leaves between 21.64 ns and 23.85 ns (22.99 to 25.34 cycles). The replayed
copy of a sample leaves N - NEW (8) cycles after its first read.

The range was measured without jitter in run ``s11_residency_phases``
(``make bench-chan-residency``). It runs the partition testbench's stream at
every integer lane phase from 0 to 940 ps, one core period, once with the
frame sample on rising edges of ``rx_fclk`` and once on falling edges, 1,882
runs in all. The residency falls by 1 ps for every picosecond of phase and
rises by one core period where the read moves to the next cycle, at 470.5 ps
with the frame sample on falling edges and at 784.4 ps on rising edges. The
extremes therefore lie next to these steps, and the stated range rounds them
outward to 10 ps. They are given in the following table, with the place of
the frame sample's capture edge after a rising edge of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 14 22

   * - Figure
     - Residency
     - Edge
     - Lane phase
     - Place after core_clk
   * - last new sample, shortest
     - 14.432 ns
     - falling
     - 470 ps
     - 940.6 ps
   * - frame sample, shortest
     - 21.648 ns
     - falling
     - 470 ps
     - 940.6 ps
   * - frame sample and every new sample, longest
     - 23.842 ns
     - rising
     - 785 ps
     - 628.1 ps

Two users depend on the range. The deskew window rests on the spread of the
frame sample's residency (section 5.5.5). The top testbench's short stop of
a lane clock takes the low end as the shortest residency when it checks that
the restarted lane is seen before the block's last read, so the low end must
not lie above any measured residency. With the stop of 19 samples the
restart is seen 6.90 ns (7.33 cycles) after the nominal capture edge of the
block's last new sample, four sample periods and two core cycles, so the
check holds while the shortest residency exceeds that.

4.3.5 Reset order
~~~~~~~~~~~~~~~~~

A core reset (``rst_n`` low) or a lane soft reset raises a reset request in
the core domain. In the same cycle the read side enters reset, its in-reset
level is asserted and its output valid falls. A core reset that falls close
to an edge can reach the read side's registers one edge apart, so its
output valid can then stay high for one more cycle, while the partition's
datapath is in the same reset. The request is a register, and
it clears the lane domain's reset synchronizer asynchronously, so the write
side is reset even when its clock is stopped. The acknowledge to the core
domain is the output of that synchronizer itself, seen through a two-stage
synchronizer. A registered copy in the lane domain is not used, because it
would stay high while the lane clock is stopped. The lane registers keep the
synchronizer's asynchronous assertion, so that a lane clock that starts late
meets its reset at the first edge. A request that falls close to a lane
edge can therefore reach some lane registers one edge before others. No
register outside the lane reset takes a half-reset value into use: the core
side is in reset from the cycle of the request, and a storage entry that
the write can leave half written is written again before the read side
reaches it.

The request is held until the synchronized acknowledge is seen low, which
also completes a one-cycle request. The read side then waits for the
acknowledge to be high again. A read side that waited for the high level
alone would be released by the old level when the lane clock has no edge for
a few core cycles. The write side leaves reset two rising edges of
``rx_fclk`` after the request ends, and the read side leaves reset when that
release is seen in the core domain. The write side accepts words only while
it sees the read side's run flag high through its own two-stage
synchronizer, and drops every other word without counting it as an
overflow. While either side is in reset the read side starts no block and
the sticky bits read 0.

A lane clock that starts after the core reset is released is covered by the
same order. The write side stays in reset until two edges of its own clock,
and the read side waits for it.

4.4 Block grid
--------------

4.4.1 Grid
~~~~~~~~~~

A block reads N samples on N consecutive cycles, OVL replayed and then NEW
new, with P advancing by one per read. The first NEW reads also advance R by
one, and at the last read P is set to R, so that the next block starts with
the OVL samples that it shares with the one before. The grid starts at
acquisition and then runs freely, with every block exactly N cycles after the
previous one. Because the lane clock is locked at 3/8, a grid slot always
finds enough samples and the output is valid on every cycle once block 0 has
started. The read side's outputs (valid, first and a 21-bit sample that is 0
when not valid) are registered and follow the read by one cycle.

4.4.2 Acquisition and re-acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a reset, a lane reset or a re-acquisition the read side examines the
sample at R + OVL on every cycle. If that sample has been written and its
frame bit is clear, R advances by one sample and the sample at R is dropped.
If its frame bit is set, the read side waits until the synchronized write
pointer is at least OVL + ``START_NEW`` (16) samples beyond R, and then
starts block 0 on the next cycle with P = R. The frame sample therefore sits
at window position OVL of block 0. Acquisition drops one sample per cycle,
faster than the lane delivers, so it always catches up.

At every later slot (the first cycle of a block) the read side requires at
least OVL + ``SLOT_NEW`` (12) samples beyond R. With fewer, or after an
overflow reported by the write side, it starts no block, sets the sticky
re-acquire status and returns to acquisition.

The empty test against the synchronized write pointer is made at every read
of a block, not only at the block start. A read that finds its sample
missing (a lane clock that stopped inside the block) gives a zero sample,
stops both pointers for the rest of the block and forces re-acquisition at
the next slot. Every block that has started therefore keeps its N cycles, R
never passes the write pointer and no entry that was not written since the
stop is read. The test does not see every stop, because the samples already
in the FIFO can cover a short one, and a re-acquisition after a stop does not
always bring the lane back onto its frames. A stop can therefore leave the
lane's blocks shifted against its frames until a lane soft reset (Hambo-FDE
integration guide, section 2.3).

4.5 Transforms
--------------

4.5.1 Block timing
~~~~~~~~~~~~~~~~~~

The forward transform (``fft_fwd``) turns each block of N time samples into N
bins, and the inverse transform (``fft_inv``) turns N equalized bins back into
N time samples. Both are streaming radix-2^2 single-path delay feedback
pipelines that take and give one sample per cycle, never stall and have a
fixed latency. The bit-exact reference is ``model/transform.py`` (functions
``fft_forward`` and ``fft_inverse``, on lists in natural index order).

Both transforms have the same ports, listed in the following table. The
input word is IN_W bits per part, 10 for the forward transform and 16 for the
inverse.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - a sample of a block on ``in_data``
   * - ``in_first``
     - in
     - 1
     - with the first sample of a block (position 0)
   * - ``in_data``
     - in
     - 2 x IN_W
     - I in the low half, Q in the high half, two's complement
   * - ``out_valid``
     - out
     - 1
     - a result on ``out_data``
   * - ``out_first``
     - out
     - 1
     - with the first result of a block (position 0)
   * - ``out_index``
     - out
     - log2 N
     - bin number (forward) or time index (inverse) of ``out_data``
   * - ``out_data``
     - out
     - 32
     - I in bits 15:0, Q in bits 31:16, two's complement

A block is N consecutive cycles with ``in_valid`` high, the first with
``in_first``. The next block starts exactly N cycles after the previous one,
or a whole number of N-cycle slots later. Samples are forced to zero while
``in_valid`` is low, so the last block before a gap is flushed out by zeros
and leaves complete and correct. The results of a block leave on N
consecutive cycles with ``out_valid`` high, the first with ``out_first``. The
latency from ``in_first`` to ``out_first`` and the order are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Transform
     - N = 32
     - N = 64
     - Order
   * - Forward
     - 44
     - 77
     - natural in, bit-reversed out (position m carries bin bitrev(m))
   * - Inverse
     - 44
     - 77
     - bit-reversed in, natural out (position m carries sample m)

The position counter restarts at every ``in_first`` and otherwise runs freely
modulo N. An ``in_first`` off the grid of the previous block (at acquisition)
discards every block still in the pipeline, so ``out_valid`` falls in the next
cycle and stays low until the new block leaves. A block whose results have
started to leave is cut short, and its first results are already out.

A block whose ``in_valid`` falls before its Nth sample is dropped whole and
never leaves. In the partition this happens only at the inverse transform,
to a block that the forward transform cut short, because the capture FIFO
keeps every block that it starts for N cycles (section 4.4.2). The inverse
transform sees the new block's ``in_first`` one transform latency and the
equalizer's 7 cycles after the forward transform (51 cycles at N = 32).
Both transforms have the same latency, so by then every block that left the
forward transform complete has left the inverse transform, and its own
discard never cuts a complete block.

4.5.2 Structure
~~~~~~~~~~~~~~~

Stage s (s = 1 to log2 N) of the forward transform is a butterfly with a delay
line of N/2^s words. Even stages multiply the second input of the last quarter
of each group of 4N/2^s positions by -j before the butterfly. A twiddle
multiplier follows every even stage except the last. For N = 32 the last stage
is a single radix-2 butterfly.

The inverse transform is the forward flow graph transposed, with conjugate
twiddles. Its stages run in the reverse order, with delays 1, 2, 4 to N/2.
Each twiddle multiplier comes before the stage that it followed in the
forward transform, and the trivial factor becomes +j on the difference of the
last quarter. The stages of both transforms for N = 32 are listed in the
following table, with the word length of each stage's output (I and Q each).

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 36 16

   * - Step
     - Forward
     - Bits
     - Inverse
     - Bits
   * - 1
     - butterfly, delay 16
     - 11
     - butterfly, delay 1
     - 17
   * - 2
     - butterfly, delay 8, -j
     - 12
     - twiddle, group 8
     - 18
   * - 3
     - twiddle, group 32
     - 13
     - butterfly, delay 2, +j
     - 18 sat
   * - 4
     - butterfly, delay 4
     - 14
     - butterfly, delay 4
     - 18 sat
   * - 5
     - butterfly, delay 2, -j
     - 15
     - twiddle, group 32
     - 18 sat
   * - 6
     - twiddle, group 8
     - 15
     - butterfly, delay 8, +j, halved
     - 18 sat
   * - 7
     - butterfly, delay 1
     - 16
     - butterfly, delay 16, halved
     - 18 sat
   * - 8
     - round by 1/8
     - 16
     - saturate
     - 16

The forward word lengths hold every input without overflow. After s
butterflies the magnitude is at most 2^s times the largest input magnitude,
and a twiddle multiplier does not raise it, so the forward transform needs
10 + s bits up to its first twiddle and 11 + s bits after it.

The inverse transform limits its words to 18 bits. It follows the same rule
from 16 bits, less one bit per halved stage, until a result could pass 18
bits. That step and every later one (marked sat) saturate each part to
-131072 to 131071, because a saturated pair no longer obeys the magnitude
bound and a halved sum can round up to 131072. A full-width inverse would
need 20 bits. The limit changes no result while every input part lies within
-11585 to 11585, since the largest part before the first halved stage is
8 sqrt(2) times the largest input part, three butterflies coming before the
first halved stage at any N. The forward output (at most 2896 in magnitude at
N = 32) can therefore take a coefficient gain of 4 before the limit acts, and
an output beyond that range is far outside the demapper's constellations.

Every twiddle multiplier forms the complex product with three real
multipliers, as k1 = wr (ar + ai), k2 = ai (wr + wi) and k3 = ar (wi - wr),
with re = k1 - k2 and im = k1 + k3. The exact integer result equals the
four-product form, so the rounding of section 4.5.4 is unchanged. The
butterfly in front of the multiplier registers ar + ai next to its outputs,
and the table registers wr, wr + wi and wi - wr, which stay within 16 bits
because abs(cos) + abs(sin) is at most 23170. The multiplier takes three
cycles. The first registers each product as two partial products over the
upper (signed) and lower (unsigned) byte of its table word, the second
registers both sums with the rounding constant, and the third rounds,
saturates where the step's word length requires it, and registers the result.
Each multiplier therefore adds three cycles to its transform's latency.

4.5.3 Twiddles
~~~~~~~~~~~~~~

A twiddle is 16 bits each for I and Q with 14 fraction bits (1.0 = 16384). The
twiddle multiplier after forward stage s, with group length L = 4N/2^s,
multiplies the word at stream position m by W(e) = exp(-j 2 pi e / L), where
e = (m mod L/4) x f and f is 0, 2, 1 or 3 for the quarter
(m mod L) div (L/4) = 0, 1, 2 or 3. The inverse transform uses the conjugate
of the same twiddle at the same position. Both tables are read from one
quarter-wave table of 17 cosines, c(r) = floor(16384 cos(2 pi r / 64) + 1/2)
for r = 0 to 16, with the angle 2 pi e / L expressed in units of 2 pi / 64.
The table serves N up to 64.

4.5.4 Arithmetic
~~~~~~~~~~~~~~~~

The rounding and scaling are exact as follows, where ">>" is an arithmetic
shift right:

* Butterflies add and subtract exactly. The factors -j and +j only exchange I
  and Q and negate one of them.
* The twiddle product of a and W is re = (ar wr - ai wi + 2^13) >> 14 and
  im = (ar wi + ai wr + 2^13) >> 14 (round half up).
* A halved inverse stage rounds each result v of its butterfly, after the +j,
  to (v + v[1]) >> 1, so that a half goes to the even neighbour. Round half
  up would add a bias of a quarter LSB in each of the log2(N/8) halved
  stages (two at N = 32).
* The forward output is (v + 4) >> 3. It always fits 13 bits for N = 32
  (14 bits for N = 64), so it is never saturated and is sign-extended to 16
  bits.
* A saturating inverse step limits each part of its result, after rounding
  and after the +j, to -131072 to 131071.
* The inverse output saturates each part of the 18-bit result to
  -32768 to 32767. The forward transform never saturates.

The forward transform gives round(DFT(x)/8) to within about one LSB. The
inverse divides the IDFT sum by N/8 (8 for N = 64, 4 for N = 32), so that the
inverse of the forward transform returns the input samples to within 2 LSB
per part, with no mean error, over the model's random cases.

``rst_n`` clears the position counter, the block history and ``out_valid``.
The data registers and delay lines have no reset. Their contents before the
first block never reach a valid output, because a butterfly never mixes two
blocks.

4.6 Equalizer
-------------

4.6.1 Order and arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each forward-transform bin X(k) is first derotated by the block's common
phase, then sent on the training port if the block is block 0, and then
multiplied by the bin's coefficient W(k). The training spectrum therefore
never contains a coefficient. The internal formats are given in the
following table. The formats of W(k) and ``phase`` are those of their ports.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Quantity
     - Format
     - Note
   * - bin X(k), derotated bin X'(k), product Y(k)
     - 2 x s16
     - I in bits 15:0, Q in bits 31:16
   * - cosine, sine
     - s14
     - 12 fraction bits, range -4096 to 4096

Both products round half up and saturate to 16 bits, with sat() clamping to
-32768 to 32767 and >> an arithmetic shift:

* Derotation by phi = 2 pi phase/4096, X' = X exp(-j phi), is
  X'I = sat((XI cos + XQ sin + 2048) >> 12) and
  X'Q = sat((XQ cos - XI sin + 2048) >> 12).
* The coefficient product Y = X' W is
  YI = sat((X'I WI - X'Q WQ + 2048) >> 12) and
  YQ = sat((X'I WQ + X'Q WI + 2048) >> 12).

The partition keeps its own three-stage record of issued reads, shifted from
``coef_ren`` and cleared by the pipeline reset. A coefficient is taken at the
operand register only when that record shows a read issued three cycles
before and ``coef_rvalid`` is high at the input register. Every other
coefficient is used as 0, so Y(k) is 0 for that bin. A return that was in
flight across a lane reset is therefore never taken, and cannot start a
block with a stale ready state. The model function
``equalize_block`` in ``model/equalizer.py`` gives the same results. Each real
multiplication is split into two partial products over the upper and lower
byte of one operand, which are registered and then added, with the other
product, the rounding constant and the saturation, in the next stage.

4.6.2 Coefficient fetch
~~~~~~~~~~~~~~~~~~~~~~~

Coefficients are read in the order in which the forward transform delivers its
bins, so ``coef_raddr`` is the forward transform's output bin number
registered once. The port keeps the six address bits of the 64-word SRAM, and
its bit 5 is 0 at N = 32, so words 32 to 63 are never read. ``coef_ren`` is
high for every bin of every block that the forward transform delivers, and
``coef_first`` is high with the read of the block's first bin (bin 0), which
is the top's bank swap point.
``coef_rvalid`` and ``coef_rdata`` must reach the partition's input register
three cycles after the ``coef_raddr`` register. An assertion checks that the
registered ``coef_rvalid`` is high in every cycle in which the record of
issued reads shows a read from three cycles before. A ``coef_rvalid`` without
an issued read is possible only in the three cycles after a lane reset, and
is dropped. The cycle of every step is given in section 6.1.

4.6.3 Phase timing
~~~~~~~~~~~~~~~~~~

The ``phase`` port register is loaded in every cycle. The cosine and sine
take three cycles, and the derotator's cosine and sine operand register is
loaded only together with the block's first bin, at cycle t + 1 of bin 0
(section 6.1). One block is therefore derotated for all its N bins with the
``phase`` value present at the pin in cycle t - 4 of its bin 0, which is
registered at the pin at t - 3.

4.6.4 Training tap
~~~~~~~~~~~~~~~~~~

For block 0 of every frame, the N derotated bins X'(k) leave on
``train_data`` in N consecutive cycles, in the forward transform's
bit-reversed bin order, with ``train_valid`` high. ``train_first`` is high
with the first of them, which is bin 0. ``train_valid`` is low in every other
cycle, and ``train_data`` then holds its last value. The training tap is not
gated by readiness, because the channel must train before it can become
ready. A training block that an off-grid block start cuts short (section
4.5.1) leaves with fewer than N bins, and the estimator abandons it (section
5.2.1).

4.6.5 Block readiness
~~~~~~~~~~~~~~~~~~~~~

A block's ready state is the value of the partition's ``coef_ready`` port
register in cycle t + 3 of the block's bin 0 (section 6.1). It is loaded
into the block's ready register at the edge that loads the first
coefficient into the input register. The state is held with the block to
its last bin at the inverse transform's input, and travels from there
through the framer's tag queue to the demapper and the pilot detector. A
block that samples 1 is a ready block.

The top raises ``coef_ready`` in cycle t + 2, which starts at the swap edge,
and the port register holds it in cycle t + 3. The swapping block therefore
samples 1 and every block before it samples 0, so a block is ready exactly
when all its coefficients came from a bank that holds one complete
estimator run. Because ``coef_ready`` falls only with ``coef_clear`` or a
core reset, which both empty the pipeline first, a later sample in the block
would mark the same blocks. The sample at the first coefficient is used
because it needs no bound on the top's delay beyond the fetch's own cycles,
and it is the rule that the model of the coefficient swap checks (section
9).

4.7 Cosine and sine
-------------------

Cosine and sine are computed in three cycles from the registered ``phase`` by
the following integer procedure, with all shifts arithmetic:

#. The quadrant is q = phase[11:10] and r = phase[9:0]. If r >= 512 the angle
   is folded, o = 1024 - r, and the results are exchanged in step 4.
   Otherwise o = r (o is 0 to 512).
#. h = o >> 3 (0 to 64) and l = o & 7. The table values are
   C(h) = floor(32768 cos(2 pi 8h/4096) + 0.5),
   S(h) = floor(32768 sin(2 pi 8h/4096) + 0.5) and
   D(l) = floor(65536 l 2 pi/4096 + 0.5) = 0, 101, 201, 302, 402, 503, 603,
   704.
#. c = (65536 C - S D + 2^18) >> 19 and s = (65536 S + C D + 2^18) >> 19.
#. If folded, c and s are exchanged. Quadrant q maps (c, s) to (c, s),
   (-s, c), (-c, -s) and (s, -c) for q = 0, 1, 2 and 3.

The largest error against 4096 cos and 4096 sin is 0.70 LSB (0.702) over all
4096 phases. The function ``cos_sin`` in ``model/equalizer.py`` gives the
procedure, and the unit test ``cos_sin`` (``make unit-cos_sin``) compares the
unit's cosine and sine with it at every one of the 4096 phases, three cycles
after the phase, with a new phase in every cycle. A table value one LSB off
changes the result at only a few phases: 24813 in place of C(58) = 24812
changes the cosine or sine by one LSB at 8 of the 4096 phases, which the test
reports.

4.8 Soft demapper
-----------------

The modulation comes from ``MOD_ACTIVE`` and the scale from
``NOISE_ACTIVE``. For each component value y (16-bit signed, converter scale)
the demapper forms the max-log metrics in their piecewise-linear form, which
are proportional to the max-log LLRs wherever the nearest points of both bit
values are neighbours:

* M0 = y (every modulation)
* M1 = 256 - abs(y) (16-QAM and 64-QAM)
* M2 = 128 - abs(M1) (64-QAM)

Each metric is clamped to -8192 to 8191 and scaled by ``NOISE_ACTIVE``
(unsigned, 0 to 255) as LLR = min(7, max(-8, (M NOISE + 512) >> 10)). The
clamp changes no result for NOISE >= 1. A positive LLR means that bit 0 is
the more likely value. For a noise variance sigma^2 per component and the
modulation's level spacing 2A (A = 256, 128, 64), the natural-log LLR is
(2A/sigma^2) M, so software sets NOISE to about 1024 2A/sigma^2 times the
wanted LLR units per nat.

The six LLRs are packed as the LLR symbol of the Hambo-FDE interface document,
section 3. The demapper's latency is 4 cycles from its input register to its
output register. The metrics are registered first, and then each metric's
product with the noise factor is registered as four partial products, one for
each two-bit digit of ``NOISE_ACTIVE``. The next stage sums them with the
rounding constant, and the last clamps to the LLR range. The ``llr_`` port
registers follow one cycle later. The model function ``demap_word`` in
``model/demapper.py`` gives the 24-bit word. ``llr_data`` still carries the
demapped symbol when ``llr_valid`` is low.

4.9 Pilot phase detector
------------------------

For every block b = 1 to 31, the detector correlates the four equalized
unique-word symbols y(k) (inverse outputs 12 to 15) with the unique word,
C = sum over k of y(k) conj(uI(k) + j uQ(k)), that is
CI = sum(uI yI + uQ yQ) and CQ = sum(uI yQ - uQ yI). The phase of C comes from
a 12-step CORDIC in vectoring mode with a 16-bit angle z (65536 = 2 pi):

#. z = 0. If CI < 0, then CI and CQ are negated and z = 32768.
#. For i = 0 to 11, if y >= 0 then x, y, z = x + (y >> i), y - (x >> i),
   z + A(i), and otherwise x, y, z = x - (y >> i), y + (x >> i), z - A(i),
   with the old x and y on the right and
   A(i) = floor(atan(2^-i) 65536/(2 pi) + 0.5) = 8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5.
#. ``pilot_err`` = ((z + 8) >> 4) modulo 4096, read as a signed 12-bit angle.

A received rotation that the derotation has not removed gives a positive
``pilot_err`` when it is counterclockwise, so the common phase loop adds a
positive share of ``pilot_err`` to ``phase``. The model function
``pilot_error`` in ``model/pilot.py`` gives the same value.

``pilot_valid`` is high for one cycle per block of blocks 1 to 31, never for
block 0, 29 cycles after the last unique-word symbol leaves the inverse
transform. Each correlation term is registered before it is accumulated, and
each CORDIC step takes two cycles, one that registers the shifted x and y and
the step's arctangent and one that adds them, so that the variable shift and
the adder lie in separate cycles. The CORDIC ends two cycles before the first
unique-word term of the next block enters the correlator, so at N = 32 the
detector's latency cannot grow by more than two cycles. The error of block b
reaches the derotator before bin 0 of block b + 4 (sections 4.6.3 and 6.2).
``pilot_valid`` is held low for a block that is not ready and while
``coef_ready`` is low. ``pilot_err`` is loaded for every block 1 to 31 that
reaches the detector, ready or not, in the cycle in which a ready block
pulses ``pilot_valid``, and holds its value otherwise. The correlator and
CORDIC registers sit behind six gates, one a bank, each open in the cycles
that load its bank and during reset (section 2.6).

4.10 Framer
-----------

The framer counts blocks at the capture FIFO's read side. At window position
OVL of every block it decides the block number, which is 0 if that sample's
frame bit is 1 and otherwise the previous block number plus 1 modulo 32. The
first block after acquisition is always block 0, because acquisition starts
on the frame bit. A missing frame bit lets the count run on, and a frame bit
in another block restarts it at 0. Frame bits at other window positions are
ignored.

The block number travels with its block through two tag queues of four
entries. The first is written at window position OVL and read at the forward
transform's first output of the block. The second is written at the block's
last bin into the inverse transform, with the block's ready flag (section
4.6.5), and read at the inverse transform's first output. The pipeline reset
empties both queues, so the first block after a lane reset is block 0 of a
frame.

A block start off the grid empties the first queue in the same cycle,
because the tags left in it belong to the blocks that the forward transform
discards (section 4.5.1). The framer's position counter runs freely like the
transform's, so that both find the same block starts off the grid. A block
that the discard cuts short has already read its tag. It never reaches its
last bin at the inverse transform's input, so it writes no entry in the
second queue, and the inverse transform drops it whole, so it reads none.
Every block that has written the second queue left the forward transform
complete and leaves the inverse transform before the new block reaches it.
The second queue is therefore left as it is, since emptying it would lose
the tag of such a block. The equalizer loads its per-block state (block
number, ready state, phase) at each block's first bin, and the pilot
detector sees only blocks that leave the inverse transform, so neither keeps
state of a discarded block. Carrying the tags beside the data through both
transforms was not chosen, because it needs a tag register for every block
in flight, and a block cut short must still be dropped.

For example, block 31 starts at cycle s and a re-acquisition starts block 0
at s + 40. The first queue holds tag 31 and is emptied at s + 40, block 30
leaves the forward transform with 29 of its 32 bins and is dropped by the
inverse transform, and block 0 reads tag 0 at s + 84.

At the inverse output the framer marks the positions in the following table
(output n of block b).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Signal
     - Condition
     - Use
   * - kept
     - 8 <= n <= 31
     - LLR symbol to the demapper
   * - frame marker
     - b = 0 and n = 12
     - ``llr_first``, shadow load
   * - unique word
     - 1 <= b <= 31 and 12 <= n <= 15, with ``u[n - 12]``
     - pilot correlation
   * - training block
     - b = 0, at the forward output
     - training tap

4.11 Channel registers
----------------------

The channel's ring node is hop i + 1 for channel i. Its registers hold the
lane soft reset, the modulation and noise scale as shadows with their active
copies, and the status, as listed in the Hambo-FDE interface document,
section 5. The ``ring_commit`` input is registered at the pin and marks a
commit as pending. The shadows load at the next frame marker, which is the
symbol of frame position 0 entering the demapper, whether the block is ready
or not.

4.12 Readiness and lane reset
-----------------------------

A channel is not ready after reset, during and after a lane reset, and until
its first bank swap after a complete shadow write. ``coef_ready`` carries the
ready state from the top to the partition. ``llr_valid`` and ``pilot_valid``
are high only for a ready block (section 4.6.5) and only while the registered
``coef_ready`` is 1, and ``llr_first`` is high only together with
``llr_valid``. With the present top the second condition never removes a
symbol of a ready block, because ``coef_ready`` falls only after the pipeline
reset has emptied the channel. It is kept so that the valids are low
whenever ``coef_ready`` is low, whatever the top does. The top leaves a
channel that is not ready out of the phase sum and the deskew alignment.

``coef_clear`` carries the lane reset from the partition to the top. It is
high while the lane is held in reset, that is during a core reset, a lane
soft reset, or while the read side of the capture FIFO waits for its write
side. It follows the pipeline reset by one cycle, during ``rst_n`` as well,
so every valid output is low while it is high (section 2.5). In the first
cycle of ``rst_n`` it still shows the cycle before, as the valids do. The pipeline reset clears every valid
flag, the framer's counters and queues and the pilot detector, so a lane soft
reset empties the channel within one cycle.

4.13 Partition latency
----------------------

The fixed latencies in core cycles are given in the following table. Each is
counted from the cycle in which the first unit presents a value to the cycle
in which the second unit's register holds it.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Path
     - Cycles
   * - capture FIFO window position 0 to forward transform bin 0
     - 44
   * - forward transform bin to inverse transform input (equalizer)
     - 7
   * - inverse transform input of bin 0 to output 0
     - 44
   * - inverse transform output to ``llr_data`` port register
     - 6
   * - last unique-word symbol at the inverse output to ``pilot_err``
     - 29
   * - capture FIFO read of window position w to that symbol's LLR
     - 105
   * - ``phase`` at the pin for a block (cycle t - 4 of its bin 0) to that
       block's ``pilot_err``
     - 99

The LLR of a symbol therefore leaves 105 cycles after the read of its window
position in the block that keeps it (window positions 4 to 27). Frame
position 0 is read at window position 8 of block 0, so ``llr_first`` follows
its read by 105 cycles. From the lane pins the FIFO residency of section
4.3.4 comes on top, which depends on the lane clock's phase and on the fill
at acquisition. With a lane clock at exactly 3/8 of the core clock and a
phase of 0.3 ns, a simulation of the partition at N = 32 shows ``llr_first``
130 core cycles after the frame sample at the pins, and the pilot error of a
block 99 cycles after the ``phase`` value that the block used.

5 Top level
===========

5.1 Units and memories
----------------------

Every unit of the top runs on ``core_clk`` except the ring side of the ring
bridge. The units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Training estimator
     - turns one channel's training spectrum per frame into W(k) and writes
       it into the shadow half of that channel's coefficient SRAM
   * - Coefficient control
     - per channel the active bank, the bank swap, readiness and the
       half-select of the read data
   * - Common phase loop
     - sums the pilot errors of the ready channels, PI filter, phase
       accumulator, a central phase register and one broadcast register per
       channel column
   * - Deskew
     - per channel a writer into its deskew SRAM, one control that aligns
       the ready channels on their frame marker and reads them in lockstep
   * - Remapper
     - input register from the deskew columns, logical channel s to output
       slot s, LLR output registers
   * - Ring bridge and top registers
     - crossing between ``ring_clk`` and ``core_clk``, the top's ring node,
       shadows and the commit rule
   * - Reset control
     - reset synchronizers and the equal-depth core reset pipelines

Every output of the top's logic to a partition comes from a register, and
every input from a partition is captured in a register before it is used,
except ``coef_raddr`` and ``coef_ren``, which drive the coefficient SRAM's read
port directly.

The memories are ASAP7 platform macros, listed in the following table. Each
channel's coefficient SRAM (``u_coef_ram<i>``) and deskew SRAM
(``u_deskew_ram<i>``) stand above its partition, and both clock pins of every
SRAM take the top's core clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - coefficients, one bin per word (words 0 to 31 at N = 32), bank 0 in
       bits 31:0, bank 1 in bits 63:32
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - deskew, two LLR symbols and their frame markers per word

Their Liberty is typical-only, so timing through them is an estimate and
carries a 10% derate. The wrappers ``sram_coef`` and ``sram_deskew`` tie both
clocks to one port, and the write mask is active high. Read is synchronous,
with data after the rising edge (about 218 ps typical). The shipped models
have the wrong ports, so the project's own behavioural models are used. They
write under the mask, give X on the written bits for a read of the same
address in the same cycle, give X on the read data after an edge with
``ren_in`` low, and corrupt the whole array on an unknown write enable or
write address.

5.2 Training estimator
----------------------

5.2.1 Schedule
~~~~~~~~~~~~~~

The estimator serves one channel at a time in round-robin order. A pointer
names the channel whose turn it is. The pointer is 0 after a core reset. When
that channel's ``train_first`` and ``train_valid`` are high at the port in a
cycle in which the estimator is idle and the channel is free, the estimator
takes that training block, which is the N (32) consecutive cycles with
``train_valid`` high that start there.
After the Nth bin the pointer moves to the next channel, and the estimator
is idle again in the following cycle, so a block that starts while another
channel's block is being taken is missed and that channel is served at its
next frame. The model class ``Scheduler`` in ``model/estimator.py`` gives the
channel order cycle by cycle.

A turn also ends after 1,152 idle cycles (one frame and 128 cycles), counted
from the first idle cycle with the pointer on the channel, and the pointer
then moves on. A block whose ``train_first`` comes in the last of these
cycles is still taken. A lane that is clocked without frame markers, or
whose clock stopped after acquisition and stays stopped, stays in acquisition
with ``coef_clear`` low (sections 4.4.2 and 4.12) and costs one turn in each
round. Without the limit the pointer would wait on such a channel
indefinitely, and no other channel would be trained. A running channel
presents a training block in every frame of 1,024 cycles. The longest wait
is for a channel that is still in acquisition when its turn begins, after a
reset, a lane reset or a re-acquisition. Its frame sample can reach the pins
up to 767 samples (1,023 cycles) after the first sample that the write side
accepts, which is about 3 cycles after ``coef_clear`` falls. The sample is
read up to 25.3 cycles later (section 4.3.4), and ``train_first`` follows that
read by 40 cycles, so the wait is at most about 1,095 cycles. A simulation
of the partition whose first frame sample fell in the reset shows 1,061
cycles from the fall of ``coef_clear`` to the first ``train_first``. A limit
of one frame and one block (1,056 cycles) would pass over such a channel
once, and 1,152 cycles leave a margin of about 57 cycles. Taking the first
channel that presents a block, searched from the pointer, was not chosen.
That rule serves whichever channel's block comes first after the estimator
becomes idle, so when the training blocks of all channels lie within one
block of each other, the same channel is taken in every frame and the others
never are.

A running channel is trained again after one to eight frames, also when
other channels are silent, because each turn lasts at most 1,152 cycles, and
seven turns and one block (8,096 cycles) end before the channel's eighth
next training block (8,192 cycles). When the training blocks reach the port
in channel order from the pointer, each at least 32 cycles after the one
before, all eight channels are trained within one frame, because the next
block can be taken in the cycle after the last bin. When all training blocks
lie within 32 cycles of each other, one channel is trained per frame, and
each channel once in eight frames, the slowest case.

A channel is free when its complete flag (section 5.3) is 0 and no write of
its previous block is left in the estimator's pipeline. A block of a channel
that is not free is missed, the pointer stays, and the channel's next
training block is taken. The interlock is needed because the shadow half is
chosen from the active bank as each write enters the SRAM write register. A
block taken while a swap is pending could have its first write chosen in
the cycle of the swap, and that write would land in the bank that the swap
makes active. The interlock never acts in normal operation, because a
complete flag is cleared at the channel's next block start, at most N (32)
cycles after it is set, and the training blocks of one channel are a frame
apart.

While the pointer names a channel whose ``coef_clear`` is high, the pointer
moves on by one channel per cycle. If ``coef_clear`` of the channel being
taken rises, or its ``train_valid`` falls before the Nth bin, the block is
abandoned and the pointer moves on. The second case is a training block cut
short by an off-grid block start in the partition (section 4.6.4). Its
partial writes go to the shadow half only and set no complete flag. A
``train_first`` in the middle of a block is ignored.

5.2.2 Arithmetic
~~~~~~~~~~~~~~~~

The coefficient's fixed delay is folded into the stored reference, so the
estimator never rotates. The stored reference is
G(k) = round(65536 T'(k) / abs(T'(k))^2) with T'(k) = T(k) exp(-j 2 pi k DLY/N),
both parts rounded half up, 10-bit signed. Because abs(T(k)) is about 181 at
N = 32, abs(G(k)) is about 362 and each part lies within -361 to 361, so
H'(k) keeps the scale 1.0 = 4096 of step 2 and the word lengths of the steps
below hold. The function
``reference_table`` in ``model/estimator.py`` lists it. For each bin Y(k) of
the derotated training spectrum (16-bit I and Q) the estimator computes the
steps in the following table, where >> is an arithmetic shift and sat_n()
clamps to n-bit signed.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Step
     - Operation
     - Format
   * - 1
     - pI = YI GI + YQ GQ, pQ = YQ GI - YI GQ
     - 27-bit signed
   * - 2
     - hI = sat_18((pI + 8) >> 4), hQ = sat_18((pQ + 8) >> 4)
     - H'(k), 12 fraction bits
   * - 3
     - d = hI^2 + hQ^2 + EST_NOISE[c] 2^14
     - 36-bit unsigned, 24 fraction bits
   * - 4
     - p = floor(log2 d), m = top 16 bits of d (bit 15 = 1)
     - exponent 0 to 35
   * - 5
     - r0 = R(m[14:9]), e = (2^26 - m r0) >> 9, r16 = (r0 e + 512) >> 10
     - r16 17-bit unsigned
   * - 6
     - qI = hI r16, qQ = -(hQ r16)
     - 36-bit signed
   * - 7
     - s = p - 8. WI = sat_16((qI + 2^(s-1)) >> s) for s > 0, and
       WI = sat_16(qI 2^-s) for s <= 0. WQ likewise from qQ
     - W(k), 12 fraction bits

H'(k) is the channel estimate with the delay folded in (1.0 = 4096), and the
result is W(k) = conj(H') / (abs(H')^2 + EST_NOISE[c] 2^-10). A bin with
d = 0 gives W(k) = 0. ``EST_NOISE[c]`` is therefore the noise-to-signal ratio
in units of 2^-10 for a channel of unit gain (1 is 30 dB, 32 is 15 dB). The
register is sampled in the cycle in which the channel's block is taken.

The reciprocal of d is formed from its exponent p and a normalized 16-bit
mantissa m (1.0 = 32768, the bits below the leading one truncated). A table
of 64 entries, indexed by the six mantissa bits below the leading one, gives
the starting value R(i) = round(1024 128 / (129 + 2i)), 514 to 1016, and one
Newton step e = 2 - m r0, r = r0 e refines it, so that 1/d = r16 2^-(16+p).
The largest relative error of r16 is 2^-13.5, and the largest relative error
of W(k) against the exact formula on the same H' is below 0.2%, dominated by
the rounding of H'. The table is listed by ``reciprocal_table`` in
``model/estimator.py``.

5.2.3 Pipeline and SRAM write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator takes one bin per cycle with no stall. Every product is split
into partial products over five or six bits of one operand, which are
registered and added in the next cycle. Step 7 of section 5.2.2 is formed
in two cycles as t and then (t + 1) >> 1, which rounds q 2^(8-p) half up as
that step does. The cycle of each step for a bin at the ``train_data`` port
in cycle 0 is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 0
     - ``train_data`` port register in the partition
   * - 1
     - estimator input register (channel select), bin position
   * - 2
     - reference G(k)
   * - 3
     - partial products of step 1
   * - 4
     - H'(k)
   * - 5
     - partial squares
   * - 6
     - d
   * - 7
     - exponent and mantissa
   * - 8
     - table value r0
   * - 9
     - partial products of m r0
   * - 10
     - e - 65536 (within -529 and 512)
   * - 11
     - partial products of r0 e
   * - 12
     - r16
   * - 13
     - partial products of step 6
   * - 14
     - qI, qQ
   * - 15
     - t = (512 q) >> p and its saturation range
   * - 16
     - W(k) = sat_16((t + 1) >> 1)
   * - 17
     - SRAM write register (``wen_in``, ``waddr_in``, ``wdata_in``,
       ``wmask_in``)

The SRAM writes the bin at the edge that ends cycle 17. The write goes to
address k (the bin number, the bit-reversed stream position, 0 to 31 at
N = 32), with W(k) in
both halves of ``wdata_in`` and ``wmask_in`` set on the shadow half only,
bits 31:0 when bank 1 is active and bits 63:32 when bank 0 is active. The
active bank is read in cycle 16, when the write register is loaded. After
the write of the Nth bin the channel's complete flag is set at the same
edge, so it reads 1 from cycle 18 of that bin, which is 49 cycles after the
block's ``train_first`` at the port at N = 32. A block whose channel saw ``coef_clear``
at any time after the block was taken sets no complete flag, and its writes,
which go to the shadow half only, are overwritten by the channel's next
training. The estimator's datapath registers sit behind one clock gate,
enabled while a bin is in its pipeline and forced on while the top is in
reset. The bin count and the held noise factor have gates of their own
(section 2.6).

5.3 Coefficient control
-----------------------

The registers of each channel are listed in the following table. All are
reset by the top's core reset.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Register
     - Reset
     - Meaning
   * - active
     - 0
     - active bank, 0 is bits 31:0
   * - complete
     - 0
     - the shadow half holds a complete training
   * - ready
     - 0
     - drives ``coef_ready``

The flags follow these rules:

* complete is set at the write of the last bin of a block that saw no
  ``coef_clear``, and cleared at a swap and while ``coef_clear`` is high.
  The estimator takes no block of the channel while complete is 1 (section
  5.2.1), so a block never starts with a swap pending.
* A swap happens at a read with ``coef_ren`` and ``coef_first`` high while
  complete is 1 and ``coef_clear`` is low. It is decided from the
  partition's registered ``coef_first`` at the edge where the SRAM latches
  the address. The swap inverts active, clears complete and sets ready. A
  swap is never made without complete, because the shadow half is then
  partial or belongs to a block that saw a lane reset.
* ready is cleared while ``coef_clear`` is high.

The half to select is the bank bit after the swap decision, registered at
the edge where the SRAM latches the address, and it travels with the read to
the data register. The swapping read therefore already returns the new bank,
and the last read of the previous block, which is still in flight, returns
the old one. A select taken one cycle later from the bank bit itself would
give that last read the new bank. ``coef_rdata`` is 0 in every cycle in
which ``coef_rvalid`` is low.

A read and a shadow write of one bin in the same cycle give unknown data on
the written half only (section 5.1). The read never selects that half,
because no write of a channel is left in the estimator while its swap is
pending (section 5.2.1).

``coef_ready`` rises at the swap edge. It is high in cycle 1 of the swapping
read and reaches the partition's port register in cycle 2, which is the
cycle that the partition samples for the swapping block (section 4.6.5). A
top that raised it later would leave the swapping block not ready, but would
mark no wrong block ready. Assertions in ``coef_control`` check that
``coef_rvalid`` follows ``coef_ren`` by exactly two cycles and that ready
rises only in the cycle after a swap. The outcomes of requests that meet on
one word or flag are given in the Hambo-FDE interface document, section 8.

5.4 Common phase loop
---------------------

The loop runs every cycle. The input register of each channel's column holds
e[c], which is ``pilot_err`` if ``pilot_valid`` is high and the channel is
ready, and 0 otherwise. The sum S = e[0] + ... + e[7] is 15-bit signed, and
errors from several channels in one cycle are added in that cycle's sum, so
with n ready channels the loop makes n updates per block. The filter forms
P = S 2^(24-kp) and I = S 2^(16-ki), then F = sat_26(F + I), then
A = (A + F + P) modulo 2^36. A central register takes A[35:24] in the next
cycle, and each column's broadcast register takes ``phase`` from it. The
cycle of each register is given in section 6.2.

S and A are held as a sum word and a carry word, so that neither stage has a
carry chain. S is resolved at the start of the filter stage, and A is
resolved into the central register. Both words wrap at the width of their
value, which is exact.

The accumulator A holds the phase with 24 fraction bits (4096 = 2 pi in its
upper 12 bits), and F is the frequency in 2^-24 phase units per cycle, 26-bit
signed, so it holds up to 2 phase units per cycle. A common frequency offset
of 20 kHz is 0.0771 phase units per cycle (F = 1,293,543), and the
resolution is 1.0625 GHz / 2^36 = 0.0155 Hz, since one turn is 2^36 steps of
F. ``phase`` is A[35:24] without rounding, and the loop removes the bias.

kp and ki come from the active ``LOOP`` register. When ``LOOP_CTRL`` bit 0 is
0, S, P, I, F, A and the central register are held at 0 and every ``phase``
output is 0 one cycle later. The loop starts from 0 when the bit is set again.

The proportional step per error is 2^-kp and the frequency step is
2^-(ki+8) phase units per cycle. At N = 32 a block uses the ``phase`` value
at the pin in cycle t - 4 of its bin 0 (section 4.6.3), and its pilot error
is in the ``pilot_err`` port register 99 cycles later (4 + 7 + 44 + 15 + 29,
section 4.13). The correction reaches the pin 7 cycles after that, so the
loop's delay from a phase sample to its correction at the pin is 106 cycles.
Each ready channel gives one error per block of 32 cycles, twice as often as
at N = 64.

The closed-loop study ``closed_loop`` in ``model/phase_loop.py`` takes the
delay from the phase at the pin to the pilot error at the port, less one
cycle, and adds the loop's own cycles. It was run with delay 98, a 20 kHz
offset, the default run length and an error from every block. It gives the
settings in the following table as those that hold the residual error within
one phase unit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ready channels
     - kp
     - ki
   * - 8
     - 5 to 10
     - kp + 1 to kp + 5, at most 15
   * - 1
     - 2 to 8
     - kp + 1 to kp + 5

With eight channels kp = 4 or less is unstable. The reset value of ``LOOP``
(kp 5, ki 7) is stable for one to eight ready channels, with a largest
residual error of 0.54 phase units with one or eight. With eight channels it
holds the residual within one phase unit up to a study delay of 170 cycles,
against 98 in the design, and loses lock at 180. Started from 0 against a
20 kHz offset, its last residual error above one phase unit falls about
9,600 cycles after the start with one channel and 2,800 cycles after it with
eight.

An assertion in ``phase_loop`` checks in every cycle, with the loop on, that
the accumulator moved by the frequency register and the proportional term
formed from the pilot errors at the ports five cycles earlier. Two more check
that the central register holds A[35:24] of the previous cycle and that each
broadcast register holds the central register's value of the previous cycle.

5.5 Deskew
----------

5.5.1 Writer
~~~~~~~~~~~~

Each channel has a writer in its column. It registers the partition's
``llr_data``, ``llr_valid`` and ``llr_first`` and packs two symbols into one
64-bit word with the layout in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 23:0
     - first symbol (A)
   * - 24
     - frame marker of A
   * - 31:25
     - 0
   * - 55:32
     - second symbol (B)
   * - 56
     - frame marker of B
   * - 63:57
     - 0

A writer stores nothing until the control starts it. Once started at a frame
marker, the marker's symbol is symbol A of word 0 and every later valid
symbol is stored in order. Because a frame holds 768 symbols and the
partition sends 24 symbols in a row with the marker at the fifth, the marker
is always symbol A of a word. Words pass through a holding buffer of 8 words
into the SRAM, which is used as a ring of 128 words. A word leaves the holding
buffer for the SRAM whenever the SRAM has a free word, one word per cycle. An
SRAM word is free once the control has issued the read of its symbol B.
The writer finds that flag a cycle early for both possible moves of the read
pointer, which crosses the die from the control, and the pointer's lowest bit
selects one, so the flag is exact in every cycle.

5.5.2 Buffer size
~~~~~~~~~~~~~~~~~

A channel delivers 24 symbols in 24 cycles and none in the next 8, while the
control reads 3 symbols in every 4 cycles. Between two channels whose frame
markers reach the deskew D cycles apart, the leading channel's buffer holds
the 3D/4 symbols of the skew plus the difference of its burst and the steady
read, which rises by 24 - 18 = 6 symbols during a burst and falls by 6
during the gap. The lagging channel's buffer must also hold the start
reserve of 2 words (section 5.5.3), and the last word written is one edge
ahead of its read.

The alignment accepts D up to 346 cycles (259.5 symbols), which holds a
skew of 256 symbols (321 ns) at the lane pins with the partitions' latency
spread (section 5.5.5). That gives 259.5 + 6 + 4 symbols plus the word
granularity. The cycle model in ``model/deskew.py`` gives a largest content
of 135 words (270 symbols) over all burst phases for D = 0 to 346, and 133
words at D = 342. The SRAM holds 128 words, so the holding buffer needs 7
words. It holds 8 words (16 symbols), the next size that its ring of
power-of-two pointers allows. The model sweep shows no holding-buffer
overflow and no underflow for D up to 350 with 8 words, which leaves 4
cycles of margin above the window, and holding-buffer overflows from D = 351
with 8 words, from D = 348 with 7 and from D = 345 with 6.

5.5.3 Alignment and lockstep read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control aligns the channels that are ready when the alignment starts,
called the members. All writers are flushed (empty, word 0 next), and each
member's writer starts at that channel's next frame marker. The first start
opens a window. If the last member starts at most 346 cycles after the first
(marker distance D of at most 346 cycles at the partitions' ports), the
members are aligned. The control then waits until every member has written 2
words into its SRAM and starts the lockstep read.

If the window closes before every member has started, the writers are flushed
and the alignment starts again at the next marker. Because the markers of
channels within the range lie within 346 cycles of one frame period, the
second window always opens on the leading channel's marker. This needs a
frame of more than twice 346 cycles, which the frame of 1,024 cycles gives at
every N (section 1). A second consecutive window that closes sets the deskew
overflow status, and the control keeps trying, so the output stays off while
the skew exceeds the range.

The read runs a pattern of four cycles, in which three cycles read and the
fourth is idle. In each read cycle one symbol of every member is read at one
common address (word index, symbol A then B), so the output carries a
member's symbols in frame order, 768 per frame, 3 in every 4 cycles. The
first symbol read is frame position 0 of every member.

5.5.4 Realignment and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control realigns in these cases:

* The set of ready channels differs from the members. The read goes on until
  the next aligned frame marker (the read of frame position 0), and that frame
  is the first not read. A member that is no longer ready is dropped from the
  members in the next cycle, so it is left out of the reads, the output and
  the checks at once and stays out until the realignment, also when its
  ready returns before.
* The holding buffer of a member that has not been dropped is full when a
  word must enter it.
* The read reaches a word that a member has not yet written (underflow).
* A member's word read as symbol A carries a frame marker at a position other
  than 0, or none at position 0.
* The second consecutive alignment window closes.

All but the first set the sticky deskew overflow status and realign at once.
When no channel is ready the control is idle and the output is off.

A realignment stops the output at the frame boundary or at the cycle of the
fault and restarts it with the first frame whose markers all fall after the
flush. With channels within the range that is the next frame, so the output
gap is one frame (768 symbols per slot) after a change of the ready set. When
the first window opens on a marker other than the leading one, the gap grows
by one frame. Every frame that is output is complete.

5.5.5 Deskew latency
~~~~~~~~~~~~~~~~~~~~

``llr_block_start`` at the top's port is 13 cycles after the frame marker of
the last member (``llr_first`` at the partition's port) when the read starts,
and the read then keeps that latency. For the leading channel the latency
grows by the skew. The cycles for the lagging channel's marker at the port in
cycle 0 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 0
     - ``llr_first`` port register of the partition
   * - 1
     - writer input register, symbol A of word 0
   * - 3
     - holding buffer, word 0
   * - 4
     - SRAM write register, word 0
   * - 6
     - SRAM write register, word 1 (start condition met)
   * - 7
     - the control starts the read
   * - 8
     - read register (``ren_in``, ``raddr_in``)
   * - 9
     - SRAM read data
   * - 10
     - symbol register
   * - 11
     - remapper input register
   * - 12
     - remapper register
   * - 13
     - LLR output register, ``llr_block_start``

The range is stated at the deskew's inputs, in core cycles between the
partitions' ``llr_first`` pulses, and is set so that a skew of 256 symbols
at the lane pins is aligned at every lane phase. A skew of S symbols at the
pins reaches the deskew as 4S/3 cycles (341.33 for 256 symbols) plus the
difference of the two partitions' latencies from the pins to ``llr_first``.
That latency is the capture FIFO's residency of the frame sample and the
fixed 105 cycles from its read to ``llr_first`` (section 4.13). The frame
sample is always the first new sample of block 0 (window position OVL), so
only the lane phase and the fill at acquisition move its residency. The
residency of a new sample spans 14.43 ns to 23.85 ns (10.01 cycles, section
4.3.4), of which the position in the block accounts for 23/3 = 7.67 cycles,
because the 24 new samples of a block arrive over 32 cycles and are read in
24 cycles. The frame sample's residency spans 21.64 ns to 23.85 ns, 2.35
cycles (2.33 cycles between the measured extremes), and the latency
difference of two partitions is at most that.

The window is 342 cycles (256 symbols in whole cycles) plus a bound B = 4
cycles on that difference, 346 cycles. A skew of 256 symbols is aligned at
every lane phase while the spread of the frame sample's residency stays
within 346 - 341.33 = 4.67 cycles (4.39 ns). The measured spread of 2.33
cycles leaves 2.34 cycles (2.20 ns) for edge jitter, which the measurement
left out. A skew of 256 symbols reaches at most 343.67 cycles with the
measured spread, 343 in whole cycles, and 345.3 cycles with B. The top
testbench aligns a skew of 256 symbols with the leading lane's frame sample
at the place of the shortest residency, and again with the lagging lane's
at the place of the longest (``make bench-deskew-phases``). Both cases reach
343 cycles at the deskew's inputs.

Near the limit the outcome depends on the lane phases. A skew of S symbols
is sure to set the overflow status only when 4S/3 - B exceeds 346 cycles,
that is from 263 symbols, and skews of 257 to 262 symbols are aligned or
not depending on the phases. A lane-level test of the overflow therefore
uses a skew of 263 symbols or more.

5.6 Remapper and LLR output
---------------------------

Output slot s carries the channel in physical lane CHMAP[3s+2:3s]. The
symbols, valids, frame flag and map-load tag first enter the remapper's input
register, which splits the wire from the deskew columns to the east end. The
remapper's register then selects, for every slot, the input register of the
mapped lane, and the LLR output registers drive the ports.
Every register of the remapper takes the LLR path's clocked reset (section
5.9). ``llr_data`` slot s is 0 while its valid is low. ``llr_valid[s]`` is high when
the read is running, it is a read cycle, and the lane of slot s is a member
(section 5.5.4) and ready in the read cycle and in the cycle after it. ``llr_block_start`` is high in the cycle that carries frame
position 0, together with the valids. It is high there whenever the read
runs, also when no slot is valid. Two slots that name the same lane carry
the same symbols, and a slot whose lane is not a member has its valid low. The
active map is the map that the top holds at its load, and changes only at a
frame start after a commit (Hambo-FDE interface, section 7) or, when no
channel is ready, in the third cycle after the write of ``COMMIT``. A map load
switches the map on the frame's first symbol itself.

5.7 Ring bridge
---------------

The ring is a byte-wide chain from the ``ring_in`` pins through the bridge,
the top's node and ``u_chan0`` to ``u_chan7`` and back through the bridge to
the ``ring_out`` pins. The bridge crosses whole packets between ``ring_clk``
and ``core_clk`` in two asynchronous FIFOs of four entries, one per
direction, each entry holding one 24-bit packet, which the receiving side
shifts out as three consecutive bytes. The packet format and the start-up
timing at the pins are given in the Hambo-FDE interface document, section 4.

A reset of either domain resets both sides of both bridge FIFOs. The ring
reset pin is synchronized in the ring domain and only raises a request in the
core domain. From that request the core side enters reset at once and the
ring side is reset through its own reset synchronizer, whose clocked copy
(section 2.3) resets the ring side's registers. The ring side is
released after the request ends, the core side after it sees the ring side
out of reset, and the ring side opens after it sees the core side live. The
core side opens its return path when it sees the ring side live.

The bridge accepts or drops whole packets, so a reset of one domain alone
never moves the byte framing of the other. The framing at the ring pins
follows ``ring_rst_n`` only, and starts with the first byte offered after its
release. The pin register and a second register ahead of the framing are not
reset, so that together they delay the bytes by exactly the two-edge release
of the ring reset synchronizer, and a header offered at the first edge after
the release is counted as a header. The framing and start-up rules are given
in the Hambo-FDE interface document, sections 4.3 and 4.4.

5.8 Top registers and commit
----------------------------

The top's ring node is hop 0. Its registers hold the commit request, the
channel map, the loop gains and switch, the estimator's noise terms and the
status. Registers that change traffic are written to shadows and take effect
together at a commit, which the top holds until the deskew's aligned frame
marker and then passes to every partition as a ``ring_commit`` pulse. Each
partition holds ``MOD`` and ``NOISE`` at that pulse and loads the held
values at its next frame marker. The top holds ``CHMAP``, ``LOOP`` and
``LOOP_CTRL`` at its own load, and the remapper takes the held map with the
frame's first symbol. The
registers, the commit steps and the cases in which a commit meets other
requests are given in the Hambo-FDE interface document, sections 6 to 8.

The register ``REVISION`` at address 0x13 gives the release of the layout,
the major number in bits 7:4 and the minor number in bits 3:0. It reads
0x11 in release 1.1 and ignores writes. Release 1.0 has no such register,
so it reads 0x00 there as at every unused address, and software can tell
the two releases apart.

Release 1.1 adds the register in the metal layers alone, on the top's
spare cells (section 7.7). Three spare gates decode the address from the
ring node's address register and the top's existing address terms. Each
bit then passes through the AO22 of one spare group, which adds the
decoded address ANDed with the bit's value to the read data of release
1.0. The value of a bit is the output of a tie cell in the same group, the
group's ``TIEHIx1`` for a 1 and its tie-low net (the ``TIELOx1`` that holds
the group's spare inputs) for a 0. The cells of each bit are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 36 34 20

   * - Bit
     - AO22
     - Tie cell on A2 in release 1.1
     - Value
   * - 0
     - ``spare_50_ao22x1``
     - ``spare_50_tiehix1``
     - 1
   * - 1
     - ``spare_6_ao22x1``
     - ``spare_6_tielox1``
     - 0
   * - 2
     - ``spare_7_ao22x1``
     - ``spare_7_tielox1``
     - 0
   * - 3
     - ``spare_53_ao22x1``
     - ``spare_53_tielox1``
     - 0
   * - 4
     - ``spare_43_ao22x1``
     - ``spare_43_tiehix1``
     - 1
   * - 5
     - ``spare_51_ao22x1``
     - ``spare_51_tielox1``
     - 0
   * - 6
     - ``spare_19_ao22x1``
     - ``spare_19_tielox1``
     - 0
   * - 7
     - ``spare_27_ao22x1``
     - ``spare_27_tielox1``
     - 0

The next metal revision changes the value by moving the A2 pin of each
changed bit between the two tie outputs of its group, in the metal layers
alone. Release 1.2 (0x12), for example, moves bit 0 to ``spare_50_tielox1``
and bit 1 to ``spare_6_tiehix1``. The patch itself is given in section 7.8.

5.9 Reset pipeline
------------------

``core_rst_n`` enters a reset synchronizer on the core clock. Its output
feeds nine pipelines of ``RESET_STAGES`` = 3 stages, one to each partition's
``rst_n`` and one to the top's own core logic. Each stage is a ``reset_stage``
flop whose set input is the raw ``core_rst_n``. A release of the raw reset close
to a clock edge cannot upset a stage, because every stage's data input still
holds the asserted value until the synchronizer releases. The pipelines keep
this asynchronous assertion, although every core register takes it as a
synchronous reset. A clocked last stage would let every level run one edge
on its power-up state before the reset reaches it, which the gate-level
simulation from a random start showed as a failed assertion in the
equalizer (run record "Commit holding, deskew membership and reset
assertion"). A core reset that falls close to an edge can therefore reach
some core registers one edge before others. The top's
ring node and the core side of the ring bridge use the top's pipeline
output.

The remapper, whose output registers drive the LLR pins, is the one core
unit whose outputs leave the reset directly. It takes ``llr_rst_n``
instead, a tenth pipeline of ``RESET_STAGES`` plain stages
(``reset_copy_stage``) fed by the synchronizer's clocked copy. Each stage
loads its predecessor ANDed with the copy, and the output is the last stage
ANDed with the copy, so ``llr_rst_n`` falls at the edge after the copy
asserts and rises in the same cycle as the other pipelines. Every remapper
register therefore takes the reset at one edge, the second after the reset
falls or the third where it falls within the copy's setup time of the
first. The other pipelines' loads take it at the first or second edge, so a
half-reset value upstream enters the remapper's input and crossbar
registers at the second edge at the earliest and would reach the output
registers at the third, where they take the reset in either case. This
holds while the raw reset reaches the copy's first stage within 850 ps of
every pipeline stage, which the reset pins' maximum delay ensures
(Hambo-FDE integration guide, section 5.1). From power-up the copy is
unknown until the first edge, so the remapper runs that edge on its
power-up state and takes the reset at the second. It holds no state that
outlives the reset, and every other register takes the reset at the first
edge as before. ``ring_rst_n`` enters a reset synchronizer on the ring clock, which
raises the ring bridge's reset request (section 5.7).

5.10 Top latency
----------------

The top's latencies that verification needs are given in the following
table, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Path
     - Cycles
   * - ``train_data`` port to SRAM write register
     - 17
   * - last training bin at the port to complete flag
     - 18
   * - ``train_first`` at the port to complete flag
     - 49
   * - swapping read at the ``coef_raddr`` register to ``coef_ready`` at the
       top
     - 1
   * - ``pilot_err`` port to broadcast register
     - 7
   * - ``pilot_err`` port to partition phase register
     - 8
   * - lagging ``llr_first`` port to ``llr_block_start``
     - 13

6 Round-trip budgets
====================

Cycles are counted from the launch edge of the first register. Both round
trips cross the partition boundary twice and are fixed by framing and loop
stability.

6.1 Coefficient fetch
---------------------

The coefficient fetch is limited to 5 cycles from the partition's address
register to the coefficient at the multiplier, and takes 4. The fetch is
prefetched from the known bin order. The following table gives the cycles of
the fetch and of the partition's datapath for bin k, where t is the cycle in
which the forward transform presents the bin.

.. list-table::
   :header-rows: 1
   :widths: 10 10 42 38

   * - Cycle
     - Budget
     - Fetch
     - Datapath
   * - t
     -
     - forward transform output, bin k
     - forward transform output
   * - t + 1
     - 0
     - ``coef_raddr`` = k, ``coef_ren``, ``coef_first`` port registers
     - derotator operand register
   * - t + 2
     - 1
     - SRAM latches the address, the top registers the half to select and
       ``coef_ren`` and makes the swap, ``coef_ready`` rises
     - partial products
   * - t + 3
     - 2
     - the top's data register holds the active half, ``coef_rdata`` and
       ``coef_rvalid`` at the port, ``coef_ready`` port register
     - X'(k) register
   * - t + 4
     - 3
     - partition input register and issued-read record, block ready
       register for bin 0
     - X'(k) delay, training port registers
   * - t + 5
     - 4
     - multiplier operand register
     - X'(k) and W(k) operand registers
   * - t + 6
     - 5 (spare)
     -
     - partial products
   * - t + 7
     -
     -
     - Y(k) to the inverse transform

6.2 Phase loop
--------------

The phase loop is limited to 12 cycles from the pilot error to the correction
at every derotator, and takes exactly 12. The following table gives the
register of each cycle for a pilot error at the ``pilot_err`` port register
in cycle 0. A pilot error reaches the broadcast registers in exactly 7
cycles, which the assertions of section 5.4 check.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 0
     - ``pilot_err``, ``pilot_valid`` port registers in the partition
   * - 1
     - input register e[c] in the channel's column, with its valid
   * - 2
     - error sum S, as sum and carry words
   * - 3
     - loop filter, P and I
   * - 4
     - loop filter, F and P delayed
   * - 5
     - phase accumulator A, as sum and carry words
   * - 6
     - central phase register, A[35:24]
   * - 7
     - broadcast register in the channel's column
   * - 8
     - partition's ``phase`` port register
   * - 9 to 11
     - cosine and sine
   * - 12
     - derotator operand register

7 Floorplan
===========

7.1 Partition
-------------

The partition ``fde_chan`` is a tall block with the lane interface on its south
edge and every other port on its north edge, so data enters at the bottom and
leaves at the top. Its width is shared by all eight copies and is fixed by the
top level (section 7.3). Its height followed from its own cell area at the
utilization limit of 58% at the RTL freeze, and stays at those 917 rows,
since the footprint is held from release to release. The gated netlist of
the release 1.2 candidate fills 57.6% of that core (run ``s12_record``).

Utilization is the cell area of the netlist as it enters placement, scan flops
included, over the core area. At the top the SRAM area counts as cell area,
and the core area is less the partition footprints and the plain channels,
with the macro halos kept in it. Taps and the buffers that placement adds
come on top. The core is placed one row (0.27 um) inside the outline at the
north and south edges, because the rails at those edges would otherwise stand
half outside the block. The sizing from the synthesized netlist is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Item
     - Value
     - Source
   * - Synthesized cell area
     - 4,746.4 um2
     - 33,238 cells, 6,303 flops
   * - Scan flop area added
     - 459.3 um2
     - 6,301 flops swapped for scan flops
   * - Scan-ready cell area
     - 5,205.7 um2
     -
   * - Core area at 58%
     - 8,975 um2
     - least area
   * - Width
     - 36.288 um
     - section 7.3
   * - Core height
     - 247.59 um
     - 917 rows, core area 8,984.5 um2
   * - Outline
     - 36.288 x 248.13 um
     - core one row inside the outline at each end
   * - Area
     - 9,004 um2
     - outline

The lane clock domain holds the capture flops and the write side of the
capture FIFO. Its registers are found by following the ``rx_fclk`` net
through the clock multiplexer and are bound to a band along the south edge,
together with the core side's read multiplexer of the FIFO, which is found as
the logic between the storage flops and the next registers. The band is sized
for their area at 45% density (761 registers and 1,723 multiplexer cells,
440 um2, 100 rows or 27.0 um). This keeps the 21 capture paths and the
forwarded-clock tree short, as the insertion limit of section 8.2 requires.
The multiplexer stands in the band because otherwise all 672 storage outputs
cross the band's north edge, where the router left faults at 40% to 50%
density.

7.2 Partition pins
------------------

The 22 lane pins lie on M5 on the south edge at a pitch of 0.96 um, centred,
in the order ``rx_data[0..9]``, ``rx_fclk``, ``rx_data[10..19]``,
``rx_frame``, so that the clock stands in the middle of its group. The top's
lane pins sit straight below them, which gives every bit the same wire to its
capture flop.

The 156 north pins lie on M5 at a pitch of 0.192 um (four tracks). Their
order follows the positions of the top's logic and SRAMs above the partition,
from west to east:

#. ring input (``ring_in_data``, ``ring_in_valid``, ``ring_commit``), next to
   the ring output of the partition to the west
#. coefficient fetch, under the coefficient SRAM
#. phase and pilot error, towards the centre
#. clock, reset and test, with ``core_clk`` near the middle of the edge
#. training spectrum
#. LLR stream, under the deskew SRAM
#. ring output, next to the ring input of the partition to the east

Signal routing stops at M6. The pin-order files are
``flow/pins/fde_chan_south.pins`` and ``flow/pins/fde_chan_north.pins``.

7.3 Top level
-------------

The die is a wide rectangle. The eight partitions stand in a row along the
south edge in R0, so that all copies share one set of pin positions. A strip
of four rows under them holds the lane port buffers and the top's lane clock
buffers, fenced so that no other cell enters it. One empty row separates the
strip from the partitions, because a partition's abstract blocks M1 and M2 23
nm past its outline. The SRAM strip runs along the north edge, with the
training estimator and phase loop at its centre, the ring bridge at the west
end and the remapper at the east end. The LLR routing column runs east of
``u_chan7``.

The SRAM strip is set by the deskew SRAM (33.6 um), a halo of 1 um and a band
of rows for the top's own logic and trunks between the partition row and the
SRAMs. The band is at least 8.64 um high, because the deskew read buses run
east through it to the remapper and M6 is the only layer that runs east and
west over the SRAMs; at 6.48 um the route left 105 faults over the SRAM
strip. The deskew SRAMs' lower edge is
then rounded up to a multiple of 2.16 um, which puts their M4 pins on tracks
and their edges on rows, and the core's top edge is rounded up to a whole row
above them. The coefficient SRAMs hang from the core's top edge, rounded down
to the same grid, and every SRAM's x is rounded down to a site.

Each column holds its channel's two SRAMs directly above the partition, the
coefficient SRAM at the west end in MY and the deskew SRAM at the east end in
R0. Both have their pins on one long edge, which then faces the top's logic
between them. Orientations other than R0 and MY are never used, because
FinFET devices cannot be turned.

Every partition must stand on the top's site grid (0.054 um) with its pins
on the 0.192 um pitch shared by M5 and M7, so the partition width and the plain
channel width are both multiples of 1.728 um, the least common multiple of
the two. The column pitch is then on both grids. The plain channel is the
smallest such multiple not below the planned 4 um, which is 5.184 um
(3 x 1.728), within the 12 um limit. The partition width is bounded as the
following table shows.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Bound
     - Width
     - Derivation
   * - SRAM pair with the logic between
     - 32.72 um
     - 2 x 8.36 + 2 x 1.0 halo + 14.0 of rows with taps
   * - North pins on free M5 tracks
     - 35.0 um
     - 156 pins at 0.192 um on the tracks that keep 0.12 um clear of the M5
       straps, about 4.47 free tracks per um
   * - Wide die (die width at least its height)
     - 33.4 um
     - 8w + 47.81 >= 8,975 / w + 46.2
   * - Top utilization at most 52%
     - 31.6 um
     - see below
   * - Built
     - 36.288 um
     - 21 x 1.728, the smallest width on the grid that meets every bound

The top's free area is the core less the partitions and the plain channels,
with halos and the column in it. With a partition of width w, a core area of
8,975 um2 and the band of section 7.3 under the SRAMs it is about
360.7 w + 2,162 + 103,430 / w um2. The top's netlist enters placement with
4,634.4 um2 of cells, which with the SRAMs' 4,119.8 um2 needs at least
16,835 um2 of free area at 52%, so w must be at least 31.6 um. The north pins
bind first: the next width down on the grid, 34.56 um, leaves about 154 free
tracks for the 156 pins. The bounds must be checked again whenever either
level's area changes.

The die then follows from the partition, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Value
     - Derivation
   * - Partition
     - 36.288 x 248.13 um
     - section 7.1
   * - Plain channels
     - 5.184 um, 7 of them
     - 3 x 1.728, within the 12 um limit
   * - Column pitch
     - 41.472 um
     - 24 x 1.728
   * - LLR column
     - 11.52 um
     - 201 pins at 0.056 um, within the 12 um limit
   * - Die width
     - 338.112 um
     - 8 x 36.288 + 7 x 5.184 + 11.52
   * - South strip
     - 4 rows, 1.08 um
     - plus one empty row and the 0.27 um margin
   * - Partition row
     - y = 1.62 to 249.75 um
     -
   * - Deskew SRAMs
     - y = 259.20 to 292.80 um
     - 249.75 + 8.64 rounded up to the 2.16 um grid
   * - Coefficient SRAMs
     - y = 263.52 to 291.52 um
     - core top less 28.0 rounded down to the 2.16 um grid
   * - Die height
     - 294.30 um
     - core top at 294.03 um, the SRAMs' 1.0 um halo and the next row edge
       above them, plus the 0.27 um margin
   * - Die
     - 338.112 x 294.30 um, 99,506 um2
     - a wide rectangle, width 1.15 times the height
   * - LLR foot
     - 11.52 x 20.25 um
     - south-east corner, 75 rows
   * - LLR repeater band
     - y = 133.11 to 136.89 um
     - 14 rows, halfway between the foot and the top of the partition row
   * - Gap to ``u_chan7``
     - 0.216 um
     - four sites between the partition's east edge and the column's rows

The plain channels hold no cells. They carry hard placement blockages and no
rows, and so does their continuation between the SRAMs of adjacent columns.
The column above its foot is closed the same way except for the repeater
band, so it carries only the LLR bus on M3, M5 and M7. The bus nets run
about 240 um from the SRAM strip to the foot, and no layer keeps them within
the slew limit without a repeater, which is what the band is for. A soft
placement blockage keeps the placer's own cells out of the band and leaves
it to the repeaters that the electrical repair adds, because output
registers placed there took their clock down the column up to 70 ps after
the foot's and broke the port skew limit. The foot holds the LLR port
buffers and most of the LLR output registers, and the rest stand in the
strip beside the remapper.

The column's rows start 0.216 um east of ``u_chan7``, because a partition's
rails reach 23 nm past its outline and rows that start at its edge leave
the top's rails shorted to them. The band is kept at 14 rows. A taller band
lets the placer move all the output registers into the foot, whose clock
comes down the column, and with 20 rows the core clock skew across the
hierarchy reached 175 ps at SS.

The top's utilization is 47.9% (4,634.4 um2 of cells and 4,119.8 um2 of
SRAMs over 18,287 um2 of free core), below its 52% target. The partition
width is bound by its north pins, so the next step down of 1.728 um is not
possible, the band under the SRAMs needs 8.64 um rather than 6.48 um for
routing, which adds 732 um2 of free core, and the core ends above the SRAMs'
halo, which adds 365 um2. The halo stays inside the core because where it
passed the core's edge the grid generator cut the core's M6 and M8 straps into slivers that
broke the M8 spacing rule.

At the final stage the layout holds 349,533 standard-cell instances without
fill cells: 8 x 38,364 in the partitions and 42,621 of the top's own, taps
and spare cells included (run ``s10_record`` at commit ``2cdf2e8``), against
the statement of work's figure of about 241,000. The top's layout adds
18,354 cells to its 24,267 after synthesis. Of these, 10,443 are hold
buffers, of which 5,896 delay a scan input and 995 an SRAM input, 2,977 are
taps and row end cells, 2,531 are repeaters, 708 are spare cells and 674 are
tie cells, most of them on the SRAMs' constant inputs. The partition's
layout adds 5,126 cells, of which 2,293 are taps and row end cells, 1,199
are hold buffers, 981 of them on scan inputs, and 720 are spare cells. The
Hambo-FDE integration figures document, section 5, counts every kind.

The release 1.2 candidate (run ``s12_record`` at commit ``4748a7c``) holds
331,874 standard-cell instances without fill: 8 x 37,378 in the partitions
and 32,850 of the top's own. The top's layout adds 9,294 cells to its 23,556
after synthesis, 1,213 of them hold buffers, and the partition's adds 4,242
to 33,136, 200 of them hold buffers. The top's utilization is 47.5%.

7.4 Top-level pins
------------------

The pin positions are set by script from the pin-order files, with the sides
and layers in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - Interface
     - Side
     - Layer
     - Order
   * - Lanes 0 to 7
     - south
     - M5
     - lane 0 west to lane 7 east, within a lane the partition's south
       order, each pin straight below its partition pin
   * - LLR (201 pins)
     - south
     - M5 and M7
     - ``llr_data[0..191]``, ``llr_valid[0..7]``, ``llr_block_start``, west
       to east under the column, layers alternating
   * - Core and ring
     - west
     - M4
     - ring input, ``ring_rst_n``, ``ring_clk``, ``core_clk``,
       ``core_rst_n``, ring output, south to north in the band under the
       SRAMs
   * - Test
     - north
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` over column i, with ``scan_clk``,
       ``test_mode`` and ``scan_en`` over column 4

The decoder's order is assumed to start with ``llr_data`` bit 0 at the west
end of the column. The front end's order is lane 0 at the west end, and
within a lane ``rx_data[0..19]`` and ``rx_frame`` with the clock between bits 9
and 10.

7.5 Power grid
--------------

Each level has a grid of straps over standard-cell rails. The partition's top
layer is M6, whose straps are its supply pins. The top reaches them from its
M7 straps, which cross every partition, and carries the supply down from M9,
where the bumps of an area array land. M8 and M9 carry nothing else. The
straps are given in the following table, with widths and pitches in um. Each
pitch holds one VDD and one VSS strap.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 14 46

   * - Level
     - Layer
     - Width
     - Pitch
     - Direction
     - Note
   * - both
     - M1, M2
     - 0.018
     - row
     - horizontal
     - rails along the rows
   * - both
     - M5
     - 0.120
     - 5.184
     - vertical
     - an eighth of the column pitch at the same offset on both levels, so
       the top's straps over each partition stand on the partition's own
   * - both
     - M6
     - 0.288
     - 5.400
     - horizontal
     - block pins in the partition
   * - top
     - M7
     - 0.544
     - 10.512
     - vertical
     - four pairs a column, clear of partition edges
   * - top
     - M8
     - 1.600
     - 21.600
     - horizontal
     -
   * - top
     - M9
     - 1.600
     - 41.472
     - vertical
     - block pins, bumps, a pair 2 um apart centred over each SRAM
   * - SRAMs
     - M5
     - 0.120
     - 1.080
     - vertical
     - reinforced, on the SRAMs' M4 supply bars
   * - SRAMs
     - M7
     - 0.544
     - 4.320
     - vertical
     - both rails over every SRAM
   * - SRAMs
     - M8
     - 1.600
     - 5.400
     - horizontal
     - joined to the M9 pair above

The M9 pitch is the column pitch, and each column holds two pairs, one over
its coefficient SRAM and one over its deskew SRAM, so that both rails land
directly above every SRAM. A uniform M9 pitch of 21.6 um left each SRAM
under one rail alone, which then came along M8 and M6 from the next strap,
10 um away and from the east side only at the die's west edge. The SRAMs'
own M8 straps shorten the run along M7 from the core grid's M8, 21.6 um
apart. M8 and M9 carry no signals, so neither costs routing tracks.

Vias from M6 to M7 and from M7 to M8 are set at a cut pitch of 0.078 um, and
those from M8 to M9 at 0.114 um, because the default arrays break the kit's
cut spacing above M6.

7.6 Static IR drop
-------------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top (bump to partition pin) takes 2% and the partition
1%. The SRAMs count 4 mW for each deskew macro and 3 mW for each coefficient
macro (56 mW in all).

The top's sign-off analysis counts every partition copy with the power of
the partition's own sign-off run, beside the SRAMs, so the partitions'
current flows through the top's grid. The project's summed check then adds,
for every partition instance and rail, the partition's own worst drop to the
top's drop at that partition's pins, and holds the sum to 3% of the SS
supply (18.9 mV).

The loads are given in the following table, at TT, from the sign-off runs
``s8_record_chan`` and ``s8_record_top`` (commit ``ab7c673``). The partition
runs its testbench's stream run and the top its sustained workload. The
SRAMs' share is the top's macro power less the partitions', and it holds
what the SRAMs' Liberty states beside the fixed figures above.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Load
     - Power
     - Note
   * - Partition, each
     - 23.69 mW
     - partition's sign-off power
   * - Partitions, all
     - 189.5 mW
     - counted in the top's analysis
   * - SRAMs
     - 149.6 mW
     - by difference, 56 mW of it the fixed figures
   * - Top's own cells
     - 12.4 mW
     -
   * - Top's analysis, all
     - 351.6 mW
     -

The drops found by the same runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 12 42

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst node
   * - partition
     - VDD
     - 0.35% (2.43 mV)
     - 1%
     - ``u_fft_inv`` butterfly of stage 5
   * - partition
     - VSS
     - 0.30% (2.10 mV)
     - 1%
     - clock leaf buffer in the north part of the block
   * - top
     - VDD
     - 1.20% (8.40 mV)
     - 2%
     - clock buffer of ``u_coef_ram2``
   * - top
     - VSS
     - 1.01% (7.04 mV)
     - 2%
     - repair buffer at the east end of the north strip

The summed check on the same layout (run ``s8_record_checks``) reads at most
5.65 mV on VDD at ``u_chan3`` (3.26 mV of the top and 2.39 mV of the
partition) and 5.35 mV on VSS at ``u_chan5`` (3.28 mV and 2.07 mV), against
18.9 mV.

7.7 Spare cells
---------------

Both levels carry groups of spare cells, so that a fix after tape-out can
be made in the metal layers alone. A group stands in one row and holds the
cells that the units' likely fixes need, listed in the following table.
Every input is tied low through the group's own tie-low cell, every output
is left open, and the tie-high cell is a spare of its own. ASAP7 has no 2:1
multiplexer, so the AO22 with one of the inverters stands in for one.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Cell
     - Width
     - Use
   * - ``INVx2_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 0.216, 0.324 um
     - inversion, select of the multiplexer
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 0.270, 0.378 um
     - delay and drive
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 0.324 um each
     - gating and enables
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 0.432 um each
     - next-state terms
   * - ``AO22x1_ASAP7_75t_R``
     - 0.486 um
     - two-input multiplexer with an inverter
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1.080 um
     - a register, of the design's own flop
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 0.162 um each
     - tie-offs, the tie-low holding the group's inputs

A group is 4.59 um wide (1.24 um2). The groups are spread in two ways: on
an even grid over the core, where a grid point finds rows within 6 um, and
at named spots, where the logic that a late fix most likely touches was
placed in run ``s9_record``. The spots are the partition's framer, the
equalizer's control and the capture FIFO's status, and the top's
coefficient control beside each coefficient SRAM, the phase loop, the
deskew control, the ring bridge and the LLR output registers in the
column's foot. The groups of each level are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Partition
     - Top
   * - Grid pitch
     - 12.096 x 15.120 um
     - 20.736 x 10.800 um
   * - Groups on the grid
     - 48
     - 40 (the rest of the points fall on partitions and SRAMs)
   * - Groups at spots
     - 4 framer, 4 equalizer control, 4 FIFO status
     - 8 coefficient control, 4 phase loop, 4 deskew control,
       2 ring bridge, 1 LLR foot
   * - Groups in all
     - 60 (720 cells)
     - 59 (708 cells)
   * - Spare cell area
     - 74.4 um2, 1.43% of the cell area
     - 73.1 um2, 1.58% of the cell area
   * - Utilization without spares
     - 57.9%
     - 47.9%
   * - Utilization with spares
     - 58.8%
     - 48.3%

The outlines were sized without the spares and are frozen, so the spares
stand on top of the utilization targets, as taps do. The groups are
inserted at the floorplan stage, after the taps and the grid and before
global placement, by ``flow/common/spare_cells.tcl`` from the settings of
each level's ``setup.tcl``. They are placed fixed and marked don't-touch,
so placement, timing repair and buffering leave them, and they are added
after the scan flops are swapped, so they stay out of the chains. Every
instance is named ``spare_<group>_<cell>`` (``spare_12_nand2x1``, say) and
every tie net ``spare_<group>_tie_low``. The pictures
``doc/images/fde_chan_spares.png`` and ``doc/images/fde_top_spares.png``
show the groups alone on each level's placed view.

7.8 Metal-only change of release 1.1
------------------------------------

Release 1.1 changes the top in the metal layers alone, on release 1.0's
routed database, and leaves the partition as released. The change adds
the ``REVISION`` register (section 5.8). Its patch is read from the fan-in
of the only registers whose next state changes, the ring node's output
byte ``u_ring_node.ring_out_data[7:0]``. In the RTL that fan-in gains one
term, the read data ``reg_rdata`` at address 0x13. In the release 1.0
netlist each read data bit is one net from the top registers' read
multiplexer to the ring node's forward multiplexer, with no other load,
so the patch breaks those eight nets and adds the term ahead of the ring
node. The gates of the patch are given in the following table, where a0
to a7 are the bits of the address register and the existing terms are
nets of the release 1.0 netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Gate
     - Spare cell
     - Function
   * - high terms
     - ``spare_53_nand2x1``
     - NAND of the existing terms for a4 and not a5 to a7, and for not
       a2 and not a3
   * - low bits
     - ``spare_7_nand2x1``
     - NAND of a0 and a1
   * - address match
     - ``spare_53_nor2x1``
     - NOR of the two NANDs, high at address 0x13
   * - bit i
     - AO22 of section 5.8
     - match AND value, OR the release 1.0 read data bit

The patch uses 19 spare cells in 8 of the 59 groups: the three gates of the
address match, eight AO22 and the eight groups' tie-high cells, which give
each AO22 its B2 input and the 1 bits their value. Every group lies within
23 um of the ring node's address register, and no cell is added, removed,
resized or moved. The gates, the spare cells, the nets they join
and the nets they break are kept in the patch map of release 1.1's commit
(``ea68545``), which a scripted stage of that commit applies to the routed
database. That stage takes the wires off only the nets that the map touches
and routes them again. The patched layout is compared with release 1.0's by
the sign-off command's frozen check. The release 1.2 candidate is a
full-layer implementation, and its tree holds neither the map nor the
stage.

8 Clock trees
=============

8.1 Core clock
--------------

``core_clk`` enters at the west pin and drives the top's registers, the SRAM
clock pins and each partition's ``core_clk`` pin. The top's tree is balanced
to the partition's own insertion, so that the skew across the hierarchy stays
within 100 ps and the insertion within 600 ps. The partition's tree is built
with a skew bound of 30 ps and the top's with 40 ps.

The tree builder is not allowed to copy the top's clock multiplexer. It would
otherwise spread the copies over the die and build a second tree above them,
which put the top's registers at up to 706 ps. The SRAM clock pins are found
by tracing from the ``core_clk`` port through buffers, inverters and the
multiplexer, and every SRAM has a clock buffer of its own at its pins,
because two SRAMs on one leaf left it at 355 ps of clock slew.

The SRAMs' models ask 50 ps of hold on every input at every corner, and an
SRAM clocked with the registers that launch into it therefore needed about
five hold buffers on every input (3,768 of release 1.1's 10,443). Each SRAM's
own buffer is therefore fed from a second buffer beside the driver of a net
further up the tree. The nets up to six levels above the SRAM's leaf are
tried, each with a BUFx6f, BUFx4, BUFx3 or BUFx2 as the tap, and the tap
that clocks the SRAM earliest wins, as long as the SRAM stays within 60 ps
ahead of the mean arrival of the top registers that launch into it at SS.
The SRAM clock pins are sinks of ``core_clk`` like the registers, so this
limit keeps the skew over every sink under 100 ps, and hold repair adds
buffers at the SRAM inputs for the rest, with 5 ps more hold in hand there
than elsewhere. The SRAMs' setup and their read data keep ample slack, since
their inputs come straight from registers and their outputs leave 218 ps
after the edge.

The trees as built are given in the following table. The latencies, skew
and insertions come from the project's clock skew check, timed flat across
both levels at the final stage with extracted parasitics, on the layout of
commit ``f0b8509`` (run ``s14_final_checks``). A sink's latency is taken midway
between its early and late arrival, the skew is taken over every sink, the
SRAM clock pins included, and the insertion is the latest late arrival with
derates. The figures at the SRAM clock pins rest on the SRAMs'
typical-only models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - Partition registers, latency
     - 421.8 to 451.2 ps
     - 318.2 to 342.7 ps
     - 260.7 to 283.8 ps
     -
   * - Top registers, latency
     - 401.2 to 444.5 ps
     - 300.4 to 336.1 ps
     - 243.5 to 277.0 ps
     -
   * - SRAM clock pins, latency (estimate)
     - 353.9 to 384.8 ps
     - 263.6 to 289.3 ps
     - 212.8 to 236.0 ps
     -
   * - Skew over every sink
     - 97.3 ps
     - 79.1 ps
     - 71.0 ps
     - 100 ps
   * - Skew over the registers alone
     - 50.0 ps
     - 42.3 ps
     - 40.3 ps
     -
   * - Insertion
     - 486.3 ps
     - 368.7 ps
     - 304.8 ps
     - 600 ps

The top's clock trunks, the nets between tree buffers, are routed at twice
the layers' spacing. One trunk beside the remapper otherwise took two thirds
of its capacitance as coupling to long signal wires, and sign-off read it
15 ps slower than the flow did (run record "Top hold margin and the clock
trunk rule"). The leaf nets to the registers keep the default rule.

Port budgets of the core domain count from the mean clock arrival at the
top's registers, not from the ``core_clk`` pin. Against that reference the
420 ps LLR output delay leaves about 490 ps for clock-to-output, the wire to
the pin and the port buffer. The LLR output registers are on the balanced
tree, and in run ``s14_final`` their latest one is clocked 2.1 ps after the
mean at SS and 2.6 ps after it at FF, which comes out of that budget. The integration notes state the reference so that
the decoder's clock is balanced to it.

8.2 Forwarded clocks
--------------------

Each ``rx_fclk`` tree serves only the capture flops and the FIFO write side
at the partition's south edge, and its insertion, from the top pin to every
sink, stays within 150 ps. Its root multiplexer and buffers may be SLVT for
that. The 21 data bits reach their capture flops through equal buffering and
equal wire, so that their arrivals lie within 50 ps of each other against
the clock. Both limits hold at the SS and FF corners and are reported per
lane in the lane capture table, with the setup and hold margin against the
pin window.

Inside the partition the lane tree's root multiplexer and buffers are SLVT,
and the tree reaches the latest of its 761 registers 104.2 ps after the
partition's pin at SS. At the top each lane clock's buffers are SLVT and
stand in the fenced south strip under their lane's pin. The worst lane's
figures, taken flat from the top pin at the final stage, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion from the top pin
     - 118.0 ps
     - 74.6 ps
     - 150 ps
   * - Data arrival spread
     - 19.7 ps
     - 10.9 ps
     - 50 ps

8.3 Ring and scan clocks
------------------------

``ring_clk`` serves only the ring side of the ring bridge. ``scan_clk``
reaches every register through the clock multiplexers at the roots and is
used in shift mode only.

In shift mode every root passes ``scan_clk``, so the ring side, the
partitions and the top's own registers form one domain, and their trees
must be balanced with each other. Only the top's core root takes
``scan_clk`` from its port. Each partition's ``scan_clk`` pin is fed from
the top's muxed core clock, on the leaf that drives the same partition's
``core_clk`` pin, so both pins of a partition see one arrival and the tree
that balances the partitions with the top's registers serves both modes.
In func the partition's own multiplexer ignores the pin, and its timing
model has no arc from it.

The ring root's scan input is fed from the core tree as well. It joins the
lowest net of the core tree that is shared by every core register of the
ring bridge and arrives early enough, through a buffer of its own and as
many delay buffers as bring the ring registers to the mean arrival of the
bridge's core registers in shift mode. The bridge's crossings then share
the core tree's path down to that net, which carries no on-chip variation
between the two sides, and their hold and removal checks see only the
difference below it. In func the ring root passes ``ring_clk`` and the
ring tree keeps its own insertion. Both the net and the number of delay
buffers are found by the clock tree step from the built tree.

8.4 Clock targets
-----------------

The clock targets are given in the following table. They apply at SS
(0.63 V, 100 C) with OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
     - Tree
   * - ``core_clk``
     - 30 ps
     - 8 ps
     - skew 100 ps across the hierarchy, insertion 600 ps
   * - ``rx_fclk_i``
     - 40 ps
     - 8 ps
     - insertion 150 ps, data arrival spread 50 ps
   * - ``ring_clk``
     - 600 ps
     - 8 ps
     -

9 Model checking
================

9.1 Method
----------

The capture FIFO's pointer, replay and reset rules and the coefficient bank
swap were model-checked in Murphi before their RTL was written. The models
are ``model/murphi/capture_fifo.m`` and ``model/murphi/coef_swap.m``.
``make model`` translates each with Rumur, compiles the checker with
``cc -O2 -mcx16`` and runs it with four threads. The target is not part of
CI. Every check below is an assertion, an invariant or a liveness property
of a model, and a cover that is never hit is reported as an error. Fields
that are idle in a state (pointers of a held side, empty pipeline stages,
unwritten storage) are left undefined there, so that they do not multiply
the states.

9.2 Capture FIFO model
----------------------

The FIFO model is a message model with one rule for each clock edge. A core
edge updates every core-domain register from the old values, and a lane edge
does the same for the write side. The two edges interleave freely, so either
clock can run at any rate relative to the other, or stop. A synchronizer
stage that samples a value that changed since its previous edge may resolve
every changed bit to the old or the new value, so a multi-bit change is seen
as any mix of the two. Each stored sample carries the sample pointer at which
it was written, and the storage is marked unwritten at every reset request.

The model contains the rules of sections 4.3 and 4.4:

* one two-sample word written per lane edge, Gray word pointers, and
  fullness judged against R through a two-stage synchronizer
* the empty test at every read, with an underrun or a re-acquisition
  returning P to R
* the block start with P = R, and R advancing by one sample on each of the
  first NEW reads and held for the last OVL reads
* acquisition, which drops one sample at a time until OVL + ``START_NEW``
  samples are present and the frame bit (a free choice) is seen
* a reset request in any state, in the order of section 4.3.5

The checks of the FIFO model are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Failing condition
   * - Ownership
     - a write lands in a word that holds a sample at or beyond R while the
       read side runs
   * - Written data
     - a read finds an entry not written since the reset
   * - Data and order
     - a read at position p returns a sample written at another position
       (an overwritten or stale entry)
   * - Pointer relation
     - W is more than the depth ahead of the synchronized R, or the
       synchronized W more than the depth ahead of R or P
   * - Replay window
     - P is more than OVL ahead of R
   * - Progress
     - a state is reached from which no block can start

The asynchronous clear of the lane reset synchronizer follows a core edge,
because the request is a core register, so the acknowledge changes almost a
full period before the next core edge and the core-side synchronizer never
samples it while it changes. The model's synchronizer rule must not apply
to that stage. The first run applied it, and reported a failure that the
design cannot show.

9.3 Coefficient swap model
--------------------------

The swap model is cycle-accurate in the core clock. It contains the
partition's block grid and fetch pipeline (address register, SRAM read, top
data register, partition input register, multiplier operand), the
coefficient SRAM with both banks of every bin, the top's active bank,
complete flag and ready state, the ``coef_ready`` and ``coef_clear``
registers in both directions, and the training estimator's masked shadow
writes. It has no stall and no bypass. The estimator writes one bin per
cycle in any order once a run has started, and ``coef_clear`` may rise or
fall in any cycle. Every bank word carries a tag of the estimator run that
wrote it. The swap, the half-select, the estimator interlock and the block
ready state follow sections 4.6, 5.2.1 and 5.3.

The checks of the swap model are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Failing condition
   * - No mixing
     - one block's coefficients come from both banks, or a ready block's
       from two estimator runs
   * - Complete shadow
     - a swap exposes a bin that is unwritten or written by a run other
       than the last complete one
   * - Active bank
     - an estimator write lands in the active bank
   * - Ready
     - ready rises without a swap, a ready channel's active bank holds
       anything but one complete run, or a ready block receives unknown or
       unwritten data
   * - Lane reset
     - a complete flag or a shadow write survives a cycle in which
       ``coef_clear`` is seen
   * - Progress
     - a state is reached from which the channel cannot become ready

9.4 Sizes and results
---------------------

Both models are scaled to the smallest size at which requests collide. The
FIFO model takes N = 8, OVL = 2, NEW = 6, ``START_NEW`` = 1 and a depth of 4
words (8 samples). This is the design at N = 32 divided by four, which keeps
the depth at one block as in the design, so that the write side reaches the
word at R during the last OVL reads of a block. ``START_NEW`` takes its
smallest value, where the design's 8 would scale to 2, so the model admits
every block start that the design makes and more. These sizes are not changed
by N, and both models were run again at N = 32 unchanged. The swap model
takes 4 bins, so that a run of shadow
writes is as long as a block and its last write can meet a block start in
every phase. It contains one channel in full. The estimator's second channel
appears only as the cycles that its runs take, because the channels share
nothing else. Run tags count modulo 3.

The results of ``make model`` with four threads are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 18 20

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``capture_fifo``
     - 26,084
     - 181,180
     - 1 s
     - pass
   * - ``coef_swap``
     - 1,571,700
     - 9,358,656
     - 74 s
     - pass

Each model was also run with each of the wrong rules in the following
table, one at a time. The wrong rules are not kept in the models, and every
one of these runs failed.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Model
     - Wrong rule
     - Failure
   * - ``capture_fifo``
     - fullness against P instead of R
     - overwrite of an entry that the read side still needs
   * - ``capture_fifo``
     - read side released on the acknowledge high, without first seeing it
       low
     - read of an entry not written since the reset
   * - ``capture_fifo``
     - read side released without the acknowledge
     - read of an entry not written since the reset
   * - ``capture_fifo``
     - empty test only at the block start
     - read of a stale entry
   * - ``coef_swap``
     - swap without the complete flag
     - swap without a complete shadow write
   * - ``coef_swap``
     - run started while a swap is pending
     - estimator write into the active bank
   * - ``coef_swap``
     - coefficient returns taken without the partition's own issued-read
       record
     - ready block that does not start with the swapped run
   * - ``coef_swap``
     - half selected from the current bank bit at the top's data register
     - block that mixes both banks

9.5 Rules fixed by the models
-----------------------------

Writing the models decided the rules in the following table. Each is stated
in the section given, and the RTL follows it.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Rule
     - Subject
     - Section
   * - 1
     - acknowledge taken from the lane reset synchronizer's own output
     - 4.3.5
   * - 2
     - acknowledge seen low before the read side waits for it high
     - 4.3.5
   * - 3
     - empty test at every read of a block
     - 4.4.2
   * - 4
     - write side accepts words only while it sees the read side's run flag,
       and drops others without an overflow
     - 4.3.5
   * - 5
     - no estimator run on a channel whose swap is pending
     - 5.2.1
   * - 6
     - swap decided at the address edge, with the half-select taken after
       the decision
     - 5.3
   * - 7
     - coefficient returns taken only for the partition's own issued reads
     - 4.6.1
   * - 8
     - block ready state sampled with the block's first coefficient
     - 4.6.5
   * - 9
     - a read never selects the half that a write of the same cycle reaches
     - 5.3

9.6 Counterexamples as directed tests
-------------------------------------

Every counterexample that the models found is a directed test, as the
following table shows. M1 to M3 run in
``tests/unit/infra/capture_fifo_hazard_tb.sv``, M6 in
``tests/unit/chan/equalizer_ready_tb.sv``, and M4, M5 and M7 as the cases
``m4``, ``m5`` and ``m7`` of ``tests/unit/top/coef_swap_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Test
     - Stimulus and expected result
   * - M1
     - Lane soft reset for one core cycle while the lane clock is stopped,
       and the clock restarts 20 core cycles later. ``coef_clear`` must stay
       high until the write side has been reset and released, and the first
       block after the reset must contain only samples received after the
       restart.
   * - M2
     - Lane clock stopped at read 20 of a block and restarted 100 core
       cycles later. The re-acquire status must be set and the reader must
       re-acquire. No sample written before the stop may be read twice, and
       no unwritten entry may reach the transform.
   * - M3
     - Lane clock 2% fast against the core clock (plusarg
       ``fast_percent``), so that the FIFO fills. The overflow status must
       be set, and every block's first OVL samples must equal the last OVL
       samples of the previous window until the re-acquisition.
   * - M4
     - The last shadow write of a run, then the first write of a new run
       for the same channel in the cycle of the next ``coef_first``. The new
       run must wait until the swap has taken place, and no write may reach
       the active bank.
   * - M5
     - Swap at a block start while the last read of the previous block is
       in flight. Every block's coefficients at the multiplier must come
       from one bank.
   * - M6
     - Lane reset of the shortest length that the partition allows,
       asserted in the cycle after a swap read. No block that starts before
       the next swap may be marked ready, and ``coef_ready`` must fall.
   * - M7
     - Lane reset during a shadow write, then a block start. No swap may
       take place, and ready must stay low until a later complete run has
       been swapped in.

The bench of M4, M5 and M7 runs the training estimator, one channel's
coefficient control and its SRAM model against a mirror of both banks. It
checks that no write reaches the active bank, that every ready block comes
from one bank that holds one complete run which saw no lane reset, the
number of swaps, and the cycles from the swapping read to ``coef_ready``.

At 2% and 5% fast, M3 does not detect a write side that tests fullness
against P, because the overflow against R restarts acquisition before the
overwritten replay words are read. That rule is covered by the model, and at
10% fast by the read side's assertion on the fill against R.

9.7 Limits of the models
------------------------

The FIFO model leaves out the lane capture flops, the values of the frame
bit (a free choice at each acquisition step), the crossings of the overflow
and re-acquire status and their write-one-to-clear, and the lane-clock
running status. An overflow appears only as a re-acquisition that may happen
in any cycle of a block. Because the clocks interleave freely, the model
shows safety and progress at any clock ratio and says nothing about
throughput at the locked 3/8 ratio, which the testbench's sustained workload
measures. The release of the reset synchronizers is taken as exact.

The swap model contains one channel in full and represents the second only
as estimator occupancy. A model with two channels in full had passed 72
million states without finishing after 30 minutes, and was cut down. The
model also leaves out the coefficient values, the eight-channel round robin
and the training period, the acquisition delay after a lane reset (a block
may start in the first cycle after it), and the phase sum and deskew
alignment that use the ready state. The bit-reversed order is the only fetch
order checked.
