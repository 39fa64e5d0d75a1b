// ----------------------------------------------------------------------------
// fft_control.sv : block grid and output valid of a transform
// ----------------------------------------------------------------------------

module fft_control #(
  parameter int N       = fde_pkg::N,
  parameter int LATENCY = N + 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  output logic [$clog2(N)-1:0] ahead_pos,
  output logic [$clog2(N)-1:0] in_pos,
  input  logic [$clog2(N)-1:0] out_pos_next,
  output logic                 out_valid,
  output logic                 out_first
);

  localparam int LOG2N = $clog2(N);

  // The output register loads one cycle before out_first, after this many
  // block starts have shifted the history.
  localparam int AGE = (LATENCY - 2) / N;

  logic [LOG2N-1:0] phase;
  logic [LOG2N-1:0] phase_now;
  logic             block_start;
  logic             off_grid;
  logic [AGE:0]     history;
  logic             out_block;

  // Position counter
  assign phase_now   = in_first ? '0 : phase;
  assign block_start = phase_now == '0;
  assign off_grid    = in_first && (phase != '0);
  assign ahead_pos   = phase_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase  <= '0;
      in_pos <= '0;
    end else begin
      phase  <= phase_now + 1'b1;
      in_pos <= phase_now;
    end
  end

  // Block history
  // A block start off the old grid drops every block in flight, because the
  // butterflies mix the old and new positions from then on. A block whose
  // input ends early is dropped too. That is a block that the forward
  // transform cut short, and its result would be wrong.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (off_grid) begin
      history <= {{AGE{1'b0}}, in_valid};
    end else if (block_start) begin
      history <= {history[AGE-1:0], in_valid && in_first};
    end else if (!in_valid) begin
      history[0] <= 1'b0;
    end
  end

  // Output valid
  assign out_block = history[AGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (off_grid) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (out_pos_next == '0) begin
      out_valid <= out_block;
      out_first <= out_block;
    end else begin
      out_first <= 1'b0;
    end
  end

endmodule
