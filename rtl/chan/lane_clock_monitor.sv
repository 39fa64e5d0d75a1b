// ----------------------------------------------------------------------------
// lane_clock_monitor.sv : lane clock activity seen from the core
// ----------------------------------------------------------------------------

module lane_clock_monitor #(
  parameter int WINDOW = 16
) (
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic running
);

  localparam int COUNT_W = $clog2(WINDOW + 1);

  logic               heartbeat;
  logic               heartbeat_seen;
  logic               heartbeat_last;
  logic [COUNT_W-1:0] idle_cycles;

  // Lane side toggle
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      heartbeat <= 1'b0;
    end else begin
      heartbeat <= ~heartbeat;
    end
  end

  sync_bits #(
    .WIDTH (1)
  ) u_heartbeat_sync (
    .clk      (core_clk),
    .async_in (heartbeat),
    .sync_out (heartbeat_seen)
  );

  // Cycles since the last change
  always_ff @(posedge core_clk) begin
    heartbeat_last <= heartbeat_seen;
    if (!core_rst_n) begin
      idle_cycles <= COUNT_W'(WINDOW);
    end else if (heartbeat_seen != heartbeat_last) begin
      idle_cycles <= '0;
    end else if (idle_cycles != COUNT_W'(WINDOW)) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  assign running = idle_cycles != COUNT_W'(WINDOW);

endmodule
