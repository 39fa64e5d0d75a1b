// ----------------------------------------------------------------------------
// training_estimator.sv : MMSE coefficients from training spectra
// ----------------------------------------------------------------------------

module training_estimator
  import fde_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [CHANNELS-1:0][2*BIN_W-1:0] train_data,
  input  logic [CHANNELS-1:0]              train_valid,
  input  logic [CHANNELS-1:0]              train_first,
  input  logic [CHANNELS-1:0]              coef_clear,
  input  logic [CHANNELS-1:0][7:0]         est_noise,
  input  logic [CHANNELS-1:0]              active_bank,
  input  logic [CHANNELS-1:0]              complete,
  output logic [CHANNELS-1:0]              written,
  output logic [CHANNELS-1:0]              write_enable,
  output logic [LOG2N-1:0]                 write_addr,
  output logic [63:0]                      write_data,
  output logic [63:0]                      write_mask
);

  localparam int STAGES = 17;
  localparam int CHAN_W = $clog2(CHANNELS);

  // A turn ends after one frame and 128 cycles without a block taken, so
  // that a lane without frame markers never holds the pointer. The 128
  // cycles cover a channel still in acquisition when its turn begins.
  localparam int TURN_CYCLES = 1024 + 128;
  localparam int TURN_W      = $clog2(TURN_CYCLES);

  // ---------------------------------------------------------------------------
  // Round-robin schedule
  // ---------------------------------------------------------------------------

  logic [CHAN_W-1:0] pointer;
  logic              busy;
  logic [LOG2N-1:0]  count;
  logic [TURN_W-1:0] wait_count;
  logic              turn_over;
  logic              selected_first;
  logic              selected_valid;
  logic              selected_clear;
  logic              held;
  logic              start;
  logic              accept;
  logic [CHAN_W-1:0] run_channel;
  logic [STAGES:1]   valid;

  // A run never starts on a channel whose swap is pending or whose last run
  // is still being written, because its first write could meet the swap and
  // land in the bank that the swap makes active. Such a block is missed.
  assign held = complete[pointer] || written[pointer] || (run_channel == pointer && |valid[STAGES-1:1]);

  assign selected_first = train_first[pointer];
  assign selected_valid = train_valid[pointer];
  assign selected_clear = coef_clear[pointer];
  assign start          = !busy && !selected_clear && !held && selected_first && selected_valid;
  assign accept         = start || (busy && !selected_clear && selected_valid);
  assign turn_over      = wait_count == TURN_W'(TURN_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_channel <= '0;
    end else if (start) begin
      run_channel <= pointer;
    end
  end

  // A block cut short by an off-grid block start in the partition has a gap
  // in train_valid, and is abandoned like a block that saw coef_clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      busy    <= 1'b0;
    end else if (busy) begin
      if (selected_clear || !selected_valid) begin
        busy    <= 1'b0;
        pointer <= pointer + 1'b1;
      end else begin
        if (count == LOG2N'(N - 1)) begin
          busy    <= 1'b0;
          pointer <= pointer + 1'b1;
        end
      end
    end else if (selected_clear || (turn_over && !start)) begin
      pointer <= pointer + 1'b1;
    end else if (start) begin
      busy <= 1'b1;
    end
  end

  // The bin count moves only with an accepted bin
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (busy) begin
      count <= count + 1'b1;
    end else begin
      count <= LOG2N'(1);
    end
  end

  // Idle cycles of the current turn
  always_ff @(posedge clk) begin
    if (!rst_n || busy || start || selected_clear || turn_over) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate and pipeline tags
  // ---------------------------------------------------------------------------

  logic              gated_clk;

  // Forced on in reset so that the gated registers see the reset edges
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept || (|valid[STAGES-1:1]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [CHAN_W-1:0] channel [1:STAGES];
  logic              first   [1:STAGES];
  logic [LOG2N-1:0]  bin_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], accept};
    end
  end

  always_ff @(posedge gated_clk) begin
    channel[1] <= pointer;
    first[1]   <= start;
    for (int i = 0; i < LOG2N; i++) begin
      bin_1[i] <= start ? 1'b0 : count[LOG2N-1-i];
    end
    for (int stage = 2; stage <= STAGES; stage++) begin
      channel[stage] <= channel[stage-1];
      first[stage]   <= first[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Channel estimate H' = Y conj(G) / 65536
  // ---------------------------------------------------------------------------

  // Every product is split into partial products over five or six bits of
  // one operand, registered, and added in the next stage.

  logic signed [BIN_W-1:0] y_re_1;
  logic signed [BIN_W-1:0] y_im_1;
  logic signed [BIN_W-1:0] y_re_2;
  logic signed [BIN_W-1:0] y_im_2;
  logic [7:0]              noise_hold;
  logic [7:0]              noise [1:5];
  logic [19:0]             reference;
  logic signed [9:0]       g_re_2;
  logic signed [9:0]       g_im_2;
  logic signed [20:0]      rr_high_3;
  logic signed [21:0]      rr_low_3;
  logic signed [20:0]      ii_high_3;
  logic signed [21:0]      ii_low_3;
  logic signed [20:0]      ir_high_3;
  logic signed [21:0]      ir_low_3;
  logic signed [20:0]      ri_high_3;
  logic signed [21:0]      ri_low_3;
  logic signed [26:0]      sum_re;
  logic signed [26:0]      sum_im;
  logic signed [17:0]      h_re [4:12];
  logic signed [17:0]      h_im [4:12];

  // The held noise factor has no reset, so its gate stays closed in reset.
  logic noise_clk;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    noise_hold <= est_noise[pointer];
  end

  always_ff @(posedge gated_clk) begin
    y_re_1 <= train_data[pointer][BIN_W-1:0];
    y_im_1 <= train_data[pointer][2*BIN_W-1:BIN_W];
    noise[1] <= start ? est_noise[pointer] : noise_hold;
    for (int stage = 2; stage <= 5; stage++) begin
      noise[stage] <= noise[stage-1];
    end
  end

  // Reference G(k), Q in bits 19:10 and I in bits 9:0
  always_comb begin
    case (bin_1)
      5'd0 : reference = 20'h40100;
      5'd1 : reference = 20'hf7169;
      5'd2 : reference = 20'hac88a;
      5'd3 : reference = 20'hc6ae9;
      5'd4 : reference = 20'h40300;
      5'd5 : reference = 20'h39917;
      5'd6 : reference = 20'hac88a;
      5'd7 : reference = 20'h09297;
      5'd8 : reference = 20'h40100;
      5'd9 : reference = 20'ha5fdc;
      5'd10: reference = 20'h53b76;
      5'd11: reference = 20'hba4e6;
      5'd12: reference = 20'h40300;
      5'd13: reference = 20'hba4e6;
      5'd14: reference = 20'h53b76;
      5'd15: reference = 20'ha5fdc;
      5'd16: reference = 20'h40100;
      5'd17: reference = 20'h09297;
      5'd18: reference = 20'hac88a;
      5'd19: reference = 20'h39917;
      5'd20: reference = 20'h40300;
      5'd21: reference = 20'hc6ae9;
      5'd22: reference = 20'hac88a;
      5'd23: reference = 20'hf7169;
      5'd24: reference = 20'h40100;
      5'd25: reference = 20'h5a424;
      5'd26: reference = 20'h53b76;
      5'd27: reference = 20'h45f1a;
      5'd28: reference = 20'h40300;
      5'd29: reference = 20'h45f1a;
      5'd30: reference = 20'h53b76;
      5'd31: reference = 20'h5a424;
      default: reference = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    y_re_2 <= y_re_1;
    y_im_2 <= y_im_1;
    g_re_2 <= reference[9:0];
    g_im_2 <= reference[19:10];

    rr_high_3 <= y_re_2 * $signed(g_re_2[9:5]);
    rr_low_3  <= y_re_2 * $signed({1'b0, g_re_2[4:0]});
    ii_high_3 <= y_im_2 * $signed(g_im_2[9:5]);
    ii_low_3  <= y_im_2 * $signed({1'b0, g_im_2[4:0]});
    ir_high_3 <= y_im_2 * $signed(g_re_2[9:5]);
    ir_low_3  <= y_im_2 * $signed({1'b0, g_re_2[4:0]});
    ri_high_3 <= y_re_2 * $signed(g_im_2[9:5]);
    ri_low_3  <= y_re_2 * $signed({1'b0, g_im_2[4:0]});

    h_re[4] <= saturate_h((sum_re + 27'sd8) >>> 4);
    h_im[4] <= saturate_h((sum_im + 27'sd8) >>> 4);
    for (int stage = 5; stage <= 12; stage++) begin
      h_re[stage] <= h_re[stage-1];
      h_im[stage] <= h_im[stage-1];
    end
  end

  assign sum_re = ((27'(rr_high_3) + 27'(ii_high_3)) <<< 5) + 27'(rr_low_3) + 27'(ii_low_3);
  assign sum_im = ((27'(ir_high_3) - 27'(ri_high_3)) <<< 5) + 27'(ir_low_3) - 27'(ri_low_3);

  function automatic logic signed [17:0] saturate_h(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'sd131071;
    end else if (value < -27'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Denominator and reciprocal
  // ---------------------------------------------------------------------------

  logic signed [17:0] square_hh_re_5;
  logic signed [18:0] square_hl_re_5;
  logic [17:0]        square_ll_re_5;
  logic signed [17:0] square_hh_im_5;
  logic signed [18:0] square_hl_im_5;
  logic [17:0]        square_ll_im_5;
  logic signed [36:0] square_sum;
  logic [35:0]        denominator_6;
  logic [5:0]         leading;
  logic [35:0]        normalised;
  logic [5:0]         exponent [7:14];
  logic [15:0]        mantissa_7;
  logic [15:0]        mantissa_8;
  logic [9:0]         start_value;
  logic [9:0]         start_8;
  logic [9:0]         start_9;
  logic [9:0]         start_10;
  logic [20:0]        estimate_high_9;
  logic [20:0]        estimate_low_9;
  logic [26:0]        error;
  logic signed [10:0] delta_10;
  logic [9:0]         start_11;
  logic signed [15:0] refined_high_11;
  logic [14:0]        refined_low_11;
  logic [27:0]        refined;
  logic [16:0]        reciprocal_12;

  // Squares over the upper and lower nine bits of H', h = 512 hh + hl
  always_ff @(posedge gated_clk) begin
    square_hh_re_5 <= $signed(h_re[4][17:9]) * $signed(h_re[4][17:9]);
    square_hl_re_5 <= $signed(h_re[4][17:9]) * $signed({1'b0, h_re[4][8:0]});
    square_ll_re_5 <= h_re[4][8:0] * h_re[4][8:0];
    square_hh_im_5 <= $signed(h_im[4][17:9]) * $signed(h_im[4][17:9]);
    square_hl_im_5 <= $signed(h_im[4][17:9]) * $signed({1'b0, h_im[4][8:0]});
    square_ll_im_5 <= h_im[4][8:0] * h_im[4][8:0];
  end

  assign square_sum = ((37'(square_hh_re_5) + 37'(square_hh_im_5)) <<< 18)
                    + ((37'(square_hl_re_5) + 37'(square_hl_im_5)) <<< 10)
                    + 37'(square_ll_re_5) + 37'(square_ll_im_5);

  always_comb begin
    leading = '0;
    for (int i = 0; i < 36; i++) begin
      if (denominator_6[i]) begin
        leading = 6'(i);
      end
    end
  end

  assign normalised = denominator_6 << (6'd35 - leading);

  // Starting values round(131072 / (129 + 2i))
  always_comb begin
    case (mantissa_7[14:9])
      6'd0 : start_value = 10'd1016;
      6'd1 : start_value = 10'd1001;
      6'd2 : start_value = 10'd986;
      6'd3 : start_value = 10'd971;
      6'd4 : start_value = 10'd957;
      6'd5 : start_value = 10'd943;
      6'd6 : start_value = 10'd930;
      6'd7 : start_value = 10'd917;
      6'd8 : start_value = 10'd904;
      6'd9 : start_value = 10'd892;
      6'd10: start_value = 10'd880;
      6'd11: start_value = 10'd868;
      6'd12: start_value = 10'd857;
      6'd13: start_value = 10'd846;
      6'd14: start_value = 10'd835;
      6'd15: start_value = 10'd824;
      6'd16: start_value = 10'd814;
      6'd17: start_value = 10'd804;
      6'd18: start_value = 10'd794;
      6'd19: start_value = 10'd785;
      6'd20: start_value = 10'd776;
      6'd21: start_value = 10'd767;
      6'd22: start_value = 10'd758;
      6'd23: start_value = 10'd749;
      6'd24: start_value = 10'd741;
      6'd25: start_value = 10'd732;
      6'd26: start_value = 10'd724;
      6'd27: start_value = 10'd716;
      6'd28: start_value = 10'd708;
      6'd29: start_value = 10'd701;
      6'd30: start_value = 10'd694;
      6'd31: start_value = 10'd686;
      6'd32: start_value = 10'd679;
      6'd33: start_value = 10'd672;
      6'd34: start_value = 10'd665;
      6'd35: start_value = 10'd659;
      6'd36: start_value = 10'd652;
      6'd37: start_value = 10'd646;
      6'd38: start_value = 10'd639;
      6'd39: start_value = 10'd633;
      6'd40: start_value = 10'd627;
      6'd41: start_value = 10'd621;
      6'd42: start_value = 10'd615;
      6'd43: start_value = 10'd610;
      6'd44: start_value = 10'd604;
      6'd45: start_value = 10'd599;
      6'd46: start_value = 10'd593;
      6'd47: start_value = 10'd588;
      6'd48: start_value = 10'd583;
      6'd49: start_value = 10'd577;
      6'd50: start_value = 10'd572;
      6'd51: start_value = 10'd567;
      6'd52: start_value = 10'd563;
      6'd53: start_value = 10'd558;
      6'd54: start_value = 10'd553;
      6'd55: start_value = 10'd548;
      6'd56: start_value = 10'd544;
      6'd57: start_value = 10'd539;
      6'd58: start_value = 10'd535;
      6'd59: start_value = 10'd531;
      6'd60: start_value = 10'd526;
      6'd61: start_value = 10'd522;
      6'd62: start_value = 10'd518;
      6'd63: start_value = 10'd514;
      default: start_value = '0;
    endcase
  end

  // The correction e lies within 65536 - 529 and 65536 + 512, so r0 e is
  // formed as 65536 r0 plus r0 times the 11-bit difference.
  assign error   = 27'd67108864 - ((27'(estimate_high_9) << 5) + 27'(estimate_low_9));
  assign refined = (28'(start_11) << 16) + (28'(refined_high_11) <<< 5) + 28'(refined_low_11) + 28'd512;

  always_ff @(posedge gated_clk) begin
    denominator_6 <= 36'(square_sum) + (36'(noise[5]) << 14);

    exponent[7] <= leading;
    mantissa_7  <= normalised[35:20];

    mantissa_8 <= mantissa_7;
    start_8    <= start_value;

    start_9         <= start_8;
    estimate_high_9 <= mantissa_8 * start_8[9:5];
    estimate_low_9  <= mantissa_8 * start_8[4:0];

    start_10 <= start_9;
    delta_10 <= 11'(error[25:9] - 17'd65536);

    start_11        <= start_10;
    refined_high_11 <= $signed({1'b0, start_10}) * $signed(delta_10[10:5]);
    refined_low_11  <= start_10 * delta_10[4:0];

    reciprocal_12 <= refined[26:10];

    for (int stage = 8; stage <= 14; stage++) begin
      exponent[stage] <= exponent[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // W = conj(H') r 2^(8-p)
  // ---------------------------------------------------------------------------

  logic signed [23:0] product_re_high_13;
  logic signed [24:0] product_re_middle_13;
  logic signed [24:0] product_re_low_13;
  logic signed [23:0] product_im_high_13;
  logic signed [24:0] product_im_middle_13;
  logic signed [24:0] product_im_low_13;
  logic signed [35:0] scaled_re_14;
  logic signed [35:0] scaled_im_14;
  logic signed [17:0] shifted_re_15;
  logic signed [17:0] shifted_im_15;
  logic [1:0]         clamp_re_15;
  logic [1:0]         clamp_im_15;
  logic signed [15:0] coef_re_16;
  logic signed [15:0] coef_im_16;

  always_ff @(posedge gated_clk) begin
    product_re_high_13   <= h_re[12] * $signed({1'b0, reciprocal_12[16:12]});
    product_re_middle_13 <= h_re[12] * $signed({1'b0, reciprocal_12[11:6]});
    product_re_low_13    <= h_re[12] * $signed({1'b0, reciprocal_12[5:0]});
    product_im_high_13   <= h_im[12] * $signed({1'b0, reciprocal_12[16:12]});
    product_im_middle_13 <= h_im[12] * $signed({1'b0, reciprocal_12[11:6]});
    product_im_low_13    <= h_im[12] * $signed({1'b0, reciprocal_12[5:0]});

    scaled_re_14 <= (36'(product_re_high_13) <<< 12) + (36'(product_re_middle_13) <<< 6)
                  + 36'(product_re_low_13);
    scaled_im_14 <= -((36'(product_im_high_13) <<< 12) + (36'(product_im_middle_13) <<< 6)
                      + 36'(product_im_low_13));

    shifted_re_15 <= 18'(shift_down(scaled_re_14, exponent[14]));
    shifted_im_15 <= 18'(shift_down(scaled_im_14, exponent[14]));
    clamp_re_15   <= clamp(shift_down(scaled_re_14, exponent[14]));
    clamp_im_15   <= clamp(shift_down(scaled_im_14, exponent[14]));

    coef_re_16 <= round_half(shifted_re_15, clamp_re_15);
    coef_im_16 <= round_half(shifted_im_15, clamp_im_15);
  end

  // t = 512 q / 2^p, then W = sat((t + 1) / 2), which rounds q 2^(8-p) half up
  function automatic logic signed [45:0] shift_down(input logic signed [35:0] value,
                                                   input logic [5:0]         shift);
    return (46'(value) <<< 9) >>> shift;
  endfunction

  function automatic logic [1:0] clamp(input logic signed [45:0] value);
    if (value > 46'sd65534) begin
      return 2'b01;
    end else if (value < -46'sd65537) begin
      return 2'b10;
    end
    return 2'b00;
  endfunction

  function automatic logic signed [15:0] round_half(input logic signed [17:0] value,
                                                   input logic [1:0]         limit);
    logic signed [17:0] rounded;
    rounded = (value + 18'sd1) >>> 1;
    if (limit[0]) begin
      return 16'sd32767;
    end else if (limit[1]) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Shadow write and completion
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0] spoiled;
  logic                write_upper;
  logic [LOG2N-1:0]    write_count;
  logic [LOG2N-1:0]    write_position;

  // Bins leave in stream order, so the bin number is counted again here
  assign write_position = first[STAGES-1] ? '0 : write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spoiled      <= '0;
      written      <= '0;
      write_enable <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_enable[c] <= valid[STAGES-1] && channel[STAGES-1] == CHAN_W'(c);
        written[c]      <= valid[STAGES-1] && write_position == LOG2N'(N - 1)
                           && channel[STAGES-1] == CHAN_W'(c) && !spoiled[c] && !coef_clear[c];
        if (coef_clear[c]) begin
          spoiled[c] <= 1'b1;
        end else if (valid[1] && first[1] && channel[1] == CHAN_W'(c)) begin
          spoiled[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    write_count <= write_position + 1'b1;
    for (int i = 0; i < LOG2N; i++) begin
      write_addr[i] <= write_position[LOG2N-1-i];
    end
    write_data  <= {coef_im_16, coef_re_16, coef_im_16, coef_re_16};
    write_upper <= !active_bank[channel[STAGES-1]];
  end

  assign write_mask = {{32{write_upper}}, {32{!write_upper}}};

endmodule
