// One buffer of the pair's south tap strip.
module qe_tap_buffer (
  input  logic a,
  output logic y
);

  BUFx12_ASAP7_75t_L u_buffer (
    .A (a),
    .Y (y)
  );

endmodule
