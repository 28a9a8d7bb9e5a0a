// Simulation model of the kit's buffer cell.
module BUFx12_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
