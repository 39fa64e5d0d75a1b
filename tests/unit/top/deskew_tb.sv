// ----------------------------------------------------------------------------
// deskew_tb.sv : deskew alignment and remapper against the model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module deskew_tb;

  import fde_pkg::*;

  localparam int MAX_CYCLES  = 8192;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [CHANNELS-1:0][LLR_SYM_W-1:0] chan_llr_data;
  logic [CHANNELS-1:0]                chan_llr_valid;
  logic [CHANNELS-1:0]                chan_llr_first;
  logic [CHANNELS-1:0]                ready;
  logic [CHANNELS-1:0]                arm;
  logic                               flush;
  logic [7:0]                         read_pointer;
  logic [CHANNELS-1:0]                start;
  logic [CHANNELS-1:0]                started;
  logic [CHANNELS-1:0][7:0]           write_pointer;
  logic [CHANNELS-1:0]                hold_overflow;
  logic [CHANNELS-1:0]                sram_wen;
  logic [CHANNELS-1:0][6:0]           sram_waddr;
  logic [CHANNELS-1:0][63:0]          sram_wdata;
  logic [CHANNELS-1:0]                sram_ren;
  logic [6:0]                         sram_raddr;
  logic [CHANNELS-1:0][63:0]          sram_rdata;
  logic [CHANNELS-1:0][LLR_SYM_W-1:0] symbol;
  logic [CHANNELS-1:0]                symbol_valid;
  logic                               symbol_frame;
  logic                               symbol_load;
  logic                               aligned;
  logic                               overflow_event;
  logic                               marker_event;
  logic [CHANNELS*LLR_SYM_W-1:0]      llr_data;
  logic [CHANNELS-1:0]                llr_valid;
  logic                               llr_block_start;

  logic [15:0] setup    [CHANNELS + 5];
  logic [11:0] expected [MAX_CYCLES];

  string case_name;
  int    offsets [CHANNELS];
  int    run_cycles;
  int    drop_channel;
  int    drop_cycle;
  int    slip_channel;
  int    slip_cycle;
  bit    slipped = 1'b0;
  int    fault_cycle = -1;
  int    cycle = 0;
  int    errors = 0;
  int    valid_cycles = 0;
  int    overflows = 0;
  int    last_count = -1;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_column
    deskew_writer u_writer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .llr_data      (chan_llr_data[c]),
      .llr_valid     (chan_llr_valid[c]),
      .llr_first     (chan_llr_first[c]),
      .arm           (arm[c]),
      .flush         (flush),
      .read_pointer  (read_pointer),
      .start         (start[c]),
      .started       (started[c]),
      .write_pointer (write_pointer[c]),
      .hold_overflow (hold_overflow[c]),
      .sram_wen      (sram_wen[c]),
      .sram_waddr    (sram_waddr[c]),
      .sram_wdata    (sram_wdata[c])
    );

    sram_deskew u_ram (
      .clk          (clk),
      .read_enable  (sram_ren[c]),
      .read_addr    (sram_raddr),
      .read_data    (sram_rdata[c]),
      .write_enable (sram_wen[c]),
      .write_addr   (sram_waddr[c]),
      .write_data   (sram_wdata[c]),
      .write_mask   ({64{1'b1}})
    );
  end

  deskew_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .ready            (ready),
    .start            (start),
    .started          (started),
    .write_pointer    (write_pointer),
    .hold_overflow    (hold_overflow),
    .sram_rdata       (sram_rdata),
    .map_load_request (1'b0),
    .arm              (arm),
    .flush            (flush),
    .read_pointer     (read_pointer),
    .sram_ren         (sram_ren),
    .sram_raddr       (sram_raddr),
    .symbol           (symbol),
    .symbol_valid     (symbol_valid),
    .symbol_frame     (symbol_frame),
    .symbol_load      (symbol_load),
    .aligned          (aligned),
    .overflow_event   (overflow_event),
    .marker_event     (marker_event)
  );

  remapper u_remapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .symbol          (symbol),
    .symbol_valid    (symbol_valid),
    .symbol_frame    (symbol_frame),
    .symbol_load     (symbol_load),
    .map_shadow      (24'hFAC688),
    .map_load_now    (1'b0),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_block_start (llr_block_start)
  );

  // ---------------------------------------------------------------------------
  // Partition LLR ports: OVL idle cycles then NEW symbols, data {lane, position, frame}
  // ---------------------------------------------------------------------------

  task automatic drive(int at);
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int elapsed = at - offsets[c] - ((c == slip_channel && at >= slip_cycle) ? N : 0);
      automatic int count = NEW * (elapsed / N) + elapsed % N - OVL - DLY;
      automatic int frame = count / FRAME;
      automatic int position = count % FRAME;
      automatic bit lane_ready = !(c == drop_channel && at >= drop_cycle);
      ready[c] <= lane_ready;
      if (elapsed < 0 || elapsed % N < OVL || !lane_ready) begin
        chan_llr_valid[c] <= 1'b0;
        chan_llr_first[c] <= 1'b0;
        chan_llr_data[c]  <= '0;
      end else begin
        chan_llr_valid[c] <= 1'b1;
        chan_llr_first[c] <= position == 0;
        chan_llr_data[c]  <= {3'(c), 10'(position), 11'(frame)};
      end
    end
  endtask

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("%s cycle %0d: %s", case_name, cycle, text);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "aligned";
    end
    $readmemh($sformatf("tests/cases/top/deskew_%s_setup.hex", case_name), setup);
    $readmemh($sformatf("tests/cases/top/deskew_%s.hex", case_name), expected);
    for (int c = 0; c < CHANNELS; c++) begin
      offsets[c] = int'(setup[c]);
    end
    run_cycles   = int'(setup[CHANNELS]);
    drop_channel = setup[CHANNELS + 2] == 16'hFFFF ? CHANNELS : int'(setup[CHANNELS + 1]);
    drop_cycle   = int'(setup[CHANNELS + 2]);
    slip_channel = setup[CHANNELS + 4] == 16'hFFFF ? CHANNELS : int'(setup[CHANNELS + 3]);
    slip_cycle   = int'(setup[CHANNELS + 4]);
    chan_llr_data  = '0;
    chan_llr_valid = '0;
    chan_llr_first = '0;
    ready          = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    drive(cycle);
  end

  // ---------------------------------------------------------------------------
  // Checks against the model's valids and markers, and on the symbols
  // ---------------------------------------------------------------------------

  // A slipped lane carries other symbols until the output restarts after the
  // realignment that its fault causes
  always @(posedge clk) begin
    if (rst_n && cycle == slip_cycle) begin
      slipped <= 1'b1;
    end else if (rst_n && llr_block_start && fault_cycle >= 0 && cycle > fault_cycle + N) begin
      slipped <= 1'b0;
    end
    if (rst_n && overflow_event && fault_cycle < 0) begin
      fault_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && cycle < run_cycles) begin
      automatic int seen_count = -1;
      if ({llr_block_start, llr_valid} !== expected[cycle][8:0]) begin
        report($sformatf("start %b valid %b, expected %b %b", llr_block_start, llr_valid,
                         expected[cycle][8], expected[cycle][7:0]));
      end
      for (int s = 0; s < CHANNELS; s++) begin
        automatic logic [LLR_SYM_W-1:0] word = llr_data[LLR_SYM_W*s +: LLR_SYM_W];
        automatic int count = int'(word[10:0]) * FRAME + int'(word[20:11]);
        if (!llr_valid[s]) begin
          if (word !== '0) begin
            report($sformatf("slot %0d not valid but data %h", s, word));
          end
        end else if (!(slipped && s == slip_channel)) begin
          if (int'(word[23:21]) != s) begin
            report($sformatf("slot %0d carries lane %0d", s, word[23:21]));
          end
          if (seen_count >= 0 && count != seen_count) begin
            report($sformatf("slot %0d at symbol %0d, other slots at %0d", s, count, seen_count));
          end
          seen_count = count;
        end
      end
      if (seen_count >= 0) begin
        valid_cycles++;
        if (llr_block_start !== (seen_count % FRAME == 0)) begin
          report("block start off frame position 0");
        end
        if (last_count >= 0 && seen_count != last_count + 1 && seen_count % FRAME != 0) begin
          report($sformatf("symbol %0d follows %0d", seen_count, last_count));
        end
        last_count = seen_count;
      end
      if (overflow_event) begin
        overflows++;
      end
    end
  end

  initial begin
    wait (rst_n);
    wait (cycle == run_cycles);
    if ((case_name == "skew" || case_name == "slip") != (overflows > 0)) begin
      report($sformatf("%0d overflow events", overflows));
    end
    if (case_name != "skew" && valid_cycles == 0) begin
      report("no output");
    end
    if (errors == 0) begin
      $display("UNIT PASS deskew %s %0d output cycles, %0d overflow events", case_name, valid_cycles,
               overflows);
    end else begin
      $display("UNIT FAIL deskew %s %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
