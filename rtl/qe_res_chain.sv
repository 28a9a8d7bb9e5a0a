// Result chain node: port registers, ingress buffer, spine, credits and local slots.
module qe_res_chain
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // WEST PORT
  input  logic         in_valid,
  input  logic [15:0]  in_header,
  input  logic [255:0] in_payload,
  output logic         in_credit,

  // EAST PORT
  output logic         out_valid,
  output logic [15:0]  out_header,
  output logic [255:0] out_payload,
  input  logic         out_credit,

  // LOCAL PACKETS
  input  logic         local_valid,
  output logic         local_ready,
  input  logic [15:0]  local_header,
  input  logic [255:0] local_payload
);

endmodule
