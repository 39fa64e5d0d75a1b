// ----------------------------------------------------------------------------
// remapper.sv : logical channel order and LLR output registers
// ----------------------------------------------------------------------------

module remapper
  import fde_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [CHANNELS-1:0][LLR_SYM_W-1:0] symbol,
  input  logic [CHANNELS-1:0]                symbol_valid,
  input  logic                               symbol_frame,
  input  logic                               symbol_load,
  input  logic [3*CHANNELS-1:0]              map_shadow,
  input  logic                               map_load_now,
  output logic [CHANNELS*LLR_SYM_W-1:0]      llr_data,
  output logic [CHANNELS-1:0]                llr_valid,
  output logic                               llr_block_start
);

  localparam logic [3*CHANNELS-1:0] IDENTITY = 24'hFAC688;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The symbols come from the deskew columns above every partition and the
  // remapper stands at the east end, so the crossing gets a register of its
  // own to split the wire across the die.
  logic [CHANNELS-1:0][LLR_SYM_W-1:0] input_data;
  logic [CHANNELS-1:0]                input_valid;
  logic                               input_frame;
  logic                               input_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_data  <= '0;
      input_valid <= '0;
      input_frame <= 1'b0;
      input_load  <= 1'b0;
    end else begin
      input_data  <= symbol;
      input_valid <= symbol_valid;
      input_frame <= symbol_frame;
      input_load  <= symbol_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Active map
  // ---------------------------------------------------------------------------

  logic [3*CHANNELS-1:0] map_active;
  logic [3*CHANNELS-1:0] map_used;

  // A tagged load switches the map on the frame's first symbol itself
  assign map_used = input_load ? map_shadow : map_active;

  logic map_clk;

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (input_load || map_load_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      map_active <= IDENTITY;
    end else begin
      map_active <= map_shadow;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar register
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0][LLR_SYM_W-1:0] cross_data;
  logic [CHANNELS-1:0]                cross_valid;
  logic                               cross_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_data  <= '0;
      cross_valid <= '0;
      cross_frame <= 1'b0;
    end else begin
      for (int s = 0; s < CHANNELS; s++) begin
        cross_data[s]  <= input_data[map_used[3*s +: 3]];
        cross_valid[s] <= input_valid[map_used[3*s +: 3]];
      end
      cross_frame <= input_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers in the south-east foot
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_data        <= '0;
      llr_valid       <= '0;
      llr_block_start <= 1'b0;
    end else begin
      llr_data        <= cross_data;
      llr_valid       <= cross_valid;
      llr_block_start <= cross_frame;
    end
  end

endmodule
