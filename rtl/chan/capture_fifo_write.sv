// ----------------------------------------------------------------------------
// capture_fifo_write.sv : lane-domain write side of the capture FIFO
// ----------------------------------------------------------------------------

module capture_fifo_write
  import fde_pkg::*;
#(
  parameter  int DEPTH  = 16,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W  = ADDR_W + 1
) (
  input  logic                                lane_clk,
  input  logic                                lane_rst_n,
  input  logic [2*LANE_W-1:0]                 lane_word,
  input  logic                                read_live,
  input  logic [PTR_W-1:0]                    retained_gray,
  output logic [PTR_W-1:0]                    write_gray,
  output logic [DEPTH-1:0][2*LANE_W-1:0]      storage,
  output logic                                overflow_toggle
);

  logic             read_live_seen;
  logic [PTR_W-1:0] retained_seen;
  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_next;
  logic             full;
  logic             accept;

  // Read side state
  sync_bits #(
    .WIDTH (1)
  ) u_live_sync (
    .clk      (lane_clk),
    .async_in (read_live),
    .sync_out (read_live_seen)
  );

  sync_bits #(
    .WIDTH (PTR_W)
  ) u_retained_sync (
    .clk      (lane_clk),
    .async_in (retained_gray),
    .sync_out (retained_seen)
  );

  // Fullness against the retained pointer
  assign full       = write_gray == {~retained_seen[PTR_W-1:PTR_W-2], retained_seen[PTR_W-3:0]};
  assign accept     = lane_rst_n && read_live_seen && !full;
  assign write_next = write_binary + 1'b1;

  // Write pointer and overflow
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      write_binary    <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else if (read_live_seen) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_binary <= write_next;
        write_gray   <= write_next ^ (write_next >> 1);
      end
    end
  end

  // Storage
  always_ff @(posedge lane_clk) begin
    if (accept) begin
      storage[write_binary[ADDR_W-1:0]] <= lane_word;
    end
  end

endmodule
