// ----------------------------------------------------------------------------
// cmult.sv : complex multiplier, two stages, rounded and saturated
// ----------------------------------------------------------------------------

module cmult #(
  parameter int A_W    = 16,
  parameter int B_W    = 16,
  parameter int OUT_W  = 16,
  parameter int SHIFT  = 12,
  parameter bit CONJ_B = 1'b0
) (
  input  logic                    clk,
  input  logic signed [A_W-1:0]   a_re,
  input  logic signed [A_W-1:0]   a_im,
  input  logic signed [B_W-1:0]   b_re,
  input  logic signed [B_W-1:0]   b_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int LOW_W  = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;
  localparam int PART_W = A_W + HIGH_W;
  localparam int PROD_W = A_W + B_W;
  localparam int SUM_W  = PROD_W + 1;
  localparam int RES_W  = SUM_W - SHIFT;

  localparam logic signed [RES_W-1:0] OUT_MAX = RES_W'((1 << (OUT_W - 1)) - 1);
  localparam logic signed [RES_W-1:0] OUT_MIN = -RES_W'(1 << (OUT_W - 1));
  localparam logic signed [SUM_W-1:0] HALF    = SUM_W'(1 << (SHIFT - 1));

  // Operand halves
  logic signed [HIGH_W-1:0] b_re_high;
  logic signed [HIGH_W-1:0] b_im_high;
  logic signed [LOW_W:0]    b_re_low;
  logic signed [LOW_W:0]    b_im_low;

  assign b_re_high = b_re[B_W-1:LOW_W];
  assign b_im_high = b_im[B_W-1:LOW_W];
  assign b_re_low  = {1'b0, b_re[LOW_W-1:0]};
  assign b_im_low  = {1'b0, b_im[LOW_W-1:0]};

  // Stage 1: partial products
  logic signed [PART_W-1:0] rr_high;
  logic signed [PART_W-1:0] ri_high;
  logic signed [PART_W-1:0] ir_high;
  logic signed [PART_W-1:0] ii_high;
  logic signed [A_W+LOW_W:0] rr_low;
  logic signed [A_W+LOW_W:0] ri_low;
  logic signed [A_W+LOW_W:0] ir_low;
  logic signed [A_W+LOW_W:0] ii_low;

  always_ff @(posedge clk) begin
    rr_high <= a_re * b_re_high;
    ri_high <= a_re * b_im_high;
    ir_high <= a_im * b_re_high;
    ii_high <= a_im * b_im_high;
    rr_low  <= a_re * b_re_low;
    ri_low  <= a_re * b_im_low;
    ir_low  <= a_im * b_re_low;
    ii_low  <= a_im * b_im_low;
  end

  // Stage 2: sums of the partial products, rounding and saturation
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic signed [RES_W-1:0] res_re;
  logic signed [RES_W-1:0] res_im;

  always_comb begin
    if (CONJ_B) begin
      sum_re = (SUM_W'(rr_high) <<< LOW_W) + SUM_W'(rr_low) + (SUM_W'(ii_high) <<< LOW_W) + SUM_W'(ii_low) + HALF;
      sum_im = (SUM_W'(ir_high) <<< LOW_W) + SUM_W'(ir_low) - (SUM_W'(ri_high) <<< LOW_W) - SUM_W'(ri_low) + HALF;
    end else begin
      sum_re = (SUM_W'(rr_high) <<< LOW_W) + SUM_W'(rr_low) - (SUM_W'(ii_high) <<< LOW_W) - SUM_W'(ii_low) + HALF;
      sum_im = (SUM_W'(ri_high) <<< LOW_W) + SUM_W'(ri_low) + (SUM_W'(ir_high) <<< LOW_W) + SUM_W'(ir_low) + HALF;
    end
    res_re = RES_W'(sum_re >>> SHIFT);
    res_im = RES_W'(sum_im >>> SHIFT);
  end

  always_ff @(posedge clk) begin
    if (res_re > OUT_MAX) begin
      out_re <= OUT_MAX[OUT_W-1:0];
    end else if (res_re < OUT_MIN) begin
      out_re <= OUT_MIN[OUT_W-1:0];
    end else begin
      out_re <= res_re[OUT_W-1:0];
    end

    if (res_im > OUT_MAX) begin
      out_im <= OUT_MAX[OUT_W-1:0];
    end else if (res_im < OUT_MIN) begin
      out_im <= OUT_MIN[OUT_W-1:0];
    end else begin
      out_im <= res_im[OUT_W-1:0];
    end
  end

endmodule
