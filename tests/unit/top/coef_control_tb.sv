// ----------------------------------------------------------------------------
// coef_control_tb.sv : bank swap, readiness and half-select cases
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module coef_control_tb;

  import fde_pkg::*;

  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LOG2N-1:0]    coef_raddr = '0;
  logic                coef_ren = 1'b0;
  logic                coef_first = 1'b0;
  logic                coef_clear = 1'b0;
  logic                written = 1'b0;
  logic                write_enable = 1'b0;
  logic [LOG2N-1:0]    write_addr = '0;
  logic [63:0]         write_data = '0;
  logic [63:0]         write_mask = '0;
  logic [63:0]         sram_rdata;
  logic [2*COEF_W-1:0] coef_rdata;
  logic                coef_rvalid;
  logic                coef_ready;
  logic                active_bank;
  logic                complete;

  int errors = 0;

  always #0.5 clk = ~clk;

  coef_control dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .coef_ren    (coef_ren),
    .coef_first  (coef_first),
    .coef_clear  (coef_clear),
    .written     (written),
    .sram_rdata  (sram_rdata),
    .coef_rdata  (coef_rdata),
    .coef_rvalid (coef_rvalid),
    .coef_ready  (coef_ready),
    .active_bank (active_bank),
    .complete    (complete)
  );

  sram_coef u_ram (
    .clk          (clk),
    .read_enable  (coef_ren),
    .read_addr    (coef_raddr),
    .read_data    (sram_rdata),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  function automatic logic [31:0] pattern(int bank, int bin);
    return {8'(bank + 1), 8'hC0, 8'(bin), 8'h5A};
  endfunction

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("%s", text);
    end
  endtask

  // One cycle of the ports, changed on the falling edge
  task automatic step(logic read, logic first, int bin, logic write, int write_bin, int bank,
                      logic last);
    @(negedge clk);
    coef_ren     = read;
    coef_first   = first;
    coef_raddr   = LOG2N'(bin);
    write_enable = write;
    write_addr   = LOG2N'(write_bin);
    write_data   = {pattern(1, write_bin), pattern(0, write_bin)};
    write_mask   = bank != 0 ? 64'hffff_ffff_0000_0000 : 64'h0000_0000_ffff_ffff;
    written      = last;
  endtask

  task automatic idle();
    step(1'b0, 1'b0, 0, 1'b0, 0, 0, 1'b0);
  endtask

  // Read data two cycles after the read cycle
  task automatic expect_read(logic [31:0] value, string what);
    @(posedge clk);
    #0.1;
    @(posedge clk);
    #0.1;
    if (coef_rvalid !== 1'b1 || coef_rdata !== value) begin
      report($sformatf("%s: rvalid %b data %h, expected %h", what, coef_rvalid, coef_rdata, value));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Both halves written, bank 0 active after reset
    for (int bin = 0; bin < N; bin++) begin
      step(1'b0, 1'b0, 0, 1'b1, bin, 0, 1'b0);
    end
    for (int bin = 0; bin < N - 1; bin++) begin
      step(1'b0, 1'b0, 0, 1'b1, bin, 1, 1'b0);
    end

    // A swap request in the cycle of the last shadow write does not swap
    step(1'b1, 1'b1, 0, 1'b1, N - 1, 1, 1'b1);
    fork
      expect_read(pattern(0, 0), "read in the cycle of the last write");
    join_none
    idle();
    if (active_bank !== 1'b0 || coef_ready !== 1'b0) begin
      report("swapped in the cycle of the last write");
    end

    // The next first read swaps and already returns the new bank
    step(1'b1, 1'b1, 5, 1'b0, 0, 0, 1'b0);
    fork
      expect_read(pattern(1, 5), "swapping read");
    join_none
    step(1'b1, 1'b0, 6, 1'b0, 0, 0, 1'b0);
    fork
      expect_read(pattern(1, 6), "read after the swap");
    join_none
    idle();
    if (active_bank !== 1'b1 || coef_ready !== 1'b1) begin
      report($sformatf("no swap: active %b ready %b", active_bank, coef_ready));
    end

    // A fetch and a shadow write to one word in one cycle
    step(1'b1, 1'b0, 9, 1'b1, 9, 0, 1'b0);
    fork
      expect_read(pattern(1, 9), "read during a shadow write of the word");
    join_none
    idle();
    idle();
    idle();

    // coef_clear drops readiness and the complete flag
    step(1'b0, 1'b0, 0, 1'b0, 0, 0, 1'b1);
    @(negedge clk);
    coef_clear = 1'b1;
    idle();
    @(negedge clk);
    coef_clear = 1'b0;
    if (coef_ready !== 1'b0) begin
      report("ready stays high under coef_clear");
    end
    step(1'b1, 1'b1, 2, 1'b0, 0, 0, 1'b0);
    fork
      expect_read(pattern(1, 2), "read after coef_clear");
    join_none
    idle();
    idle();
    idle();
    if (active_bank !== 1'b1 || coef_ready !== 1'b0) begin
      report("swapped after coef_clear");
    end
    if (coef_rvalid !== 1'b0 || coef_rdata !== '0) begin
      report("data not 0 without a read");
    end

    repeat (4) @(posedge clk);
    if (errors == 0) begin
      $display("UNIT PASS coef_control");
    end else begin
      $display("UNIT FAIL coef_control %0d errors", errors);
    end
    $finish;
  end

endmodule
