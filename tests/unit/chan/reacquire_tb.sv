// ----------------------------------------------------------------------------
// reacquire_tb.sv : partition framing across an off-grid block start
// ----------------------------------------------------------------------------

module reacquire_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import fde_pkg::*;

  localparam real CORE_HALF    = 470.589;
  localparam real LANE_HALF    = CORE_HALF * 8.0 / 3.0;
  localparam int  TRAIN_DELAY  = 48;
  localparam int  LLR_DELAY    = OVL + 105;
  localparam int  PAUSE_FRAME  = 4;
  localparam int  AFTER_FRAMES = 4;
  localparam int  MAX_REPORTS  = 10;
  localparam int  PILOT_LIMIT  = 4;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  // The lane pauses for pause_edges edges before it sends frame position
  // pause_at of frame PAUSE_FRAME. The block start that follows the
  // re-acquisition must come gap_min to gap_max cycles after the last one.
  int pause_at;
  int pause_edges;
  int gap_min;
  int gap_max;

  initial begin
    if (!$value$plusargs("pause_at=%d", pause_at)) begin
      pause_at = 0;
    end
    if (!$value$plusargs("pause_edges=%d", pause_edges)) begin
      pause_edges = 0;
    end
    if (!$value$plusargs("gap_min=%d", gap_min)) begin
      gap_min = 0;
    end
    if (!$value$plusargs("gap_max=%d", gap_max)) begin
      gap_max = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame content
  // ---------------------------------------------------------------------------

  function automatic int round_half_up(input real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic logic [2*SAMPLE_W-1:0] training(input int n);
    real angle;
    angle = 3.14159265358979 * n * n / N;
    return {SAMPLE_W'(round_half_up(256.0 * $sin(angle))), SAMPLE_W'(round_half_up(256.0 * $cos(angle)))};
  endfunction

  // Sign bits {Q, I} of a unique-word or data symbol, 1 for a negative level
  function automatic logic [1:0] signs(input int position);
    int unsigned mixed;
    int          offset;
    offset = position % NEW;
    if (offset < UW_LEN) begin
      return offset == 2 ? 2'b10 : offset == 3 ? 2'b01 : 2'b00;
    end
    mixed = position * 32'h9E37_79B1;
    return {mixed[23], mixed[20]};
  endfunction

  function automatic bit is_training(input int position);
    return position < NEW || position >= FRAME - OVL - DLY;
  endfunction

  function automatic logic [2*SAMPLE_W-1:0] symbol(input int position);
    logic [1:0] sign;
    if (position < NEW) begin
      return training(position + OVL);
    end
    if (is_training(position)) begin
      return training((position - FRAME + OVL) & (N - 1));
    end
    sign = signs(position);
    return {sign[1] ? -SAMPLE_W'(256) : SAMPLE_W'(256), sign[0] ? -SAMPLE_W'(256) : SAMPLE_W'(256)};
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and lane
  // ---------------------------------------------------------------------------

  logic                  core_clk = 1'b0;
  logic                  lane_clk = 1'b0;
  logic [2*SAMPLE_W-1:0] rx_data = '0;
  logic                  rx_frame = 1'b0;
  int                    lane_index = 0;
  int                    skipped = 0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // Edges stay on the locked grid. A pause skips an even number of edges and
  // holds the sample stream, so no sample is lost.
  initial begin
    real next_edge;
    for (int edge_count = 1; ; edge_count++) begin
      next_edge = edge_count * LANE_HALF;
      #(next_edge - LANE_HALF / 2.0 - $realtime);
      if (lane_index == PAUSE_FRAME * FRAME + pause_at && skipped < pause_edges) begin
        skipped++;
        continue;
      end
      rx_data  = symbol(lane_index % FRAME);
      rx_frame = lane_index % FRAME == 0;
      #(next_edge - $realtime);
      lane_clk   = ~lane_clk;
      lane_index = lane_index + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test and the top's ports
  // ---------------------------------------------------------------------------

  logic                   rst_n = 1'b0;
  logic [COEF_ADDR_W-1:0] coef_raddr;
  logic                   coef_ren;
  logic                   coef_first;
  logic [2*COEF_W-1:0]    coef_rdata = '0;
  logic                   coef_rvalid = 1'b0;
  logic                   coef_ready = 1'b0;
  logic                   coef_clear;
  logic [2*BIN_W-1:0]     train_data;
  logic                   train_valid;
  logic                   train_first;
  logic [PHASE_W-1:0]     pilot_err;
  logic                   pilot_valid;
  logic [LLR_SYM_W-1:0]   llr_data;
  logic                   llr_valid;
  logic                   llr_first;

  fde_chan dut (
    .rx_fclk        (lane_clk),
    .rx_data        (rx_data),
    .rx_frame       (rx_frame),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .coef_raddr     (coef_raddr),
    .coef_ren       (coef_ren),
    .coef_first     (coef_first),
    .coef_rdata     (coef_rdata),
    .coef_rvalid    (coef_rvalid),
    .coef_ready     (coef_ready),
    .coef_clear     (coef_clear),
    .train_data     (train_data),
    .train_valid    (train_valid),
    .train_first    (train_first),
    .pilot_err      (pilot_err),
    .pilot_valid    (pilot_valid),
    .phase          ('0),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_first      (llr_first),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_commit    (1'b0)
  );

  // Coefficients of a clean lane, the delay of DLY samples alone:
  // W(k) = 4096 exp(-j 2 pi k DLY / N)
  logic [2*COEF_W-1:0] coefficient [N];

  initial begin
    real angle;
    for (int k = 0; k < N; k++) begin
      angle = -2.0 * 3.14159265358979 * k * DLY / N;
      coefficient[k] = {COEF_W'(round_half_up(4096.0 * $sin(angle))), COEF_W'(round_half_up(4096.0 * $cos(angle)))};
    end
  end

  // The top returns each read two cycles after the port and is ready while
  // coef_clear is low. Ports are read and driven on the falling edge.
  int                     cycle = 0;
  logic [1:0]             read_issued = '0;
  logic [COEF_ADDR_W-1:0] read_address [2];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    coef_rvalid     = read_issued[1];
    coef_rdata      = read_issued[1] ? coefficient[read_address[1][LOG2N-1:0]] : '0;
    read_issued     = {read_issued[0], coef_ren === 1'b1};
    read_address[1] = read_address[0];
    read_address[0] = coef_raddr;
    coef_ready      = rst_n && coef_clear === 1'b0;
  end

  initial begin
    repeat (20) @(negedge core_clk);
    rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int last_start = -1;
  int off_grid = 0;
  int gap_seen = 0;
  int train_due [$];
  int llr_due [$];
  int llr_position = -1;
  int symbols_checked = 0;
  int markers_after = 0;
  int pilots = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("cycle %0d: %s", cycle, text);
    end
  endtask

  // Block starts at the capture FIFO's read side and the frame sample at
  // window position OVL give the cycles of the training tap and llr_first.
  always @(negedge core_clk) begin
    if (rst_n && dut.capture_valid === 1'b1) begin
      if (dut.capture_first === 1'b1) begin
        if (last_start >= 0 && (cycle - last_start) % N != 0) begin
          off_grid++;
          gap_seen = cycle - last_start;
          $display("cycle %0d: block start %0d cycles after the last one", cycle, gap_seen);
        end
        last_start = cycle;
      end
      if (cycle - last_start == OVL && dut.capture_sample[LANE_W-1] === 1'b1) begin
        train_due.push_back(last_start + TRAIN_DELAY);
        llr_due.push_back(last_start + LLR_DELAY);
      end
    end
  end

  // Training tap and frame marker exactly where the frame sample put them
  always @(negedge core_clk) begin
    if (rst_n) begin
      if (train_first === 1'b1) begin
        if (train_due.size() == 0 || train_due[0] != cycle) begin
          report("train_first without a training block");
        end else begin
          void'(train_due.pop_front());
        end
      end
      if (llr_first === 1'b1) begin
        if (llr_due.size() == 0 || llr_due[0] != cycle) begin
          report("llr_first away from frame position 0");
        end else begin
          void'(llr_due.pop_front());
        end
        markers_after += int'(off_grid > 0);
      end
      if (train_due.size() > 0 && train_due[0] < cycle) begin
        report($sformatf("training block of cycle %0d not sent", train_due[0]));
        void'(train_due.pop_front());
      end
      if (llr_due.size() > 0 && llr_due[0] < cycle) begin
        report($sformatf("frame marker of cycle %0d not sent", llr_due[0]));
        void'(llr_due.pop_front());
      end
    end
  end

  // Every valid LLR symbol of a unique word or data position carries the
  // sign of the symbol sent, counted from the last frame marker. After a
  // pause of more than a block the count waits for the next marker, because
  // the first symbols of a block 0 belong to the previous frame.
  int idle_cycles = 0;

  always @(negedge core_clk) begin
    idle_cycles = llr_valid === 1'b1 ? 0 : idle_cycles + 1;
    if (idle_cycles > N) begin
      llr_position = -1;
    end
    if (rst_n && llr_valid === 1'b1) begin
      if (llr_first === 1'b1) begin
        llr_position = 0;
      end else if (llr_position >= 0) begin
        llr_position++;
      end
      if (llr_position >= FRAME) begin
        report("frame of more than 768 symbols");
        llr_position = -1;
      end
      if (llr_position >= 0 && !is_training(llr_position)) begin
        automatic logic [1:0] sign = signs(llr_position);
        automatic logic signed [LLR_W-1:0] llr_i = llr_data[LLR_W-1:0];
        automatic logic signed [LLR_W-1:0] llr_q = llr_data[2*LLR_W-1:LLR_W];
        symbols_checked++;
        if ((llr_i < 0) !== sign[0] || (llr_q < 0) !== sign[1] || llr_i == 0 || llr_q == 0) begin
          report($sformatf("symbol at frame position %0d has LLRs %0d, %0d", llr_position, llr_i, llr_q));
        end
      end
    end
  end

  // A clean lane gives no phase error
  always @(negedge core_clk) begin
    if (rst_n && pilot_valid === 1'b1) begin
      automatic logic signed [PHASE_W-1:0] error = pilot_err;
      pilots++;
      if (error > PILOT_LIMIT || error < -PILOT_LIMIT) begin
        report($sformatf("pilot error %0d", error));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  initial begin
    wait (lane_index == (PAUSE_FRAME + AFTER_FRAMES) * FRAME);
    repeat (200) @(negedge core_clk);
    if (pause_edges == 0 && off_grid != 0) begin
      report("block start off the grid without a pause");
    end
    if (pause_edges != 0 && (off_grid != 1 || gap_seen < gap_min || gap_seen > gap_max)) begin
      report($sformatf("%0d off-grid starts, last %0d cycles after the one before, expected one at %0d to %0d",
                       off_grid, gap_seen, gap_min, gap_max));
    end
    if (pause_edges != 0 && markers_after < AFTER_FRAMES - 1) begin
      report($sformatf("%0d frame markers after the re-acquisition", markers_after));
    end
    if (symbols_checked < (PAUSE_FRAME + AFTER_FRAMES - 2) * 600 || pilots < 100) begin
      report($sformatf("only %0d symbols and %0d pilot errors checked", symbols_checked, pilots));
    end
    if (errors == 0) begin
      $display("UNIT PASS reacquire, %0d symbols, %0d pilot errors, block start gap %0d",
               symbols_checked, pilots, gap_seen);
    end else begin
      $display("UNIT FAIL reacquire, %0d errors", errors);
    end
    $finish;
  end

endmodule
