// ----------------------------------------------------------------------------
// coef_control.sv : coefficient bank swap and read half-select
// ----------------------------------------------------------------------------

module coef_control
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                coef_ren,
  input  logic                coef_first,
  input  logic                coef_clear,
  input  logic                written,
  input  logic [63:0]         sram_rdata,
  output logic [2*COEF_W-1:0] coef_rdata,
  output logic                coef_rvalid,
  output logic                coef_ready,
  output logic                active_bank,
  output logic                complete
);

  logic swap;
  logic read_upper;
  logic read_valid;

  assign swap = coef_ren && coef_first && complete && !coef_clear;

  // ---------------------------------------------------------------------------
  // Bank state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      complete    <= 1'b0;
      coef_ready  <= 1'b0;
    end else begin
      if (swap) begin
        active_bank <= !active_bank;
      end

      if (coef_clear) begin
        complete <= 1'b0;
      end else if (written) begin
        complete <= 1'b1;
      end else if (swap) begin
        complete <= 1'b0;
      end

      if (coef_clear) begin
        coef_ready <= 1'b0;
      end else if (swap) begin
        coef_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read half-select
  // ---------------------------------------------------------------------------

  // The half is the bank after the swap decision at the edge where the SRAM
  // latches the address, so a swap applies to its own read and no earlier one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_upper  <= 1'b0;
      coef_rvalid <= 1'b0;
      coef_rdata  <= '0;
    end else begin
      read_valid  <= coef_ren;
      read_upper  <= swap ? !active_bank : active_bank;
      coef_rvalid <= read_valid;
      if (!read_valid) begin
        coef_rdata <= '0;
      end else if (read_upper) begin
        coef_rdata <= sram_rdata[63:32];
      end else begin
        coef_rdata <= sram_rdata[31:0];
      end
    end
  end

  // Off at time zero too, where a random start can show a clock edge
  // before the reset has reached rst_n.
  // Read data at the port in cycle 2 of the fetch
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0)
    $past(rst_n, 1) && $past(rst_n, 2) |-> coef_rvalid == $past(coef_ren, 2));

  // Ready rises only with a swap, in cycle 1 of the swapping read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0)
    $past(rst_n) && coef_ready && !$past(coef_ready) |-> $past(swap));

endmodule
