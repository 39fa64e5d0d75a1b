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
  // Error sum and loop filter (cycles 2 to 4)
  // ---------------------------------------------------------------------------

  logic signed [SUM_W-1:0]  total;
  logic signed [SUM_W-1:0]  total_next;
  logic signed [ACC_W-1:0]  proportional;
  logic signed [ACC_W-1:0]  delayed;
  logic signed [STEP_W-1:0] increment;
  logic signed [FREQ_W-1:0] frequency;
  logic signed [STEP_W-1:0] frequency_next;

  always_comb begin
    total_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      total_next = total_next + SUM_W'(error[c]);
    end
  end

  assign frequency_next = STEP_W'(frequency) + increment;

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_on) begin
      total        <= '0;
      proportional <= '0;
      increment    <= '0;
      delayed      <= '0;
      frequency    <= '0;
    end else begin
      total        <= total_next;
      proportional <= ACC_W'(total) <<< (FRACTION - int'(kp));
      increment    <= STEP_W'(total) <<< (FRACTION - 8 - int'(ki));
      delayed      <= proportional;
      if (frequency_next > STEP_W'((1 << (FREQ_W - 1)) - 1)) begin
        frequency <= FREQ_W'((1 << (FREQ_W - 1)) - 1);
      end else if (frequency_next < -STEP_W'(1 << (FREQ_W - 1))) begin
        frequency <= FREQ_W'(-(1 << (FREQ_W - 1)));
      end else begin
        frequency <= frequency_next[FREQ_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phase accumulator (cycle 5) and column repeaters (cycle 6)
  // ---------------------------------------------------------------------------

  logic [ACC_W-1:0] accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_on) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + ACC_W'(frequency) + delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        phase[c] <= accumulator[ACC_W-1:FRACTION];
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

  // A pilot error at the ports moves the accumulator five cycles later by
  // exactly its proportional term, with kp as seen by the filter in cycle 3.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    loop_on && $past(loop_on, 1) && $past(loop_on, 2) && $past(loop_on, 3) && $past(loop_on, 4)
      && $past(loop_on, 5) && $past(rst_n, 5)
      |-> accumulator == $past(accumulator) + ACC_W'($past(frequency))
                         + (ACC_W'($past(port_total, 5)) << (FRACTION - int'($past(kp, 3)))));

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_repeater_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n) |-> phase[c] == $past(accumulator[ACC_W-1:FRACTION]));
  end

endmodule
