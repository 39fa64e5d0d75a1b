// ----------------------------------------------------------------------------
// fft_inv.sv : inverse transform, radix-2^2 single-path delay feedback
// ----------------------------------------------------------------------------

module fft_inv #(
  parameter int N = fde_pkg::N
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [31:0]          in_data,
  output logic                 out_valid,
  output logic                 out_first,
  output logic [$clog2(N)-1:0] out_index,
  output logic [31:0]          out_data
);

  localparam int LOG2N     = $clog2(N);
  localparam int IN_W      = 16;
  localparam int INNER_W   = 18;
  localparam int MAX_W     = INNER_W;
  localparam int TWIDDLES  = (LOG2N - 1) / 2;
  localparam int LATENCY   = N + LOG2N + 3 * TWIDDLES + 1;
  localparam int HALVED    = 4;

  // Stage j runs the transposed forward stage LOG2N + 1 - j.
  function automatic bit twiddle_before(int j);
    int s;
    s = LOG2N + 1 - j;
    return (s % 2 == 0) && (s < LOG2N);
  endfunction

  // Word length after the twiddle or the butterfly of stage j, or with
  // saturation set, 1 if that step saturates. Once a result could pass
  // INNER_W bits, that step and every later one saturate, because a saturated
  // pair breaks the magnitude bound and a halved sum can round up to the limit.
  function automatic int step_width(int j, bit butterfly, bit saturation);
    int  width;
    int  natural;
    bit  twiddled;
    bit  capped;
    width    = IN_W;
    twiddled = 1'b0;
    capped   = 1'b0;
    for (int k = 1; k <= j; k++) begin
      if (twiddle_before(k)) begin
        natural  = twiddled ? width : width + 1;
        twiddled = 1'b1;
        capped   = capped || (natural > INNER_W);
        width    = (natural > INNER_W) ? INNER_W : natural;
      end
      if (k == j && !butterfly) begin
        return saturation ? int'(capped) : width;
      end
      natural = (k >= HALVED) ? width : width + 1;
      capped  = capped || (natural > INNER_W);
      width   = (natural > INNER_W) ? INNER_W : natural;
    end
    return saturation ? int'(capped) : width;
  endfunction

  logic [LOG2N-1:0]        link_pos [LOG2N+1];
  logic signed [MAX_W-1:0] link_re  [LOG2N+1];
  logic signed [MAX_W-1:0] link_im  [LOG2N+1];
  logic signed [MAX_W:0]   link_sum [LOG2N+1];
  logic [LOG2N-1:0]        link_ahead [LOG2N+1];
  logic [LOG2N-1:0]        out_pos_next;
  logic signed [MAX_W-1:0] last_re;
  logic signed [MAX_W-1:0] last_im;
  logic signed [15:0]      limit_re;
  logic signed [15:0]      limit_im;

  // Output saturation
  function automatic logic signed [15:0] saturate(input logic signed [MAX_W-1:0] value);
    if (value > MAX_W'(32767)) begin
      return 16'sh7fff;
    end
    if (value < -MAX_W'(32768)) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  // Input register, zero outside blocks
  fft_control #(
    .N       (N),
    .LATENCY (LATENCY)
  ) u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .ahead_pos    (link_ahead[0]),
    .in_pos       (link_pos[0]),
    .out_pos_next (out_pos_next),
    .out_valid    (out_valid),
    .out_first    (out_first)
  );

  always_ff @(posedge clk) begin
    link_re[0] <= in_valid ? MAX_W'(signed'(in_data[15:0])) : '0;
    link_im[0] <= in_valid ? MAX_W'(signed'(in_data[31:16])) : '0;
  end

  assign link_sum[0] = '0;

  // Stages
  for (genvar j = 1; j <= LOG2N; j++) begin : g_stage
    localparam int  W_PREV = step_width(j - 1, 1'b1, 1'b0);
    localparam int  W_IN   = step_width(j, 1'b0, 1'b0);
    localparam bit  TW_SAT = step_width(j, 1'b0, 1'b1) != 0;
    localparam int  W_OUT  = step_width(j, 1'b1, 1'b0);
    localparam bit  BF_SAT = step_width(j, 1'b1, 1'b1) != 0;
    localparam bit  HALVE  = j >= HALVED;
    localparam int  DELAY  = 1 << (j - 1);

    logic [LOG2N-1:0]        bf_ahead;
    logic [LOG2N-1:0]        bf_pos_in;
    logic signed [W_IN-1:0]  bf_re_in;
    logic signed [W_IN-1:0]  bf_im_in;
    logic signed [W_OUT-1:0] bf_re;
    logic signed [W_OUT-1:0] bf_im;
    logic signed [W_OUT:0]   bf_sum;

    if (twiddle_before(j)) begin : g_twiddle
      fft_twiddle_stage #(
        .N        (N),
        .LENGTH   (4 * DELAY),
        .INVERSE  (1'b1),
        .IN_W     (W_PREV),
        .OUT_W    (W_IN),
        .SATURATE (TW_SAT)
      ) u_twiddle_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .ahead_pos (link_ahead[j-1]),
        .in_pos    (link_pos[j-1]),
        .in_re     (W_PREV'(link_re[j-1])),
        .in_im     (W_PREV'(link_im[j-1])),
        .in_sum    ((W_PREV + 1)'(link_sum[j-1])),
        .next_pos  (bf_ahead),
        .out_pos   (bf_pos_in),
        .out_re    (bf_re_in),
        .out_im    (bf_im_in)
      );
    end else begin : g_direct
      assign bf_ahead  = link_ahead[j-1];
      assign bf_pos_in = link_pos[j-1];
      assign bf_re_in  = W_IN'(link_re[j-1]);
      assign bf_im_in  = W_IN'(link_im[j-1]);
    end

    fft_butterfly #(
      .N        (N),
      .DELAY    (DELAY),
      .IN_W     (W_IN),
      .ROTATION ((LOG2N + 1 - j) % 2 == 0 ? 2 : 0),
      .HALVE    (HALVE),
      .SATURATE (BF_SAT),
      .SUM_OUT  ((j < LOG2N) && twiddle_before(j + 1)),
      .OUT_W    (W_OUT)
    ) u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .ahead_pos (bf_ahead),
      .in_pos    (bf_pos_in),
      .in_re     (bf_re_in),
      .in_im     (bf_im_in),
      .next_pos  (link_ahead[j]),
      .out_pos   (link_pos[j]),
      .out_re    (bf_re),
      .out_im    (bf_im),
      .out_sum   (bf_sum)
    );

    assign link_re[j]  = MAX_W'(bf_re);
    assign link_im[j]  = MAX_W'(bf_im);
    assign link_sum[j] = (MAX_W + 1)'(bf_sum);
  end

  // Output, saturated to 16 bits
  assign out_pos_next = link_pos[LOG2N];
  assign last_re      = link_re[LOG2N];
  assign last_im      = link_im[LOG2N];
  assign limit_re     = saturate(last_re);
  assign limit_im     = saturate(last_im);

  always_ff @(posedge clk) begin
    out_data <= {limit_im, limit_re};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= '0;
    end else begin
      out_index <= out_pos_next;
    end
  end

endmodule
