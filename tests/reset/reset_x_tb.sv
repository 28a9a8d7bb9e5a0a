// Checks that no control output of glasgow_qe is unknown after a minimum reset from an unknown start.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_START  = 3;    // cycle A, rst first high at the pin
  localparam int RESET_CYCLES = 4;    // the minimum length
  localparam int QUIET_FROM   = RESET_START + 3;
  localparam int LAST_CYCLE   = 700;  // past the ring clear and link initialization

  // CLOCK
  // Cycle c ends with the c-th rising edge; inputs change at falling edges.
  logic clk = 1'b0;
  int   cycle = 1;

  always #0.345 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE
  // Headers, payloads and scan inputs are data and stay unknown throughout,
  // since nothing may depend on them while valid or scan_en is low.
  logic         rst;
  logic         cmd_in_credit;
  logic         cmd_out_valid;
  logic [15:0]  cmd_out_header;
  logic [255:0] cmd_out_payload;
  logic         res_in_credit;
  logic         res_out_valid;
  logic [15:0]  res_out_header;
  logic [255:0] res_out_payload;
  logic [7:0]   scan_out;

  glasgow_qe dut (
    .clk,
    .rst,
    .scan_en         (1'b0),
    .cmd_in_valid    (1'b0),
    .cmd_in_header   ('x),
    .cmd_in_payload  ('x),
    .cmd_in_credit,
    .cmd_out_valid,
    .cmd_out_header,
    .cmd_out_payload,
    .cmd_out_credit  (1'b0),
    .res_in_valid    (1'b0),
    .res_in_header   ('x),
    .res_in_payload  ('x),
    .res_in_credit,
    .res_out_valid,
    .res_out_header,
    .res_out_payload,
    .res_out_credit  (1'b0),
    .scan_in         ('x),
    .scan_out
  );

  // RESET
  // rst itself is unknown before the reset, as at power-up.
  initial begin
    rst = 1'bx;
    wait (cycle == RESET_START);
    @(negedge clk) rst = 1'b1;
    wait (cycle == RESET_START + RESET_CYCLES);
    @(negedge clk) rst = 1'b0;
  end

  // CHECK
  // Only valids, credits and the scan outputs are checked. Headers and
  // payloads are data and may be unknown while their valid is low. In a
  // placed netlist each scan output is the last flop of its chain, which
  // holds data, so +scan_out_unchecked leaves it out there.
  logic [11:0] control;
  logic [7:0]  scan_mask;
  int          unknown_cycles;
  int          valid_beats;

  assign control = {cmd_in_credit, cmd_out_valid, res_in_credit, res_out_valid, scan_out & scan_mask};

  initial begin
    scan_mask = $test$plusargs("scan_out_unchecked") ? 8'h00 : 8'hff;
    unknown_cycles = 0;
    valid_beats = 0;
    wait (cycle == QUIET_FROM);
    while (cycle <= LAST_CYCLE) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (unknown_cycles < 10)
          $display("cycle %0d: cmd_in_credit %b cmd_out_valid %b res_in_credit %b res_out_valid %b scan_out %b",
                   cycle, cmd_in_credit, cmd_out_valid, res_in_credit, res_out_valid, scan_out);
        unknown_cycles++;
      end
      valid_beats += int'(cmd_out_valid === 1'b1) + int'(res_out_valid === 1'b1);
    end

    // The only packets are the two LINK_INIT packets, one on each chain, and
    // seeing them shows that the instance left reset.
    if (unknown_cycles != 0)
      $error("RESET FAIL: control outputs unknown in %0d cycles of %0d to %0d",
             unknown_cycles, QUIET_FROM, LAST_CYCLE);
    else if (valid_beats != 2)
      $error("RESET FAIL: %0d valid beats on the east pins, not the two LINK_INIT packets", valid_beats);
    else
      $display("RESET PASS: control outputs known in cycles %0d to %0d", QUIET_FROM, LAST_CYCLE);
    $finish;
  end

endmodule
