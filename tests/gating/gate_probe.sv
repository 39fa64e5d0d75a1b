// ----------------------------------------------------------------------------
// gate_probe.sv : load share of every clock gate
// ----------------------------------------------------------------------------

module gate_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned loads  = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) begin
      loads <= loads + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", loads, cycles);
  end

endmodule

bind clock_gate gate_probe u_probe (
  .clk    (clk),
  .enable (enable)
);
