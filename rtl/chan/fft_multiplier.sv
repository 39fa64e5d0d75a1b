// ----------------------------------------------------------------------------
// fft_multiplier.sv : complex product with a twiddle, three stages
// ----------------------------------------------------------------------------

module fft_multiplier #(
  parameter int IN_W     = 12,
  parameter int OUT_W    = 13,
  parameter bit SATURATE = 1'b0
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  a_re,
  input  logic signed [IN_W-1:0]  a_im,
  input  logic signed [IN_W:0]    a_sum,
  input  logic signed [15:0]      w_re,
  input  logic signed [15:0]      w_sum,
  input  logic signed [15:0]      w_diff,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int FRACTION  = 14;
  localparam int HIGH_W    = IN_W + 9;
  localparam int LOW_W     = IN_W + 10;
  localparam int PRODUCT_W = IN_W + 17;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int ROUND_W   = SUM_W - FRACTION;

  localparam logic signed [ROUND_W-1:0] HIGH = ROUND_W'((1 << (OUT_W - 1)) - 1);
  localparam logic signed [ROUND_W-1:0] LOW  = -ROUND_W'(1 << (OUT_W - 1));

  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(1) << (FRACTION - 1);

  logic signed [7:0]          w_re_high;
  logic signed [7:0]          w_sum_high;
  logic signed [7:0]          w_diff_high;
  logic signed [8:0]          w_re_low;
  logic signed [8:0]          w_sum_low;
  logic signed [8:0]          w_diff_low;
  logic signed [HIGH_W-1:0]   common_high;
  logic signed [HIGH_W-1:0]   imag_high;
  logic signed [HIGH_W-1:0]   real_high;
  logic signed [LOW_W-1:0]    common_low;
  logic signed [LOW_W-1:0]    imag_low;
  logic signed [LOW_W-1:0]    real_low;
  logic signed [SUM_W-1:0]    real_sum;
  logic signed [SUM_W-1:0]    imag_sum;
  logic signed [ROUND_W-1:0]  real_round;
  logic signed [ROUND_W-1:0]  imag_round;
  logic signed [OUT_W-1:0]    real_limit;
  logic signed [OUT_W-1:0]    imag_limit;

  // Twiddle bytes
  assign w_re_high   = w_re[15:8];
  assign w_sum_high  = w_sum[15:8];
  assign w_diff_high = w_diff[15:8];
  assign w_re_low    = signed'({1'b0, w_re[7:0]});
  assign w_sum_low   = signed'({1'b0, w_sum[7:0]});
  assign w_diff_low  = signed'({1'b0, w_diff[7:0]});

  // Partial products
  // a_sum is a_re + a_im, registered by the stage in front, so that the
  // pre-add stays off the multiplier path.
  always_ff @(posedge clk) begin
    common_high <= a_sum * w_re_high;
    common_low  <= a_sum * w_re_low;
    imag_high   <= a_im * w_sum_high;
    imag_low    <= a_im * w_sum_low;
    real_high   <= a_re * w_diff_high;
    real_low    <= a_re * w_diff_low;
  end

  // Sums of the three products, rounded half up
  always_ff @(posedge clk) begin
    real_sum <= ((SUM_W'(common_high) - SUM_W'(imag_high)) <<< 8)
              + SUM_W'(common_low) - SUM_W'(imag_low) + HALF;
    imag_sum <= ((SUM_W'(common_high) + SUM_W'(real_high)) <<< 8)
              + SUM_W'(common_low) + SUM_W'(real_low) + HALF;
  end

  assign real_round = ROUND_W'(real_sum >>> FRACTION);
  assign imag_round = ROUND_W'(imag_sum >>> FRACTION);

  // Saturation, only where the word length does not hold every result
  function automatic logic signed [OUT_W-1:0] limit(input logic signed [ROUND_W-1:0] value);
    if (SATURATE && value > HIGH) begin
      return OUT_W'(HIGH);
    end
    if (SATURATE && value < LOW) begin
      return OUT_W'(LOW);
    end
    return OUT_W'(value);
  endfunction

  assign real_limit = limit(real_round);
  assign imag_limit = limit(imag_round);

  always_ff @(posedge clk) begin
    out_re <= real_limit;
    out_im <= imag_limit;
  end

endmodule
