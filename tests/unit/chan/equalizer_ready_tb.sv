// ----------------------------------------------------------------------------
// equalizer_ready_tb.sv : block ready state across a swap and lane reset
// ----------------------------------------------------------------------------

module equalizer_ready_tb;

  import fde_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic               bin_valid = 1'b0;
  logic               bin_first = 1'b0;
  logic [LOG2N-1:0]   bin_index = '0;
  logic [31:0]        bin_data = 32'h0000_0100;
  logic [LOG2N-1:0]   coef_raddr;
  logic               coef_ren;
  logic               coef_first;
  logic [31:0]        coef_rdata;
  logic               coef_rvalid;
  logic               coef_ready_pin = 1'b0;
  logic               coef_ready_q = 1'b0;
  logic               eq_valid;
  logic               eq_first;
  logic               eq_last;
  logic [31:0]        eq_data;
  logic [BLOCK_W-1:0] eq_block;
  logic               eq_ready;

  equalizer u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_index   (bin_index),
    .bin_data    (bin_data),
    .bin_block   (BLOCK_W'(1)),
    .coef_raddr  (coef_raddr),
    .coef_ren    (coef_ren),
    .coef_first  (coef_first),
    .coef_rdata  (coef_rdata),
    .coef_rvalid (coef_rvalid),
    .coef_ready  (coef_ready_q),
    .phase       (12'd0),
    .train_data  (),
    .train_valid (),
    .train_first (),
    .eq_valid    (eq_valid),
    .eq_first    (eq_first),
    .eq_last     (eq_last),
    .eq_data     (eq_data),
    .eq_block    (eq_block),
    .eq_ready    (eq_ready)
  );

  // ---------------------------------------------------------------------------
  // Coefficient control of the top, cycle for cycle
  // ---------------------------------------------------------------------------

  // coef_clear follows the partition's pipeline reset by one cycle, and the
  // partition registers coef_ready at its pin.
  logic coef_clear;
  logic complete = 1'b0;
  logic swap;
  logic read_valid;
  bit   shadow_done;

  assign swap = coef_ren && coef_first && complete && !coef_clear;

  always_ff @(posedge clk) begin
    coef_clear   <= !rst_n;
    coef_ready_q <= coef_ready_pin;
    read_valid   <= coef_ren;
    coef_rvalid  <= read_valid;
    coef_rdata   <= read_valid ? 32'h0000_1000 : 32'd0;
    if (coef_clear) begin
      coef_ready_pin <= 1'b0;
      complete       <= 1'b0;
    end else begin
      if (swap) begin
        coef_ready_pin <= 1'b1;
      end
      if (shadow_done) begin
        complete <= 1'b1;
      end else if (swap) begin
        complete <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Expected ready state per block
  // ---------------------------------------------------------------------------

  // A block is ready when its first read swapped, or when it follows a swap
  // with no lane reset in between.
  bit expected [$];
  int errors;
  int checked;
  int ready_blocks;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
    end else if (coef_ren && coef_first) begin
      expected.push_back(swap || (coef_ready_pin && !coef_clear));
    end

    if (rst_n && eq_valid && eq_last) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR block without a first read");
      end else begin
        if (eq_ready !== expected[0]) begin
          errors++;
          $display("ERROR %0t: block %0d ready %b, expected %b", $time, checked, eq_ready, expected[0]);
        end
        ready_blocks += int'(eq_ready === 1'b1);
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic logic [LOG2N-1:0] bit_reverse(input logic [LOG2N-1:0] value);
    for (int i = 0; i < LOG2N; i++) begin
      bit_reverse[i] = value[LOG2N-1-i];
    end
  endfunction

  int position;

  always @(negedge clk) begin
    if (rst_n && bin_valid) begin
      position = (position + 1) % N;
    end else begin
      position = 0;
    end
    bin_first <= rst_n && position == 0;
    bin_index <= bit_reverse(LOG2N'(position));
    bin_valid <= rst_n;
  end

  task automatic wait_first_read();
    do begin
      @(posedge clk);
    end while (!(coef_ren && coef_first));
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Unwritten bank, then a complete shadow and its swap
    repeat (3 * N + 5) @(posedge clk);
    @(negedge clk);
    shadow_done = 1'b1;
    @(negedge clk);
    shadow_done = 1'b0;
    repeat (4 * N) @(posedge clk);
    if (coef_ready_pin !== 1'b1) begin
      errors++;
      $display("ERROR no swap after a complete shadow");
    end

    // M6: shortest lane reset in the cycle after a swap read, with a block
    // starting in the first cycle after it
    @(negedge clk);
    shadow_done = 1'b1;
    @(negedge clk);
    shadow_done = 1'b0;
    wait_first_read();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    if (coef_ready_pin !== 1'b0 || coef_ready_q !== 1'b0) begin
      errors++;
      $display("ERROR coef_ready did not fall after the lane reset");
    end
    repeat (4 * N) @(posedge clk);

    // A later complete run makes the channel ready again
    @(negedge clk);
    shadow_done = 1'b1;
    @(negedge clk);
    shadow_done = 1'b0;
    repeat (4 * N) @(posedge clk);

    if (ready_blocks == 0 || checked < 10) begin
      errors++;
      $display("ERROR %0d blocks checked, %0d ready", checked, ready_blocks);
    end
    if (errors == 0) begin
      $display("UNIT PASS equalizer ready %0d blocks, %0d ready", checked, ready_blocks);
    end else begin
      $display("UNIT FAIL equalizer ready %0d errors", errors);
      $error("equalizer ready state failed");
    end
    $finish;
  end

endmodule
