// ----------------------------------------------------------------------------
// coef_swap_tb.sv : estimator and bank swap directed cases
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module coef_swap_tb;

  import fde_pkg::*;

  localparam int LATENCY     = 17;
  localparam int RUN_CYCLES  = 1200;
  localparam int MAX_REPORTS = 10;
  localparam int MAX_OFFERS  = 3;
  localparam int READY_LIMIT = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // ---------------------------------------------------------------------------
  // Case settings
  // ---------------------------------------------------------------------------

  // Training blocks of channel 0: first cycle, amplitude and whether the
  // estimator must take them. The other channels are held in lane reset, so
  // the pointer returns to channel 0 eight cycles after a block.
  string test_case;
  int    offers;
  int    offer_start     [MAX_OFFERS];
  int    offer_amplitude [MAX_OFFERS];
  bit    offer_taken     [MAX_OFFERS];
  int    grid_start;
  int    clear_start [2];
  int    clear_end   [2];
  int    expected_swaps;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "m4";
    end
    clear_start = '{-1, -1};
    clear_end   = '{-1, -1};
    case (test_case)
      // A block of the same channel offered while the last writes of the
      // previous one are in flight, with a block start in the cycle in which
      // its first write would take the bank bit
      "m4": begin
        offers          = 3;
        offer_start     = '{0, N + 7, 400};
        offer_amplitude = '{4096, 1024, 2048};
        offer_taken     = '{1'b1, 1'b0, 1'b1};
        grid_start      = N + 7 + LATENCY - 1;
        expected_swaps  = 2;
      end
      // A swap at a block start, with the last read of the previous ready
      // block still in flight
      "m5": begin
        offers          = 2;
        offer_start     = '{0, 200, 0};
        offer_amplitude = '{4096, 1024, 0};
        offer_taken     = '{1'b1, 1'b1, 1'b0};
        grid_start      = 100;
        expected_swaps  = 2;
      end
      // A lane reset while a block is taken, and one after its last bin
      // during the shadow writes, each followed by block starts
      "m7": begin
        offers          = 3;
        offer_start     = '{0, 200, 400};
        offer_amplitude = '{4096, 1024, 2048};
        offer_taken     = '{1'b1, 1'b1, 1'b1};
        grid_start      = 100;
        clear_start     = '{30, 206 + N};
        clear_end       = '{31, 206 + N};
        expected_swaps  = 1;
      end
      default: begin
        $fatal(1, "unknown case %s", test_case);
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0][2*BIN_W-1:0] train_data;
  logic [CHANNELS-1:0]              train_valid;
  logic [CHANNELS-1:0]              train_first;
  logic [CHANNELS-1:0]              coef_clear;
  logic [CHANNELS-1:0][7:0]         est_noise;
  logic [CHANNELS-1:0]              written;
  logic [CHANNELS-1:0]              write_enable;
  logic [LOG2N-1:0]                 write_addr;
  logic [63:0]                      write_data;
  logic [63:0]                      write_mask;
  logic [LOG2N-1:0]                 coef_raddr;
  logic                             coef_ren;
  logic                             coef_first;
  logic [63:0]                      sram_rdata;
  logic [2*COEF_W-1:0]              coef_rdata;
  logic                             coef_rvalid;
  logic                             coef_ready;
  logic                             active_bank;
  logic                             complete;

  always #0.5 clk = ~clk;

  training_estimator u_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .train_data   (train_data),
    .train_valid  (train_valid),
    .train_first  (train_first),
    .coef_clear   (coef_clear),
    .est_noise    (est_noise),
    .active_bank  ({{(CHANNELS-1){1'b0}}, active_bank}),
    .complete     ({{(CHANNELS-1){1'b0}}, complete}),
    .written      (written),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  coef_control u_coef_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .coef_ren    (coef_ren),
    .coef_first  (coef_first),
    .coef_clear  (coef_clear[0]),
    .written     (written[0]),
    .sram_rdata  (sram_rdata),
    .coef_rdata  (coef_rdata),
    .coef_rvalid (coef_rvalid),
    .coef_ready  (coef_ready),
    .active_bank (active_bank),
    .complete    (complete)
  );

  sram_coef u_ram (
    .clk          (clk),
    .read_enable  (coef_ren),
    .read_addr    (coef_raddr),
    .read_data    (sram_rdata),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // ---------------------------------------------------------------------------
  // Stimulus, changed on the falling edge
  // ---------------------------------------------------------------------------

  int cycle = 0;
  int errors = 0;

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("%s cycle %0d: %s", test_case, cycle, text);
    end
  endtask

  function automatic int offer_at(int at);
    for (int offer = 0; offer < offers; offer++) begin
      if (at >= offer_start[offer] && at < offer_start[offer] + N) begin
        return offer;
      end
    end
    return -1;
  endfunction

  initial begin
    train_data  = '0;
    train_valid = '0;
    train_first = '0;
    coef_clear  = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      est_noise[c] = 8'd4;
    end
    coef_ren    = 1'b0;
    coef_first  = 1'b0;
    coef_raddr  = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      automatic int offer = offer_at(cycle);
      automatic int position = (cycle - grid_start) % N;
      if (offer >= 0) begin
        train_valid[0] <= 1'b1;
        train_first[0] <= cycle == offer_start[offer];
        train_data[0]  <= {16'(offer_amplitude[offer] / 2), 16'(offer_amplitude[offer])};
      end else begin
        train_valid[0] <= 1'b0;
        train_first[0] <= 1'b0;
      end
      coef_clear     <= {{(CHANNELS-1){1'b1}}, (cycle >= clear_start[0] && cycle <= clear_end[0])
                                                 || (cycle >= clear_start[1] && cycle <= clear_end[1])};
      coef_ren       <= cycle >= grid_start;
      coef_first     <= cycle >= grid_start && position == 0;
      coef_raddr     <= LOG2N'(position);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Mirror of both banks, with the block that wrote each word
  // ---------------------------------------------------------------------------

  logic [31:0] mirror [2][N];
  int          tag    [2][N];
  int          words  [2][MAX_OFFERS];
  int          offer_writes [MAX_OFFERS];
  bit          offer_cleared [MAX_OFFERS];
  int          written_bank;

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int bin = 0; bin < N; bin++) begin
        mirror[bank][bin] = 'x;
        tag[bank][bin]    = -1;
      end
      for (int offer = 0; offer < MAX_OFFERS; offer++) begin
        words[bank][offer] = 0;
      end
    end
    offer_writes  = '{default: 0};
    offer_cleared = '{default: 1'b0};
    written_bank  = -1;
  end

  // ---------------------------------------------------------------------------
  // Reads returned to the partition, checked block by block
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          read;
    bit          first;
    int          bin;
    logic [31:0] value [2];
    int          source [2];
    bit          usable [2];
  } request_t;

  request_t request [2];
  bit       block_open = 1'b0;
  bit       block_ready;
  bit       block_bank [2];
  int       block_tag [2];
  int       ready_blocks = 0;
  int       swaps = 0;
  int       swap_read = -1;
  int       ready_delay = -1;

  task automatic close_block();
    if (block_open && block_ready) begin
      automatic bit complete_source = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        if (block_bank[bank] && block_tag[bank] >= 0 && words[bank][block_tag[bank]] == N
            && !offer_cleared[block_tag[bank]]) begin
          complete_source = 1'b1;
        end
      end
      if (!complete_source) begin
        report("a ready block does not come from one bank holding one complete training");
      end
      ready_blocks++;
    end
    block_open = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      automatic request_t current;
      automatic request_t returned = request[1];

      // Read data two cycles after the read
      if (returned.read) begin
        if (coef_rvalid !== 1'b1) begin
          report("no read data in cycle 2 of the fetch");
        end
        if (returned.first) begin
          close_block();
          block_open  = 1'b1;
          block_ready = coef_ready === 1'b1;
          block_bank  = '{1'b1, 1'b1};
          block_tag   = '{returned.source[0], returned.source[1]};
        end
        if (block_open && block_ready) begin
          for (int bank = 0; bank < 2; bank++) begin
            if (!returned.usable[bank] || coef_rdata !== returned.value[bank]
                || returned.source[bank] != block_tag[bank]) begin
              block_bank[bank] = 1'b0;
            end
          end
          if ($isunknown(coef_rdata)) begin
            report($sformatf("unknown coefficient for bin %0d of a ready block", returned.bin));
          end
        end
      end

      // Both halves as the SRAM holds them at the edge that latches the read
      current.read  = coef_ren;
      current.first = coef_first;
      current.bin   = int'(coef_raddr);
      for (int bank = 0; bank < 2; bank++) begin
        current.value[bank]  = mirror[bank][current.bin];
        current.source[bank] = tag[bank][current.bin];
        current.usable[bank] = !(write_enable[0] && write_addr == coef_raddr && write_mask[32 * bank]);
      end
      request[1] = request[0];
      request[0] = current;

      // Shadow writes, never into the active bank
      if (write_enable[0]) begin
        automatic int bank = write_mask[32] ? 1 : 0;
        automatic int bin = int'(write_addr);
        automatic int offer = offer_at(cycle - LATENCY);
        if (bank == int'(active_bank)) begin
          report($sformatf("write of bin %0d into the active bank %0d", bin, bank));
        end
        if (offer < 0 || !offer_taken[offer]) begin
          report($sformatf("write of bin %0d outside a block that must be taken", bin));
        end else begin
          offer_writes[offer]++;
        end
        if (tag[bank][bin] >= 0) begin
          words[bank][tag[bank][bin]]--;
        end
        mirror[bank][bin] = write_data[32*bank +: 32];
        tag[bank][bin]    = offer;
        if (offer >= 0) begin
          words[bank][offer]++;
        end
        written_bank = bank;
      end else begin
        written_bank = -1;
      end

      // A lane reset spoils every block taken and not yet written in full
      if (coef_clear[0]) begin
        for (int offer = 0; offer < offers; offer++) begin
          if (cycle >= offer_start[offer] && cycle < offer_start[offer] + N + LATENCY) begin
            offer_cleared[offer] = 1'b1;
          end
        end
      end

      // Swap and readiness
      if (coef_ren && coef_first && complete && !coef_clear[0]) begin
        swap_read = cycle;
      end
      if (coef_ready === 1'b1 && swap_read >= 0 && cycle > swap_read) begin
        if (cycle - swap_read > ready_delay) begin
          ready_delay = cycle - swap_read;
        end
        swap_read = -1;
      end
    end
  end

  // The bank written at an edge is not the active one after it either
  always @(negedge clk) begin
    if (rst_n && written_bank >= 0 && written_bank == int'(active_bank)) begin
      report($sformatf("write into bank %0d in the cycle that made it active", written_bank));
    end
  end

  logic last_bank;

  always @(posedge clk) begin
    if (rst_n && active_bank !== last_bank) begin
      swaps++;
    end
    last_bank <= active_bank;
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  initial begin
    wait (rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    close_block();
    if (swaps != expected_swaps) begin
      report($sformatf("%0d swaps, expected %0d", swaps, expected_swaps));
    end
    for (int offer = 0; offer < offers; offer++) begin
      if (!offer_taken[offer] && offer_writes[offer] != 0) begin
        report($sformatf("block %0d was taken", offer));
      end
      if (offer_taken[offer] && !offer_cleared[offer] && offer_writes[offer] != N) begin
        report($sformatf("block %0d wrote %0d bins", offer, offer_writes[offer]));
      end
    end
    if (ready_blocks == 0) begin
      report("no ready block");
    end
    if (ready_delay < 0 || ready_delay > READY_LIMIT) begin
      report($sformatf("coef_ready %0d cycles after the swapping read", ready_delay));
    end
    if (errors == 0) begin
      $display("UNIT PASS coef_swap %s, %0d swaps, %0d ready blocks, coef_ready %0d cycle after the swapping read",
               test_case, swaps, ready_blocks, ready_delay);
    end else begin
      $display("UNIT FAIL coef_swap %s %0d errors", test_case, errors);
    end
    $finish;
  end

endmodule
