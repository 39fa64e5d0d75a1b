// ----------------------------------------------------------------------------
// cos_sin_tb.sv : cosine and sine of every phase against the model
// ----------------------------------------------------------------------------
//
// The expected words are the model's cos_sin() of all 4096 phases, which
// follows the integer procedure of the specification's section "Cosine and
// sine". Two sweeps present a new phase in every cycle: the phases in
// increasing order, and then in the order p(k) = (1100 + 2749 k) mod 4096,
// which visits every phase once and changes quadrant and fold from one cycle
// to the next. Each result is compared, cosine and sine, three cycles after
// its phase was presented. A third pass holds each of 16 phases for five
// cycles, so that a stage that kept an older value would show.

`timescale 1ns / 1ps

module cos_sin_tb;

  localparam int PHASES      = 4096;
  localparam int LATENCY     = 3;
  localparam int HELD        = 16;
  localparam int HOLD_CYCLES = 5;
  localparam int MAX_REPORTS = 10;

  localparam logic [11:0] HELD_PHASES [HELD] = '{0, 1, 511, 512, 513, 1023, 1024, 1535, 1536, 2047, 2048, 2560,
                                                 3071, 3072, 3584, 4095};

  logic               clk = 1'b0;
  logic               live = 1'b0;
  logic [11:0]        phase = '0;
  logic signed [13:0] cosine;
  logic signed [13:0] sine;

  logic [27:0] expected [PHASES];

  // Phase presented in each of the last LATENCY cycles, and whether it counts
  logic [11:0] sent      [LATENCY];
  logic        sent_live [LATENCY];

  int errors  = 0;
  int checked = 0;
  int wrong_phases [$];

  always #0.5 clk = ~clk;

  cos_sin dut (
    .clk    (clk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  function automatic int signed14(input logic [13:0] value);
    return int'($signed(value));
  endfunction

  // Compare after each rising edge the result of the phase presented
  // LATENCY edges before
  always @(posedge clk) begin
    #0.1;
    if (sent_live[LATENCY - 1])
      compare(sent[LATENCY - 1]);
  end

  always @(posedge clk) begin
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      sent[stage]      <= sent[stage - 1];
      sent_live[stage] <= sent_live[stage - 1];
    end
    sent[0]      <= phase;
    sent_live[0] <= live;
  end

  task automatic compare(input logic [11:0] at);
    logic [13:0] want_cos;
    logic [13:0] want_sin;
    {want_cos, want_sin} = expected[at];
    checked++;
    if ($isunknown({cosine, sine}) || cosine !== want_cos || sine !== want_sin) begin
      errors++;
      if (!(at inside {wrong_phases}))
        wrong_phases.push_back(at);
      if (errors <= MAX_REPORTS)
        $error("phase %0d: cosine %0d sine %0d, expected %0d and %0d", at, signed14(cosine), signed14(sine),
               signed14(want_cos), signed14(want_sin));
    end
  endtask

  task automatic present(input logic [11:0] value);
    @(negedge clk);
    phase = value;
    live  = 1'b1;
  endtask

  initial begin
    string listed;
    $readmemh("tests/cases/chan/cos_sin_out.hex", expected);
    for (int stage = 0; stage < LATENCY; stage++) begin
      sent[stage]      = '0;
      sent_live[stage] = 1'b0;
    end
    repeat (2) @(negedge clk);

    // Sweep 1: increasing order
    for (int k = 0; k < PHASES; k++)
      present(12'(k));

    // Sweep 2: every phase once, quadrant and fold changing between cycles
    for (int k = 0; k < PHASES; k++)
      present(12'((1100 + 2749 * k) % PHASES));

    // Held phases: both ends of every quadrant and the fold in each
    for (int i = 0; i < HELD; i++)
      repeat (HOLD_CYCLES) present(HELD_PHASES[i]);

    @(negedge clk);
    live = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (checked != 2 * PHASES + HELD * HOLD_CYCLES) begin
      $error("checked %0d results, expected %0d", checked, 2 * PHASES + HELD * HOLD_CYCLES);
      errors++;
    end
    listed = "";
    foreach (wrong_phases[i])
      listed = {listed, $sformatf(" %0d", wrong_phases[i])};
    if (errors == 0)
      $display("UNIT PASS cos_sin %0d results over all %0d phases", checked, PHASES);
    else
      $display("UNIT FAIL cos_sin %0d errors in %0d results, at phases%s", errors, checked, listed);
    $finish;
  end

endmodule
