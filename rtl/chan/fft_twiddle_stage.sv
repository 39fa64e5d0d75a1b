// ----------------------------------------------------------------------------
// fft_twiddle_stage.sv : twiddle table and multiplier of one group
// ----------------------------------------------------------------------------

module fft_twiddle_stage #(
  parameter int N        = fde_pkg::N,
  parameter int LENGTH   = N,
  parameter bit INVERSE  = 1'b0,
  parameter int IN_W     = 12,
  parameter int OUT_W    = 13,
  parameter bit SATURATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [$clog2(N)-1:0]    ahead_pos,
  input  logic [$clog2(N)-1:0]    in_pos,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  input  logic signed [IN_W:0]    in_sum,
  output logic [$clog2(N)-1:0]    next_pos,
  output logic [$clog2(N)-1:0]    out_pos,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  logic signed [15:0]        w_re;
  logic signed [15:0]        w_sum;
  logic signed [15:0]        w_diff;
  logic [$clog2(N)-1:0]      product_pos;
  logic [$clog2(N)-1:0]      sum_pos;

  // The table is addressed with the position of the word that reaches in_re
  // in the next cycle, so that its registered output meets that word.
  fft_twiddle #(
    .N       (N),
    .LENGTH  (LENGTH),
    .INVERSE (INVERSE)
  ) u_twiddle (
    .clk    (clk),
    .pos    (ahead_pos),
    .w_re   (w_re),
    .w_sum  (w_sum),
    .w_diff (w_diff)
  );

  fft_multiplier #(
    .IN_W     (IN_W),
    .OUT_W    (OUT_W),
    .SATURATE (SATURATE)
  ) u_multiplier (
    .clk    (clk),
    .a_re   (in_re),
    .a_im   (in_im),
    .a_sum  (in_sum),
    .w_re   (w_re),
    .w_sum  (w_sum),
    .w_diff (w_diff),
    .out_re (out_re),
    .out_im (out_im)
  );

  // Position pipeline
  assign next_pos = sum_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pos <= '0;
      sum_pos     <= '0;
      out_pos     <= '0;
    end else begin
      product_pos <= in_pos;
      sum_pos     <= product_pos;
      out_pos     <= sum_pos;
    end
  end

endmodule
