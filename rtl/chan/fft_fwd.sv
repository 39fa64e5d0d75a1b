// ----------------------------------------------------------------------------
// fft_fwd.sv : forward transform, radix-2^2 single-path delay feedback
// ----------------------------------------------------------------------------

module fft_fwd #(
  parameter int N = fde_pkg::N
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [19:0]          in_data,
  output logic                 out_valid,
  output logic                 out_first,
  output logic [$clog2(N)-1:0] out_index,
  output logic [31:0]          out_data
);

  localparam int LOG2N     = $clog2(N);
  localparam int IN_W      = 10;
  localparam int MAX_W     = IN_W + LOG2N + 1;
  localparam int TWIDDLES  = (LOG2N - 1) / 2;
  localparam int LATENCY   = N + LOG2N + 3 * TWIDDLES + 1;
  localparam int ROUND     = 3;

  // Stage widths
  function automatic bit twiddle_after(int s);
    return (s % 2 == 0) && (s < LOG2N);
  endfunction

  function automatic int link_width(int s);
    int width;
    width = IN_W;
    for (int k = 1; k <= s; k++) begin
      width = width + 1;
      if (twiddle_after(k) && (k == 2)) begin
        width = width + 1;
      end
    end
    return width;
  endfunction

  logic [LOG2N-1:0]        link_ahead [LOG2N+1];
  logic [LOG2N-1:0]        link_pos [LOG2N+1];
  logic signed [MAX_W-1:0] link_re  [LOG2N+1];
  logic signed [MAX_W-1:0] link_im  [LOG2N+1];
  logic [LOG2N-1:0]        out_pos_next;
  logic signed [MAX_W-1:0] last_re;
  logic signed [MAX_W-1:0] last_im;
  logic signed [15:0]      round_re;
  logic signed [15:0]      round_im;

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
    link_re[0] <= in_valid ? MAX_W'(signed'(in_data[9:0])) : '0;
    link_im[0] <= in_valid ? MAX_W'(signed'(in_data[19:10])) : '0;
  end

  // Stages
  for (genvar s = 1; s <= LOG2N; s++) begin : g_stage
    localparam int W_IN  = link_width(s - 1);
    localparam int W_OUT = W_IN + 1;

    logic [LOG2N-1:0]        next_pos;
    logic [LOG2N-1:0]        bf_pos;
    logic signed [W_OUT-1:0] bf_re;
    logic signed [W_OUT-1:0] bf_im;
    logic signed [W_OUT:0]   bf_sum;

    fft_butterfly #(
      .N        (N),
      .DELAY    (N >> s),
      .IN_W     (W_IN),
      .ROTATION ((s % 2 == 0) ? 1 : 0),
      .HALVE    (1'b0),
      .SUM_OUT  (twiddle_after(s))
    ) u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .ahead_pos (link_ahead[s-1]),
      .in_pos    (link_pos[s-1]),
      .in_re     (W_IN'(link_re[s-1])),
      .in_im     (W_IN'(link_im[s-1])),
      .next_pos  (next_pos),
      .out_pos   (bf_pos),
      .out_re    (bf_re),
      .out_im    (bf_im),
      .out_sum   (bf_sum)
    );

    if (twiddle_after(s)) begin : g_twiddle
      localparam int W_TW = link_width(s);

      logic signed [W_TW-1:0] tw_re;
      logic signed [W_TW-1:0] tw_im;

      fft_twiddle_stage #(
        .N       (N),
        .LENGTH  (4 * (N >> s)),
        .INVERSE (1'b0),
        .IN_W    (W_OUT),
        .OUT_W   (W_TW)
      ) u_twiddle_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .ahead_pos (next_pos),
        .in_pos    (bf_pos),
        .in_re     (bf_re),
        .in_im     (bf_im),
        .in_sum    (bf_sum),
        .next_pos  (link_ahead[s]),
        .out_pos   (link_pos[s]),
        .out_re    (tw_re),
        .out_im    (tw_im)
      );

      assign link_re[s] = MAX_W'(tw_re);
      assign link_im[s] = MAX_W'(tw_im);
    end else begin : g_direct
      assign link_ahead[s] = next_pos;
      assign link_pos[s]   = bf_pos;
      assign link_re[s]  = MAX_W'(bf_re);
      assign link_im[s]  = MAX_W'(bf_im);
    end
  end

  // Output, rounded by 1/8
  assign out_pos_next = link_pos[LOG2N];
  assign last_re      = link_re[LOG2N];
  assign last_im      = link_im[LOG2N];
  assign round_re     = 16'((last_re + MAX_W'(1 << (ROUND - 1))) >>> ROUND);
  assign round_im     = 16'((last_im + MAX_W'(1 << (ROUND - 1))) >>> ROUND);

  always_ff @(posedge clk) begin
    out_data <= {round_im, round_re};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= '0;
    end else begin
      for (int i = 0; i < LOG2N; i++) begin
        out_index[i] <= out_pos_next[LOG2N-1-i];
      end
    end
  end

endmodule
