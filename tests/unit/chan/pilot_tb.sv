// ----------------------------------------------------------------------------
// pilot_tb.sv : pilot phase detector against the model's vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pilot_tb;

  import fde_pkg::*;

  localparam int BLOCKS = 308;
  localparam int LATENCY = 29;
  localparam int MAX_REPORTS = 10;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            scan_en = 1'b0;
  logic            uw_valid = 1'b0;
  logic [UW_W-1:0] uw_index = '0;
  logic            uw_ready = 1'b0;
  logic [31:0]     uw_data = '0;
  logic            coef_ready = 1'b0;
  logic [11:0]     pilot_err;
  logic            pilot_valid;

  logic [31:0]     symbols [BLOCKS * UW_LEN];
  logic [11:0]     expected [BLOCKS];

  int errors = 0;
  int checked = 0;
  int pulses = 0;
  int expected_pulses = 0;

  always #0.5 clk = ~clk;

  pilot_phase dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .uw_valid    (uw_valid),
    .uw_index    (uw_index),
    .uw_ready    (uw_ready),
    .uw_data     (uw_data),
    .coef_ready  (coef_ready),
    .pilot_err   (pilot_err),
    .pilot_valid (pilot_valid)
  );

  // Every fourth block is not ready, and coef_ready drops for the last blocks
  function automatic bit block_ready(int block);
    return block % 4 != 3;
  endfunction

  function automatic bit channel_ready(int block);
    return block < BLOCKS - 4;
  endfunction

  initial begin
    $readmemh("tests/cases/chan/pilot_in.hex", symbols);
    $readmemh("tests/cases/chan/pilot_out.hex", expected);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Inputs change on the falling edge, away from the gated clock's rising edge
    @(negedge clk);
    for (int block = 0; block < BLOCKS; block++) begin
      coef_ready <= channel_ready(block);
      for (int k = 0; k < N; k++) begin
        uw_valid <= k < UW_LEN;
        uw_index <= UW_W'(k);
        uw_ready <= block_ready(block);
        uw_data  <= k < UW_LEN ? symbols[block * UW_LEN + k] : 32'hdead_beef;
        @(negedge clk);
      end
    end
    uw_valid <= 1'b0;
    repeat (N) @(posedge clk);
    for (int block = 0; block < BLOCKS; block++) begin
      expected_pulses += int'(block_ready(block) && channel_ready(block));
    end
    if (pulses != expected_pulses) begin
      $error("%0d pilot_valid pulses, expected %0d", pulses, expected_pulses);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS pilot %0d blocks, %0d pulses", checked, pulses);
    end else begin
      $display("UNIT FAIL pilot %0d errors", errors);
    end
    $finish;
  end

  // One check per block, LATENCY cycles after its last symbol left the inverse
  always @(posedge clk) begin
    if (rst_n && uw_valid && uw_index == UW_W'(UW_LEN - 1)) begin
      automatic int finished = checked;
      fork
        begin
          automatic int block = finished;
          repeat (LATENCY - 1) @(posedge clk);
          #0.1;
          if (pilot_valid !== (block_ready(block) && channel_ready(block))) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
              $error("block %0d: pilot_valid %b", block, pilot_valid);
            end
          end
          if (pilot_err !== expected[block]) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
              $error("block %0d: pilot_err %h, expected %h", block, pilot_err, expected[block]);
            end
          end
        end
      join_none
      checked++;
    end
    if (rst_n && pilot_valid) begin
      pulses++;
    end
  end

  initial begin
    #100000;
    $error("watchdog");
    $display("UNIT FAIL pilot watchdog");
    $finish;
  end

endmodule
