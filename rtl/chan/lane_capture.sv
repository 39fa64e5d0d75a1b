// ----------------------------------------------------------------------------
// lane_capture.sv : DDR capture of one converter lane
// ----------------------------------------------------------------------------

module lane_capture
  import fde_pkg::*;
(
  input  logic                lane_clk,
  input  logic [2*SAMPLE_W-1:0] rx_data,
  input  logic                rx_frame,
  output logic [2*LANE_W-1:0] lane_word
);

  logic [LANE_W-1:0] fall_sample;
  logic [LANE_W-1:0] rise_sample;
  logic [LANE_W-1:0] fall_held;

  // Capture flops at the pins
  always_ff @(negedge lane_clk) begin
    fall_sample <= {rx_frame, rx_data};
  end

  always_ff @(posedge lane_clk) begin
    rise_sample <= {rx_frame, rx_data};
  end

  // Falling-edge sample moved to the rising edge, so that the word pairs a
  // rising-edge sample with the falling-edge sample just before it
  always_ff @(posedge lane_clk) begin
    fall_held <= fall_sample;
  end

  assign lane_word = {rise_sample, fall_held};

endmodule
