// ----------------------------------------------------------------------------
// fft_twiddle.sv : twiddle table of one radix-2^2 group
// ----------------------------------------------------------------------------

module fft_twiddle #(
  parameter int N       = fde_pkg::N,
  parameter int LENGTH  = N,
  parameter bit INVERSE = 1'b0
) (
  input  logic                 clk,
  input  logic [$clog2(N)-1:0] pos,
  output logic signed [15:0]   w_re,
  output logic signed [15:0]   w_sum,
  output logic signed [15:0]   w_diff
);

  localparam int QUARTER_BITS = $clog2(LENGTH / 4);
  localparam int ANGLE_SHIFT  = 6 - $clog2(LENGTH);

  logic [QUARTER_BITS-1:0] offset;
  logic [1:0]              quarter;
  logic [1:0]              factor;
  logic [QUARTER_BITS+1:0] exponent;
  logic [5:0]              angle;
  logic [3:0]              fine;
  logic signed [15:0]      cosine_part;
  logic signed [15:0]      sine_part;
  logic signed [15:0]      cos_value;
  logic signed [15:0]      sin_value;
  logic signed [15:0]      imag_value;

  // Quarter-wave table, 16384 cos(2 pi r / 64)
  function automatic logic signed [15:0] cosine(input logic [4:0] r);
    case (r)
      5'd0:    return 16'sd16384;
      5'd1:    return 16'sd16305;
      5'd2:    return 16'sd16069;
      5'd3:    return 16'sd15679;
      5'd4:    return 16'sd15137;
      5'd5:    return 16'sd14449;
      5'd6:    return 16'sd13623;
      5'd7:    return 16'sd12665;
      5'd8:    return 16'sd11585;
      5'd9:    return 16'sd10394;
      5'd10:   return 16'sd9102;
      5'd11:   return 16'sd7723;
      5'd12:   return 16'sd6270;
      5'd13:   return 16'sd4756;
      5'd14:   return 16'sd3196;
      5'd15:   return 16'sd1606;
      default: return 16'sd0;
    endcase
  endfunction

  // Exponent: offset in the quarter times 0, 2, 1, 3
  assign offset   = pos[QUARTER_BITS-1:0];
  assign quarter  = pos[QUARTER_BITS+1:QUARTER_BITS];
  assign factor   = {quarter[0], quarter[1]};
  assign exponent = offset * factor;
  assign angle    = 6'(exponent) << ANGLE_SHIFT;
  assign fine     = angle[3:0];

  // Quadrant
  assign cosine_part = cosine({1'b0, fine});
  assign sine_part   = cosine(5'd16 - {1'b0, fine});

  always_comb begin
    case (angle[5:4])
      2'd0: begin
        cos_value = cosine_part;
        sin_value = sine_part;
      end
      2'd1: begin
        cos_value = -sine_part;
        sin_value = cosine_part;
      end
      2'd2: begin
        cos_value = -cosine_part;
        sin_value = -sine_part;
      end
      default: begin
        cos_value = sine_part;
        sin_value = -cosine_part;
      end
    endcase
  end

  // Sums for the three-multiplier product. They stay within 16 bits
  // because abs(cos) + abs(sin) is at most 23170 at 14 fraction bits.
  assign imag_value = INVERSE ? sin_value : -sin_value;

  always_ff @(posedge clk) begin
    w_re   <= cos_value;
    w_sum  <= cos_value + imag_value;
    w_diff <= imag_value - cos_value;
  end

endmodule
