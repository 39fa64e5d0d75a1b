// ----------------------------------------------------------------------------
// lane_source.sv : forwarded clock and DDR data of one lane
// ----------------------------------------------------------------------------

module lane_source (
  input  var real     core_period_ns,
  input  var real     rate,
  input  logic        running,
  input  var real     phase_ns,
  input  logic [19:0] sample,
  input  logic        frame,
  output int          index,
  output logic        rx_fclk,
  output logic [19:0] rx_data,
  output logic        rx_frame
);

  timeunit 1ns;
  timeprecision 1fs;

  real half_period_ns;
  real next_edge_ns;
  real start_ns;

  // Clock and data
  // Every edge time is computed from the first, so the lane stays locked at
  // exactly 3/8 of the core clock times its rate, without drift from rounded
  // delays.
  initial begin
    rx_fclk  = 1'b0;
    index    = 0;
    rx_data  = 20'h0;
    rx_frame = 1'b0;
    forever begin
      wait (running && rate > 0.0);
      start_ns = $realtime;

      // A lane that runs from time zero reads its phase a little later, so
      // that a run can still set it
      if (start_ns == 0.0)
        #0.1;
      half_period_ns = core_period_ns * 4.0 / 3.0 / rate;
      next_edge_ns   = start_ns + half_period_ns / 2.0 + phase_ns;

      if (next_edge_ns - half_period_ns / 2.0 > $realtime)
        #(next_edge_ns - half_period_ns / 2.0 - $realtime);
      rx_data  = sample;
      rx_frame = frame;
      while (running || rx_fclk) begin
        #(next_edge_ns - $realtime);
        rx_fclk        = ~rx_fclk;
        index          = index + 1;
        half_period_ns = core_period_ns * 4.0 / 3.0 / rate;
        next_edge_ns   = next_edge_ns + half_period_ns;

        #(next_edge_ns - half_period_ns / 2.0 - $realtime);
        rx_data  = sample;
        rx_frame = frame;
      end
    end
  end

endmodule
