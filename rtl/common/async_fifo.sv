// ----------------------------------------------------------------------------
// async_fifo.sv : small Gray-pointer FIFO between two clocks
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter  int WIDTH  = 8,
  parameter  int DEPTH  = 4,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W  = ADDR_W + 1
) (
  input  logic             write_clk,
  input  logic             scan_en,
  input  logic             write_rst_n,
  input  logic             write_open,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_open,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [PTR_W-1:0]             write_binary;
  logic [PTR_W-1:0]             write_gray;
  logic [PTR_W-1:0]             write_next;
  logic [PTR_W-1:0]             read_binary;
  logic [PTR_W-1:0]             read_gray;
  logic [PTR_W-1:0]             read_next;
  logic [PTR_W-1:0]             read_seen;
  logic [PTR_W-1:0]             write_seen;
  logic [DEPTH-1:0][WIDTH-1:0]  storage;
  logic                         full;
  logic                         empty;
  logic                         accept;
  logic                         take;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  sync_bits #(
    .WIDTH (PTR_W)
  ) u_read_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_seen)
  );

  assign full       = write_gray == {~read_seen[PTR_W-1:PTR_W-2], read_seen[PTR_W-3:0]};
  assign accept     = write_open && write_valid && !full;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (accept) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // One gate per entry. The entries have no reset, so the gate stays
  // closed in reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_rst_n && accept && write_binary[ADDR_W-1:0] == ADDR_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  sync_bits #(
    .WIDTH (PTR_W)
  ) u_write_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_seen)
  );

  assign empty     = read_gray == write_seen;
  assign take      = read_open && !empty;
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_valid  <= 1'b0;
      read_data   <= '0;
    end else begin
      read_valid <= take;
      read_data  <= take ? storage[read_binary[ADDR_W-1:0]] : '0;
      if (take) begin
        read_binary <= read_next;
        read_gray   <= read_next ^ (read_next >> 1);
      end
    end
  end

endmodule
