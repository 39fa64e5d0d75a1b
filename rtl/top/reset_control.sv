// ----------------------------------------------------------------------------
// reset_control.sv : core reset synchronizer and equal-depth pipelines
// ----------------------------------------------------------------------------

module reset_control
  import fde_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  output logic [CHANNELS-1:0] chan_rst_n,
  output logic                top_rst_n
);

  logic synced_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (synced_rst_n)
  );

  // One pipeline per partition and one for the top, all of equal depth, so
  // every level leaves reset in the same cycle
  logic [RESET_STAGES-1:0] chan_stage [CHANNELS];
  logic [RESET_STAGES-1:0] top_stage;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_stage[c] <= {chan_stage[c][RESET_STAGES-2:0], synced_rst_n};
    end
    top_stage <= {top_stage[RESET_STAGES-2:0], synced_rst_n};
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_chan_reset
    assign chan_rst_n[c] = chan_stage[c][RESET_STAGES-1];
  end

  assign top_rst_n = top_stage[RESET_STAGES-1];

endmodule
