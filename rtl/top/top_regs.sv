// ----------------------------------------------------------------------------
// top_regs.sv : top ring registers, shadows and commit
// ----------------------------------------------------------------------------

module top_regs
  import fde_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [7:0]                 reg_wdata,
  output logic [7:0]                 reg_rdata,
  input  logic [CHANNELS-1:0]        ready,
  input  logic [CHANNELS-1:0]        coef_clear,
  input  logic                       aligned,
  input  logic                       overflow_event,
  input  logic                       marker_event,
  output logic                       ring_commit,
  output logic [3*CHANNELS-1:0]      map_commit,
  output logic                       map_load_request,
  output logic                       map_load_now,
  output logic [7:0]                 loop_gain,
  output logic                       loop_on,
  output logic [CHANNELS-1:0][7:0]   est_noise
);

  localparam logic [7:0] ADDR_COMMIT    = 8'h00;
  localparam logic [7:0] ADDR_CHMAP0    = 8'h01;
  localparam logic [7:0] ADDR_CHMAP1    = 8'h02;
  localparam logic [7:0] ADDR_CHMAP2    = 8'h03;
  localparam logic [7:0] ADDR_LOOP      = 8'h04;
  localparam logic [7:0] ADDR_LOOP_CTRL = 8'h05;
  localparam logic [7:0] ADDR_NOISE     = 8'h08;
  localparam logic [7:0] ADDR_STATUS    = 8'h10;
  localparam logic [7:0] ADDR_READY     = 8'h11;
  localparam logic [7:0] ADDR_CLEAR     = 8'h12;
  localparam logic [7:0] ADDR_REVISION  = 8'h13;

  localparam logic [23:0] CHMAP_RESET     = 24'hFAC688;
  localparam logic [7:0]  LOOP_RESET      = 8'h75;
  localparam logic        LOOP_CTRL_RESET = 1'b1;
  localparam logic [7:0]  NOISE_RESET     = 8'h04;

  // Release 1.1, major in 7:4 and minor in 3:0
  localparam logic [7:0]  REVISION        = 8'h11;

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------

  logic [3*CHANNELS-1:0] map_shadow;
  logic [7:0]            loop_shadow;
  logic                  loop_on_shadow;
  logic                  overflow;
  logic                  commit_request;

  assign commit_request = reg_write && reg_addr == ADDR_COMMIT && reg_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_on_shadow <= LOOP_CTRL_RESET;
    end else if (reg_write && reg_addr == ADDR_LOOP_CTRL) begin
      loop_on_shadow <= reg_wdata[0];
    end
  end

  // One gate per byte register
  logic loop_write;
  logic loop_clk;

  assign loop_write = reg_write && reg_addr == ADDR_LOOP;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      loop_shadow <= LOOP_RESET;
    end else begin
      loop_shadow <= reg_wdata;
    end
  end

  for (genvar byte_index = 0; byte_index < 3; byte_index++) begin : gen_map
    logic       map_write;
    logic       map_clk;
    logic [7:0] value;

    assign map_write = reg_write && reg_addr == ADDR_CHMAP0 + 8'(byte_index);

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n) begin
        value <= CHMAP_RESET[8*byte_index +: 8];
      end else begin
        value <= reg_wdata;
      end
    end

    assign map_shadow[8*byte_index +: 8] = value;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_noise
    logic       noise_write;
    logic       noise_clk;
    logic [7:0] value;

    assign noise_write = reg_write && reg_addr == ADDR_NOISE + 8'(c);

    clock_gate u_noise_gate (
      .clk         (clk),
      .enable      (noise_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (noise_clk)
    );

    always_ff @(posedge noise_clk) begin
      if (!rst_n) begin
        value <= NOISE_RESET;
      end else begin
        value <= reg_wdata;
      end
    end

    assign est_noise[c] = value;
  end

  // Status, an overflow in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (overflow_event) begin
      overflow <= 1'b1;
    end else if (reg_write && reg_addr == ADDR_STATUS && reg_wdata[0]) begin
      overflow <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------

  logic pending;
  logic partitions_done;
  logic any_ready;
  logic load_top;

  assign any_ready        = ready != '0;
  assign map_load_request = pending && partitions_done;
  assign load_top         = pending && (!any_ready || (partitions_done && marker_event));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      partitions_done <= 1'b0;
      ring_commit     <= 1'b0;
      map_load_now    <= 1'b0;
    end else begin
      ring_commit  <= pending && !partitions_done && (!any_ready || marker_event);
      map_load_now <= pending && !any_ready;
      if (!pending) begin
        pending         <= commit_request;
        partitions_done <= 1'b0;
      end else if (load_top) begin
        pending         <= 1'b0;
        partitions_done <= 1'b0;
      end else if (marker_event) begin
        partitions_done <= 1'b1;
      end
    end
  end

  logic gain_clk;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (load_top || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  // The map is held here at the load, because the remapper switches to it
  // four cycles later, with the frame's first symbol, and a write in those
  // cycles belongs to the next commit. A load with no channel ready reaches
  // the remapper one cycle late for the same reason.
  always_ff @(posedge gain_clk) begin
    if (!rst_n) begin
      loop_gain  <= LOOP_RESET;
      loop_on    <= LOOP_CTRL_RESET;
      map_commit <= CHMAP_RESET;
    end else begin
      loop_gain  <= loop_shadow;
      loop_on    <= loop_on_shadow;
      map_commit <= map_shadow;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_COMMIT:    reg_rdata = {7'd0, pending};
      ADDR_CHMAP0:    reg_rdata = map_shadow[7:0];
      ADDR_CHMAP1:    reg_rdata = map_shadow[15:8];
      ADDR_CHMAP2:    reg_rdata = map_shadow[23:16];
      ADDR_LOOP:      reg_rdata = loop_shadow;
      ADDR_LOOP_CTRL: reg_rdata = {7'd0, loop_on_shadow};
      ADDR_STATUS:    reg_rdata = {6'd0, aligned, overflow};
      ADDR_READY:     reg_rdata = ready;
      ADDR_CLEAR:     reg_rdata = coef_clear;
      ADDR_REVISION:  reg_rdata = REVISION;
      default: begin
        if (reg_addr[7:3] == ADDR_NOISE[7:3]) begin
          reg_rdata = est_noise[reg_addr[2:0]];
        end
      end
    endcase
  end

endmodule
