// ----------------------------------------------------------------------------
// fft_multiplier.sv : complex product with a twiddle, two stages
// ----------------------------------------------------------------------------

module fft_multiplier #(
  parameter int IN_W  = 12,
  parameter int OUT_W = 13
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  a_re,
  input  logic signed [IN_W-1:0]  a_im,
  input  logic signed [15:0]      w_re,
  input  logic signed [15:0]      w_im,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int FRACTION  = 14;
  localparam int PRODUCT_W = IN_W + 16;
  localparam int SUM_W     = PRODUCT_W + 1;

  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(1) << (FRACTION - 1);

  logic signed [PRODUCT_W-1:0] re_re;
  logic signed [PRODUCT_W-1:0] im_im;
  logic signed [PRODUCT_W-1:0] re_im;
  logic signed [PRODUCT_W-1:0] im_re;
  logic signed [SUM_W-1:0]     real_sum;
  logic signed [SUM_W-1:0]     imag_sum;

  // Products
  always_ff @(posedge clk) begin
    re_re <= a_re * w_re;
    im_im <= a_im * w_im;
    re_im <= a_re * w_im;
    im_re <= a_im * w_re;
  end

  // Sums, rounded half up
  assign real_sum = SUM_W'(re_re) - SUM_W'(im_im) + HALF;
  assign imag_sum = SUM_W'(re_im) + SUM_W'(im_re) + HALF;

  always_ff @(posedge clk) begin
    out_re <= OUT_W'(real_sum >>> FRACTION);
    out_im <= OUT_W'(imag_sum >>> FRACTION);
  end

endmodule
