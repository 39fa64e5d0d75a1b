// ----------------------------------------------------------------------------
// fft_butterfly.sv : single-path delay feedback butterfly stage
// ----------------------------------------------------------------------------

module fft_butterfly #(
  parameter int N        = fde_pkg::N,
  parameter int DELAY    = 1,
  parameter int IN_W     = 10,
  parameter int ROTATION = 0,
  parameter bit HALVE    = 1'b0,
  parameter bit SATURATE = 1'b0,
  parameter bit SUM_OUT  = 1'b0,
  parameter int OUT_W    = (HALVE || SATURATE) ? IN_W : IN_W + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [$clog2(N)-1:0]    ahead_pos,
  input  logic [$clog2(N)-1:0]    in_pos,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic [$clog2(N)-1:0]    next_pos,
  output logic [$clog2(N)-1:0]    out_pos,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im,
  output logic signed [OUT_W:0]   out_sum
);

  // ROTATION: 0 none, 1 -j on the input, 2 +j on the difference (last quarter)
  localparam int LOG2N     = $clog2(N);
  localparam int SHIFT     = $clog2(DELAY);
  localparam int SUM_W     = IN_W + 1;

  localparam logic signed [SUM_W-1:0] HIGH = SUM_W'((1 << (OUT_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] LOW  = -SUM_W'(1 << (OUT_W - 1));

  logic                    ahead_second;
  logic                    ahead_quarter;
  logic                    second;
  logic                    last_quarter;
  logic                    swap_input;
  logic                    swap_difference;
  logic signed [OUT_W-1:0] line_re [DELAY];
  logic signed [OUT_W-1:0] line_im [DELAY];
  logic signed [SUM_W-1:0] a_re;
  logic signed [SUM_W-1:0] a_im;
  logic signed [SUM_W-1:0] b_re;
  logic signed [SUM_W-1:0] b_im;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic signed [SUM_W-1:0] diff_re;
  logic signed [SUM_W-1:0] diff_im;
  logic signed [SUM_W-1:0] result_sum_re;
  logic signed [SUM_W-1:0] result_sum_im;
  logic signed [SUM_W-1:0] result_diff_re;
  logic signed [SUM_W-1:0] result_diff_im;
  logic signed [OUT_W-1:0] total_re;
  logic signed [OUT_W-1:0] total_im;
  logic signed [OUT_W-1:0] store_re;
  logic signed [OUT_W-1:0] store_im;
  logic signed [OUT_W-1:0] next_re;
  logic signed [OUT_W-1:0] next_im;

  // Group position, decoded a cycle ahead to keep it off the adders
  assign ahead_second  = ahead_pos[SHIFT];
  assign ahead_quarter = ahead_second && ((SHIFT + 1 < LOG2N) ? ahead_pos[(SHIFT + 1) % LOG2N] : 1'b0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second       <= 1'b0;
      last_quarter <= 1'b0;
    end else begin
      second       <= ahead_second;
      last_quarter <= ahead_quarter;
    end
  end

  assign swap_input      = (ROTATION == 1) && last_quarter;
  assign swap_difference = (ROTATION == 2) && last_quarter;

  // Operands
  assign a_re = SUM_W'(line_re[DELAY-1]);
  assign a_im = SUM_W'(line_im[DELAY-1]);
  assign b_re = swap_input ? SUM_W'(in_im) : SUM_W'(in_re);
  assign b_im = swap_input ? SUM_W'(in_re) : SUM_W'(in_im);

  // Sum and difference
  always_comb begin
    sum_re  = a_re + b_re;
    sum_im  = swap_input ? a_im - b_im : a_im + b_im;
    diff_re = a_re - b_re;
    diff_im = swap_input ? a_im + b_im : a_im - b_im;
    if (swap_difference) begin
      diff_re = b_im - a_im;
      diff_im = a_re - b_re;
    end
  end

  // Halving rounds a half to the even neighbour, since round half up would
  // add a bias in every halved stage. The rounding bit comes from the two low
  // bits alone, so that each result takes a single carry chain.
  generate
    if (HALVE) begin : g_halve
      logic [1:0]              low_sum_re;
      logic [1:0]              low_sum_im;
      logic [1:0]              low_diff_re;
      logic [1:0]              low_diff_im;
      logic signed [SUM_W-1:0] even_sum_re;
      logic signed [SUM_W-1:0] even_sum_im;
      logic signed [SUM_W-1:0] even_diff_re;
      logic signed [SUM_W-1:0] even_diff_im;
      logic signed [SUM_W:0]   round_sum_re;
      logic signed [SUM_W:0]   round_sum_im;
      logic signed [SUM_W:0]   round_diff_re;
      logic signed [SUM_W:0]   round_diff_im;

      always_comb begin
        low_sum_re  = a_re[1:0] + b_re[1:0];
        low_sum_im  = swap_input ? a_im[1:0] - b_im[1:0] : a_im[1:0] + b_im[1:0];
        low_diff_re = a_re[1:0] - b_re[1:0];
        low_diff_im = swap_input ? a_im[1:0] + b_im[1:0] : a_im[1:0] - b_im[1:0];
        if (swap_difference) begin
          low_diff_re = b_im[1:0] - a_im[1:0];
          low_diff_im = a_re[1:0] - b_re[1:0];
        end
      end

      assign even_sum_re  = SUM_W'(low_sum_re[1]);
      assign even_sum_im  = SUM_W'(low_sum_im[1]);
      assign even_diff_re = SUM_W'(low_diff_re[1]);
      assign even_diff_im = SUM_W'(low_diff_im[1]);

      // One bit more, because a saturated pair can round up past the sum width
      assign round_sum_re  = (SUM_W + 1)'(sum_re) + (SUM_W + 1)'(even_sum_re);
      assign round_sum_im  = (SUM_W + 1)'(sum_im) + (SUM_W + 1)'(even_sum_im);
      assign round_diff_re = (SUM_W + 1)'(diff_re) + (SUM_W + 1)'(even_diff_re);
      assign round_diff_im = (SUM_W + 1)'(diff_im) + (SUM_W + 1)'(even_diff_im);

      assign result_sum_re  = SUM_W'(round_sum_re >>> 1);
      assign result_sum_im  = SUM_W'(round_sum_im >>> 1);
      assign result_diff_re = SUM_W'(round_diff_re >>> 1);
      assign result_diff_im = SUM_W'(round_diff_im >>> 1);
    end else begin : g_full
      assign result_sum_re  = sum_re;
      assign result_sum_im  = sum_im;
      assign result_diff_re = diff_re;
      assign result_diff_im = diff_im;
    end
  endgenerate

  // Saturation, only where the word length does not hold every result
  function automatic logic signed [OUT_W-1:0] limit(input logic signed [SUM_W-1:0] value);
    if (SATURATE && value > HIGH) begin
      return OUT_W'(HIGH);
    end
    if (SATURATE && value < LOW) begin
      return OUT_W'(LOW);
    end
    return OUT_W'(value);
  endfunction

  assign total_re = limit(result_sum_re);
  assign total_im = limit(result_sum_im);
  assign store_re = second ? limit(result_diff_re) : OUT_W'(in_re);
  assign store_im = second ? limit(result_diff_im) : OUT_W'(in_im);

  // Delay line
  always_ff @(posedge clk) begin
    line_re[0] <= store_re;
    line_im[0] <= store_im;
    for (int i = 1; i < DELAY; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // Output register
  assign next_pos = in_pos - LOG2N'(DELAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pos <= '0;
    end else begin
      out_pos <= next_pos;
    end
  end

  assign next_re = second ? total_re : line_re[DELAY-1];
  assign next_im = second ? total_im : line_im[DELAY-1];

  always_ff @(posedge clk) begin
    out_re <= next_re;
    out_im <= next_im;
  end

  // Pre-add of a following three-multiplier product
  generate
    if (SUM_OUT) begin : g_sum
      always_ff @(posedge clk) begin
        out_sum <= (OUT_W + 1)'(next_re) + (OUT_W + 1)'(next_im);
      end
    end else begin : g_no_sum
      assign out_sum = '0;
    end
  endgenerate

endmodule
