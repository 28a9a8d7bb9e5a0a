// Montgomery lane: mont(a, b) + c mod q, word-serial CIOS with two jobs in flight.
module qe_lane
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // JOB IN
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_a,
  input  logic [255:0] in_b,
  input  logic [255:0] in_c,
  input  logic [15:0]  in_tag,

  // RESULT OUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [15:0]  out_tag
);

endmodule
