// ----------------------------------------------------------------------------
// phase_loop.sv : common phase loop and broadcast
// ----------------------------------------------------------------------------

module phase_loop
  import fde_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [CHANNELS-1:0][PHASE_W-1:0] pilot_err,
  input  logic [CHANNELS-1:0]              pilot_valid,
  input  logic [CHANNELS-1:0]              ready,
  input  logic [7:0]                       loop_gain,
  input  logic                             loop_on,
  output logic [CHANNELS-1:0][PHASE_W-1:0] phase
);

  localparam int SUM_W    = PHASE_W + 3;
  localparam int FRACTION = 24;
  localparam int ACC_W    = PHASE_W + FRACTION;
  localparam int FREQ_W   = 26;
  localparam int STEP_W   = 32;

  logic [3:0] kp;
  logic [3:0] ki;

  assign kp = loop_gain[3:0];
  assign ki = loop_gain[7:4];

  // ---------------------------------------------------------------------------
  // Column input registers (cycle 1)
  // ---------------------------------------------------------------------------

  logic signed [PHASE_W-1:0] error [CHANNELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        error[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        error[c] <= (pilot_valid[c] && ready[c]) ? $signed(pilot_err[c]) : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [2*ACC_W-1:0] compress(input logic [ACC_W-1:0] first,
                                                  input logic [ACC_W-1:0] second,
                                                  input logic [ACC_W-1:0] third);
    logic [ACC_W-1:0] sum;
    logic [ACC_W-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // ---------------------------------------------------------------------------
  // Error sum (cycle 2)
  // ---------------------------------------------------------------------------

  // The sum of the eight columns is kept as a sum and a carry word, and the
  // carry is resolved in the filter stage. Both words wrap at SUM_W bits,
  // which is exact because the true sum always fits.
  logic [SUM_W-1:0] operand [CHANNELS];
  logic [ACC_W-1:0] level_1 [4];
  logic [ACC_W-1:0] level_2 [4];
  logic [ACC_W-1:0] level_3 [2];
  logic [ACC_W-1:0] level_4 [2];
  logic [SUM_W-1:0] total_sum;
  logic [SUM_W-1:0] total_carry;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      operand[c] = SUM_W'(error[c]);
    end
    {level_1[1], level_1[0]} = compress(ACC_W'(operand[0]), ACC_W'(operand[1]), ACC_W'(operand[2]));
    {level_1[3], level_1[2]} = compress(ACC_W'(operand[3]), ACC_W'(operand[4]), ACC_W'(operand[5]));
    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], ACC_W'(operand[6]), ACC_W'(operand[7]));
    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_2[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_on) begin
      total_sum   <= '0;
      total_carry <= '0;
    end else begin
      total_sum   <= level_4[0][SUM_W-1:0];
      total_carry <= level_4[1][SUM_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Loop filter (cycles 3 and 4)
  // ---------------------------------------------------------------------------

  logic signed [SUM_W-1:0]  total;
  logic signed [ACC_W-1:0]  proportional;
  logic signed [ACC_W-1:0]  delayed;
  logic signed [STEP_W-1:0] increment;
  logic signed [FREQ_W-1:0] frequency;
  logic signed [STEP_W-1:0] frequency_next;
  logic                     frequency_high;
  logic                     frequency_low;

  assign total = total_sum + total_carry;

  // Carry-select adder, because the integrator's add and its saturation
  // must fit one cycle. Saturation is found from the bits above the 26-bit
  // range, so that no second comparator follows the adder.
  localparam int LOW_W = STEP_W / 2;

  logic [STEP_W-1:0] frequency_wide;
  logic [LOW_W:0]    frequency_low_sum;
  logic [LOW_W-1:0]  frequency_high_zero;
  logic [LOW_W-1:0]  frequency_high_one;

  assign frequency_wide      = STEP_W'(frequency);
  assign frequency_low_sum   = (LOW_W+1)'(frequency_wide[LOW_W-1:0]) + (LOW_W+1)'(increment[LOW_W-1:0]);
  assign frequency_high_zero = frequency_wide[STEP_W-1:LOW_W] + increment[STEP_W-1:LOW_W];
  assign frequency_high_one  = frequency_wide[STEP_W-1:LOW_W] + increment[STEP_W-1:LOW_W] + 1'b1;
  assign frequency_next      = {frequency_low_sum[LOW_W] ? frequency_high_one : frequency_high_zero,
                                frequency_low_sum[LOW_W-1:0]};
  assign frequency_high = !frequency_next[STEP_W-1] && (|frequency_next[STEP_W-2:FREQ_W-1]);
  assign frequency_low  = frequency_next[STEP_W-1] && !(&frequency_next[STEP_W-2:FREQ_W-1]);

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_on) begin
      proportional <= '0;
      increment    <= '0;
      delayed      <= '0;
      frequency    <= '0;
    end else begin
      proportional <= ACC_W'(total) <<< (FRACTION - int'(kp));
      increment    <= STEP_W'(total) <<< (FRACTION - 8 - int'(ki));
      delayed      <= proportional;
      if (frequency_high) begin
        frequency <= FREQ_W'((1 << (FREQ_W - 1)) - 1);
      end else if (frequency_low) begin
        frequency <= FREQ_W'(-(1 << (FREQ_W - 1)));
      end else begin
        frequency <= frequency_next[FREQ_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phase accumulator (cycle 5)
  // ---------------------------------------------------------------------------

  // The accumulator is held as a sum and a carry word, so that one cycle
  // takes two carry-save rows and no carry chain. Its value wraps at 2^36.
  logic [ACC_W-1:0] accumulator_sum;
  logic [ACC_W-1:0] accumulator_carry;
  logic [ACC_W-1:0] accumulator;
  logic [ACC_W-1:0] partial_sum;
  logic [ACC_W-1:0] partial_carry;
  logic [ACC_W-1:0] next_sum;
  logic [ACC_W-1:0] next_carry;

  assign accumulator = accumulator_sum + accumulator_carry;

  always_comb begin
    {partial_carry, partial_sum} = compress(accumulator_sum, accumulator_carry, ACC_W'(frequency));
    {next_carry, next_sum}       = compress(partial_sum, partial_carry, delayed);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_on) begin
      accumulator_sum   <= '0;
      accumulator_carry <= '0;
    end else begin
      accumulator_sum   <= next_sum;
      accumulator_carry <= next_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Resolved phase (cycle 6) and column repeaters (cycle 7)
  // ---------------------------------------------------------------------------

  logic [PHASE_W-1:0] resolved;
  logic [FRACTION:0]  lower_sum;
  logic               lower_carry;

  // Only the carry of the fraction bits is needed for the upper twelve
  assign lower_sum   = (FRACTION+1)'(accumulator_sum[FRACTION-1:0]) + (FRACTION+1)'(accumulator_carry[FRACTION-1:0]);
  assign lower_carry = lower_sum[FRACTION];

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_on) begin
      resolved <= '0;
    end else begin
      resolved <= accumulator_sum[ACC_W-1:FRACTION] + accumulator_carry[ACC_W-1:FRACTION]
                  + PHASE_W'(lower_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        phase[c] <= resolved;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Latency checks
  // ---------------------------------------------------------------------------

  logic signed [SUM_W-1:0] port_total;

  always_comb begin
    port_total = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (pilot_valid[c] && ready[c]) begin
        port_total = port_total + SUM_W'($signed(pilot_err[c]));
      end
    end
  end

  // Off at time zero too, where a random start can show a clock edge
  // before the reset has reached rst_n.
  // A pilot error at the ports moves the accumulator five cycles later by
  // exactly its proportional term, with kp as seen by the filter in cycle 3.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0)
    loop_on && $past(loop_on, 1) && $past(loop_on, 2) && $past(loop_on, 3) && $past(loop_on, 4)
      && $past(loop_on, 5) && $past(rst_n, 5)
      |-> accumulator == $past(accumulator) + ACC_W'($past(frequency))
                         + (ACC_W'($past(port_total, 5)) << (FRACTION - int'($past(kp, 3)))));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0)
    $past(rst_n) && $past(loop_on) |-> resolved == $past(accumulator[ACC_W-1:FRACTION]));

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_repeater_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0)
      $past(rst_n) |-> phase[c] == $past(resolved));
  end

endmodule
