// ----------------------------------------------------------------------------
// capture_fifo_reset_spread_tb.sv : capture FIFO under spread resets
// ----------------------------------------------------------------------------

module capture_fifo_reset_spread_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import fde_pkg::*;

  localparam int  SEQ_W       = 2 * SAMPLE_W;
  localparam int  SEQ_SPAN    = 1 << SEQ_W;
  localparam int  DEPTH       = 16;
  localparam int  WORD_W      = 2 * LANE_W;
  localparam int  IDLE_W      = $clog2(16 + 1);
  localparam real CORE_HALF   = 470.588;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real LANE_HALF   = CORE_HALF * 8.0 / 3.0;

  // ---------------------------------------------------------------------------
  // Clocks and lane source
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  real  core_rise_ps = -1.0;

  // The rise time is set ahead of the edge, so that every process woken by
  // the edge sees it
  initial forever begin
    #(CORE_HALF);
    if (!core_clk)
      core_rise_ps = $realtime;
    core_clk = ~core_clk;
  end

  function automatic real next_core_rise();
    return core_rise_ps + CORE_PERIOD;
  endfunction

  // Lane edge n lies at lane_origin + lane_shift + n * LANE_HALF, plus a
  // random jitter. Odd edges rise. A test can move the grid, and exempt one
  // edge from the jitter, to place a rising edge at a chosen time.
  logic [SEQ_W-1:0] rx_data = '0;
  logic             rx_frame = 1'b0;
  int               lane_seq = 1;
  int               frame_offset;
  int               jitter_ps;
  real              lane_origin;
  real              lane_shift = 0.0;
  int               edge_index = 0;
  int               exact_edge = -1;
  real              pending_edge_ps;
  real              lane_rise_ps = -1.0;

  initial begin
    #(1.0);
    forever begin
      edge_index++;
      pending_edge_ps = lane_origin + lane_shift + real'(edge_index) * LANE_HALF;
      if (jitter_ps > 0 && edge_index != exact_edge)
        pending_edge_ps = pending_edge_ps + real'($urandom_range(2 * jitter_ps)) - real'(jitter_ps);
      #(pending_edge_ps - LANE_HALF / 2.0 - $realtime);
      rx_data  = SEQ_W'(lane_seq);
      rx_frame = (lane_seq % FRAME) == frame_offset;
      #(pending_edge_ps - $realtime);
      if (!lane_clk)
        lane_rise_ps = $realtime;
      lane_clk = ~lane_clk;
      lane_seq = lane_seq + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  // rst_n and soft_reset are the nets as driven. The FIFO takes dut_rst_n and
  // dut_soft_reset, which the spread model below derives from them.
  logic                rst_n = 1'b0;
  logic                soft_reset = 1'b0;
  logic                dut_rst_n = 1'b0;
  logic                dut_soft_reset = 1'b0;
  logic                clear_overflow = 1'b0;
  logic                clear_reacquire = 1'b0;
  logic [WORD_W-1:0]   lane_word;
  logic                out_valid;
  logic                out_first;
  logic [LANE_W-1:0]   out_sample;
  logic                lane_running;
  logic                overflow;
  logic                reacquire;
  logic                in_reset;

  lane_capture u_capture (
    .lane_clk  (lane_clk),
    .rx_data   (rx_data),
    .rx_frame  (rx_frame),
    .lane_word (lane_word)
  );

  capture_fifo u_fifo (
    .lane_clk        (lane_clk),
    .lane_word       (lane_word),
    .core_clk        (core_clk),
    .rst_n           (dut_rst_n),
    .soft_reset      (dut_soft_reset),
    .clear_overflow  (clear_overflow),
    .clear_reacquire (clear_reacquire),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_sample      (out_sample),
    .lane_running    (lane_running),
    .overflow        (overflow),
    .reacquire       (reacquire),
    .in_reset        (in_reset)
  );

  int  errors = 0;
  int  cycle = 0;
  bit  judging = 1'b0;
  bit  spreading = 1'b1;
  real window_ps = 100.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic logic [63:0] any_bits();
    return {$urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Reset spread, lane side
  // ---------------------------------------------------------------------------

  // The lane synchronizer asserts at the core edge of the request, at any
  // phase of lane_clk. A change within the window ahead of a rising lane
  // edge is held off at every load until that edge has passed, and each
  // load flop then takes the reset at random. A change just after an edge
  // takes effect at once, with the same choice. A storage bit that took the
  // reset was not written at that edge and keeps the value it held before.
  localparam int NETS        = 5;
  localparam int LANE_RESET  = 0;
  localparam int CORE_RESET  = 1;
  localparam int SOFT_RESET  = 2;
  localparam int REQUEST     = 3;
  localparam int READ_LIVE   = 4;

  string net_name [NETS] = '{"lane_rst_n (write side, monitor):", "rst_n (read_live, monitor):       ",
                             "soft_reset:                       ", "request_next (reset_request):     ",
                             "u_read.live (read side):          "};

  logic [NETS-1:0]           net_bits;
  logic [NETS-1:0]           net_last;
  int                        at_edge    [NETS] = '{default: 0};
  int                        ahead      [NETS] = '{default: 0};
  int                        behind     [NETS] = '{default: 0};
  int                        outside    [NETS] = '{default: 0};
  int                        unmodelled [NETS] = '{default: 0};
  int                        spreads    [NETS] = '{default: 0};
  bit                        lane_held = 1'b0;
  logic [DEPTH-1:0][WORD_W-1:0] storage_before;

  assign net_bits[LANE_RESET] = u_fifo.lane_rst_n;
  assign net_bits[CORE_RESET] = u_fifo.rst_n;
  assign net_bits[SOFT_RESET] = u_fifo.soft_reset;
  assign net_bits[REQUEST]    = u_fifo.request_next;
  assign net_bits[READ_LIVE]  = u_fifo.u_read.live;

  function automatic bit asserted(input int net);
    return (net == SOFT_RESET || net == REQUEST) ? net_bits[net] === 1'b1 : net_bits[net] === 1'b0;
  endfunction

  always @(negedge lane_clk)
    storage_before = u_fifo.u_write.storage;

  task automatic lane_spread();
    logic [DEPTH-1:0][WORD_W-1:0] storage_now;
    logic [WORD_W-1:0]            mask;
    if (!spreading)
      return;
    spreads[LANE_RESET]++;
    u_fifo.u_write.write_binary    = u_fifo.u_write.write_binary & any_bits();
    u_fifo.u_write.write_gray      = u_fifo.u_write.write_gray & any_bits();
    u_fifo.u_write.overflow_toggle = u_fifo.u_write.overflow_toggle & any_bits();
    u_fifo.u_monitor.heartbeat     = u_fifo.u_monitor.heartbeat & any_bits();
    storage_now = u_fifo.u_write.storage;
    for (int entry = 0; entry < DEPTH; entry++) begin
      mask               = WORD_W'(any_bits());
      storage_now[entry] = (storage_now[entry] & mask) | (storage_before[entry] & ~mask);
    end
    u_fifo.u_write.storage = storage_now;
  endtask

  function automatic real lane_to_edge();
    return lane_clk ? pending_edge_ps + LANE_HALF - $realtime : pending_edge_ps - $realtime;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset spread, core read side
  // ---------------------------------------------------------------------------

  // rst_n comes from the reset pipeline, which asserts asynchronously, and
  // the test drives soft_reset at any phase too. Their loads and those of
  // request_next and live follow the same model at core_clk edges. A
  // release just after an edge is counted only.
  bit  core_holding = 1'b0;
  real core_hold_ps = -1.0;
  real core_effect_ps = -1.0;

  task automatic drive_core_loads();
    dut_rst_n      = rst_n;
    dut_soft_reset = soft_reset;
  endtask

  task automatic core_spread(input int net);
    logic [IDLE_W-1:0] mask;
    if (!spreading)
      return;
    spreads[net]++;
    case (net)
      CORE_RESET: begin
        mask                         = IDLE_W'(any_bits());
        u_fifo.read_live             = u_fifo.read_live & any_bits();
        u_fifo.u_monitor.idle_cycles = (u_fifo.u_monitor.idle_cycles & mask) | (IDLE_W'(16) & ~mask);
      end
      REQUEST: begin
        u_fifo.reset_request = u_fifo.reset_request | 1'($urandom_range(1));
        u_fifo.read_live     = u_fifo.read_live & any_bits();
      end
      READ_LIVE: begin
        u_fifo.u_read.running       = u_fifo.u_read.running & any_bits();
        u_fifo.u_read.grid          = u_fifo.u_read.grid & any_bits();
        u_fifo.u_read.retained      = u_fifo.u_read.retained & any_bits();
        u_fifo.u_read.read_pointer  = u_fifo.u_read.read_pointer & any_bits();
        u_fifo.u_read.resync        = u_fifo.u_read.resync & any_bits();
        u_fifo.u_read.starved       = u_fifo.u_read.starved & any_bits();
        u_fifo.u_read.retained_gray = u_fifo.u_read.retained_gray & any_bits();
        u_fifo.u_read.overflow_last = u_fifo.u_read.overflow_last & any_bits();
        u_fifo.u_read.out_valid     = u_fifo.u_read.out_valid & any_bits();
        u_fifo.u_read.out_first     = u_fifo.u_read.out_first & any_bits();
        u_fifo.u_read.out_sample    = u_fifo.u_read.out_sample & any_bits();
        u_fifo.u_read.overflow      = u_fifo.u_read.overflow & any_bits();
        u_fifo.u_read.reacquire     = u_fifo.u_read.reacquire & any_bits();
      end
      default: ;
    endcase
  endtask

  task automatic spread_after_edge(input int net);
    fork
      begin
        if (net == LANE_RESET)
          @(posedge lane_clk);
        else
          @(posedge core_clk);
        #1.0;
        if (net == LANE_RESET)
          lane_spread();
        else
          core_spread(net);
      end
    join_none
  endtask

  // Driver of the core loads. An assertion within the window ahead of an
  // edge reaches them 1 ps after that edge.
  initial forever begin
    @(rst_n or soft_reset);
    if (core_holding)
      continue;
    if (spreading && judging && (rst_n === 1'b0 && dut_rst_n === 1'b1 || soft_reset === 1'b1 && dut_soft_reset === 1'b0)
        && next_core_rise() - $realtime <= window_ps) begin
      core_holding = 1'b1;
      fork
        begin
          @(posedge core_clk);
          core_effect_ps = $realtime;
          #1.0;
          core_hold_ps = $realtime;
          core_holding = 1'b0;
          drive_core_loads();
        end
      join_none
    end
    else begin
      drive_core_loads();
    end
  end

  // An initial block, because a level block that releases a force can miss
  // a change of its inputs in the four-state simulator
  initial forever begin
    real since;
    real to_edge;
    @(net_bits);
    for (int net = 0; net < NETS; net++) begin
      if (net_bits[net] === net_last[net])
        continue;
      net_last[net] = net_bits[net];
      if (net == LANE_RESET && lane_held)
        continue;
      if (!judging)
        continue;

      if (net == LANE_RESET) begin
        since   = $realtime - lane_rise_ps;
        to_edge = lane_to_edge();
      end
      else begin
        since   = $realtime - core_rise_ps;
        to_edge = next_core_rise() - $realtime;
      end

      if (net != LANE_RESET && $realtime == core_hold_ps) begin
        ahead[net]++;
        core_spread(net);
      end
      else if (since == 0.0) begin
        at_edge[net]++;
      end
      else if (since <= window_ps) begin
        behind[net]++;
        if (!asserted(net))
          unmodelled[net]++;
        else if (net == LANE_RESET)
          lane_spread();
        else
          core_spread(net);
      end
      else if (to_edge <= window_ps) begin
        ahead[net]++;
        if (net == LANE_RESET && asserted(net) && spreading) begin
          lane_held = 1'b1;
          force u_fifo.lane_rst_n = 1'b1;
          fork
            begin
              @(posedge lane_clk);
              #1.0;
              release u_fifo.lane_rst_n;
              lane_held = 1'b0;
              net_last[LANE_RESET] = 1'b0;
              lane_spread();
            end
          join_none
        end
        else if (!asserted(net)) begin
          spread_after_edge(net);
        end
      end
      else begin
        outside[net]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset state seen from outside
  // ---------------------------------------------------------------------------

  // The core edge at which some read-side loads may first take a reset. The
  // cycle after it is the onset, in which the read side's registers may
  // still disagree.
  real onset_edge_ps = -1.0;
  int  onset_valid = 0;
  int  onset_cycles = 0;

  always @(negedge dut_rst_n or posedge dut_soft_reset) begin
    if (judging) begin
      if ($realtime == core_hold_ps)
        onset_edge_ps = core_effect_ps;
      else if ($realtime - core_rise_ps <= window_ps && spreading)
        onset_edge_ps = core_rise_ps;
      else
        onset_arm();
    end
  end

  task automatic onset_arm();
    fork
      begin
        @(posedge core_clk);
        onset_edge_ps = $realtime;
      end
    join_none
  endtask

  // Lane sample numbers that a word written after the write side's release
  // can hold
  int  release_seq = 0;
  bit  lane_in_reset = 1'b0;
  int  lane_resets = 0;

  always @(u_fifo.lane_rst_n) begin
    if (lane_held) begin
    end
    else if (u_fifo.lane_rst_n === 1'b0) begin
      lane_in_reset = 1'b1;
    end
    else if (u_fifo.lane_rst_n === 1'b1 && lane_in_reset) begin
      lane_in_reset = 1'b0;
      lane_resets++;
      release_seq = lane_seq - 3;
    end
  end

  // ---------------------------------------------------------------------------
  // Output checker
  // ---------------------------------------------------------------------------

  int blocks = 0;
  int fresh_blocks = 0;
  int position;
  int block_base;
  int block_start_cycle;
  int last_block_base;
  bit locked = 1'b0;
  bit first_block = 1'b0;
  bit epoch_open = 1'b0;
  bit expect_stream = 1'b0;
  bit was_in_reset = 1'b1;
  bit status_told = 1'b0;

  function automatic int seq_of(input logic [LANE_W-1:0] sample);
    return int'(sample[SEQ_W-1:0]);
  endfunction

  function automatic int seq_diff(input int later, input int earlier);
    return (later - earlier + SEQ_SPAN) % SEQ_SPAN;
  endfunction

  always @(negedge core_clk) begin
    bit onset;
    bit side_reset;
    cycle++;
    onset      = onset_edge_ps >= 0.0 && $realtime > onset_edge_ps && $realtime < onset_edge_ps + CORE_PERIOD;
    side_reset = in_reset === 1'b1 || u_fifo.lane_rst_n === 1'b0;

    if (judging && $isunknown({out_valid, out_first, in_reset, lane_running, overflow, reacquire}))
      fail("unknown control output");

    // Reset onset
    if (judging && onset) begin
      onset_cycles++;
      if (out_valid === 1'b1)
        onset_valid++;
      locked        = 1'b0;
      expect_stream = 1'b0;
      epoch_open    = 1'b0;
    end

    // While either side is in reset
    if (judging && !onset && side_reset) begin
      if (out_valid === 1'b1)
        fail("sample delivered while a side is in reset");
      if (overflow === 1'b1 || reacquire === 1'b1)
        fail($sformatf("sticky bits overflow %b reacquire %b while a side is in reset", overflow, reacquire));
      locked        = 1'b0;
      expect_stream = 1'b0;
      epoch_open    = 1'b0;
      was_in_reset  = 1'b1;
    end

    // First cycle out of reset
    if (judging && !onset && !side_reset && was_in_reset) begin
      was_in_reset = 1'b0;
      epoch_open   = 1'b1;
      first_block  = 1'b1;
      status_told  = 1'b0;
    end

    // Reported once after each release, so that later errors still show
    if (judging && epoch_open && !onset && !status_told && (overflow === 1'b1 || reacquire === 1'b1)) begin
      fail($sformatf("%s after the release", overflow === 1'b1 ? "overflow" : "re-acquire"));
      status_told = 1'b1;
    end

    if (judging && epoch_open && !onset && out_valid !== 1'b1 && expect_stream)
      fail("gap in the sample stream after the release");

    if (judging && epoch_open && !onset && out_valid === 1'b1) begin
      if (out_first === 1'b1) begin
        if (locked && cycle - block_start_cycle != N)
          fail($sformatf("block started %0d cycles after the previous one", cycle - block_start_cycle));
        if (locked && seq_diff(seq_of(out_sample), block_base) != NEW)
          fail($sformatf("block base %0d after %0d", seq_of(out_sample), block_base));
        locked            = 1'b1;
        expect_stream     = 1'b1;
        block_base        = seq_of(out_sample);
        block_start_cycle = cycle;
        position          = 0;
        blocks++;
        if (first_block)
          fresh_blocks++;
      end
      else begin
        position++;
      end

      if (!locked) begin
        fail("sample outside a block");
      end
      else begin
        if (position >= N)
          fail("block longer than N");
        if (seq_diff(seq_of(out_sample), release_seq) > SEQ_SPAN / 2)
          fail($sformatf("sample %0d at position %0d was not written after the reset (first allowed %0d)",
                         seq_of(out_sample), position, release_seq));
        if (seq_diff(seq_of(out_sample), block_base) != position)
          fail($sformatf("position %0d holds sample %0d, block base %0d", position, seq_of(out_sample), block_base));
        if (out_sample[LANE_W-1] != ((seq_of(out_sample) % FRAME) == frame_offset))
          fail($sformatf("sample %0d carries a wrong frame bit", seq_of(out_sample)));
        if (out_sample[LANE_W-1] && position != OVL)
          fail($sformatf("frame bit at window position %0d", position));
        if (first_block && position == OVL) begin
          if (!out_sample[LANE_W-1])
            fail($sformatf("first block after the release holds sample %0d without the frame bit at position %0d",
                           seq_of(out_sample), OVL));
          first_block = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int seed;
  int attempts;
  int lane_targeted = 0;
  int core_resets = 0;
  int soft_resets = 0;

  task automatic wait_blocks(input int count, input string label);
    int start;
    int limit;
    start = blocks;
    limit = 0;
    while (blocks - start < count && limit < (count + 4) * 2 * FRAME) begin
      @(negedge core_clk);
      limit++;
    end
    if (blocks - start < count)
      fail($sformatf("%s: only %0d of %0d blocks", label, blocks - start, count));
  endtask

  // Moves the lane grid so that a rising edge falls offset_ps after a core
  // edge, taking the core edge from the next few that needs the least move.
  // Returns that core edge.
  task automatic place_lane_edge(input real offset_ps, output real core_edge_ps);
    real best_shift;
    real best_edge;
    int  best_index;
    real target;
    real nominal;
    int  index;
    best_shift = 1.0e9;
    for (int ahead_cycles = 4; ahead_cycles < 14; ahead_cycles++) begin
      target = next_core_rise() + real'(ahead_cycles) * CORE_PERIOD + offset_ps;
      index  = int'($floor((target - lane_origin - lane_shift) / LANE_HALF));
      for (int candidate = index - 2; candidate <= index + 2; candidate++) begin
        if (candidate % 2 == 0 || candidate < edge_index + 2)
          continue;
        nominal = lane_origin + lane_shift + real'(candidate) * LANE_HALF;
        if ((target - nominal) * (target - nominal) < best_shift * best_shift) begin
          best_shift = target - nominal;
          best_edge  = target - offset_ps;
          best_index = candidate;
        end
      end
    end
    lane_shift   = lane_shift + best_shift;
    exact_edge   = best_index;
    core_edge_ps = best_edge;
  endtask

  // A core reset or a lane soft reset in mid-traffic. The request reaches
  // the lane synchronizer at core edge E, and the lane edge is placed close
  // to E in most attempts. The reset itself falls just before the edge
  // ahead of E, just after it, or elsewhere in that cycle. rst_n is held
  // for at least the reset pipeline's length and soft_reset for two edges,
  // so that every load sees the reset at one edge at least. The soft reset
  // is a register, and +short_pulse allows either to end after one edge.
  bit short_pulse = 1'b0;

  task automatic attempt(input int number);
    bit  core;
    real core_edge_ps;
    real assert_ps;
    real release_ps;
    int  offset;

    repeat ($urandom_range(N - 1)) @(negedge core_clk);
    core = $urandom_range(1) == 1;

    if ($urandom_range(3) != 0) begin
      offset = $urandom_range(1, 99);
      if ($urandom_range(1) == 1)
        offset = -offset;
      place_lane_edge(real'(offset), core_edge_ps);
      lane_targeted++;
    end
    else begin
      core_edge_ps = next_core_rise() + real'($urandom_range(4, 12)) * CORE_PERIOD;
    end

    case ($urandom_range(4))
      0, 1:    assert_ps = core_edge_ps - CORE_PERIOD - real'($urandom_range(1, 99));
      2:       assert_ps = core_edge_ps - CORE_PERIOD + real'($urandom_range(1, 99));
      default: assert_ps = core_edge_ps - CORE_PERIOD + real'($urandom_range(100, 840));
    endcase
    #(assert_ps - $realtime);
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
      repeat ((short_pulse ? 1 : RESET_STAGES + 2) + $urandom_range(6)) @(posedge core_clk);
    end
    else begin
      soft_reset = 1'b1;
      soft_resets++;
      repeat ((short_pulse ? 1 : 2) + $urandom_range(3)) @(posedge core_clk);
    end

    #1.0;
    case ($urandom_range(4))
      0, 1:    release_ps = next_core_rise() - real'($urandom_range(1, 99));
      2:       release_ps = next_core_rise() + real'($urandom_range(1, 99));
      default: release_ps = $realtime + real'($urandom_range(100, 840));
    endcase
    #(release_ps - $realtime);
    rst_n      = 1'b1;
    soft_reset = 1'b0;

    wait_blocks(2 + $urandom_range(3), $sformatf("attempt %0d", number));
  endtask

  // Watchdog, at about three times the longest attempt
  initial begin
    #(1.0e6);
    #(real'(attempts) * 5.0e6);
    fail("watchdog: attempts still running");
    $display("capture_fifo_reset_spread_tb seed %0d: UNIT FAIL (watchdog)", seed);
    $error("capture FIFO reset spread test did not finish");
    $finish;
  end

  initial begin
    real window;
    bit  spread_seen;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("attempts=%d", attempts))
      attempts = 120;
    if (!$value$plusargs("jitter_ps=%d", jitter_ps))
      jitter_ps = 100;
    if ($value$plusargs("window_ps=%f", window))
      window_ps = window;
    if ($test$plusargs("no_spread"))
      spreading = 1'b0;
    if ($test$plusargs("short_pulse"))
      short_pulse = 1'b1;
    void'($urandom(seed));
    frame_offset = $urandom_range(FRAME - 1);
    lane_origin  = real'($urandom_range(2509));
    net_last     = net_bits;

    repeat (5) @(negedge core_clk);
    judging = 1'b1;
    rst_n   = 1'b1;
    wait_blocks(5, "start");

    for (int number = 0; number < attempts; number++)
      attempt(number);

    $display("%0d core resets, %0d lane soft resets, %0d with a lane edge placed next to the request edge",
             core_resets, soft_resets, lane_targeted);
    $display("%0d lane releases, %0d blocks checked, %0d first blocks after a release",
             lane_resets, blocks, fresh_blocks);
    $display("%0d onset cycles, %0d of them with out_valid high", onset_cycles, onset_valid);
    spread_seen = 1'b1;
    for (int net = 0; net < NETS; net++) begin
      $display("%s changes at an edge %0d, before one %0d, after one %0d, elsewhere %0d, spread %0d, release not modelled %0d",
               net_name[net], at_edge[net], ahead[net], behind[net], outside[net], spreads[net], unmodelled[net]);
      if (spreads[net] == 0)
        spread_seen = 1'b0;
    end
    if (errors == 0 && spread_seen) begin
      $display("capture_fifo_reset_spread_tb seed %0d: UNIT PASS", seed);
    end
    else begin
      $display("capture_fifo_reset_spread_tb seed %0d: UNIT FAIL (%0d errors%s)", seed, errors,
               spread_seen ? "" : ", a net without a modelled spread");
      $error("capture FIFO reset spread test failed");
    end
    $finish;
  end

endmodule
