// ----------------------------------------------------------------------------
// fde_top.sv : eight-channel equalizer top level
// ----------------------------------------------------------------------------

module fde_top
  import fde_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [RING_W-1:0]      ring_in_data,
  input  logic                   ring_in_valid,
  output logic [RING_W-1:0]      ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   rx_fclk_0,
  input  logic [2*SAMPLE_W-1:0]  rx_data_0,
  input  logic                   rx_frame_0,
  input  logic                   rx_fclk_1,
  input  logic [2*SAMPLE_W-1:0]  rx_data_1,
  input  logic                   rx_frame_1,
  input  logic                   rx_fclk_2,
  input  logic [2*SAMPLE_W-1:0]  rx_data_2,
  input  logic                   rx_frame_2,
  input  logic                   rx_fclk_3,
  input  logic [2*SAMPLE_W-1:0]  rx_data_3,
  input  logic                   rx_frame_3,
  input  logic                   rx_fclk_4,
  input  logic [2*SAMPLE_W-1:0]  rx_data_4,
  input  logic                   rx_frame_4,
  input  logic                   rx_fclk_5,
  input  logic [2*SAMPLE_W-1:0]  rx_data_5,
  input  logic                   rx_frame_5,
  input  logic                   rx_fclk_6,
  input  logic [2*SAMPLE_W-1:0]  rx_data_6,
  input  logic                   rx_frame_6,
  input  logic                   rx_fclk_7,
  input  logic [2*SAMPLE_W-1:0]  rx_data_7,
  input  logic                   rx_frame_7,
  output logic [CHANNELS*LLR_SYM_W-1:0] llr_data,
  output logic [CHANNELS-1:0]    llr_valid,
  output logic                   llr_block_start,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------

  logic                clk;
  logic                ring_clock;
  logic [CHANNELS-1:0] chan_rst_n;
  logic                top_rst_n;
  logic                llr_rst_n;

  clock_mux u_core_clock (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  // In shift mode the ring root takes scan_clk from the core root, so that
  // the ring tree shares the core tree's path down to the ring bridge.
  clock_mux u_ring_clock (
    .func_clk  (ring_clk),
    .scan_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  reset_control u_reset_control (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .chan_rst_n (chan_rst_n),
    .top_rst_n  (top_rst_n),
    .llr_rst_n  (llr_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Partition connections
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0][COEF_ADDR_W-1:0] coef_raddr;
  logic [CHANNELS-1:0]                  coef_ren;
  logic [CHANNELS-1:0]                  coef_first;
  logic [CHANNELS-1:0][2*COEF_W-1:0]    coef_rdata;
  logic [CHANNELS-1:0]                  coef_rvalid;
  logic [CHANNELS-1:0]                  coef_ready;
  logic [CHANNELS-1:0]                  coef_clear;
  logic [CHANNELS-1:0][2*BIN_W-1:0]     train_data;
  logic [CHANNELS-1:0]                  train_valid;
  logic [CHANNELS-1:0]                  train_first;
  logic [CHANNELS-1:0][PHASE_W-1:0]     pilot_err;
  logic [CHANNELS-1:0]                  pilot_valid;
  logic [CHANNELS-1:0][PHASE_W-1:0]     phase;
  logic [CHANNELS-1:0][LLR_SYM_W-1:0]   chan_llr_data;
  logic [CHANNELS-1:0]                  chan_llr_valid;
  logic [CHANNELS-1:0]                  chan_llr_first;
  logic [CHANNELS:0][RING_W-1:0]        ring_data;
  logic [CHANNELS:0]                    ring_valid;
  logic                                 ring_commit;
  logic [CHANNELS-1:0]                  chain_link;
  logic [CHANNELS-1:0]                  chain_end;

  // Chains are stitched after placement, the top segment ends each chain
  assign scan_out = '0;

  // Each partition's scan_clk pin takes the muxed core clock, so that in
  // shift mode it arrives with the partition's core_clk pin on the balanced
  // tree. In func the partition's own multiplexer ignores it.
  fde_chan u_chan0 (
    .rx_fclk        (rx_fclk_0),
    .rx_data        (rx_data_0),
    .rx_frame       (rx_frame_0),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[0]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[0], scan_in[0]}),
    .scan_out       ({chain_end[0], chain_link[0]}),
    .coef_raddr     (coef_raddr[0]),
    .coef_ren       (coef_ren[0]),
    .coef_first     (coef_first[0]),
    .coef_rdata     (coef_rdata[0]),
    .coef_rvalid    (coef_rvalid[0]),
    .coef_ready     (coef_ready[0]),
    .coef_clear     (coef_clear[0]),
    .train_data     (train_data[0]),
    .train_valid    (train_valid[0]),
    .train_first    (train_first[0]),
    .pilot_err      (pilot_err[0]),
    .pilot_valid    (pilot_valid[0]),
    .phase          (phase[0]),
    .llr_data       (chan_llr_data[0]),
    .llr_valid      (chan_llr_valid[0]),
    .llr_first      (chan_llr_first[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .ring_commit    (ring_commit)
  );

  fde_chan u_chan1 (
    .rx_fclk        (rx_fclk_1),
    .rx_data        (rx_data_1),
    .rx_frame       (rx_frame_1),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[1]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[1], scan_in[1]}),
    .scan_out       ({chain_end[1], chain_link[1]}),
    .coef_raddr     (coef_raddr[1]),
    .coef_ren       (coef_ren[1]),
    .coef_first     (coef_first[1]),
    .coef_rdata     (coef_rdata[1]),
    .coef_rvalid    (coef_rvalid[1]),
    .coef_ready     (coef_ready[1]),
    .coef_clear     (coef_clear[1]),
    .train_data     (train_data[1]),
    .train_valid    (train_valid[1]),
    .train_first    (train_first[1]),
    .pilot_err      (pilot_err[1]),
    .pilot_valid    (pilot_valid[1]),
    .phase          (phase[1]),
    .llr_data       (chan_llr_data[1]),
    .llr_valid      (chan_llr_valid[1]),
    .llr_first      (chan_llr_first[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .ring_commit    (ring_commit)
  );

  fde_chan u_chan2 (
    .rx_fclk        (rx_fclk_2),
    .rx_data        (rx_data_2),
    .rx_frame       (rx_frame_2),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[2]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[2], scan_in[2]}),
    .scan_out       ({chain_end[2], chain_link[2]}),
    .coef_raddr     (coef_raddr[2]),
    .coef_ren       (coef_ren[2]),
    .coef_first     (coef_first[2]),
    .coef_rdata     (coef_rdata[2]),
    .coef_rvalid    (coef_rvalid[2]),
    .coef_ready     (coef_ready[2]),
    .coef_clear     (coef_clear[2]),
    .train_data     (train_data[2]),
    .train_valid    (train_valid[2]),
    .train_first    (train_first[2]),
    .pilot_err      (pilot_err[2]),
    .pilot_valid    (pilot_valid[2]),
    .phase          (phase[2]),
    .llr_data       (chan_llr_data[2]),
    .llr_valid      (chan_llr_valid[2]),
    .llr_first      (chan_llr_first[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .ring_commit    (ring_commit)
  );

  fde_chan u_chan3 (
    .rx_fclk        (rx_fclk_3),
    .rx_data        (rx_data_3),
    .rx_frame       (rx_frame_3),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[3]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[3], scan_in[3]}),
    .scan_out       ({chain_end[3], chain_link[3]}),
    .coef_raddr     (coef_raddr[3]),
    .coef_ren       (coef_ren[3]),
    .coef_first     (coef_first[3]),
    .coef_rdata     (coef_rdata[3]),
    .coef_rvalid    (coef_rvalid[3]),
    .coef_ready     (coef_ready[3]),
    .coef_clear     (coef_clear[3]),
    .train_data     (train_data[3]),
    .train_valid    (train_valid[3]),
    .train_first    (train_first[3]),
    .pilot_err      (pilot_err[3]),
    .pilot_valid    (pilot_valid[3]),
    .phase          (phase[3]),
    .llr_data       (chan_llr_data[3]),
    .llr_valid      (chan_llr_valid[3]),
    .llr_first      (chan_llr_first[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .ring_commit    (ring_commit)
  );

  fde_chan u_chan4 (
    .rx_fclk        (rx_fclk_4),
    .rx_data        (rx_data_4),
    .rx_frame       (rx_frame_4),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[4]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[4], scan_in[4]}),
    .scan_out       ({chain_end[4], chain_link[4]}),
    .coef_raddr     (coef_raddr[4]),
    .coef_ren       (coef_ren[4]),
    .coef_first     (coef_first[4]),
    .coef_rdata     (coef_rdata[4]),
    .coef_rvalid    (coef_rvalid[4]),
    .coef_ready     (coef_ready[4]),
    .coef_clear     (coef_clear[4]),
    .train_data     (train_data[4]),
    .train_valid    (train_valid[4]),
    .train_first    (train_first[4]),
    .pilot_err      (pilot_err[4]),
    .pilot_valid    (pilot_valid[4]),
    .phase          (phase[4]),
    .llr_data       (chan_llr_data[4]),
    .llr_valid      (chan_llr_valid[4]),
    .llr_first      (chan_llr_first[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .ring_commit    (ring_commit)
  );

  fde_chan u_chan5 (
    .rx_fclk        (rx_fclk_5),
    .rx_data        (rx_data_5),
    .rx_frame       (rx_frame_5),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[5]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[5], scan_in[5]}),
    .scan_out       ({chain_end[5], chain_link[5]}),
    .coef_raddr     (coef_raddr[5]),
    .coef_ren       (coef_ren[5]),
    .coef_first     (coef_first[5]),
    .coef_rdata     (coef_rdata[5]),
    .coef_rvalid    (coef_rvalid[5]),
    .coef_ready     (coef_ready[5]),
    .coef_clear     (coef_clear[5]),
    .train_data     (train_data[5]),
    .train_valid    (train_valid[5]),
    .train_first    (train_first[5]),
    .pilot_err      (pilot_err[5]),
    .pilot_valid    (pilot_valid[5]),
    .phase          (phase[5]),
    .llr_data       (chan_llr_data[5]),
    .llr_valid      (chan_llr_valid[5]),
    .llr_first      (chan_llr_first[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_valid (ring_valid[6]),
    .ring_commit    (ring_commit)
  );

  fde_chan u_chan6 (
    .rx_fclk        (rx_fclk_6),
    .rx_data        (rx_data_6),
    .rx_frame       (rx_frame_6),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[6]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[6], scan_in[6]}),
    .scan_out       ({chain_end[6], chain_link[6]}),
    .coef_raddr     (coef_raddr[6]),
    .coef_ren       (coef_ren[6]),
    .coef_first     (coef_first[6]),
    .coef_rdata     (coef_rdata[6]),
    .coef_rvalid    (coef_rvalid[6]),
    .coef_ready     (coef_ready[6]),
    .coef_clear     (coef_clear[6]),
    .train_data     (train_data[6]),
    .train_valid    (train_valid[6]),
    .train_first    (train_first[6]),
    .pilot_err      (pilot_err[6]),
    .pilot_valid    (pilot_valid[6]),
    .phase          (phase[6]),
    .llr_data       (chan_llr_data[6]),
    .llr_valid      (chan_llr_valid[6]),
    .llr_first      (chan_llr_first[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_valid (ring_valid[7]),
    .ring_commit    (ring_commit)
  );

  fde_chan u_chan7 (
    .rx_fclk        (rx_fclk_7),
    .rx_data        (rx_data_7),
    .rx_frame       (rx_frame_7),
    .core_clk       (clk),
    .rst_n          (chan_rst_n[7]),
    .scan_clk       (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({chain_link[7], scan_in[7]}),
    .scan_out       ({chain_end[7], chain_link[7]}),
    .coef_raddr     (coef_raddr[7]),
    .coef_ren       (coef_ren[7]),
    .coef_first     (coef_first[7]),
    .coef_rdata     (coef_rdata[7]),
    .coef_rvalid    (coef_rvalid[7]),
    .coef_ready     (coef_ready[7]),
    .coef_clear     (coef_clear[7]),
    .train_data     (train_data[7]),
    .train_valid    (train_valid[7]),
    .train_first    (train_first[7]),
    .pilot_err      (pilot_err[7]),
    .pilot_valid    (pilot_valid[7]),
    .phase          (phase[7]),
    .llr_data       (chan_llr_data[7]),
    .llr_valid      (chan_llr_valid[7]),
    .llr_first      (chan_llr_first[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_valid (ring_valid[8]),
    .ring_commit    (ring_commit)
  );

  // ---------------------------------------------------------------------------
  // Ring bridge, top node and registers
  // ---------------------------------------------------------------------------

  logic [RING_W-1:0]              bridge_data;
  logic                           bridge_valid;
  logic                           reg_write;
  logic [7:0]                     reg_addr;
  logic [7:0]                     reg_wdata;
  logic [7:0]                     reg_rdata;
  logic [3*CHANNELS-1:0]          map_commit;
  logic                           map_load_request;
  logic                           map_load_now;
  logic [7:0]                     loop_gain;
  logic                           loop_on;
  logic [CHANNELS-1:0][7:0]       est_noise;
  logic                           aligned;
  logic                           overflow_event;
  logic                           marker_event;

  ring_bridge u_ring_bridge (
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .core_clk        (clk),
    .core_rst_n      (top_rst_n),
    .scan_en         (scan_en),
    .chain_out_data  (bridge_data),
    .chain_out_valid (bridge_valid),
    .chain_in_data   (ring_data[CHANNELS]),
    .chain_in_valid  (ring_valid[CHANNELS])
  );

  ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (bridge_data),
    .ring_in_valid  (bridge_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .reg_write      (reg_write),
    .reg_read       (),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  top_regs u_top_regs (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .ready            (coef_ready),
    .coef_clear       (coef_clear),
    .aligned          (aligned),
    .overflow_event   (overflow_event),
    .marker_event     (marker_event),
    .ring_commit      (ring_commit),
    .map_commit       (map_commit),
    .map_load_request (map_load_request),
    .map_load_now     (map_load_now),
    .loop_gain        (loop_gain),
    .loop_on          (loop_on),
    .est_noise        (est_noise)
  );

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0][63:0] coef_sram_rdata;
  logic [CHANNELS-1:0]       coef_wen;
  logic [LOG2N-1:0]          coef_write_bin;
  logic [COEF_ADDR_W-1:0]    coef_waddr;
  logic [63:0]               coef_wdata;
  logic [63:0]               coef_wmask;
  logic [CHANNELS-1:0]       active_bank;
  logic [CHANNELS-1:0]       complete;
  logic [CHANNELS-1:0]       written;

  assign coef_waddr = COEF_ADDR_W'(coef_write_bin);

  training_estimator u_training_estimator (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .train_data   (train_data),
    .train_valid  (train_valid),
    .train_first  (train_first),
    .coef_clear   (coef_clear),
    .est_noise    (est_noise),
    .active_bank  (active_bank),
    .complete     (complete),
    .written      (written),
    .write_enable (coef_wen),
    .write_addr   (coef_write_bin),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_coef
    coef_control u_coef_control (
      .clk         (clk),
      .rst_n       (top_rst_n),
      .coef_ren    (coef_ren[c]),
      .coef_first  (coef_first[c]),
      .coef_clear  (coef_clear[c]),
      .written     (written[c]),
      .sram_rdata  (coef_sram_rdata[c]),
      .coef_rdata  (coef_rdata[c]),
      .coef_rvalid (coef_rvalid[c]),
      .coef_ready  (coef_ready[c]),
      .active_bank (active_bank[c]),
      .complete    (complete[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Common phase loop
  // ---------------------------------------------------------------------------

  phase_loop u_phase_loop (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .pilot_err   (pilot_err),
    .pilot_valid (pilot_valid),
    .ready       (coef_ready),
    .loop_gain   (loop_gain),
    .loop_on     (loop_on),
    .phase       (phase)
  );

  // ---------------------------------------------------------------------------
  // Deskew and remapper
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0]                deskew_wen;
  logic [CHANNELS-1:0][6:0]           deskew_waddr;
  logic [CHANNELS-1:0][63:0]          deskew_wdata;
  logic [CHANNELS-1:0]                deskew_ren;
  logic [6:0]                         deskew_raddr;
  logic [CHANNELS-1:0][63:0]          deskew_rdata;
  logic [CHANNELS-1:0]                writer_arm;
  logic                               writer_flush;
  logic [7:0]                         read_pointer;
  logic [CHANNELS-1:0]                writer_start;
  logic [CHANNELS-1:0]                writer_started;
  logic [CHANNELS-1:0][7:0]           write_pointer;
  logic [CHANNELS-1:0]                hold_overflow;
  logic [CHANNELS-1:0][LLR_SYM_W-1:0] symbol;
  logic [CHANNELS-1:0]                symbol_valid;
  logic                               symbol_frame;
  logic                               symbol_load;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_writer
    deskew_writer u_deskew_writer (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .scan_en       (scan_en),
      .llr_data      (chan_llr_data[c]),
      .llr_valid     (chan_llr_valid[c]),
      .llr_first     (chan_llr_first[c]),
      .arm           (writer_arm[c]),
      .flush         (writer_flush),
      .read_pointer  (read_pointer),
      .start         (writer_start[c]),
      .started       (writer_started[c]),
      .write_pointer (write_pointer[c]),
      .hold_overflow (hold_overflow[c]),
      .sram_wen      (deskew_wen[c]),
      .sram_waddr    (deskew_waddr[c]),
      .sram_wdata    (deskew_wdata[c])
    );
  end

  deskew_control u_deskew_control (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .ready            (coef_ready),
    .start            (writer_start),
    .started          (writer_started),
    .write_pointer    (write_pointer),
    .hold_overflow    (hold_overflow),
    .sram_rdata       (deskew_rdata),
    .map_load_request (map_load_request),
    .arm              (writer_arm),
    .flush            (writer_flush),
    .read_pointer     (read_pointer),
    .sram_ren         (deskew_ren),
    .sram_raddr       (deskew_raddr),
    .symbol           (symbol),
    .symbol_valid     (symbol_valid),
    .symbol_frame     (symbol_frame),
    .symbol_load      (symbol_load),
    .aligned          (aligned),
    .overflow_event   (overflow_event),
    .marker_event     (marker_event)
  );

  remapper u_remapper (
    .clk             (clk),
    .rst_n           (llr_rst_n),
    .scan_en         (scan_en),
    .symbol          (symbol),
    .symbol_valid    (symbol_valid),
    .symbol_frame    (symbol_frame),
    .symbol_load     (symbol_load),
    .map_shadow      (map_commit),
    .map_load_now    (map_load_now),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_block_start (llr_block_start)
  );

  // ---------------------------------------------------------------------------
  // SRAMs, two above each partition
  // ---------------------------------------------------------------------------

  // Words above the last bin are never read, so the coefficient SRAM's upper
  // address bits are tied here rather than taken from the partition's port,
  // whose timing model has no arc for a constant.
  logic [CHANNELS-1:0][COEF_ADDR_W-1:0] coef_read_addr;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_coef_address
    assign coef_read_addr[channel] = COEF_ADDR_W'(coef_raddr[channel][LOG2N-1:0]);
  end

  sram_coef u_coef_ram0 (
    .clk          (clk),
    .read_enable  (coef_ren[0]),
    .read_addr    (coef_read_addr[0]),
    .read_data    (coef_sram_rdata[0]),
    .write_enable (coef_wen[0]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram0 (
    .clk          (clk),
    .read_enable  (deskew_ren[0]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[0]),
    .write_enable (deskew_wen[0]),
    .write_addr   (deskew_waddr[0]),
    .write_data   (deskew_wdata[0]),
    .write_mask   ({64{1'b1}})
  );

  sram_coef u_coef_ram1 (
    .clk          (clk),
    .read_enable  (coef_ren[1]),
    .read_addr    (coef_read_addr[1]),
    .read_data    (coef_sram_rdata[1]),
    .write_enable (coef_wen[1]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram1 (
    .clk          (clk),
    .read_enable  (deskew_ren[1]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[1]),
    .write_enable (deskew_wen[1]),
    .write_addr   (deskew_waddr[1]),
    .write_data   (deskew_wdata[1]),
    .write_mask   ({64{1'b1}})
  );

  sram_coef u_coef_ram2 (
    .clk          (clk),
    .read_enable  (coef_ren[2]),
    .read_addr    (coef_read_addr[2]),
    .read_data    (coef_sram_rdata[2]),
    .write_enable (coef_wen[2]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram2 (
    .clk          (clk),
    .read_enable  (deskew_ren[2]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[2]),
    .write_enable (deskew_wen[2]),
    .write_addr   (deskew_waddr[2]),
    .write_data   (deskew_wdata[2]),
    .write_mask   ({64{1'b1}})
  );

  sram_coef u_coef_ram3 (
    .clk          (clk),
    .read_enable  (coef_ren[3]),
    .read_addr    (coef_read_addr[3]),
    .read_data    (coef_sram_rdata[3]),
    .write_enable (coef_wen[3]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram3 (
    .clk          (clk),
    .read_enable  (deskew_ren[3]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[3]),
    .write_enable (deskew_wen[3]),
    .write_addr   (deskew_waddr[3]),
    .write_data   (deskew_wdata[3]),
    .write_mask   ({64{1'b1}})
  );

  sram_coef u_coef_ram4 (
    .clk          (clk),
    .read_enable  (coef_ren[4]),
    .read_addr    (coef_read_addr[4]),
    .read_data    (coef_sram_rdata[4]),
    .write_enable (coef_wen[4]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram4 (
    .clk          (clk),
    .read_enable  (deskew_ren[4]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[4]),
    .write_enable (deskew_wen[4]),
    .write_addr   (deskew_waddr[4]),
    .write_data   (deskew_wdata[4]),
    .write_mask   ({64{1'b1}})
  );

  sram_coef u_coef_ram5 (
    .clk          (clk),
    .read_enable  (coef_ren[5]),
    .read_addr    (coef_read_addr[5]),
    .read_data    (coef_sram_rdata[5]),
    .write_enable (coef_wen[5]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram5 (
    .clk          (clk),
    .read_enable  (deskew_ren[5]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[5]),
    .write_enable (deskew_wen[5]),
    .write_addr   (deskew_waddr[5]),
    .write_data   (deskew_wdata[5]),
    .write_mask   ({64{1'b1}})
  );

  sram_coef u_coef_ram6 (
    .clk          (clk),
    .read_enable  (coef_ren[6]),
    .read_addr    (coef_read_addr[6]),
    .read_data    (coef_sram_rdata[6]),
    .write_enable (coef_wen[6]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram6 (
    .clk          (clk),
    .read_enable  (deskew_ren[6]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[6]),
    .write_enable (deskew_wen[6]),
    .write_addr   (deskew_waddr[6]),
    .write_data   (deskew_wdata[6]),
    .write_mask   ({64{1'b1}})
  );

  sram_coef u_coef_ram7 (
    .clk          (clk),
    .read_enable  (coef_ren[7]),
    .read_addr    (coef_read_addr[7]),
    .read_data    (coef_sram_rdata[7]),
    .write_enable (coef_wen[7]),
    .write_addr   (coef_waddr),
    .write_data   (coef_wdata),
    .write_mask   (coef_wmask)
  );

  sram_deskew u_deskew_ram7 (
    .clk          (clk),
    .read_enable  (deskew_ren[7]),
    .read_addr    (deskew_raddr),
    .read_data    (deskew_rdata[7]),
    .write_enable (deskew_wen[7]),
    .write_addr   (deskew_waddr[7]),
    .write_data   (deskew_wdata[7]),
    .write_mask   ({64{1'b1}})
  );

endmodule
