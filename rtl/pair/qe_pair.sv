// Two abutted Glasgow-QE instances with the clock, reset and scan enable tap of their south edge.
module qe_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COMMAND CHAIN
  input  logic         cmd_in_valid,
  input  logic [15:0]  cmd_in_header,
  input  logic [255:0] cmd_in_payload,
  output logic         cmd_in_credit,
  output logic         cmd_out_valid,
  output logic [15:0]  cmd_out_header,
  output logic [255:0] cmd_out_payload,
  input  logic         cmd_out_credit,

  // RESULT CHAIN
  input  logic         res_in_valid,
  input  logic [15:0]  res_in_header,
  input  logic [255:0] res_in_payload,
  output logic         res_in_credit,
  output logic         res_out_valid,
  output logic [15:0]  res_out_header,
  output logic [255:0] res_out_payload,
  input  logic         res_out_credit,

  // SCAN
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // SOUTH TAP
  // One buffer for each net at the strip's midpoint, with equal wires to the
  // two instances' pins, keeps their port registers aligned across the seam.
  logic clk_tap;
  logic rst_tap;
  logic scan_en_tap;

  qe_tap_buffer u_clk_tap     (.a(clk),     .y(clk_tap));
  qe_tap_buffer u_rst_tap     (.a(rst),     .y(rst_tap));
  qe_tap_buffer u_scan_en_tap (.a(scan_en), .y(scan_en_tap));

  // SEAM
  logic         cmd_valid;
  logic [15:0]  cmd_header;
  logic [255:0] cmd_payload;
  logic         cmd_credit;
  logic         res_valid;
  logic [15:0]  res_header;
  logic [255:0] res_payload;
  logic         res_credit;
  logic [7:0]   scan_seam;

  // WEST INSTANCE
  glasgow_qe u_west (
    .clk             (clk_tap),
    .rst             (rst_tap),
    .scan_en         (scan_en_tap),
    .cmd_in_valid,
    .cmd_in_header,
    .cmd_in_payload,
    .cmd_in_credit,
    .cmd_out_valid   (cmd_valid),
    .cmd_out_header  (cmd_header),
    .cmd_out_payload (cmd_payload),
    .cmd_out_credit  (cmd_credit),
    .res_in_valid,
    .res_in_header,
    .res_in_payload,
    .res_in_credit,
    .res_out_valid   (res_valid),
    .res_out_header  (res_header),
    .res_out_payload (res_payload),
    .res_out_credit  (res_credit),
    .scan_in,
    .scan_out        (scan_seam)
  );

  // EAST INSTANCE
  glasgow_qe u_east (
    .clk             (clk_tap),
    .rst             (rst_tap),
    .scan_en         (scan_en_tap),
    .cmd_in_valid    (cmd_valid),
    .cmd_in_header   (cmd_header),
    .cmd_in_payload  (cmd_payload),
    .cmd_in_credit   (cmd_credit),
    .cmd_out_valid,
    .cmd_out_header,
    .cmd_out_payload,
    .cmd_out_credit,
    .res_in_valid    (res_valid),
    .res_in_header   (res_header),
    .res_in_payload  (res_payload),
    .res_in_credit   (res_credit),
    .res_out_valid,
    .res_out_header,
    .res_out_payload,
    .res_out_credit,
    .scan_in         (scan_seam),
    .scan_out
  );

endmodule
