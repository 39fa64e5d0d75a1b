// ----------------------------------------------------------------------------
// capture_fifo.sv : lane FIFO with overlap replay
// ----------------------------------------------------------------------------

module capture_fifo
  import fde_pkg::*;
#(
  parameter  int DEPTH     = 16,
  parameter  int START_NEW = 8,
  parameter  int SLOT_NEW  = 4,
  localparam int PTR_W     = $clog2(DEPTH) + 1
) (
  input  logic                lane_clk,
  input  logic [2*LANE_W-1:0] lane_word,
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                soft_reset,
  input  logic                clear_overflow,
  input  logic                clear_reacquire,
  output logic                out_valid,
  output logic                out_first,
  output logic [LANE_W-1:0]   out_sample,
  output logic                lane_running,
  output logic                overflow,
  output logic                reacquire,
  output logic                in_reset
);

  logic                             reset_request;
  logic                             request_next;
  logic                             read_live;
  logic                             lane_rst_n;
  logic                             write_up_seen;
  logic [PTR_W-1:0]                 write_gray;
  logic [PTR_W-1:0]                 retained_gray;
  logic [DEPTH-1:0][2*LANE_W-1:0]   storage;
  logic                             overflow_toggle;

  // ---------------------------------------------------------------------------
  // Reset order
  // ---------------------------------------------------------------------------

  // The request holds until the write side is seen in reset, so that even a
  // one-cycle request is acknowledged before the read side is released
  assign request_next = !rst_n || soft_reset || (reset_request && write_up_seen);

  always_ff @(posedge core_clk) begin
    reset_request <= request_next;
    read_live     <= rst_n && !request_next && write_up_seen;
  end

  // The lane registers keep the asynchronous assertion, so that a lane
  // clock that starts late meets its reset at the first edge. The core side
  // is already in reset when the request is raised, and the entries that a
  // split assertion can leave half written are written again before the
  // read side reaches them.
  reset_sync #(
    .SYNC_OUTPUT (1'b0)
  ) u_lane_reset (
    .clk        (lane_clk),
    .rst_n_in   (!reset_request),
    .rst_n_out  (lane_rst_n),
    .sync_rst_n ()
  );

  sync_bits #(
    .WIDTH (1)
  ) u_write_up_sync (
    .clk      (core_clk),
    .async_in (lane_rst_n),
    .sync_out (write_up_seen)
  );

  assign in_reset = !read_live;

  // ---------------------------------------------------------------------------
  // Lane side
  // ---------------------------------------------------------------------------

  capture_fifo_write #(
    .DEPTH (DEPTH)
  ) u_write (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .lane_word       (lane_word),
    .read_live       (read_live),
    .retained_gray   (retained_gray),
    .write_gray      (write_gray),
    .storage         (storage),
    .overflow_toggle (overflow_toggle)
  );

  lane_clock_monitor u_monitor (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .running    (lane_running)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  capture_fifo_read #(
    .DEPTH     (DEPTH),
    .START_NEW (START_NEW),
    .SLOT_NEW  (SLOT_NEW)
  ) u_read (
    .core_clk        (core_clk),
    .live            (read_live && !request_next),
    .write_gray      (write_gray),
    .storage         (storage),
    .overflow_toggle (overflow_toggle),
    .clear_overflow  (clear_overflow),
    .clear_reacquire (clear_reacquire),
    .retained_gray   (retained_gray),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_sample      (out_sample),
    .overflow        (overflow),
    .reacquire       (reacquire)
  );

endmodule
