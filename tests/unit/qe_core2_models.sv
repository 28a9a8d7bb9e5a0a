// Field arithmetic and a lane pool model for the divider and merge benches.
package qe_core2_math;

  localparam logic [255:0] Q     = 256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [255:0] R_INV = 256'h15ebf95182c5551cc8260de4aeb85d5d090ef5a9e111ec87dc5ba0056db1194e;

  function automatic logic [255:0] field_add(input logic [255:0] a, input logic [255:0] b);
    logic [256:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, Q})
      sum = sum - {1'b0, Q};
    return sum[255:0];
  endfunction

  function automatic logic [255:0] field_sub(input logic [255:0] a, input logic [255:0] b);
    return field_add(a, Q - b);
  endfunction

  // a * b * R^-1 mod q
  function automatic logic [255:0] mont(input logic [255:0] a, input logic [255:0] b);
    logic [511:0] product;
    logic [511:0] reduced;
    product = {256'd0, a} * {256'd0, b};
    reduced = product % {256'd0, Q};
    product = reduced * {256'd0, R_INV};
    reduced = product % {256'd0, Q};
    return reduced[255:0];
  endfunction

  function automatic logic [255:0] random_element();
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = $urandom;
    value[255:254] = 2'b00;
    if (value >= Q)
      value = value - Q;
    return value;
  endfunction

endpackage

// Lane pool model: mont(a, b) + c after a jittered latency, up to SLOTS jobs in flight.
module qe_core2_pool
  import qe_core2_math::*;
#(
  parameter int LATENCY = 290,
  parameter int JITTER  = 40,
  parameter int SLOTS   = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        job_valid,
  output logic [2:0]        job_ready,
  input  logic [2:0][255:0] job_a,
  input  logic [2:0][255:0] job_b,
  input  logic [2:0][255:0] job_c,
  input  logic [2:0][15:0]  job_tag,
  output logic              result_valid,
  output logic [255:0]      result_data,
  output logic [15:0]       result_tag
);

  logic         slot_busy [SLOTS];
  longint       slot_due  [SLOTS];
  logic [255:0] slot_data [SLOTS];
  logic [15:0]  slot_tag  [SLOTS];
  longint       cycle;
  int           in_flight;
  int           taken_jobs;

  always_comb begin
    in_flight = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s])
        in_flight++;
    job_ready[2] = (in_flight < SLOTS);
    job_ready[1] = (in_flight < SLOTS) && !job_valid[2];
    job_ready[0] = (in_flight < SLOTS) && !job_valid[2] && !job_valid[1];
  end

  always @(posedge clk) begin
    if (rst) begin
      cycle        <= 0;
      taken_jobs   <= 0;
      result_valid <= 1'b0;
      for (int s = 0; s < SLOTS; s++)
        slot_busy[s] <= 1'b0;
    end else begin
      int oldest;
      int free_slot;

      cycle <= cycle + 1;

      // finished result, oldest due first, one a cycle
      oldest = -1;
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[s] && slot_due[s] <= cycle && (oldest < 0 || slot_due[s] < slot_due[oldest]))
          oldest = s;
      result_valid <= (oldest >= 0);
      if (oldest >= 0) begin
        result_data     <= slot_data[oldest];
        result_tag      <= slot_tag[oldest];
        slot_busy[oldest] <= 1'b0;
      end

      // new job, at most one a cycle
      free_slot = -1;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (!slot_busy[s])
          free_slot = s;
      for (int c = 2; c >= 0; c--) begin
        if (job_valid[c] && job_ready[c]) begin
          slot_busy[free_slot] <= 1'b1;
          slot_due[free_slot]  <= cycle + LATENCY + $urandom_range(0, JITTER);
          slot_data[free_slot] <= field_add(mont(job_a[c], job_b[c]), job_c[c]);
          slot_tag[free_slot]  <= job_tag[c];
          taken_jobs           <= taken_jobs + 1;
        end
      end
    end
  end

endmodule
