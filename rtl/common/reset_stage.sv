// ----------------------------------------------------------------------------
// reset_stage.sv : reset pipeline stage, asynchronous assert
// ----------------------------------------------------------------------------

module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic prev_n,
  output logic next_n
);

  // Set by the raw reset like the synchronizer's second stage, so a reset
  // reaches every level at once and the pipeline only delays the release.
  // The flop is instantiated for the same reason as in reset_sync.
  DFFASRHQNx1_ASAP7_75t_L u_stage (
    .CLK    (clk),
    .D      (!prev_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (next_n)
  );

endmodule
