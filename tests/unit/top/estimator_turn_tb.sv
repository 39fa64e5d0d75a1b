// ----------------------------------------------------------------------------
// estimator_turn_tb.sv : estimator turns, silent channels and cut blocks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module estimator_turn_tb;

  import fde_pkg::*;

  localparam int LATENCY     = 17;
  localparam int MAX_REPORTS = 10;
  localparam int MAX_OFFERS  = 40;
  localparam int FRAME_CYCLES = 1024;

  // Offer outcome: 0 missed, 1 taken, 2 taken and abandoned at its cut
  localparam int MISSED    = 0;
  localparam int TAKEN     = 1;
  localparam int ABANDONED = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // Each offer is a training block of one channel: first cycle at the port,
  // number of bins sent with train_valid high, and the expected outcome.
  string test_case;
  int    run_cycles;
  int    offers;
  int    offer_channel [MAX_OFFERS];
  int    offer_start   [MAX_OFFERS];
  int    offer_length  [MAX_OFFERS];
  int    offer_result  [MAX_OFFERS];

  task automatic add_offer(input int channel, input int start, input int length, input int result);
    offer_channel[offers] = channel;
    offer_start[offers]   = start;
    offer_length[offers]  = length;
    offer_result[offers]  = result;
    offers++;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "silent";
    end
    offers = 0;
    case (test_case)
      // Channel 0 is clocked but sends no training block and its coef_clear
      // stays low. Its turn ends 1,152 cycles after it began, in cycles 1152
      // and 2568, and channels 1 to 7 are served after it, channel 2 exactly
      // 32 cycles after channel 1.
      "silent": begin
        run_cycles = 3600;
        for (int frame = 0; frame < 4; frame++) begin
          add_offer(1, 128 + FRAME_CYCLES * frame, N, frame % 2 ? TAKEN : MISSED);
          add_offer(2, 160 + FRAME_CYCLES * frame, N, frame % 2 ? TAKEN : MISSED);
          for (int channel = 3; channel < CHANNELS; channel++) begin
            add_offer(channel, 200 + 40 * (channel - 3) + FRAME_CYCLES * frame, N,
                      frame % 2 ? TAKEN : MISSED);
          end
        end
      end
      // A block in the last cycle of a turn is still taken
      "edge": begin
        run_cycles = 1400;
        add_offer(0, 1151, N, TAKEN);
        add_offer(1, 1250, N, TAKEN);
      end
      // A training block cut short after 20 bins, as a block cut by an
      // off-grid block start leaves the partition, followed by the
      // channel's next training block 20 cycles later
      "cut": begin
        run_cycles = 1000;
        add_offer(0, 20, 20, ABANDONED);
        add_offer(0, 60, N, MISSED);
        for (int channel = 1; channel < CHANNELS; channel++) begin
          add_offer(channel, 100 + 40 * (channel - 1), N, TAKEN);
        end
        add_offer(0, 400, N, TAKEN);
      end
      // Training blocks in channel order, each 32 cycles after the one
      // before, are all taken within one frame
      "order": begin
        run_cycles = 2400;
        for (int frame = 0; frame < 2; frame++) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            add_offer(channel, 20 + 32 * channel + FRAME_CYCLES * frame, N, TAKEN);
          end
        end
      end
      default: begin
        $fatal(1, "unknown case %s", test_case);
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0][2*BIN_W-1:0] train_data;
  logic [CHANNELS-1:0]              train_valid;
  logic [CHANNELS-1:0]              train_first;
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
    .coef_clear   ('0),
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

  // Offer whose sent bins cover a cycle for a channel, or -1
  function automatic int offer_at(int channel, int at);
    for (int offer = 0; offer < offers; offer++) begin
      if (offer_channel[offer] == channel && at >= offer_start[offer]
          && at < offer_start[offer] + offer_length[offer]) begin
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
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int offer = offer_at(c, cycle);
      if (rst_n && offer >= 0) begin
        automatic int position = cycle - offer_start[offer];
        train_valid[c] <= 1'b1;
        train_first[c] <= position == 0;
        train_data[c]  <= train_words[c * N + position];
      end else begin
        train_valid[c] <= 1'b0;
        train_first[c] <= 1'b0;
      end
    end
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
          if (offer < 0 || offer_result[offer] == MISSED) begin
            report($sformatf("write of channel %0d outside a taken block", c));
          end else if (bit_reverse(cycle - LATENCY - offer_start[offer]) != bin) begin
            report($sformatf("channel %0d wrote bin %0d out of order", c, bin));
          end
          if (write_data !== {expected, expected}) begin
            report($sformatf("channel %0d bin %0d: %h, expected %h", c, bin, write_data[31:0], expected));
          end
        end
        if (written[c]) begin
          automatic int offer = offer_at(c, cycle - LATENCY);
          completions[c]++;
          if (offer < 0 || offer_result[offer] != TAKEN
              || cycle - LATENCY != offer_start[offer] + N - 1) begin
            report($sformatf("complete of channel %0d out of place", c));
          end
        end
        if (dut.valid[1] && dut.first[1] && dut.channel[1] == c) begin
          automatic int offer = offer_at(c, cycle - 1);
          takes[c]++;
          if (offer < 0 || offer_result[offer] == MISSED || cycle - 1 != offer_start[offer]) begin
            report($sformatf("block of channel %0d taken out of place", c));
          end
        end
      end
    end
  end

  initial begin
    int expected_writes;
    int expected_completions;
    int expected_takes;
    wait (rst_n);
    wait (offers > 0);
    repeat (run_cycles) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      expected_writes = 0;
      expected_completions = 0;
      expected_takes = 0;
      for (int offer = 0; offer < offers; offer++) begin
        if (offer_channel[offer] == c && offer_result[offer] != MISSED) begin
          expected_writes += offer_length[offer];
          expected_takes++;
          expected_completions += int'(offer_result[offer] == TAKEN);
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
      $display("UNIT PASS estimator turns, case %s, %0d writes", test_case, writes.sum());
    end else begin
      $display("UNIT FAIL estimator turns, case %s, %0d errors", test_case, errors);
    end
    $finish;
  end

endmodule
