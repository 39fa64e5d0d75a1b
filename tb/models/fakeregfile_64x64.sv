// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : behavioural model of the 64x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Read port
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
      rdata_out <= 'x;
    end else if (wen_in === 1'b1 && waddr_in === raddr_in) begin
      rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Masked write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
