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

  // Synchronous resets take a clocked copy from a first stage of its own.
  // It asserts at the first edge after the reset falls and, as u_stage2
  // does, releases at the second edge after it rises. An assertion at any phase of the clock would
  // otherwise reach some loads one edge before others. The copy has a full
  // cycle to resolve before its loads sample it. Each first stage feeds one
  // flop only, so a release close to an edge can leave the copy one edge
  // apart from u_stage2.
  if (SYNC_OUTPUT) begin : gen_sync_output
    logic copy1_n;

    DFFASRHQNx1_ASAP7_75t_L u_stage1_sync (
      .CLK    (clk),
      .D      (1'b1),
      .RESETN (rst_n_in),
      .SETN   (1'b1),
      .QN     (copy1_n)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2_sync (
      .CLK    (clk),
      .D      (copy1_n),
      .RESETN (1'b1),
      .SETN   (1'b1),
      .QN     (sync_rst_n)
    );
  end else begin : gen_no_sync_output
    assign sync_rst_n = 1'b1;
  end

endmodule
