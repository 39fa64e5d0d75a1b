// ----------------------------------------------------------------------------
// demapper_tb.sv : demapper against the model's vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module demapper_tb;

  import fde_pkg::*;

  localparam int VECTORS = 2124;
  localparam int LATENCY = 4;
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_ready = 1'b0;
  logic [31:0] in_data = '0;
  logic [1:0]  in_mod = '0;
  logic [7:0]  in_noise = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_ready;
  logic [23:0] out_llr;

  logic [41:0] stimulus [VECTORS];
  logic [23:0] expected [VECTORS];

  int errors = 0;
  int checked = 0;

  always #0.5 clk = ~clk;

  demapper dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_mod    (in_mod),
    .in_noise  (in_noise),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_ready (out_ready),
    .out_llr   (out_llr)
  );

  // Stimulus in blocks of NEW symbols with gaps of OVL cycles
  initial begin
    $readmemh("tests/cases/chan/demapper_in.hex", stimulus);
    $readmemh("tests/cases/chan/demapper_out.hex", expected);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < VECTORS; i++) begin
      in_valid <= 1'b1;
      in_first <= i % NEW == 0;
      in_ready <= i % 3 != 0;
      {in_mod, in_noise, in_data} <= stimulus[i];
      @(posedge clk);
      if (i % NEW == NEW - 1) begin
        in_valid <= 1'b0;
        repeat (OVL) @(posedge clk);
      end
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    if (checked != VECTORS) begin
      $error("checked %0d of %0d vectors", checked, VECTORS);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS demapper %0d vectors", checked);
    end else begin
      $display("UNIT FAIL demapper %0d errors", errors);
    end
    $finish;
  end

  // Output check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (out_llr !== expected[checked] || out_first !== (checked % NEW == 0) || out_ready !== (checked % 3 != 0)) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $error("vector %0d: llr %h first %b ready %b, expected %h", checked, out_llr, out_first, out_ready, expected[checked]);
        end
      end
      checked++;
    end
  end

  initial begin
    #100000;
    $error("watchdog");
    $display("UNIT FAIL demapper watchdog");
    $finish;
  end

endmodule
