// ----------------------------------------------------------------------------
// demapper.sv : max-log soft demapper, QPSK to 64-QAM
// ----------------------------------------------------------------------------

module demapper
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_mod,
  input  logic [7:0]  in_noise,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_ready,
  output logic [23:0] out_llr
);

  localparam int METRIC_W = 14;
  localparam int PART_W   = METRIC_W + 2;
  localparam int PROD_W   = METRIC_W + 9;

  localparam logic signed [17:0] METRIC_MAX = 18'sd8191;
  localparam logic signed [17:0] METRIC_MIN = -18'sd8192;

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------

  logic [4:0]         valid_pipe;
  logic [4:0]         first_pipe;
  logic [4:0]         ready_pipe;
  logic signed [15:0] symbol_re;
  logic signed [15:0] symbol_im;
  logic [1:0]         mod_0;
  logic [7:0]         noise_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      ready_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
      first_pipe <= {first_pipe[3:0], in_valid & in_first};
      ready_pipe <= {ready_pipe[3:0], in_ready};
    end
  end

  always_ff @(posedge clk) begin
    symbol_re <= in_data[15:0];
    symbol_im <= in_data[31:16];
    mod_0     <= in_mod;
    noise_0   <= in_noise;
  end

  // ----------------------------------------------------------------------------
  // Metrics
  // ----------------------------------------------------------------------------

  logic signed [17:0] magnitude_re;
  logic signed [17:0] magnitude_im;
  logic signed [17:0] middle_re;
  logic signed [17:0] middle_im;
  logic signed [17:0] inner_re;
  logic signed [17:0] inner_im;
  logic               use_middle;
  logic               use_inner;

  assign use_inner  = mod_0[1];
  assign use_middle = mod_0[1] | mod_0[0];

  always_comb begin
    magnitude_re = symbol_re[15] ? -18'(symbol_re) : 18'(symbol_re);
    magnitude_im = symbol_im[15] ? -18'(symbol_im) : 18'(symbol_im);
    middle_re    = 18'sd256 - magnitude_re;
    middle_im    = 18'sd256 - magnitude_im;
    inner_re     = 18'sd128 - (middle_re[17] ? -middle_re : middle_re);
    inner_im     = 18'sd128 - (middle_im[17] ? -middle_im : middle_im);
  end

  function automatic logic signed [METRIC_W-1:0] clamp(input logic signed [17:0] value);
    if (value > METRIC_MAX) begin
      return METRIC_MAX[METRIC_W-1:0];
    end
    if (value < METRIC_MIN) begin
      return METRIC_MIN[METRIC_W-1:0];
    end
    return value[METRIC_W-1:0];
  endfunction

  // Metric order I0, Q0, I1, Q1, I2, Q2 as in the LLR word
  logic signed [METRIC_W-1:0] metric [6];
  logic [7:0]                 noise_1;

  always_ff @(posedge clk) begin
    metric[0] <= clamp(18'(symbol_re));
    metric[1] <= clamp(18'(symbol_im));
    metric[2] <= use_middle ? clamp(middle_re) : '0;
    metric[3] <= use_middle ? clamp(middle_im) : '0;
    metric[4] <= use_inner ? clamp(inner_re) : '0;
    metric[5] <= use_inner ? clamp(inner_im) : '0;
    noise_1   <= noise_0;
  end

  // ----------------------------------------------------------------------------
  // Scaling by the noise factor
  // ----------------------------------------------------------------------------

  // The product is taken over the four two-bit digits of the noise factor,
  // registered, and summed in the next stage, because a whole product with
  // its carry chain does not fit one core cycle.
  logic signed [PART_W-1:0] part [6][4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      for (int digit = 0; digit < 4; digit++) begin
        part[i][digit] <= metric[i] * signed'({1'b0, noise_1[2*digit +: 2]});
      end
    end
  end

  logic signed [PROD_W-1:0] product [6];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      product[i] <= (PROD_W'(part[i][3]) <<< 6) + (PROD_W'(part[i][2]) <<< 4)
                  + (PROD_W'(part[i][1]) <<< 2) + PROD_W'(part[i][0]) + PROD_W'(512);
    end
  end

  // ----------------------------------------------------------------------------
  // Rounding and saturation
  // ----------------------------------------------------------------------------

  logic signed [PROD_W-11:0] scaled [6];
  logic [23:0]               llr_word;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      scaled[i] = product[i][PROD_W-1:10];
      if (scaled[i] > 7) begin
        llr_word[4*i +: 4] = 4'sd7;
      end else if (scaled[i] < -8) begin
        llr_word[4*i +: 4] = -4'sd8;
      end else begin
        llr_word[4*i +: 4] = scaled[i][3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_llr <= llr_word;
  end

  assign out_valid = valid_pipe[4];
  assign out_first = first_pipe[4];
  assign out_ready = ready_pipe[4];

endmodule
