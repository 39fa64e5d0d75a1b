// ----------------------------------------------------------------------------
// reset_check_tb.sv : four-state start-up check of the top
// ----------------------------------------------------------------------------

module reset_check_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int  LANES       = 8;
  localparam int  FRAME       = 768;
  localparam int  BLOCK       = 24;
  localparam int  TRAIN_FIRST = -12;
  localparam int  TRAIN_LAST  = 23;
  localparam int  TRAIN_SHIFT = 8;
  localparam int  UW_LEN      = 4;
  localparam int  AMPLITUDE   = 256;
  localparam real PI          = 3.14159265358979;

  localparam real CORE_PERIOD = 0.941176;
  localparam real LANE_HALF   = CORE_PERIOD * 4.0 / 3.0;
  localparam real RING_HALF   = 10.0;
  localparam real SCAN_HALF   = 5.0;

  // Reset and run lengths
  // Cycles count rising core clock edges after core_rst_n is released.
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CHECK_FROM        = 16;
  localparam int  RUN_CYCLES        = 12 * 1024;
  localparam int  LATE_LANE         = 5;
  localparam int  LATE_START        = 300;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit   released   = 1'b0;
  int   cycle      = -CORE_RESET_CYCLES;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Both resets are released half a period after an edge of their own clock.
  // Assertions of the design stay off while core_rst_n is low, because the
  // partitions see an unknown rst_n until the top's reset pipeline has filled.
  initial begin
    $assertoff(0, dut);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released   = 1'b1;
    $asserton(0, dut);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic [LANES-1:0] rx_fclk;
  logic [19:0]      rx_data  [LANES];
  logic [LANES-1:0] rx_frame;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;
  logic [191:0]     llr_data;
  logic [7:0]       llr_valid;
  logic             llr_block_start;
  logic [7:0]       scan_out;

  fde_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (8'h00),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .rx_fclk_0       (rx_fclk[0]),
    .rx_data_0       (rx_data[0]),
    .rx_frame_0      (rx_frame[0]),
    .rx_fclk_1       (rx_fclk[1]),
    .rx_data_1       (rx_data[1]),
    .rx_frame_1      (rx_frame[1]),
    .rx_fclk_2       (rx_fclk[2]),
    .rx_data_2       (rx_data[2]),
    .rx_frame_2      (rx_frame[2]),
    .rx_fclk_3       (rx_fclk[3]),
    .rx_data_3       (rx_data[3]),
    .rx_frame_3      (rx_frame[3]),
    .rx_fclk_4       (rx_fclk[4]),
    .rx_data_4       (rx_data[4]),
    .rx_frame_4      (rx_frame[4]),
    .rx_fclk_5       (rx_fclk[5]),
    .rx_data_5       (rx_data[5]),
    .rx_frame_5      (rx_frame[5]),
    .rx_fclk_6       (rx_fclk[6]),
    .rx_data_6       (rx_data[6]),
    .rx_frame_6      (rx_frame[6]),
    .rx_fclk_7       (rx_fclk[7]),
    .rx_data_7       (rx_data[7]),
    .rx_frame_7      (rx_frame[7]),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_block_start (llr_block_start),
    .scan_clk        (scan_clk),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Lane symbols
  // ----------------------------------------------------------------------------

  localparam logic [1:0] UNIQUE_WORD [UW_LEN] = '{2'b00, 2'b00, 2'b01, 2'b10};

  function automatic logic [19:0] pack(input int in_phase, input int quadrature);
    logic [9:0] i_part;
    logic [9:0] q_part;
    i_part = 10'(in_phase);
    q_part = 10'(quadrature);
    return {q_part, i_part};
  endfunction

  function automatic logic [19:0] qpsk(input logic [1:0] signs);
    return pack(signs[1] ? -AMPLITUDE : AMPLITUDE, signs[0] ? -AMPLITUDE : AMPLITUDE);
  endfunction

  // Chu sequence t[n] = 256 exp(j pi n^2 / 32)
  function automatic logic [19:0] training(input int index);
    real angle;
    angle = PI * index * index / 32.0;
    return pack(int'(AMPLITUDE * $cos(angle)), int'(AMPLITUDE * $sin(angle)));
  endfunction

  // Frame positions -12..23 carry t[position + 8] with the index taken
  // modulo 32, and the unique word leads blocks 1 to 31
  function automatic logic [19:0] symbol(input int position, input logic [1:0] random_signs);
    int offset;
    offset = position - FRAME >= TRAIN_FIRST ? position - FRAME : position;
    if (offset <= TRAIN_LAST)
      return training((offset + TRAIN_SHIFT + 32) % 32);
    if (position % BLOCK < UW_LEN)
      return qpsk(UNIQUE_WORD[position % BLOCK]);
    return qpsk(random_signs);
  endfunction

  // ----------------------------------------------------------------------------
  // Lane clocks and data
  // ----------------------------------------------------------------------------

  int lane_edges [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Every edge is placed from the first one, so the lane stays at exactly
    // 3/8 of the core clock instead of drifting by the rounding of each delay.
    // Data changes midway between edges.
    initial begin
      real         first_edge;
      int          position;
      logic [31:0] shift_state;

      rx_fclk[lane]    = 1'b0;
      rx_data[lane]    = '0;
      rx_frame[lane]   = 1'b0;
      lane_edges[lane] = 0;
      position         = (FRAME - 20 * lane) % FRAME;
      shift_state      = 32'h1234_5677 + lane;

      if (lane == LATE_LANE) begin
        wait (released);
        repeat (LATE_START) @(posedge core_clk);
      end
      first_edge = $realtime + LANE_HALF + 0.31 * lane;

      forever begin
        #(first_edge + lane_edges[lane] * LANE_HALF - LANE_HALF / 2.0 - $realtime);
        shift_state    = shift_state ^ (shift_state << 13);
        shift_state    = shift_state ^ (shift_state >> 17);
        shift_state    = shift_state ^ (shift_state << 5);
        rx_data[lane]  = symbol(position, shift_state[1:0]);
        rx_frame[lane] = position == 0;
        position       = (position + 1) % FRAME;

        #(first_edge + lane_edges[lane] * LANE_HALF - $realtime);
        rx_fclk[lane]    = ~rx_fclk[lane];
        lane_edges[lane] = lane_edges[lane] + 1;
      end
    end

  end

  // ----------------------------------------------------------------------------
  // Control signals under check
  // ----------------------------------------------------------------------------

  localparam int TOP_SIGNALS  = 4;
  localparam int CHAN_SIGNALS = 11;
  localparam int SIGNALS      = TOP_SIGNALS + LANES * CHAN_SIGNALS;
  localparam int CLEAR_BIT    = 2;
  localparam int READY_BIT    = 9;
  localparam int PHASE_LSB    = 10;
  localparam int CHAN_BITS    = PHASE_LSB + 12;

  localparam string TOP_NAMES [TOP_SIGNALS] = '{"llr_valid", "llr_block_start", "ring_out_valid", "scan_out"};

  localparam string CHAN_NAMES [CHAN_SIGNALS] = '{
    "coef_ren", "coef_first", "coef_clear", "train_valid", "train_first", "pilot_valid",
    "llr_valid", "llr_first", "ring_out_valid", "coef_ready", "phase"
  };

  logic [CHAN_BITS-1:0] chan_control [LANES];
  logic [SIGNALS-1:0]   unknown;

  `define CHAN_CONTROL(c) \
    assign chan_control[c] = {dut.u_chan``c.phase, dut.u_chan``c.coef_ready, dut.u_chan``c.ring_out_valid, \
                              dut.u_chan``c.llr_first, dut.u_chan``c.llr_valid, dut.u_chan``c.pilot_valid, \
                              dut.u_chan``c.train_first, dut.u_chan``c.train_valid, dut.u_chan``c.coef_clear, \
                              dut.u_chan``c.coef_first, dut.u_chan``c.coef_ren};

  `CHAN_CONTROL(0)
  `CHAN_CONTROL(1)
  `CHAN_CONTROL(2)
  `CHAN_CONTROL(3)
  `CHAN_CONTROL(4)
  `CHAN_CONTROL(5)
  `CHAN_CONTROL(6)
  `CHAN_CONTROL(7)

  assign unknown[0] = $isunknown(llr_valid);
  assign unknown[1] = $isunknown(llr_block_start);
  assign unknown[2] = $isunknown(ring_out_valid);
  assign unknown[3] = $isunknown(scan_out);

  for (genvar c = 0; c < LANES; c++) begin : g_chan
    for (genvar s = 0; s < PHASE_LSB; s++) begin : g_bit
      assign unknown[TOP_SIGNALS + c * CHAN_SIGNALS + s] = $isunknown(chan_control[c][s]);
    end
    assign unknown[TOP_SIGNALS + c * CHAN_SIGNALS + PHASE_LSB] = $isunknown(chan_control[c][CHAN_BITS-1:PHASE_LSB]);
  end

  function automatic string signal_name(input int index);
    if (index < TOP_SIGNALS)
      return TOP_NAMES[index];
    return $sformatf("u_chan%0d.%s", (index - TOP_SIGNALS) / CHAN_SIGNALS,
                     CHAN_NAMES[(index - TOP_SIGNALS) % CHAN_SIGNALS]);
  endfunction

  // ----------------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------------

  // Sampled mid-cycle, after every register of the rising edge has settled
  int first_unknown [SIGNALS];
  int unknown_count [SIGNALS];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      first_unknown[index] = -1;
      unknown_count[index] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
          unknown_count[index]++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Start-up progress
  // ----------------------------------------------------------------------------

  int lane_live_at [LANES];
  int ready_at     [LANES];
  int llr_out_at   = -1;
  int phase_at     = -1;

  initial begin
    for (int c = 0; c < LANES; c++) begin
      lane_live_at[c] = -1;
      ready_at[c]     = -1;
    end
  end

  always @(negedge core_clk) begin
    if (released) begin
      if (llr_out_at < 0 && llr_valid != '0 && !$isunknown(llr_valid))
        llr_out_at = cycle;
      if (phase_at < 0 && chan_control[0][CHAN_BITS-1:PHASE_LSB] != '0 && !$isunknown(chan_control[0]))
        phase_at = cycle;
      for (int c = 0; c < LANES; c++) begin
        if (lane_live_at[c] < 0 && chan_control[c][CLEAR_BIT] === 1'b0)
          lane_live_at[c] = cycle;
        if (ready_at[c] < 0 && chan_control[c][READY_BIT] === 1'b1)
          ready_at[c] = cycle;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  initial begin
    int failures;

    wait (released);
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #(CORE_PERIOD / 4.0);

    $display("reset check: cycles %0d to %0d after core reset release, lane %0d starting at cycle %0d",
             CHECK_FROM, RUN_CYCLES, LATE_LANE, LATE_START);
    for (int c = 0; c < LANES; c++)
      $display("u_chan%0d: lane out of reset at cycle %0d, ready at cycle %0d", c, lane_live_at[c], ready_at[c]);
    $display("first LLR output at cycle %0d, first phase step at cycle %0d", llr_out_at, phase_at);

    failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (first_unknown[index] >= 0) begin
        $display("UNKNOWN %s first at cycle %0d, unknown in %0d cycles", signal_name(index),
                 first_unknown[index], unknown_count[index]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("%0d control signals unknown after reset", failures);
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
