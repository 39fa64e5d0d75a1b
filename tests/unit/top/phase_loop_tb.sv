// ----------------------------------------------------------------------------
// phase_loop_tb.sv : common phase loop against the model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module phase_loop_tb;

  import fde_pkg::*;

  localparam int RUN_CYCLES  = 1600;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [CHANNELS-1:0][PHASE_W-1:0] pilot_err;
  logic [CHANNELS-1:0]              pilot_valid;
  logic [CHANNELS-1:0]              ready;
  logic [7:0]                       loop_gain;
  logic                             loop_on;
  logic [CHANNELS-1:0][PHASE_W-1:0] phase;

  logic [11:0] expected [RUN_CYCLES];
  logic [31:0] state = 32'h0123_4567;

  int cycle = 0;
  int steps = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  phase_loop dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_err   (pilot_err),
    .pilot_valid (pilot_valid),
    .ready       (ready),
    .loop_gain   (loop_gain),
    .loop_on     (loop_on),
    .phase       (phase)
  );

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    $readmemh("tests/cases/top/phase_loop.hex", expected);
    pilot_err   = '0;
    pilot_valid = '0;
    ready       = '0;
    loop_gain   = 8'h75;
    loop_on     = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Same inputs as the vector generator, cycle t takes xorshift step t + 1
  always @(negedge clk) begin
    while (steps <= cycle) begin
      state = xorshift(state);
      steps++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      pilot_valid[c] <= state[c] && state[c+8];
      pilot_err[c]   <= 12'((state >> 16) + 32'(37 * c));
    end
    ready     <= (cycle >= 500 && cycle < 800) ? 8'h0F : 8'hFF;
    loop_gain <= cycle >= 1000 ? 8'h42 : 8'h75;
    loop_on   <= !(cycle >= 1200 && cycle < 1250);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && cycle < RUN_CYCLES) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (phase[c] !== expected[cycle]) begin
          errors++;
          if (errors <= MAX_REPORTS) begin
            $error("cycle %0d: phase[%0d] %h, expected %h", cycle, c, phase[c], expected[cycle]);
          end
        end
      end
    end
  end

  initial begin
    wait (rst_n);
    wait (cycle == RUN_CYCLES);
    if (errors == 0) begin
      $display("UNIT PASS phase_loop %0d cycles", RUN_CYCLES);
    end else begin
      $display("UNIT FAIL phase_loop %0d errors", errors);
    end
    $finish;
  end

endmodule
