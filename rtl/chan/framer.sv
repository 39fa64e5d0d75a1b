// ----------------------------------------------------------------------------
// framer.sv : block numbers and frame positions of the channel
// ----------------------------------------------------------------------------

module framer
  import fde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Capture FIFO read side
  input  logic               capture_valid,
  input  logic               capture_first,
  input  logic               capture_frame,

  // Forward transform output
  input  logic               forward_valid,
  input  logic               forward_first,
  output logic [BLOCK_W-1:0] forward_block,

  // Equalizer output
  input  logic               equalized_valid,
  input  logic               equalized_last,
  input  logic [BLOCK_W-1:0] equalized_block,
  input  logic               equalized_ready,

  // Inverse transform output
  input  logic               inverse_valid,
  input  logic               inverse_first,
  input  logic [LOG2N-1:0]   inverse_index,

  // Symbol flags, same cycle as the inverse output
  output logic               symbol_kept,
  output logic               symbol_marker,
  output logic               symbol_ready,
  output logic               uw_valid,
  output logic [UW_W-1:0]    uw_index
);

  localparam int UW_START = OVL + DLY;
  localparam int UW_END   = UW_START + UW_LEN;

  // ----------------------------------------------------------------------------
  // Block number at window position OVL
  // ----------------------------------------------------------------------------

  logic [LOG2N-1:0]   capture_position;
  logic               decide;
  logic               restart;
  logic [BLOCK_W-1:0] last_block;
  logic [BLOCK_W-1:0] next_block;

  // The position runs freely like the forward transform's, so restart marks
  // exactly the off-grid block starts at which the transform drops its blocks.
  assign decide     = capture_valid & ~capture_first & (capture_position == LOG2N'(OVL));
  assign restart    = capture_first & (capture_position != '0);
  assign next_block = capture_frame ? '0 : last_block + 1'b1;

  logic decide_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_position <= '0;
    end else begin
      capture_position <= capture_first ? LOG2N'(1) : capture_position + 1'b1;
    end
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (decide | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (!rst_n) begin
      last_block <= BLOCK_W'(BLOCKS_PER_FRAME - 1);
    end else begin
      last_block <= next_block;
    end
  end

  // ----------------------------------------------------------------------------
  // Tag queue to the forward transform output
  // ----------------------------------------------------------------------------

  // A restart empties the queue, because the tags left in it belong to the
  // blocks that the transform drops. A block cut short by the restart has
  // already taken its tag. The second queue needs no such step, since every
  // block that reaches it also leaves the inverse transform.
  logic [BLOCK_W-1:0] forward_queue [4];
  logic [1:0]         forward_write;
  logic [1:0]         forward_read;
  logic [2:0]         forward_count;
  logic               forward_pop;

  assign forward_pop   = forward_valid & forward_first;
  assign forward_block = forward_queue[forward_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_write <= '0;
      forward_read  <= '0;
      forward_count <= '0;
    end else begin
      if (decide) begin
        forward_write <= forward_write + 1'b1;
      end
      if (restart) begin
        forward_read  <= forward_write;
        forward_count <= '0;
      end else begin
        if (forward_pop) begin
          forward_read <= forward_read + 1'b1;
        end
        forward_count <= forward_count + 3'(decide) - 3'(forward_pop);
      end
    end
  end

  // One gate per entry
  for (genvar entry = 0; entry < 4; entry++) begin : gen_forward
    logic               entry_clk;
    logic [BLOCK_W-1:0] tag;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((decide && forward_write == 2'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        tag <= '0;
      end else begin
        tag <= next_block;
      end
    end

    assign forward_queue[entry] = tag;
  end

  // ----------------------------------------------------------------------------
  // Tag queue to the inverse transform output
  // ----------------------------------------------------------------------------

  logic [BLOCK_W:0] inverse_queue [4];
  logic [1:0]       inverse_write;
  logic [1:0]       inverse_read;
  logic [2:0]       inverse_count;
  logic             inverse_push;
  logic             inverse_pop;
  logic [BLOCK_W:0] inverse_held;
  logic [BLOCK_W:0] inverse_tag;

  assign inverse_push = equalized_valid & equalized_last;
  assign inverse_pop  = inverse_valid & inverse_first;
  assign inverse_tag  = inverse_pop ? inverse_queue[inverse_read] : inverse_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_write <= '0;
      inverse_read  <= '0;
      inverse_count <= '0;
      inverse_held  <= '0;
    end else begin
      if (inverse_push) begin
        inverse_write <= inverse_write + 1'b1;
      end
      if (inverse_pop) begin
        inverse_read <= inverse_read + 1'b1;
        inverse_held <= inverse_queue[inverse_read];
      end
      inverse_count <= inverse_count + 3'(inverse_push) - 3'(inverse_pop);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_inverse
    logic             entry_clk;
    logic [BLOCK_W:0] tag;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((inverse_push && inverse_write == 2'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        tag <= '0;
      end else begin
        tag <= {equalized_ready, equalized_block};
      end
    end

    assign inverse_queue[entry] = tag;
  end

  // ----------------------------------------------------------------------------
  // Frame positions at the inverse output
  // ----------------------------------------------------------------------------

  logic training_block;
  logic uw_position;

  assign training_block = inverse_tag[BLOCK_W-1:0] == '0;
  assign uw_position    = inverse_index >= LOG2N'(UW_START) && inverse_index < LOG2N'(UW_END);

  assign symbol_kept   = inverse_valid & (inverse_index >= LOG2N'(OVL));
  assign symbol_marker = inverse_valid & training_block & (inverse_index == LOG2N'(UW_START));
  assign symbol_ready  = inverse_tag[BLOCK_W];
  assign uw_valid      = inverse_valid & ~training_block & uw_position;
  assign uw_index      = UW_W'(inverse_index - LOG2N'(UW_START));

  // ----------------------------------------------------------------------------
  // Queue checks
  // ----------------------------------------------------------------------------

  // Off at time zero too, where a random start can show a clock edge
  // before the reset has reached rst_n.
  forward_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) forward_pop |-> forward_count != 3'd0);
  forward_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) decide |-> forward_count != 3'd4);
  inverse_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) inverse_pop |-> inverse_count != 3'd0);
  inverse_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) inverse_push |-> inverse_count != 3'd4);

endmodule
