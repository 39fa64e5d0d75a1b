// ----------------------------------------------------------------------------
// capture_fifo_tb.sv : lane capture and capture FIFO unit test
// ----------------------------------------------------------------------------

module capture_fifo_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import fde_pkg::*;

  localparam int  SEQ_W      = 2 * SAMPLE_W;
  localparam int  SEQ_SPAN   = 1 << SEQ_W;
  localparam real CORE_HALF  = 470.589;
  localparam real LANE_HALF  = CORE_HALF * 8.0 / 3.0;

  // ---------------------------------------------------------------------------
  // Clocks and lane source
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic lane_run = 1'b0;
  real  lane_half;
  bit   lane_half_changed;

  logic [SEQ_W-1:0] rx_data = '0;
  logic             rx_frame = 1'b0;
  int               lane_seq;
  int               frame_offset;
  real              edge_time [SEQ_SPAN];

  always #(CORE_HALF) core_clk = ~core_clk;

  // Edges are placed from an ideal grid, so that the lane stays locked at
  // 3/8 of the core clock, plus an optional random jitter per edge.
  // The sample for the next edge is set a quarter period ahead of it.
  int  jitter_ps;
  int  jitter_offset;
  real grid_start;
  int  grid_edges;
  real next_edge;

  initial begin
    lane_half = LANE_HALF;
    lane_seq  = 0;
    forever begin
      wait (lane_run);
      grid_start = $realtime;
      grid_edges = 0;
      while (lane_run) begin
        grid_edges++;
        next_edge = grid_start + grid_edges * lane_half;
        if (jitter_ps > 0) begin
          jitter_offset = $urandom_range(2 * jitter_ps);
          next_edge     = next_edge + jitter_offset - jitter_ps;
        end
        #(next_edge - lane_half / 2.0 - $realtime);
        rx_data  = SEQ_W'(lane_seq);
        rx_frame = (lane_seq % FRAME) == frame_offset;
        #(next_edge - $realtime);
        lane_clk                       = ~lane_clk;
        edge_time[lane_seq % SEQ_SPAN] = $realtime;
        lane_seq                       = lane_seq + 1;
        if (lane_half_changed) begin
          grid_start        = $realtime;
          grid_edges        = 0;
          lane_half_changed = 1'b0;
        end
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
  // Output checker
  // ---------------------------------------------------------------------------

  int  errors;
  int  blocks;
  int  cycle;
  bit  locked;
  bit  expect_stream;
  int  position;
  int  block_base;
  int  block_start_cycle;
  int  release_seq;
  bit  check_release;
  int  writer_fill_max;
  real latency;
  real latency_min;
  real latency_max;
  int  frame_blocks;
  bit  measure;
  bit  check_data;
  bit  check_order;
  int  last_seq;

  function automatic int seq_of(input logic [LANE_W-1:0] sample);
    return int'(sample[SEQ_W-1:0]);
  endfunction

  function automatic int seq_diff(input int later, input int earlier);
    return (later - earlier + SEQ_SPAN) % SEQ_SPAN;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  // Outputs are sampled in the middle of the cycle to stay clear of the
  // update order at the clock edge
  always @(negedge core_clk) begin
    cycle++;

    // Known control outputs once the core reset has been applied
    if (cycle > 4 && $isunknown({out_valid, out_first, in_reset, lane_running, overflow, reacquire})) begin
      fail("unknown control output");
    end

    if (out_valid && in_reset) begin
      fail("sample delivered while in reset");
    end

    if (!out_valid) begin
      if (locked && expect_stream) begin
        fail("gap in the sample stream");
      end
      locked = 1'b0;
    end else begin
      if (out_first) begin
        if (locked && check_data && cycle - block_start_cycle != N) begin
          fail($sformatf("block started %0d cycles after the previous one", cycle - block_start_cycle));
        end
        if (locked && check_data && seq_diff(seq_of(out_sample), block_base) != NEW) begin
          fail($sformatf("block base %0d after %0d", seq_of(out_sample), block_base));
        end
        if (!locked && check_release && seq_diff(seq_of(out_sample), release_seq) > 4 * FRAME) begin
          fail($sformatf("stale sample %0d after a reset at %0d", seq_of(out_sample), release_seq));
        end
        if (!locked) begin
          check_release = 1'b0;
        end
        locked            = 1'b1;
        block_base        = seq_of(out_sample);
        block_start_cycle = cycle;
        position          = 0;
        blocks++;
      end else begin
        position++;
      end

      if (!locked) begin
        fail("sample outside a block");
      end
    end

    // Without exact data, samples of a block must still be in lane order,
    // which an overwritten entry breaks
    if (out_valid && check_order && !out_first && locked && seq_diff(seq_of(out_sample), last_seq) == 0) begin
      fail($sformatf("sample %0d repeated at position %0d", seq_of(out_sample), position));
    end
    if (out_valid && check_order && !out_first && locked && seq_diff(seq_of(out_sample), last_seq) > N) begin
      fail($sformatf("sample %0d out of order after %0d", seq_of(out_sample), last_seq));
    end
    if (out_valid) begin
      last_seq = seq_of(out_sample);
    end

    if (out_valid && check_data) begin
      if (position >= N) begin
        fail("block longer than N");
      end
      if (seq_diff(seq_of(out_sample), block_base) != position) begin
        fail($sformatf("position %0d holds sample %0d, base %0d", position, seq_of(out_sample), block_base));
      end
      if (out_sample[LANE_W-1] != ((seq_of(out_sample) % FRAME) == frame_offset)) begin
        fail("frame bit does not match its sample");
      end

      // Block 0 of a frame carries the frame bit at window position OVL
      if (out_sample[LANE_W-1]) begin
        frame_blocks++;
        if (position != OVL) begin
          fail($sformatf("frame bit at window position %0d", position));
        end
      end

      // Pin to output latency of new samples
      if (position >= OVL && measure) begin
        latency = $realtime - edge_time[seq_of(out_sample)];
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
      end
    end
  end

  // Fill as the write side sees it, in samples
  always @(negedge lane_clk) begin
    int fill;
    fill = 2 * ((int'(u_fifo.u_write.write_binary) - gray_to_binary(u_fifo.u_write.retained_seen) + 32) % 32);
    if (fill > writer_fill_max && measure && expect_stream && !in_reset) begin
      writer_fill_max = fill;
    end
  end

  function automatic int gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return int'(binary);
  endfunction

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  // Stimulus changes on the falling edge, away from the sampling edge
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

  task automatic wait_release(input string label);
    int limit;
    limit = 0;
    while (in_reset && limit < 200) begin
      @(negedge core_clk);
      limit++;
    end
    if (in_reset) begin
      fail($sformatf("%s: still in reset", label));
    end
    release_seq   = lane_seq;
    check_release = 1'b1;
  endtask

  task automatic expect_status(input bit running, input bit overflow_flag, input bit reacquire_flag, input string label);
    if (lane_running !== running || overflow !== overflow_flag || reacquire !== reacquire_flag) begin
      fail($sformatf("%s: status running %b overflow %b reacquire %b", label, lane_running, overflow, reacquire));
    end
  endtask

  int seed;
  int phase_ps;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("jitter_ps=%d", jitter_ps)) begin
      jitter_ps = 0;
    end
    void'($urandom(seed));
    frame_offset    = $urandom_range(FRAME - 1);
    check_data      = 1'b1;
    latency_min     = 1.0e9;
    latency_max     = 0.0;
    writer_fill_max = 0;

    // Late lane clock: the core leaves reset with no lane clock
    wait_cycles(5);
    @(negedge core_clk);
    rst_n <= 1'b1;
    wait_cycles(300);
    if (!in_reset || out_valid) begin
      fail("late clock: lane FIFO left reset without its clock");
    end
    expect_status(1'b0, 1'b0, 1'b0, "late clock");

    // Lane clock starts at a random phase
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = $urandom_range(2509);
    end
    #(phase_ps * 1.0);
    lane_run = 1'b1;
    wait_release("late clock");
    wait_cycles(20);
    expect_status(1'b1, 1'b0, 1'b0, "lane started");
    expect_stream = 1'b1;
    measure       = 1'b1;
    wait_blocks(40, "steady traffic");
    expect_status(1'b1, 1'b0, 1'b0, "steady traffic");

    // Lane soft reset in mid-traffic, then a status clear in the first cycle
    expect_stream = 1'b0;
    wait_cycles($urandom_range(N - 1));
    @(negedge core_clk);
    soft_reset <= 1'b1;
    wait_cycles(3);
    @(negedge core_clk);
    soft_reset <= 1'b0;
    wait_release("soft reset");
    clear_reacquire <= 1'b1;
    clear_overflow  <= 1'b1;
    @(negedge core_clk);
    clear_reacquire <= 1'b0;
    clear_overflow  <= 1'b0;
    wait_blocks(1, "after soft reset");
    expect_stream = 1'b1;
    wait_blocks(20, "after soft reset");
    expect_status(1'b1, 1'b0, 1'b0, "after soft reset");

    // One-cycle soft reset
    expect_stream = 1'b0;
    @(negedge core_clk);
    soft_reset <= 1'b1;
    @(negedge core_clk);
    soft_reset <= 1'b0;
    wait_cycles(2);
    if (!in_reset) begin
      fail("one-cycle soft reset not taken");
    end
    wait_release("one-cycle soft reset");
    wait_blocks(1, "after one-cycle soft reset");
    expect_stream = 1'b1;
    wait_blocks(20, "after one-cycle soft reset");

    // Core reset in mid-traffic
    expect_stream = 1'b0;
    wait_cycles($urandom_range(N - 1));
    @(negedge core_clk);
    rst_n <= 1'b0;
    wait_cycles(6);
    @(negedge core_clk);
    rst_n <= 1'b1;
    wait_release("core reset");
    wait_blocks(1, "after core reset");
    expect_stream = 1'b1;
    wait_blocks(20, "after core reset");
    expect_status(1'b1, 1'b0, 1'b0, "after core reset");

    // Lane clock stops: underrun and re-acquisition
    expect_stream = 1'b0;
    check_data    = 1'b0;
    lane_run = 1'b0;
    wait_cycles(200);
    if (lane_running !== 1'b0 || reacquire !== 1'b1) begin
      fail("stopped lane clock not reported");
    end
    if (out_valid) begin
      fail("blocks continue without a lane clock");
    end
    lane_run = 1'b1;
    wait_cycles(2 * FRAME);
    check_data = 1'b1;
    wait_blocks(1, "lane clock restarted");
    expect_stream = 1'b1;
    wait_blocks(10, "lane clock restarted");
    @(negedge core_clk);
    clear_reacquire <= 1'b1;
    @(negedge core_clk);
    clear_reacquire <= 1'b0;
    wait_blocks(10, "lane clock restarted");
    expect_status(1'b1, 1'b0, 1'b0, "lane clock restarted");

    // Fast lane: overflow, then recovery at the nominal rate
    expect_stream = 1'b0;
    measure       = 1'b0;
    check_data    = 1'b0;
    check_order   = 1'b1;
    lane_half         = LANE_HALF * 0.9;
    lane_half_changed = 1'b1;
    wait_cycles(4 * FRAME);
    if (overflow !== 1'b1 || reacquire !== 1'b1) begin
      fail("overflow not reported");
    end
    lane_half         = LANE_HALF;
    lane_half_changed = 1'b1;
    wait_cycles(6 * FRAME);
    check_data  = 1'b1;
    check_order = 1'b0;
    @(negedge core_clk);
    clear_overflow  <= 1'b1;
    clear_reacquire <= 1'b1;
    @(negedge core_clk);
    clear_overflow  <= 1'b0;
    clear_reacquire <= 1'b0;
    expect_stream = 1'b1;
    wait_blocks(40, "recovered");
    expect_status(1'b1, 1'b0, 1'b0, "recovered");

    $display("FIGURE capture_latency_ns %0.2f %0.2f", latency_min / 1000.0, latency_max / 1000.0);
    $display("FIGURE writer_fill_max_samples %0d phase_ps %0d", writer_fill_max, phase_ps);
    $display("FIGURE frame_blocks %0d", frame_blocks);
    if (errors == 0) begin
      $display("capture_fifo_tb seed %0d: 1 passed, 0 failed", seed);
    end else begin
      $display("capture_fifo_tb seed %0d: 0 passed, 1 failed (%0d errors)", seed, errors);
      $error("capture FIFO test failed");
    end
    $finish;
  end

endmodule
