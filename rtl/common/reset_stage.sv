// ----------------------------------------------------------------------------
// reset_stage.sv : reset pipeline stage
// ----------------------------------------------------------------------------

module reset_stage #(
  parameter bit ASYNC_SET = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic prev_n,
  output logic next_n
);

  // Set by the raw reset like the synchronizer's second stage, so the last
  // stage sees a reset at once and the pipeline only delays the release. The
  // last stage has no set, so the pipeline's output asserts at a clock edge.
  // The flop is instantiated for the same reason as in reset_sync.
  DFFASRHQNx1_ASAP7_75t_L u_stage (
    .CLK    (clk),
    .D      (!prev_n),
    .RESETN (1'b1),
    .SETN   (ASYNC_SET ? rst_n_in : 1'b1),
    .QN     (next_n)
  );

endmodule
