// ----------------------------------------------------------------------------
// transform_bench.sv : stimulus and bit-exact check of one transform
// ----------------------------------------------------------------------------

module transform_bench #(
  parameter int    N       = 64,
  parameter bit    INVERSE = 1'b0,
  parameter string NAME    = "fwd64"
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int LOG2N     = $clog2(N);
  localparam int MAX_LINES = 4096;
  localparam logic [35:0] IN_END  = '1;
  localparam logic [55:0] OUT_END = '1;

  logic [35:0]      stimulus [MAX_LINES];
  logic [55:0]      expected [MAX_LINES];
  int               in_lines;
  int               out_lines;
  int               cycle;
  int               next_result;
  string            folder;

  logic             in_valid;
  logic             in_first;
  logic [31:0]      in_data;
  logic             out_valid;
  logic             out_first;
  logic [LOG2N-1:0] out_index;
  logic [31:0]      out_data;

  // Cases
  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/transform";
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      stimulus[i] = IN_END;
      expected[i] = OUT_END;
    end
    $readmemh({folder, "/", NAME, "_in.hex"}, stimulus);
    $readmemh({folder, "/", NAME, "_out.hex"}, expected);
    in_lines = 0;
    while (in_lines < MAX_LINES && stimulus[in_lines] != IN_END) begin
      in_lines++;
    end
    out_lines = 0;
    while (out_lines < MAX_LINES && expected[out_lines] != OUT_END) begin
      out_lines++;
    end
    if (in_lines == 0 || out_lines == 0) begin
      $fatal(1, "%s: no cases in %s", NAME, folder);
    end
  end

  // Device under test
  generate
    if (INVERSE) begin : g_inverse
      fft_inv #(.N(N)) u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_first  (in_first),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_first (out_first),
        .out_index (out_index),
        .out_data  (out_data)
      );
    end else begin : g_forward
      fft_fwd #(.N(N)) u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_first  (in_first),
        .in_data   (in_data[19:0]),
        .out_valid (out_valid),
        .out_first (out_first),
        .out_index (out_index),
        .out_data  (out_data)
      );
    end
  endgenerate

  // Stimulus, one line per cycle from the end of reset
  always_comb begin
    if (rst_n && cycle < in_lines) begin
      in_valid = stimulus[cycle][33];
      in_first = stimulus[cycle][32];
      in_data  = stimulus[cycle][31:0];
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_data  = '0;
    end
  end

  // Check every result against its expected cycle, index and value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle       <= 0;
      next_result <= 0;
      errors      <= 0;
      done        <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      if (out_valid) begin
        if (next_result >= out_lines) begin
          $error("%s cycle %0d: result beyond the expected %0d", NAME, cycle, out_lines);
          errors <= errors + 1;
        end else if (expected[next_result][55:40] !== 16'(cycle)
                     || expected[next_result][39:32] !== 8'(out_index)
                     || expected[next_result][31:0] !== out_data
                     || out_first !== (expected[next_result][39:32] == 8'd0)) begin
          $error("%s cycle %0d: got index %0d data %h first %b, expected cycle %0d index %0d data %h",
                 NAME, cycle, out_index, out_data, out_first, expected[next_result][55:40],
                 expected[next_result][39:32], expected[next_result][31:0]);
          errors <= errors + 1;
        end
        next_result <= next_result + 1;
      end else if (out_first) begin
        $error("%s cycle %0d: out_first without out_valid", NAME, cycle);
        errors <= errors + 1;
      end else if (next_result < out_lines && expected[next_result][55:40] == 16'(cycle)) begin
        $error("%s cycle %0d: expected result %0d missing", NAME, cycle, next_result);
        errors <= errors + 1;
      end
      if (cycle >= in_lines) begin
        done <= 1'b1;
      end
    end
  end

endmodule
