// ----------------------------------------------------------------------------
// capture_fifo_hazard_tb.sv : capture FIFO reset, underrun and overflow cases
// ----------------------------------------------------------------------------

module capture_fifo_hazard_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import fde_pkg::*;

  localparam int  SEQ_W     = 2 * SAMPLE_W;
  localparam int  SEQ_SPAN  = 1 << SEQ_W;
  localparam int  SEQ_START = 1000;
  localparam real CORE_HALF = 470.588;
  localparam real LANE_HALF = CORE_HALF * 8.0 / 3.0;

  // ---------------------------------------------------------------------------
  // Clocks and lane source
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic lane_run = 1'b0;
  real  lane_half = LANE_HALF;
  int   lane_seq = SEQ_START;
  int   frame_offset;

  logic [SEQ_W-1:0] rx_data = '0;
  logic             rx_frame = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // One sample per lane edge, set up half a period ahead of its edge
  initial begin
    forever begin
      wait (lane_run);
      while (lane_run) begin
        #(lane_half / 2.0);
        rx_data  = SEQ_W'(lane_seq);
        rx_frame = (lane_seq % FRAME) == frame_offset;
        #(lane_half / 2.0);
        lane_clk = ~lane_clk;
        lane_seq = lane_seq + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                rst_n = 1'b0;
  logic                soft_reset = 1'b0;
  logic                clear_overflow = 1'b0;
  logic                clear_reacquire = 1'b0;
  logic [2*LANE_W-1:0] lane_word;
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
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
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

  // ---------------------------------------------------------------------------
  // Stream checker
  // ---------------------------------------------------------------------------

  int errors;
  int cycle;
  int blocks;
  int position;
  int block_start;
  int block_base;
  bit block_starved;
  bit previous_clean;
  int previous_start;
  int tail [OVL];
  int previous_tail [OVL];
  int newest;
  int oldest_allowed;
  bit check_contiguous = 1'b1;
  bit check_replay = 1'b1;

  function automatic int seq_of(input logic [LANE_W-1:0] sample);
    return int'(sample[SEQ_W-1:0]);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // Sampled in mid-cycle, away from the DUT's edge
  always @(negedge core_clk) begin
    int seq;
    cycle++;
    seq = seq_of(out_sample);

    if (out_valid && in_reset) begin
      fail("sample delivered while in reset");
    end

    if (out_valid && out_first) begin
      previous_clean = blocks > 0 && !block_starved && position == N - 1;
      previous_tail  = tail;
      previous_start = block_start;
      block_start    = cycle;
      block_base     = seq;
      block_starved  = 1'b0;
      position       = 0;
      blocks++;
    end else if (out_valid) begin
      position++;
    end

    if (out_valid) begin
      // A zero sample marks a missing one, and the block stays empty after it
      if (out_sample == '0) begin
        block_starved = 1'b1;
      end else begin
        if (block_starved) begin
          fail($sformatf("sample %0d after a missing one at position %0d", seq, position));
        end
        if (seq < oldest_allowed) begin
          fail($sformatf("sample %0d captured before the reset or restart (first allowed %0d)", seq, oldest_allowed));
        end
        if (check_contiguous && seq != block_base + position) begin
          fail($sformatf("position %0d holds sample %0d, block base %0d", position, seq, block_base));
        end
        if (position >= OVL && seq <= newest) begin
          fail($sformatf("sample %0d read again as new at position %0d", seq, position));
        end
        if (position >= OVL) begin
          newest = seq;
        end
      end

      // Replay of the previous window's last OVL samples
      if (position < OVL && check_replay && previous_clean && block_start - previous_start == N
          && seq != previous_tail[position]) begin
        fail($sformatf("replay position %0d holds %0d, previous window had %0d",
                       position, seq, previous_tail[position]));
      end
      if (position >= NEW) begin
        tail[position-NEW] = block_starved ? -1 : seq;
      end
    end
  end

  // A fill that reaches the limit during the replay reads, while P is ahead
  // of R, is the only one that tells a fullness test against P from one
  // against R. A steadily fast lane reaches it at the block start, where
  // the two agree, so the lane runs at twice its rate in that part of each
  // block instead.
  bit burst = 1'b0;

  always @(negedge core_clk) begin
    if (burst) begin
      lane_half = (position >= NEW - 4 && position < N - 6) ? LANE_HALF / 2.0 : LANE_HALF;
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_blocks(input int count, input string label);
    int start;
    int limit;
    start = blocks;
    limit = 0;
    while (blocks - start < count && limit < (count + 4) * 2 * FRAME) begin
      @(negedge core_clk);
      limit++;
    end
    if (blocks - start < count) begin
      fail($sformatf("%s: only %0d of %0d blocks", label, blocks - start, count));
    end
  endtask

  task automatic wait_position(input int target);
    do begin
      @(negedge core_clk);
    end while (!(out_valid && position == target));
  endtask

  task automatic clear_status();
    @(negedge core_clk);
    clear_overflow  <= 1'b1;
    clear_reacquire <= 1'b1;
    @(negedge core_clk);
    clear_overflow  <= 1'b0;
    clear_reacquire <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  int seed;
  int fast_percent;
  int stop_cycle;
  int restart_seq;

  // Watchdog
  initial begin
    #(40 * FRAME * 2.0 * CORE_HALF);
    fail("watchdog: cases still running");
    $display("capture_fifo_hazard_tb seed %0d: 0 passed, 1 failed (watchdog)", seed);
    $error("capture FIFO hazard cases did not finish");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fast_percent=%d", fast_percent)) begin
      fast_percent = 2;
    end
    void'($urandom(seed));
    frame_offset = $urandom_range(FRAME - 1);

    wait_cycles(5);
    rst_n    <= 1'b1;
    lane_run  = 1'b1;
    wait_blocks(20, "start");

    // M1: one-cycle lane reset with the lane clock stopped
    wait_position($urandom_range(N - 1));
    lane_run = 1'b0;
    wait_cycles(3);
    @(negedge core_clk);
    soft_reset <= 1'b1;
    @(negedge core_clk);
    soft_reset <= 1'b0;
    stop_cycle = cycle;
    while (cycle - stop_cycle < 20) begin
      @(negedge core_clk);
      if (!in_reset) begin
        fail("M1: read side left reset while the lane clock was stopped");
      end
    end
    restart_seq    = lane_seq;
    oldest_allowed = restart_seq;
    newest         = 0;
    lane_run       = 1'b1;
    wait_blocks(1, "M1");
    wait_blocks(10, "M1");
    if (overflow || reacquire) begin
      fail("M1: status set after the reset");
    end

    // M2: lane clock stopped at read 20 of a block
    wait_position(20);
    lane_run = 1'b0;
    wait_cycles(100);
    if (!reacquire) begin
      fail("M2: underrun not reported");
    end
    if (out_valid) begin
      fail("M2: blocks continue without a lane clock");
    end
    lane_run = 1'b1;
    wait_blocks(10, "M2");
    clear_status();
    wait_blocks(10, "M2");
    if (overflow || reacquire) begin
      fail("M2: status set after recovery");
    end

    // M3: lane clock 2% fast until the FIFO overflows
    check_contiguous = 1'b0;
    lane_half        = LANE_HALF / (1.0 + fast_percent / 100.0);
    stop_cycle       = cycle;
    while (!overflow && cycle - stop_cycle < 20 * FRAME) begin
      @(negedge core_clk);
    end
    if (!overflow) begin
      fail("M3: overflow not reported");
    end
    wait_cycles(4 * N);
    lane_half = LANE_HALF;
    wait_cycles(2 * FRAME);
    check_contiguous = 1'b1;
    clear_status();
    wait_blocks(10, "M3");
    if (overflow || reacquire) begin
      fail("M3: status set after recovery");
    end

    // M3, second part: the FIFO fills during the replay reads
    check_contiguous = 1'b0;
    burst            = 1'b1;
    stop_cycle       = cycle;
    while (!overflow && cycle - stop_cycle < 4 * FRAME) begin
      @(negedge core_clk);
    end
    if (!overflow) begin
      fail("M3: no overflow with the lane fast during the replay reads");
    end
    wait_cycles(2 * N);
    burst     = 1'b0;
    lane_half = LANE_HALF;
    wait_cycles(2 * FRAME);
    check_contiguous = 1'b1;
    clear_status();
    wait_blocks(10, "M3");
    if (overflow || reacquire) begin
      fail("M3: status set after recovery from the replay fill");
    end

    if (errors == 0) begin
      $display("capture_fifo_hazard_tb seed %0d: 1 passed, 0 failed (%0d blocks)", seed, blocks);
    end else begin
      $display("capture_fifo_hazard_tb seed %0d: 0 passed, 1 failed (%0d errors)", seed, errors);
      $error("capture FIFO hazard cases failed");
    end
    $finish;
  end

endmodule
