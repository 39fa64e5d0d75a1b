// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_n;

  // The only asynchronous reset in the design. The flops are instantiated
  // because they have no scan equivalent and a dont_use list of such cells
  // would otherwise leave synthesis without a mapping.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  // Set by reset, so the inverted output holds the reset asserted
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (rst_n_out)
  );

endmodule
