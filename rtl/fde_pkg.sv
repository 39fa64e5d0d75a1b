// ----------------------------------------------------------------------------
// fde_pkg.sv : sizes and formats shared by both levels
// ----------------------------------------------------------------------------

package fde_pkg;

  // Transform and block
  localparam int N                = 32;
  localparam int LOG2N            = $clog2(N);
  localparam int NEW              = 3 * N / 4;
  localparam int OVL              = N / 4;
  localparam int DLY              = N / 8;
  // The frame stays 1024 cycles for every N, because the deskew's range of
  // 346 cycles must stay below half a frame to find the leading marker.
  localparam int BLOCKS_PER_FRAME = 1024 / N;
  localparam int BLOCK_W          = $clog2(BLOCKS_PER_FRAME);
  localparam int FRAME            = BLOCKS_PER_FRAME * NEW;
  localparam int UW_LEN           = N / 8;
  localparam int UW_W             = $clog2(UW_LEN);

  // Coefficient SRAM, one 64-word macro for any N
  localparam int COEF_ADDR_W = 6;

  // Sample and word widths
  localparam int SAMPLE_W = 10;
  localparam int LANE_W   = 2 * SAMPLE_W + 1;
  localparam int BIN_W    = 16;
  localparam int COEF_W   = 16;
  localparam int COEF_FRAC = 12;
  localparam int PHASE_W  = 12;
  localparam int LLR_W    = 4;
  localparam int LLR_SYM_W = 6 * LLR_W;

  // Channels and ring
  localparam int CHANNELS     = 8;
  localparam int RING_W       = 8;
  localparam int RESET_STAGES = 3;

  // Scan chains
  localparam int CHAN_CHAINS = 2;
  localparam int TOP_CHAINS  = 8;

  // Modulation codes
  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;

endpackage
