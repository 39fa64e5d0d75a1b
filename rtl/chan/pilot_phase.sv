// ----------------------------------------------------------------------------
// pilot_phase.sv : unique-word correlation and its phase
// ----------------------------------------------------------------------------

module pilot_phase
  import fde_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Unique-word symbols from the inverse transform
  input  logic            uw_valid,
  input  logic [UW_W-1:0] uw_index,
  input  logic            uw_ready,
  input  logic [31:0]     uw_data,
  input  logic            coef_ready,

  // Phase error port
  output logic [11:0]     pilot_err,
  output logic            pilot_valid
);

  localparam int ACC_W      = 24;
  localparam int ITERATIONS = 12;

  // Unique word signs, bit k set where u(k) has a negative component
  localparam logic [UW_LEN-1:0] NEGATIVE_I = 4'b1000;
  localparam logic [UW_LEN-1:0] NEGATIVE_Q = 4'b0100;

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    SHIFT,
    STEP,
    DONE
  } state_t;

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  state_t          state;
  logic            symbol_valid;
  logic [UW_W-1:0] symbol_index;
  logic            symbol_ready;
  logic            term_valid;
  logic [UW_W-1:0] term_index;
  logic            term_ready;
  logic            block_ready;
  logic [3:0]      iteration;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      symbol_valid <= 1'b0;
      term_valid   <= 1'b0;
      block_ready  <= 1'b0;
      pilot_valid  <= 1'b0;
    end else begin
      symbol_valid <= uw_valid;
      term_valid   <= symbol_valid;
      pilot_valid  <= 1'b0;

      // Each CORDIC step takes two cycles, a shift and an add, to keep the
      // variable shift and the adder out of one cycle.
      case (state)
        IDLE : begin
          if (term_valid && term_index == UW_W'(UW_LEN - 1)) begin
            state       <= ROTATE;
            block_ready <= term_ready;
          end
        end
        ROTATE : begin
          state <= SHIFT;
        end
        SHIFT : begin
          state <= STEP;
        end
        STEP : begin
          if (iteration == 4'(ITERATIONS - 1)) begin
            state <= DONE;
          end else begin
            state <= SHIFT;
          end
        end
        default : begin
          state       <= IDLE;
          pilot_valid <= block_ready & coef_ready;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Correlation terms
  // ----------------------------------------------------------------------------

  logic signed [15:0] symbol_re;
  logic signed [15:0] symbol_im;
  logic signed [17:0] signed_re_i;
  logic signed [17:0] signed_im_i;
  logic signed [17:0] signed_re_q;
  logic signed [17:0] signed_im_q;
  logic signed [17:0] term_re;
  logic signed [17:0] term_im;
  logic signed [17:0] term_re_q;
  logic signed [17:0] term_im_q;

  always_comb begin
    signed_re_i = NEGATIVE_I[symbol_index] ? -18'(symbol_re) : 18'(symbol_re);
    signed_im_i = NEGATIVE_I[symbol_index] ? -18'(symbol_im) : 18'(symbol_im);
    signed_re_q = NEGATIVE_Q[symbol_index] ? -18'(symbol_re) : 18'(symbol_re);
    signed_im_q = NEGATIVE_Q[symbol_index] ? -18'(symbol_im) : 18'(symbol_im);
    term_re     = signed_re_i + signed_im_q;
    term_im     = signed_im_i - signed_re_q;
  end

  // ----------------------------------------------------------------------------
  // CORDIC step
  // ----------------------------------------------------------------------------

  logic signed [ACC_W-1:0] x;
  logic signed [ACC_W-1:0] y;
  logic [15:0]             z;
  logic signed [ACC_W-1:0] x_shifted;
  logic signed [ACC_W-1:0] y_shifted;
  logic [15:0]             arctangent;
  logic [15:0]             arctangent_next;

  always_comb begin
    case (iteration)
      4'd0    : arctangent_next = 16'd8192;
      4'd1    : arctangent_next = 16'd4836;
      4'd2    : arctangent_next = 16'd2555;
      4'd3    : arctangent_next = 16'd1297;
      4'd4    : arctangent_next = 16'd651;
      4'd5    : arctangent_next = 16'd326;
      4'd6    : arctangent_next = 16'd163;
      4'd7    : arctangent_next = 16'd81;
      4'd8    : arctangent_next = 16'd41;
      4'd9    : arctangent_next = 16'd20;
      4'd10   : arctangent_next = 16'd10;
      default : arctangent_next = 16'd5;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Gated clocks
  // ----------------------------------------------------------------------------

  logic rotate;
  logic shift;
  logic step;
  logic done;
  logic symbol_clk;
  logic term_clk;
  logic vector_clk;
  logic angle_clk;
  logic shift_clk;
  logic error_clk;

  assign rotate = state == ROTATE;
  assign shift  = state == SHIFT;
  assign step   = state == STEP;
  assign done   = state == DONE;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (uw_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (symbol_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (term_valid | (rotate & x[ACC_W-1]) | step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (rotate | step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // ----------------------------------------------------------------------------
  // Gated registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge symbol_clk) begin
    if (!rst_n) begin
      symbol_index <= '0;
      symbol_ready <= 1'b0;
      symbol_re    <= '0;
      symbol_im    <= '0;
    end else begin
      symbol_index <= uw_index;
      symbol_ready <= uw_ready;
      symbol_re    <= uw_data[15:0];
      symbol_im    <= uw_data[31:16];
    end
  end

  always_ff @(posedge term_clk) begin
    if (!rst_n) begin
      term_index <= '0;
      term_ready <= 1'b0;
      term_re_q  <= '0;
      term_im_q  <= '0;
    end else begin
      term_index <= symbol_index;
      term_ready <= symbol_ready;
      term_re_q  <= term_re;
      term_im_q  <= term_im;
    end
  end

  // A CORDIC step or a negation takes priority over an accumulation in the
  // same cycle, as it did when all these registers shared one gate.
  always_ff @(posedge vector_clk) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
    end else if (step) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
      end
    end else if (rotate && x < 0) begin
      x <= -x;
      y <= -y;
    end else begin
      x <= (term_index == '0 ? '0 : x) + ACC_W'(term_re_q);
      y <= (term_index == '0 ? '0 : y) + ACC_W'(term_im_q);
    end
  end

  always_ff @(posedge angle_clk) begin
    if (!rst_n) begin
      z         <= '0;
      iteration <= '0;
    end else if (step) begin
      z         <= (y >= 0) ? z + arctangent : z - arctangent;
      iteration <= iteration + 1'b1;
    end else begin
      z         <= (x < 0) ? 16'h8000 : 16'h0000;
      iteration <= '0;
    end
  end

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      x_shifted  <= '0;
      y_shifted  <= '0;
      arctangent <= '0;
    end else begin
      x_shifted  <= x >>> iteration;
      y_shifted  <= y >>> iteration;
      arctangent <= arctangent_next;
    end
  end

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      pilot_err <= '0;
    end else begin
      pilot_err <= 12'((z + 16'd8) >> 4);
    end
  end

endmodule
