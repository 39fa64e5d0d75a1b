// ----------------------------------------------------------------------------
// deskew_writer.sv : LLR symbol pairs into one deskew SRAM
// ----------------------------------------------------------------------------

module deskew_writer
  import fde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LLR_SYM_W-1:0] llr_data,
  input  logic                 llr_valid,
  input  logic                 llr_first,
  input  logic                 arm,
  input  logic                 flush,
  input  logic [7:0]           read_pointer,
  output logic                 start,
  output logic                 started,
  output logic [7:0]           write_pointer,
  output logic                 hold_overflow,
  output logic                 sram_wen,
  output logic [6:0]           sram_waddr,
  output logic [63:0]          sram_wdata
);

  localparam int HOLD_WORDS = 8;
  localparam int HOLD_W     = $clog2(HOLD_WORDS);
  localparam int SYMBOL_W   = LLR_SYM_W + 1;
  localparam int PAIR_W     = 2 * SYMBOL_W;

  // ---------------------------------------------------------------------------
  // Input register and pairing
  // ---------------------------------------------------------------------------

  logic [LLR_SYM_W-1:0] in_data;
  logic                 in_valid;
  logic                 in_first;
  logic                 half;
  logic [SYMBOL_W-1:0]  symbol_a;
  logic                 push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= llr_valid;
      in_first <= llr_first;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= llr_data;
  end

  assign start = arm && !started && in_valid && in_first;
  assign push  = (started || start) && in_valid && half && !start;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      started <= 1'b0;
      half    <= 1'b0;
    end else begin
      if (start) begin
        started <= 1'b1;
      end
      if ((started || start) && in_valid) begin
        half <= start ? 1'b1 : !half;
      end
    end
  end

  // The first symbol of a pair has no reset, so its gate stays closed in
  // reset.
  logic first_load;
  logic first_clk;

  assign first_load = (started || start) && in_valid && (!half || start);

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    symbol_a <= {in_first, in_data};
  end

  // ---------------------------------------------------------------------------
  // Holding buffer
  // ---------------------------------------------------------------------------

  logic [PAIR_W-1:0]  hold [HOLD_WORDS];
  logic [HOLD_W-1:0]  hold_head;
  logic [HOLD_W-1:0]  hold_tail;
  logic [HOLD_W:0]    hold_count;
  logic               pop;
  logic               full;
  logic               keep;

  // ---------------------------------------------------------------------------
  // SRAM room
  // ---------------------------------------------------------------------------

  // The read pointer crosses the die from the control and moves by at most
  // one word per cycle. Room is therefore found a cycle early for both
  // cases, and the pointer's lowest bit picks one, which keeps the compare
  // off the path into the holding buffer. A flush empties the holding
  // buffer, so the flags are not used in the cycle after it.
  logic [7:0] pointer_plus;
  logic [7:0] occupancy;
  logic [7:0] occupancy_plus;
  logic [7:0] occupancy_minus;
  logic [7:0] read_pointer_seen;
  logic       room_same;
  logic       room_advance;
  logic       room;

  assign pointer_plus    = write_pointer + 8'd1;
  assign occupancy       = write_pointer - read_pointer;
  assign occupancy_plus  = pointer_plus - read_pointer;
  assign occupancy_minus = write_pointer + ~read_pointer;
  assign room            = (read_pointer[0] != read_pointer_seen[0]) ? room_advance : room_same;

  always_ff @(posedge clk) begin
    read_pointer_seen <= read_pointer;
    room_same         <= pop ? !occupancy_plus[7] : !occupancy[7];
    room_advance      <= pop ? !occupancy[7] : !occupancy_minus[7];
  end

  assign pop           = hold_count != '0 && room;
  assign full          = hold_count == (HOLD_W+1)'(HOLD_WORDS);
  assign keep          = push && !(full && !pop);
  assign hold_overflow = push && full && !pop;

  // One clock gate per entry, each entry is written once in eight words
  for (genvar entry = 0; entry < HOLD_WORDS; entry++) begin : gen_hold
    logic              entry_clk;
    logic [PAIR_W-1:0] word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (keep && hold_tail == HOLD_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_first, in_data, symbol_a};
    end

    assign hold[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold_head  <= '0;
      hold_tail  <= '0;
      hold_count <= '0;
    end else begin
      if (pop) begin
        hold_head <= hold_head + 1'b1;
      end
      if (keep) begin
        hold_tail <= hold_tail + 1'b1;
      end
      hold_count <= hold_count + (HOLD_W+1)'(keep) - (HOLD_W+1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM write register
  // ---------------------------------------------------------------------------

  logic [PAIR_W-1:0] write_word;

  logic pointer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sram_wen <= 1'b0;
    end else begin
      sram_wen <= pop;
    end
  end

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pop || flush || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    sram_waddr <= write_pointer[6:0];
    write_word <= hold[hold_head];
  end

  assign sram_wdata = {7'd0, write_word[PAIR_W-1:SYMBOL_W], 7'd0, write_word[SYMBOL_W-1:0]};

endmodule
