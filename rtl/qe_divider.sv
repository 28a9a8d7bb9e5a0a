// Division sequencer: stage, merge-product and linearization product jobs.
module qe_divider
  import qe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // BATCH
  input  phase_t                phase,
  input  logic [5:0]            batch_p,
  input  logic [15:0]           batch_nb,
  input  logic [31:0][3:0]      masks,
  input  logic [3:0][255:0]     points,
  input  logic [1:0][3:0][255:0] powers,
  input  logic [255:0]          neg_zt,

  // HALVES
  input  half_state_t [1:0]     half_state,
  input  logic [1:0][1:0]       half_kind,
  input  logic [1:0][2:0]       half_group,
  input  logic [1:0][15:0]      half_range,
  input  logic                  half_older,
  output logic [1:0]            half_start,
  output logic [1:0]            half_done,
  output logic                  qpass_done,

  // COEFFICIENT HALF READS
  output logic [1:0]            coef_ce,
  output logic [1:0][7:0]       coef_addr,
  input  logic [1:0][255:0]     coef_rdata,

  // STATE MEMORY IN QPASS AND LPASS
  output logic [3:0]            state_ce,
  output logic [3:0]            state_we,
  output logic [3:0][5:0]       state_addr,
  output logic [3:0][255:0]     state_wdata,
  input  logic [3:0][255:0]     state_rdata,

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

  // MERGE
  output logic                  acc_issue,
  output logic [15:0]           acc_window,
  output logic [15:0]           range_issued,
  input  logic [15:0]           window_emitted
);

endmodule
