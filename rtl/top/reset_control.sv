// ----------------------------------------------------------------------------
// reset_control.sv : core reset synchronizer and equal-depth pipelines
// ----------------------------------------------------------------------------

module reset_control
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  output logic [CHANNELS-1:0] chan_rst_n,
  output logic                top_rst_n,
  output logic                llr_rst_n
);

  logic synced_rst_n;
  logic clocked_rst_n;

  // The clocked copy has a first stage of its own. It asserts at the first
  // edge after the reset falls and releases with synced_rst_n.
  reset_sync #(
    .SYNC_OUTPUT (1'b1)
  ) u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (core_rst_n),
    .rst_n_out  (synced_rst_n),
    .sync_rst_n (clocked_rst_n)
  );

  // One pipeline per partition and one for the top, all of equal depth, so
  // every level leaves reset in the same cycle. Every stage is also set by
  // the raw reset, so no level runs from an unknown state while the release
  // travels down the pipeline, nor at the first edge after power-up.
  logic [RESET_STAGES:0] chan_stage [CHANNELS];
  logic [RESET_STAGES:0] top_stage;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_chan_reset
    assign chan_stage[c][0] = synced_rst_n;

    for (genvar s = 0; s < RESET_STAGES; s++) begin : gen_stage
      reset_stage u_stage (
        .clk      (clk),
        .rst_n_in (core_rst_n),
        .prev_n   (chan_stage[c][s]),
        .next_n   (chan_stage[c][s+1])
      );
    end

    assign chan_rst_n[c] = chan_stage[c][RESET_STAGES];
  end

  assign top_stage[0] = synced_rst_n;

  for (genvar s = 0; s < RESET_STAGES; s++) begin : gen_top_stage
    reset_stage u_stage (
      .clk      (clk),
      .rst_n_in (core_rst_n),
      .prev_n   (top_stage[s]),
      .next_n   (top_stage[s+1])
    );
  end

  assign top_rst_n = top_stage[RESET_STAGES];

  // The LLR output path, whose registers drive the pins, takes a reset that
  // changes only at an edge. A reset that falls at any phase of the clock
  // reaches the pipelines above through nets of different delay, so their
  // loads can take it one edge apart. Every stage here is a plain register
  // that takes the clocked copy at the same edge, and the output is ANDed
  // with the copy, so the whole path takes the reset at the edge after the
  // copy asserts and leaves it in the same cycle as top_rst_n. From
  // power-up the copy is unknown until the first edge, so this path alone
  // takes the reset one edge after the rest of the top. It holds no state
  // that outlives the reset.
  logic [RESET_STAGES:0] llr_stage;

  assign llr_stage[0] = clocked_rst_n;

  for (genvar s = 0; s < RESET_STAGES; s++) begin : gen_llr_stage
    reset_copy_stage u_stage (
      .clk     (clk),
      .prev_n  (llr_stage[s] && clocked_rst_n),
      .next_n  (llr_stage[s+1])
    );
  end

  assign llr_rst_n = llr_stage[RESET_STAGES] && clocked_rst_n;

endmodule
