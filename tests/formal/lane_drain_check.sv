// Lane pool whose lanes drain slot 0 exactly as if the other slot's hold were not looked at.
module lane_drain_check (
  input logic              clk,
  input logic              rst,
  input logic [2:0]        job_valid,
  input logic [2:0][255:0] job_a,
  input logic [2:0][255:0] job_b,
  input logic [2:0][255:0] job_c,
  input logic [2:0][15:0]  job_tag,
  output logic             result_valid,
  output logic [255:0]     result_data,
  output logic [15:0]      result_tag
);
  logic [2:0]   job_ready;
  logic [1:0]   holding_0, holding_1;
  logic         first_holder_0, first_holder_1;
  logic         out_full_0, out_full_1;

  qe_lane_pool u_pool (
    .clk, .rst, .scan_en(1'b0),
    .job_valid, .job_ready, .job_a, .job_b, .job_c, .job_tag,
    .result_valid, .result_data, .result_tag,
    .\g_lane[0].u_lane.holding      (holding_0),
    .\g_lane[0].u_lane.first_holder (first_holder_0),
    .\g_lane[0].u_lane.out_full     (out_full_0),
    .\g_lane[1].u_lane.holding      (holding_1),
    .\g_lane[1].u_lane.first_holder (first_holder_1),
    .\g_lane[1].u_lane.out_full     (out_full_1)
  );

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // Slot 0 holds, slot 1 does not, and slot 1 is marked first holder: the
  // one state in which drain_begin[0] depends on holding[1].
  always_comb begin
    if (first)
      assume (rst);
    if (!first) begin
`ifdef REACH
      assert (!holding_1[0]);
`else
      assert (!(holding_0[0] && !holding_0[1] && first_holder_0 && !out_full_0));
      assert (!(holding_1[0] && !holding_1[1] && first_holder_1 && !out_full_1));
`endif
    end
  end
endmodule
