// ----------------------------------------------------------------------------
// ring_node.sv : register ring node with hop addressing
// ----------------------------------------------------------------------------

module ring_node
  import fde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [RING_W-1:0] ring_in_data,
  input  logic              ring_in_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              ring_out_valid,
  output logic              reg_write,
  output logic              reg_read,
  output logic [7:0]        reg_addr,
  output logic [7:0]        reg_wdata,
  input  logic [7:0]        reg_rdata
);

  localparam int WRITE_BIT = 7;
  localparam int DONE_BIT  = 6;

  logic [RING_W-1:0] in_data;
  logic              in_valid;
  logic [1:0]        byte_index;
  logic              access;
  logic              access_write;
  logic              header;
  logic              address;
  logic              payload;
  logic              target;
  logic [RING_W-1:0] header_out;
  logic [RING_W-1:0] forward;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_valid <= 1'b0;
    end else begin
      in_data  <= ring_in_data;
      in_valid <= ring_in_valid;
    end
  end

  // Packet framing
  assign header  = in_valid && byte_index == 2'd0;
  assign address = in_valid && byte_index == 2'd1;
  assign payload = in_valid && byte_index == 2'd2;
  assign target  = header && !in_data[DONE_BIT] && in_data[3:0] == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index   <= 2'd0;
      access       <= 1'b0;
      access_write <= 1'b0;
    end else if (in_valid) begin
      byte_index <= (byte_index == 2'd2) ? 2'd0 : byte_index + 2'd1;
      if (header) begin
        access       <= target;
        access_write <= in_data[WRITE_BIT];
      end
    end
  end

  // Address register
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      reg_addr <= '0;
    end else begin
      reg_addr <= in_data;
    end
  end

  // Register access on the data byte
  assign reg_write = payload && access && access_write;
  assign reg_read  = payload && access && !access_write;
  assign reg_wdata = in_data;

  // Header update
  always_comb begin
    header_out = in_data;
    if (!in_data[DONE_BIT]) begin
      if (in_data[3:0] == 4'd0) begin
        header_out[DONE_BIT] = 1'b1;
      end else begin
        header_out[3:0] = in_data[3:0] - 4'd1;
      end
    end
  end

  always_comb begin
    if (header) begin
      forward = header_out;
    end else if (reg_read) begin
      forward = reg_rdata;
    end else begin
      forward = in_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data  <= in_valid ? forward : '0;
      ring_out_valid <= in_valid;
    end
  end

endmodule
