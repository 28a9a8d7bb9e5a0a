// Shifts a pseudo-random stream through every scan chain of the placed netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 512;       // checked cycles beyond the longest chain
  localparam int DEPTH  = 8192;      // stream length limit

  // CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // CHAIN EXPECTATIONS
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  initial begin
    int longest;
    int flag;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])
          || !$value$plusargs($sformatf("invert%0d=%%d", i), flag))
        $fatal(1, "chain %0d: no +length%0d or +invert%0d", i, i, i);
      invert[i] = flag[0];
      if (length[i] > longest)
        longest = length[i];
    end
    cycles = longest + EXTRA;
    if (cycles > DEPTH)
      $fatal(1, "chains of %0d flops exceed the stream of %0d bits", longest, DEPTH);
  end

  // DEVICE
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Functional inputs are held at zero; they do not reach the flops while
  // scan_en is high.
  glasgow_qe dut (
    .clk,
    .rst             (1'b0),
    .scan_en         (1'b1),
    .cmd_in_valid    (1'b0),
    .cmd_in_header   ('0),
    .cmd_in_payload  ('0),
    .cmd_in_credit   (),
    .cmd_out_valid   (),
    .cmd_out_header  (),
    .cmd_out_payload (),
    .cmd_out_credit  (1'b0),
    .res_in_valid    (1'b0),
    .res_in_header   ('0),
    .res_in_payload  ('0),
    .res_in_credit   (),
    .res_out_valid   (),
    .res_out_header  (),
    .res_out_payload (),
    .res_out_credit  (1'b0),
    .scan_in,
    .scan_out
  );

  // SHIFT
  // Each chain gets its own 31-bit LFSR stream. The output is sampled and the
  // next input bit driven at the falling edge, so bit k, driven after sample
  // k, is due at sample k + length.
  logic [30:0] lfsr [CHAINS];
  bit          sent [CHAINS][DEPTH];
  logic        seen [CHAINS][DEPTH];

  initial begin
    for (int i = 0; i < CHAINS; i++)
      lfsr[i] = 31'h1234567 + 31'(i) * 31'h0badcafe;
    #1;

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][k] = scan_out[i];
        sent[i][k] = lfsr[i][30];
        scan_in[i] = lfsr[i][30];
        lfsr[i]    = {lfsr[i][29:0], lfsr[i][30] ^ lfsr[i][27]};
      end
    end

    check();
    $finish;
  end

  // CHECK
  function automatic void check();
    int failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int wrong = 0;
      int unknown = 0;
      int first = -1;
      for (int k = length[i]; k < cycles; k++) begin
        logic expected = sent[i][k - length[i]] ^ invert[i];
        if ($isunknown(seen[i][k]))
          unknown++;
        else if (seen[i][k] !== expected)
          wrong++;
        if (seen[i][k] !== expected && first < 0)
          first = k;
      end

      if (wrong + unknown == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits checked", i, length[i],
                 invert[i] ? "inverting" : "not inverting", cycles - length[i]);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong and %0d unknown after %0d shifts, first at shift %0d",
                 i, wrong, cycles - length[i], unknown, length[i], first);
        failed++;
      end
    end

    if (failed != 0)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS");
  endfunction

endmodule
