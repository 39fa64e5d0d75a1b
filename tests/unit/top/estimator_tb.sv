// ----------------------------------------------------------------------------
// estimator_tb.sv : training estimator against the model's vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module estimator_tb;

  import fde_pkg::*;

  localparam int LATENCY     = 17;
  localparam int RUN_CYCLES  = 1000;
  localparam int MAX_REPORTS = 10;
  localparam int OFFERS      = 11;

  // Training blocks offered: channel and first cycle at the port
  localparam int OFFER_CHANNEL [OFFERS] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 1};
  localparam int OFFER_START   [OFFERS] = '{20, 100, 180, 260, 340, 420, 500, 580, 660, 680, 800};

  // Offer outcome: 0 missed or skipped, 1 taken, 2 abandoned after 30 bins
  localparam int OFFER_RESULT  [OFFERS] = '{1, 1, 0, 1, 2, 1, 1, 1, 1, 0, 1};

  localparam int CLEAR_START = 370;
  localparam int CLEAR_END   = 374;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [CHANNELS-1:0][2*BIN_W-1:0] train_data;
  logic [CHANNELS-1:0]              train_valid;
  logic [CHANNELS-1:0]              train_first;
  logic [CHANNELS-1:0]              coef_clear;
  logic [CHANNELS-1:0][7:0]         est_noise;
  logic [CHANNELS-1:0]              active_bank;
  logic [CHANNELS-1:0]              written;
  logic [CHANNELS-1:0]              write_enable;
  logic [LOG2N-1:0]                 write_addr;
  logic [63:0]                      write_data;
  logic [63:0]                      write_mask;

  logic [31:0] train_words [CHANNELS * N];
  logic [31:0] coef_words  [CHANNELS * N];
  logic [7:0]  noise_words [CHANNELS];

  int cycle = 0;
  int errors = 0;
  int writes [CHANNELS];
  int completions [CHANNELS];
  int takes [CHANNELS];

  always #0.5 clk = ~clk;

  training_estimator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .train_data   (train_data),
    .train_valid  (train_valid),
    .train_first  (train_first),
    .coef_clear   (coef_clear),
    .est_noise    (est_noise),
    .active_bank  (active_bank),
    .complete     ('0),
    .written      (written),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  function automatic int bit_reverse(int value);
    int result = 0;
    for (int i = 0; i < LOG2N; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // Offer that covers a cycle for a channel, or -1
  function automatic int offer_at(int channel, int at);
    for (int offer = 0; offer < OFFERS; offer++) begin
      if (OFFER_CHANNEL[offer] == channel && at >= OFFER_START[offer] && at < OFFER_START[offer] + N) begin
        return offer;
      end
    end
    return -1;
  endfunction

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("cycle %0d: %s", cycle, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus, changed on the falling edge
  // ---------------------------------------------------------------------------

  initial begin
    $readmemh("tests/cases/top/estimator_train.hex", train_words);
    $readmemh("tests/cases/top/estimator_coef.hex", coef_words);
    $readmemh("tests/cases/top/estimator_noise.hex", noise_words);
    for (int c = 0; c < CHANNELS; c++) begin
      est_noise[c]   = noise_words[c];
      active_bank[c] = c[0];
      writes[c]      = 0;
      completions[c] = 0;
      takes[c]       = 0;
    end
    train_data  = '0;
    train_valid = '0;
    train_first = '0;
    coef_clear  = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int offer = offer_at(c, cycle);
      if (offer >= 0) begin
        automatic int position = cycle - OFFER_START[offer];
        train_valid[c] <= 1'b1;
        train_first[c] <= position == 0;
        train_data[c]  <= train_words[c * N + position];
      end else begin
        train_valid[c] <= 1'b0;
        train_first[c] <= 1'b0;
      end
    end
    coef_clear[2] <= 1'b1;
    coef_clear[4] <= cycle >= CLEAR_START && cycle <= CLEAR_END;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_enable[c]) begin
          automatic int offer = offer_at(c, cycle - LATENCY);
          automatic int bin = int'(write_addr);
          automatic logic [31:0] expected = coef_words[c * N + bin];
          writes[c]++;
          if (offer < 0 || OFFER_RESULT[offer] == 0) begin
            report($sformatf("write of channel %0d outside a taken block", c));
          end else if (bit_reverse(cycle - LATENCY - OFFER_START[offer]) != bin) begin
            report($sformatf("channel %0d wrote bin %0d out of order", c, bin));
          end
          if (write_data !== {expected, expected}) begin
            report($sformatf("channel %0d bin %0d: %h, expected %h", c, bin, write_data[31:0], expected));
          end
          if (write_mask !== (active_bank[c] ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_0000_0000)) begin
            report($sformatf("channel %0d: write mask %h", c, write_mask));
          end
        end
        if (written[c]) begin
          automatic int offer = offer_at(c, cycle - LATENCY);
          completions[c]++;
          if (offer < 0 || OFFER_RESULT[offer] != 1 || cycle - LATENCY != OFFER_START[offer] + N - 1) begin
            report($sformatf("complete of channel %0d out of place", c));
          end
        end
        if (dut.valid[1] && dut.first[1] && dut.channel[1] == c) begin
          automatic int offer = offer_at(c, cycle - 1);
          takes[c]++;
          if (offer < 0 || OFFER_RESULT[offer] == 0 || cycle - 1 != OFFER_START[offer]) begin
            report($sformatf("block of channel %0d taken out of place", c));
          end
        end
      end
      if ($countones(write_enable) > 1) begin
        report("two channels written in one cycle");
      end
    end
  end

  initial begin
    int expected_writes;
    int expected_completions;
    int expected_takes;
    wait (rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      expected_writes = 0;
      expected_completions = 0;
      expected_takes = 0;
      for (int offer = 0; offer < OFFERS; offer++) begin
        if (OFFER_CHANNEL[offer] == c && OFFER_RESULT[offer] == 1) begin
          expected_writes += N;
          expected_completions++;
          expected_takes++;
        end else if (OFFER_CHANNEL[offer] == c && OFFER_RESULT[offer] == 2) begin
          expected_writes += CLEAR_START - OFFER_START[offer];
          expected_takes++;
        end
      end
      if (writes[c] != expected_writes || completions[c] != expected_completions
          || takes[c] != expected_takes) begin
        report($sformatf("channel %0d: %0d writes, %0d completes, %0d takes, expected %0d, %0d, %0d",
                         c, writes[c], completions[c], takes[c],
                         expected_writes, expected_completions, expected_takes));
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS estimator %0d writes", writes.sum());
    end else begin
      $display("UNIT FAIL estimator %0d errors", errors);
    end
    $finish;
  end

endmodule
