// ----------------------------------------------------------------------------
// reset_copy_stage.sv : reset pipeline stage, clocked assert
// ----------------------------------------------------------------------------

module reset_copy_stage (
  input  logic clk,
  input  logic prev_n,
  output logic next_n
);

  // A plain register on a clocked reset copy, so its output changes only
  // at an edge. The flop is instantiated with both controls tied off, as
  // the clocked copy's second stage in reset_sync is, so it stays out of
  // the scan chains like every other stage of the reset pipelines.
  DFFASRHQNx1_ASAP7_75t_L u_stage (
    .CLK    (clk),
    .D      (!prev_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (next_n)
  );

endmodule
