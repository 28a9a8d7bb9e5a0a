// Job arbiter over the lanes: three clients, one operand bus, one result bus.
module qe_lane_pool
  import qe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // CLIENT JOBS, index 0 remainder, 1 divider, 2 merge
  input  logic [2:0]            job_valid,
  output logic [2:0]            job_ready,
  input  logic [2:0][255:0]     job_a,
  input  logic [2:0][255:0]     job_b,
  input  logic [2:0][255:0]     job_c,
  input  logic [2:0][15:0]      job_tag,

  // RESULT BUS
  output logic                  result_valid,
  output logic [255:0]          result_data,
  output logic [15:0]           result_tag
);

  // CLIENT CHOICE
  logic [2:0] client_pick;

  assign client_pick[2] = job_valid[2];
  assign client_pick[1] = job_valid[1] & ~job_valid[2];
  assign client_pick[0] = job_valid[0] & ~job_valid[1] & ~job_valid[2];

  // LANE CHOICE
  logic             bus_valid;
  logic [LANES-1:0] bus_lane;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_pick;
  logic             take;

  logic [LANES-1:0][5:0] lane_wait;

  // A lane that the bus feeds this cycle may have just lost its last free
  // slot, so it is passed over until its in_ready has been updated.
  assign lane_free = bus_valid ? lane_ready & ~bus_lane : lane_ready;
  assign take      = |job_valid & |lane_free;

  // The job goes to the free lane that starts it first, the lowest one on a
  // tie, since a job queued behind a late start phase delays its dependents.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_pick[l] = lane_free[l];
      for (int m = 0; m < LANES; m++)
        if (m != l && lane_free[m])
          if (m < l ? lane_wait[m] <= lane_wait[l] : lane_wait[m] < lane_wait[l])
            lane_pick[l] = 1'b0;
    end
  end
  assign job_ready = take ? client_pick : 3'b000;

  // OPERAND BUS
  logic         bus_clk;
  logic [255:0] bus_a;
  logic [255:0] bus_b;
  logic [255:0] bus_c;
  logic [15:0]  bus_tag;

  always_ff @(posedge clk) begin
    if (rst)
      bus_valid <= 1'b0;
    else
      bus_valid <= take;
  end

  always_ff @(posedge clk)
    if (take)
      bus_lane <= lane_pick;

  qe_clock_gate u_bus_gate (
    .clk,
    .enable    (take),
    .scan_en,
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_a   <= ({256{client_pick[0]}} & job_a[0]) | ({256{client_pick[1]}} & job_a[1]) | ({256{client_pick[2]}} & job_a[2]);
    bus_b   <= ({256{client_pick[0]}} & job_b[0]) | ({256{client_pick[1]}} & job_b[1]) | ({256{client_pick[2]}} & job_b[2]);
    bus_c   <= ({256{client_pick[0]}} & job_c[0]) | ({256{client_pick[1]}} & job_c[1]) | ({256{client_pick[2]}} & job_c[2]);
    bus_tag <= ({16{client_pick[0]}} & job_tag[0]) | ({16{client_pick[1]}} & job_tag[1]) | ({16{client_pick[2]}} & job_tag[2]);
  end

  // LANES
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0]        lane_out_ready;
  logic [LANES-1:0][255:0] lane_out_data;
  logic [LANES-1:0][15:0]  lane_out_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    qe_lane u_lane (
      .clk,
      .rst,
      .scan_en,
      .in_valid  (bus_valid & bus_lane[l]),
      .in_ready  (lane_ready[l]),
      .in_wait   (lane_wait[l]),
      .in_a      (bus_a),
      .in_b      (bus_b),
      .in_c      (bus_c),
      .in_tag    (bus_tag),
      .out_valid (lane_out_valid[l]),
      .out_ready (lane_out_ready[l]),
      .out_data  (lane_out_data[l]),
      .out_tag   (lane_out_tag[l])
    );
  end

  // RESULT CHOICE
  // The lane to take from is chosen a cycle ahead, so that the result mux
  // starts at registers. A lane taken now is passed over, since its out_valid
  // still shows the result that leaves.
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] grant;
  logic             grant_any;
  logic [255:0]     grant_data;
  logic [15:0]      grant_tag;
  logic             result_clk;

  assign candidate = lane_out_valid & ~grant;

  always_ff @(posedge clk) begin
    if (rst)
      grant <= '0;
    else
      grant <= candidate & (~candidate + LANES'(1));
  end

  assign lane_out_ready = grant;
  assign grant_any      = |grant;

  always_comb begin
    grant_data = '0;
    grant_tag  = '0;
    for (int l = 0; l < LANES; l++) begin
      grant_data = grant_data | ({256{lane_out_ready[l]}} & lane_out_data[l]);
      grant_tag  = grant_tag | ({16{lane_out_ready[l]}} & lane_out_tag[l]);
    end
  end

  // RESULT BUS
  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= grant_any;
  end

  qe_clock_gate u_result_gate (
    .clk,
    .enable    (grant_any),
    .scan_en,
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= grant_data;
    result_tag  <= grant_tag;
  end

endmodule
