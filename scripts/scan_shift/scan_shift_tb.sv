// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS  = 2;
  parameter int PATTERN = 256;

  localparam time SCAN_PERIOD = 10ns;

  logic              scan_clk  = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          pattern [CHAINS][$];
  int unsigned longest;
  int unsigned errors;
  int unsigned unknown;
  int unsigned seed;
  logic        expected;

  // Only the scan ports are driven. Other inputs float, which the scan
  // flops ignore while scan_en is set.
  `SCAN_DESIGN dut (
    .core_clk  (1'b0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // ----------------------------------------------------------------------------
  // Expected chains
  // ----------------------------------------------------------------------------

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no length or inversion given for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // The output is compared on the falling edge, before the next bit is set
  // up, and the bit set up on cycle c must appear on cycle c plus the
  // chain's length.
  initial begin
    errors  = 0;
    unknown = 0;
    #1;
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            unknown += $isunknown(scan_out[chain]);
            if (errors <= 10) begin
              $display("scan shift: chain %0d cycle %0d: got %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d cycles, %0s", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting");
    end
    $display("scan shift: %0d bits compared, %0d wrong, %0d unknown", CHAINS * PATTERN, errors, unknown);
    if (errors != 0) begin
      $error("scan shift: %0d mismatches", errors);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
