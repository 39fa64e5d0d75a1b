// ----------------------------------------------------------------------------
// fde_chan.sv : channel partition, lane pins to LLR symbols
// ----------------------------------------------------------------------------

module fde_chan
  import fde_pkg::*;
(
  // Lane
  input  logic                   rx_fclk,
  input  logic [2*SAMPLE_W-1:0]  rx_data,
  input  logic                   rx_frame,

  // Core and test
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [CHAN_CHAINS-1:0] scan_in,
  output logic [CHAN_CHAINS-1:0] scan_out,

  // Coefficients
  output logic [COEF_ADDR_W-1:0] coef_raddr,
  output logic                   coef_ren,
  output logic                   coef_first,
  input  logic [2*COEF_W-1:0]    coef_rdata,
  input  logic                   coef_rvalid,
  input  logic                   coef_ready,
  output logic                   coef_clear,

  // Training spectrum
  output logic [2*BIN_W-1:0]     train_data,
  output logic                   train_valid,
  output logic                   train_first,

  // Phase
  output logic [PHASE_W-1:0]     pilot_err,
  output logic                   pilot_valid,
  input  logic [PHASE_W-1:0]     phase,

  // LLR symbols
  output logic [LLR_SYM_W-1:0]   llr_data,
  output logic                   llr_valid,
  output logic                   llr_first,

  // Ring
  input  logic [RING_W-1:0]      ring_in_data,
  input  logic                   ring_in_valid,
  output logic [RING_W-1:0]      ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   ring_commit
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Clock roots
  // ----------------------------------------------------------------------------

  logic clk;
  logic lane_clk;

  clock_mux u_core_clock (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  clock_mux u_lane_clock (
    .func_clk  (rx_fclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk)
  );

  // ----------------------------------------------------------------------------
  // Port registers and resets
  // ----------------------------------------------------------------------------

  logic coef_ready_q;
  logic ring_commit_q;
  logic lane_in_reset;
  logic pipe_rst_n;

  // coef_clear follows the pipeline reset by one cycle, during rst_n too, so that no output is valid while it
  // is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready_q  <= 1'b0;
      ring_commit_q <= 1'b0;
      pipe_rst_n    <= 1'b0;
    end else begin
      coef_ready_q  <= coef_ready;
      ring_commit_q <= ring_commit;
      pipe_rst_n    <= ~lane_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    coef_clear <= ~pipe_rst_n;
  end

  // ----------------------------------------------------------------------------
  // Lane capture and FIFO
  // ----------------------------------------------------------------------------

  logic [2*LANE_W-1:0] lane_word;
  logic                soft_reset;
  logic                clear_overflow;
  logic                clear_reacquire;
  logic                capture_valid;
  logic                capture_first;
  logic [LANE_W-1:0]   capture_sample;
  logic                lane_running;
  logic                overflow;
  logic                reacquire;

  lane_capture u_lane_capture (
    .lane_clk  (lane_clk),
    .rx_data   (rx_data),
    .rx_frame  (rx_frame),
    .lane_word (lane_word)
  );

  capture_fifo u_capture_fifo (
    .lane_clk        (lane_clk),
    .lane_word       (lane_word),
    .core_clk        (clk),
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
    .clear_overflow  (clear_overflow),
    .clear_reacquire (clear_reacquire),
    .out_valid       (capture_valid),
    .out_first       (capture_first),
    .out_sample      (capture_sample),
    .lane_running    (lane_running),
    .overflow        (overflow),
    .reacquire       (reacquire),
    .in_reset        (lane_in_reset)
  );

  // ----------------------------------------------------------------------------
  // Forward transform and equalizer
  // ----------------------------------------------------------------------------

  logic               forward_valid;
  logic               forward_first;
  logic [LOG2N-1:0]   forward_index;
  logic [2*BIN_W-1:0] forward_data;
  logic [BLOCK_W-1:0] forward_block;
  logic               equalized_valid;
  logic               equalized_first;
  logic               equalized_last;
  logic [2*BIN_W-1:0] equalized_data;
  logic [BLOCK_W-1:0] equalized_block;
  logic               equalized_ready;
  logic [LOG2N-1:0]   coef_bin;

  // The SRAM word address is the bin, with 0 above it when N is below 64
  assign coef_raddr = COEF_ADDR_W'(coef_bin);

  fft_fwd u_fft_fwd (
    .clk       (clk),
    .rst_n     (pipe_rst_n),
    .in_valid  (capture_valid),
    .in_first  (capture_first),
    .in_data   (capture_sample[2*SAMPLE_W-1:0]),
    .out_valid (forward_valid),
    .out_first (forward_first),
    .out_index (forward_index),
    .out_data  (forward_data)
  );

  equalizer u_equalizer (
    .clk         (clk),
    .rst_n       (pipe_rst_n),
    .scan_en     (scan_en),
    .bin_valid   (forward_valid),
    .bin_first   (forward_first),
    .bin_index   (forward_index),
    .bin_data    (forward_data),
    .bin_block   (forward_block),
    .coef_raddr  (coef_bin),
    .coef_ren    (coef_ren),
    .coef_first  (coef_first),
    .coef_rdata  (coef_rdata),
    .coef_rvalid (coef_rvalid),
    .coef_ready  (coef_ready_q),
    .phase       (phase),
    .train_data  (train_data),
    .train_valid (train_valid),
    .train_first (train_first),
    .eq_valid    (equalized_valid),
    .eq_first    (equalized_first),
    .eq_last     (equalized_last),
    .eq_data     (equalized_data),
    .eq_block    (equalized_block),
    .eq_ready    (equalized_ready)
  );

  // ----------------------------------------------------------------------------
  // Inverse transform and framing
  // ----------------------------------------------------------------------------

  logic               inverse_valid;
  logic               inverse_first;
  logic [LOG2N-1:0]   inverse_index;
  logic [2*BIN_W-1:0] inverse_data;
  logic               symbol_kept;
  logic               symbol_marker;
  logic               symbol_ready;
  logic               uw_valid;
  logic [UW_W-1:0]    uw_index;

  fft_inv u_fft_inv (
    .clk       (clk),
    .rst_n     (pipe_rst_n),
    .in_valid  (equalized_valid),
    .in_first  (equalized_first),
    .in_data   (equalized_data),
    .out_valid (inverse_valid),
    .out_first (inverse_first),
    .out_index (inverse_index),
    .out_data  (inverse_data)
  );

  framer u_framer (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .scan_en         (scan_en),
    .capture_valid   (capture_valid),
    .capture_first   (capture_first),
    .capture_frame   (capture_sample[LANE_W-1]),
    .forward_valid   (forward_valid),
    .forward_first   (forward_first),
    .forward_block   (forward_block),
    .equalized_valid (equalized_valid),
    .equalized_last  (equalized_last),
    .equalized_block (equalized_block),
    .equalized_ready (equalized_ready),
    .inverse_valid   (inverse_valid),
    .inverse_first   (inverse_first),
    .inverse_index   (inverse_index),
    .symbol_kept     (symbol_kept),
    .symbol_marker   (symbol_marker),
    .symbol_ready    (symbol_ready),
    .uw_valid        (uw_valid),
    .uw_index        (uw_index)
  );

  // ----------------------------------------------------------------------------
  // Demapper and LLR port
  // ----------------------------------------------------------------------------

  logic [1:0]           mod_apply;
  logic [7:0]           noise_apply;
  logic                 demapped_valid;
  logic                 demapped_first;
  logic                 demapped_ready;
  logic [LLR_SYM_W-1:0] demapped_llr;
  logic                 llr_enable;

  demapper u_demapper (
    .clk       (clk),
    .rst_n     (pipe_rst_n),
    .in_valid  (symbol_kept),
    .in_first  (symbol_marker),
    .in_ready  (symbol_ready),
    .in_data   (inverse_data),
    .in_mod    (mod_apply),
    .in_noise  (noise_apply),
    .out_valid (demapped_valid),
    .out_first (demapped_first),
    .out_ready (demapped_ready),
    .out_llr   (demapped_llr)
  );

  assign llr_enable = demapped_valid & demapped_ready & coef_ready_q;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      llr_data  <= '0;
      llr_valid <= 1'b0;
      llr_first <= 1'b0;
    end else begin
      llr_data  <= demapped_llr;
      llr_valid <= llr_enable;
      llr_first <= llr_enable & demapped_first;
    end
  end

  // ----------------------------------------------------------------------------
  // Pilot phase
  // ----------------------------------------------------------------------------

  pilot_phase u_pilot_phase (
    .clk         (clk),
    .rst_n       (pipe_rst_n),
    .scan_en     (scan_en),
    .uw_valid    (uw_valid),
    .uw_index    (uw_index),
    .uw_ready    (symbol_ready),
    .uw_data     (inverse_data),
    .coef_ready  (coef_ready_q),
    .pilot_err   (pilot_err),
    .pilot_valid (pilot_valid)
  );

  // ----------------------------------------------------------------------------
  // Ring node and registers
  // ----------------------------------------------------------------------------

  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_write      (reg_write),
    .reg_read       (),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  chan_regs u_chan_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .commit          (ring_commit_q),
    .frame_marker    (symbol_marker),
    .lane_running    (lane_running),
    .coef_ready      (coef_ready_q),
    .lane_in_reset   (lane_in_reset),
    .overflow        (overflow),
    .reacquire       (reacquire),
    .clear_overflow  (clear_overflow),
    .clear_reacquire (clear_reacquire),
    .soft_reset      (soft_reset),
    .mod_apply       (mod_apply),
    .noise_apply     (noise_apply)
  );

endmodule
