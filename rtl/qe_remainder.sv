// Newton remainders, stage checks and linearization scalars.
module qe_remainder
  import qe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // BATCH
  input  phase_t                phase,
  input  logic [5:0]            batch_p,
  input  logic [2:0]            batch_nt,
  input  logic [31:0][3:0]      masks,
  input  logic [3:0][255:0]     points,
  input  logic [5:0][255:0]     pair_weights,
  input  logic [255:0]          z_value,
  output logic                  neg_zt_we,
  output logic [255:0]          neg_zt_wdata,

  // LINEARIZATION POWERS
  input  logic [3:0][255:0]     lpowers,
  input  logic                  lpower_valid,
  input  logic [2:0]            lpower_group,
  output logic                  lpower_taken,

  // LANE POOL
  output logic                  job_valid,
  input  logic                  job_ready,
  output logic [255:0]          job_a,
  output logic [255:0]          job_b,
  output logic [255:0]          job_c,
  output logic [15:0]           job_tag,
  input  logic                  result_valid,
  input  logic [255:0]          result_data,
  input  logic [15:0]           result_tag,

  // STATE MEMORY IN NEWTON, QCHECK AND LSCALAR
  output logic [3:0]            state_ce,
  output logic [3:0]            state_we,
  output logic [3:0][5:0]       state_addr,
  output logic [3:0][255:0]     state_wdata,
  input  logic [3:0][255:0]     state_rdata,

  // PHASE EVENTS
  input  logic                  h_emitted_all,
  output logic                  newton_done,
  output logic                  qcheck_done,
  output logic                  lscalar_done,

  // REPORTS
  output logic                  status_valid,
  input  logic                  status_ready,
  output logic [7:0]            status_code,
  output logic [31:0]           status_payload
);

endmodule
