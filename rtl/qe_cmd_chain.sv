// Command chain node: port registers, ingress buffer, decode, spine and credits.
module qe_cmd_chain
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

  // OWN PACKETS
  output logic         own_valid,
  input  logic         own_ready,
  output logic [15:0]  own_header,
  output logic [255:0] own_payload,

  output logic [3:0]   instance_number
);

endmodule
