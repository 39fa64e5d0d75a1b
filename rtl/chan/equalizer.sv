// ----------------------------------------------------------------------------
// equalizer.sv : common-phase derotation and per-bin MMSE product
// ----------------------------------------------------------------------------

module equalizer
  import fde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Forward transform output
  input  logic               bin_valid,
  input  logic               bin_first,
  input  logic [LOG2N-1:0]   bin_index,
  input  logic [31:0]        bin_data,
  input  logic [BLOCK_W-1:0] bin_block,

  // Coefficient port
  output logic [LOG2N-1:0]   coef_raddr,
  output logic               coef_ren,
  output logic               coef_first,
  input  logic [31:0]        coef_rdata,
  input  logic               coef_rvalid,
  input  logic               coef_ready,

  // Common phase
  input  logic [11:0]        phase,

  // Training port
  output logic [31:0]        train_data,
  output logic               train_valid,
  output logic               train_first,

  // Equalized bins to the inverse transform
  output logic               eq_valid,
  output logic               eq_first,
  output logic               eq_last,
  output logic [31:0]        eq_data,
  output logic [BLOCK_W-1:0] eq_block,
  output logic               eq_ready
);

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  logic [11:0] phase_q;
  logic [31:0] coef_rdata_q;
  logic        coef_rvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_raddr    <= '0;
      coef_ren      <= 1'b0;
      coef_first    <= 1'b0;
      coef_rvalid_q <= 1'b0;
      phase_q       <= '0;
    end else begin
      coef_raddr    <= bin_index;
      coef_ren      <= bin_valid;
      coef_first    <= bin_valid & bin_first;
      coef_rvalid_q <= coef_rvalid;
      phase_q       <= phase;
    end
  end

  always_ff @(posedge clk) begin
    coef_rdata_q <= coef_rdata;
  end

  // ----------------------------------------------------------------------------
  // Stage valids
  // ----------------------------------------------------------------------------

  logic [7:1]         valid_pipe;
  logic [7:1]         first_pipe;
  logic [7:6]         last_pipe;
  logic [LOG2N-1:0]   position_5;
  logic [BLOCK_W-1:0] block_1;
  logic [BLOCK_W-1:0] block_3;
  logic [BLOCK_W-1:0] block_7;
  logic [3:1]         issued;
  logic               ready_4;
  logic               ready_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
      position_5 <= '0;
      issued     <= '0;
      ready_4    <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[6:1], bin_valid};
      first_pipe <= {first_pipe[6:1], bin_valid & bin_first};
      last_pipe  <= {last_pipe[6], valid_pipe[5] & (&position_5)};

      // The bin position loads in nearly every cycle and has no gate
      if (first_pipe[4]) begin
        position_5 <= '0;
      end else if (valid_pipe[5]) begin
        position_5 <= position_5 + 1'b1;
      end

      // Own record of issued reads, so that a return in flight across a
      // lane reset is never taken
      issued <= {issued[2:1], coef_ren};

      // Block ready state, taken as the first coefficient enters the input
      // register and carried with the block
      if (first_pipe[3]) begin
        ready_4 <= coef_ready;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Block numbers and readiness
  // ----------------------------------------------------------------------------

  logic block_load;
  logic block_clk;
  logic block_3_clk;
  logic block_7_clk;

  assign block_load = bin_valid & bin_first;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  clock_gate u_block_3_gate (
    .clk         (clk),
    .enable      (first_pipe[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_3_clk)
  );

  clock_gate u_block_7_gate (
    .clk         (clk),
    .enable      (first_pipe[6] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_7_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      block_1 <= '0;
    end else begin
      block_1 <= bin_block;
    end
  end

  always_ff @(posedge block_3_clk) begin
    if (!rst_n) begin
      block_3 <= '0;
    end else begin
      block_3 <= block_1;
    end
  end

  always_ff @(posedge block_7_clk) begin
    if (!rst_n) begin
      block_7 <= '0;
      ready_7 <= 1'b0;
    end else begin
      block_7 <= block_3;
      ready_7 <= ready_4;
    end
  end

  // ----------------------------------------------------------------------------
  // Derotation
  // ----------------------------------------------------------------------------

  logic signed [13:0] cosine;
  logic signed [13:0] sine;
  logic signed [13:0] cosine_q;
  logic signed [13:0] sine_q;
  logic [31:0]        bin_q;
  logic signed [15:0] derotated_re;
  logic signed [15:0] derotated_im;

  cos_sin u_cos_sin (
    .clk    (clk),
    .phase  (phase_q),
    .cosine (cosine),
    .sine   (sine)
  );

  // The block's phase is taken at its first bin and held for all its bins.
  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      cosine_q <= 14'sd4096;
      sine_q   <= '0;
    end else begin
      cosine_q <= cosine;
      sine_q   <= sine;
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= bin_data;
  end

  cmult #(
    .A_W    (BIN_W),
    .B_W    (14),
    .OUT_W  (BIN_W),
    .SHIFT  (12),
    .CONJ_B (1'b1)
  ) u_derotate (
    .clk    (clk),
    .a_re   (bin_q[15:0]),
    .a_im   (bin_q[31:16]),
    .b_re   (cosine_q),
    .b_im   (sine_q),
    .out_re (derotated_re),
    .out_im (derotated_im)
  );

  // ----------------------------------------------------------------------------
  // Training tap
  // ----------------------------------------------------------------------------

  logic train_load;
  logic train_enable;
  logic train_clk;

  assign train_load   = valid_pipe[3] & (block_3 == '0);
  assign train_enable = train_load | ~rst_n;

  clock_gate u_train_gate (
    .clk         (clk),
    .enable      (train_enable),
    .test_enable (scan_en),
    .gated_clk   (train_clk)
  );

  always_ff @(posedge train_clk) begin
    if (!rst_n) begin
      train_data <= '0;
    end else begin
      train_data <= {derotated_im, derotated_re};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
      train_first <= 1'b0;
    end else begin
      train_valid <= train_load;
      train_first <= train_load & first_pipe[3];
    end
  end

  // ----------------------------------------------------------------------------
  // Coefficient product
  // ----------------------------------------------------------------------------

  logic [31:0]        derotated_q;
  logic [31:0]        operand_bin;
  logic [31:0]        operand_coef;
  logic signed [15:0] equalized_re;
  logic signed [15:0] equalized_im;

  // A read without coef_rvalid counts as a zero coefficient, so an unwritten bank gives known data.
  always_ff @(posedge clk) begin
    derotated_q  <= {derotated_im, derotated_re};
    operand_bin  <= derotated_q;
    operand_coef <= (issued[3] && coef_rvalid_q) ? coef_rdata_q : 32'd0;
  end

  cmult #(
    .A_W    (BIN_W),
    .B_W    (COEF_W),
    .OUT_W  (BIN_W),
    .SHIFT  (COEF_FRAC),
    .CONJ_B (1'b0)
  ) u_coefficient (
    .clk    (clk),
    .a_re   (operand_bin[15:0]),
    .a_im   (operand_bin[31:16]),
    .b_re   (operand_coef[15:0]),
    .b_im   (operand_coef[31:16]),
    .out_re (equalized_re),
    .out_im (equalized_im)
  );

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign eq_valid = valid_pipe[7];
  assign eq_first = first_pipe[7];
  assign eq_last  = last_pipe[7];
  assign eq_data  = {equalized_im, equalized_re};
  assign eq_block = block_7;
  assign eq_ready = ready_7;

  // ----------------------------------------------------------------------------
  // Fetch latency checks
  // ----------------------------------------------------------------------------

  // Off at time zero too, where a random start can show a clock edge
  // before the reset has reached rst_n.
  // Address register to input register is 3 cycles and the operand register adds one, against a limit of 5.
  fetch_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) issued[3] |-> coef_rvalid_q);

endmodule
