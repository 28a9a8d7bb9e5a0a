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

endmodule
