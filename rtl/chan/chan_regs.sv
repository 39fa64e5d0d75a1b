// ----------------------------------------------------------------------------
// chan_regs.sv : channel ring registers and shadow commit
// ----------------------------------------------------------------------------

module chan_regs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Ring node access
  input  logic       reg_write,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata,

  // Commit at the frame marker
  input  logic       commit,
  input  logic       frame_marker,

  // Status
  input  logic       lane_running,
  input  logic       coef_ready,
  input  logic       lane_in_reset,
  input  logic       overflow,
  input  logic       reacquire,
  output logic       clear_overflow,
  output logic       clear_reacquire,

  // Settings
  output logic       soft_reset,
  output logic [1:0] mod_apply,
  output logic [7:0] noise_apply
);

  localparam logic [7:0] ADDR_LANE_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_MOD          = 8'h01;
  localparam logic [7:0] ADDR_NOISE        = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_MOD_ACTIVE   = 8'h04;
  localparam logic [7:0] ADDR_NOISE_ACTIVE = 8'h05;

  localparam logic [7:0] NOISE_RESET = 8'h20;

  logic [1:0] mod_shadow;
  logic [7:0] noise_shadow;
  logic [1:0] mod_active;
  logic [7:0] noise_active;
  logic [1:0] mod_commit;
  logic [7:0] noise_commit;
  logic       pending;
  logic       load;
  logic       noise_write;
  logic       noise_clk;
  logic       commit_clk;

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      mod_shadow <= '0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_LANE_CTRL : soft_reset <= reg_wdata[0];
        ADDR_MOD       : mod_shadow <= reg_wdata[1:0];
        default        : ;
      endcase
    end
  end

  assign noise_write = reg_write && reg_addr == ADDR_NOISE;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (!rst_n) begin
      noise_shadow <= NOISE_RESET;
    end else begin
      noise_shadow <= reg_wdata;
    end
  end

  assign clear_overflow  = reg_write && reg_addr == ADDR_STATUS && reg_wdata[3];
  assign clear_reacquire = reg_write && reg_addr == ADDR_STATUS && reg_wdata[4];

  // Shadows held at the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mod_commit <= '0;
    end else if (commit) begin
      mod_commit <= mod_shadow;
    end
  end

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      noise_commit <= NOISE_RESET;
    end else begin
      noise_commit <= noise_shadow;
    end
  end

  // Load at the next frame marker. The load takes the values held at the
  // commit, because the commit can wait here for a marker long after the
  // top has cleared its own pending bit.
  assign load        = frame_marker & pending;
  assign mod_apply   = load ? mod_commit : mod_active;
  assign noise_apply = load ? noise_commit : noise_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      mod_active   <= '0;
      noise_active <= NOISE_RESET;
    end else begin
      pending      <= commit | (pending & ~frame_marker);
      mod_active   <= mod_apply;
      noise_active <= noise_apply;
    end
  end

  // Reads
  always_comb begin
    case (reg_addr)
      ADDR_LANE_CTRL    : reg_rdata = {7'd0, soft_reset};
      ADDR_MOD          : reg_rdata = {6'd0, mod_shadow};
      ADDR_NOISE        : reg_rdata = noise_shadow;
      ADDR_STATUS       : reg_rdata = {3'd0, reacquire, overflow, lane_in_reset, coef_ready, lane_running};
      ADDR_MOD_ACTIVE   : reg_rdata = {6'd0, mod_active};
      ADDR_NOISE_ACTIVE : reg_rdata = noise_active;
      default           : reg_rdata = 8'd0;
    endcase
  end

endmodule
