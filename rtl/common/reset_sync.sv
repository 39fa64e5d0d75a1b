// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, asynchronous and clocked outputs
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter bit SYNC_OUTPUT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic sync_rst_n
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

  // Synchronous resets take this copy, which asserts at the first edge after
  // the event and releases with u_stage2. An assertion at any phase of the
  // clock would otherwise reach some loads one edge before others. The flop
  // has a full cycle to resolve before its loads sample it.
  if (SYNC_OUTPUT) begin : gen_sync_output
    DFFASRHQNx1_ASAP7_75t_L u_stage2_sync (
      .CLK    (clk),
      .D      (stage1_n),
      .RESETN (1'b1),
      .SETN   (1'b1),
      .QN     (sync_rst_n)
    );
  end else begin : gen_no_sync_output
    assign sync_rst_n = 1'b1;
  end

endmodule
