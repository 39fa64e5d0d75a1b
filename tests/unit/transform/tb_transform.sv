// ----------------------------------------------------------------------------
// tb_transform.sv : unit testbench of both transforms
// ----------------------------------------------------------------------------

module tb_transform;

  logic clk;
  logic rst_n;
  logic done  [4];
  int   errors [4];

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // One bench per transform and length
  transform_bench #(.N(64), .INVERSE(1'b0), .NAME("fwd64")) u_fwd64 (
    .clk (clk), .rst_n (rst_n), .done (done[0]), .errors (errors[0]));
  transform_bench #(.N(64), .INVERSE(1'b1), .NAME("inv64")) u_inv64 (
    .clk (clk), .rst_n (rst_n), .done (done[1]), .errors (errors[1]));
  transform_bench #(.N(32), .INVERSE(1'b0), .NAME("fwd32")) u_fwd32 (
    .clk (clk), .rst_n (rst_n), .done (done[2]), .errors (errors[2]));
  transform_bench #(.N(32), .INVERSE(1'b1), .NAME("inv32")) u_inv32 (
    .clk (clk), .rst_n (rst_n), .done (done[3]), .errors (errors[3]));

  // Summary
  initial begin
    int total;
    wait (rst_n);
    wait (done[0] && done[1] && done[2] && done[3]);
    @(posedge clk);
    total = errors[0] + errors[1] + errors[2] + errors[3];
    total += u_fwd64.out_lines - u_fwd64.next_result;
    total += u_inv64.out_lines - u_inv64.next_result;
    total += u_fwd32.out_lines - u_fwd32.next_result;
    total += u_inv32.out_lines - u_inv32.next_result;
    if (total != 0) begin
      $fatal(1, "transform: %0d mismatches", total);
    end
    $display("transform: PASS, results of fwd64 %0d, inv64 %0d, fwd32 %0d, inv32 %0d",
             u_fwd64.next_result, u_inv64.next_result, u_fwd32.next_result, u_inv32.next_result);
    $finish;
  end

endmodule
