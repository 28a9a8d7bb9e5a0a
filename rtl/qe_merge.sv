// Merge accumulator: quotient ring, windows, division by (X - z) and emission.
module qe_merge
  import qe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // BATCH
  input  phase_t                phase,
  input  logic [15:0]           batch_nb,
  input  logic [3:0]            instance_number,
  input  logic [255:0]          z_value,
  output logic                  ring_cleared,

  // DIVIDER
  input  logic                  acc_issue,
  input  logic [15:0]           acc_window,
  input  logic [15:0]           range_issued,
  output logic [15:0]           window_emitted,
  output logic                  h_emitted_all,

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

  // QUOTIENT RING
  output logic                  ring_ce,
  output logic                  ring_we,
  output logic [7:0]            ring_addr,
  output logic [255:0]          ring_wdata,
  input  logic [255:0]          ring_rdata,

  // REPORTS FROM OTHER UNITS, 0 config, 1 remainder
  input  logic [1:0]            status_valid,
  output logic [1:0]            status_ready,
  input  logic [1:0][7:0]       status_code,
  input  logic [1:0][31:0]      status_payload,
  output logic                  batch_done,

  // RESULT CHAIN
  output logic                  local_valid,
  input  logic                  local_ready,
  output logic [15:0]           local_header,
  output logic [255:0]          local_payload
);

endmodule
