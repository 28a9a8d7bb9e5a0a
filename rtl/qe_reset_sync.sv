// One register stage of the synchronous reset tree.
module qe_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  always_ff @(posedge clk)
    rst_out <= rst_in;

endmodule
