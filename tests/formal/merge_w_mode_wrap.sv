// Merge with its reset and phase held for one step of the w_mode proof.
module merge_step
  import qe_pkg::*;
#(
  parameter bit RESET = 1'b1,
  parameter bit NOT_LPASS = 1'b0
)
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  phase_t                phase_in,
  input  logic [15:0]           batch_nb,
  input  logic [3:0]            instance_number,
  input  logic [255:0]          z_value,
  output logic                  ring_cleared,
  input  logic                  acc_issue,
  input  logic [15:0]           acc_window,
  input  logic [15:0]           range_issued,
  output logic [15:0]           window_emitted,
  output logic                  h_emitted_all,
  output logic                  job_valid,
  input  logic                  job_ready,
  output logic [255:0]          job_a,
  output logic [255:0]          job_b,
  output logic [255:0]          job_c,
  output logic [15:0]           job_tag,
  input  logic                  result_valid,
  input  logic [255:0]          result_data,
  input  logic [15:0]           result_tag,
  output logic                  ring_ce,
  output logic                  ring_we,
  output logic [7:0]            ring_addr,
  output logic [255:0]          ring_wdata,
  input  logic [255:0]          ring_rdata,
  input  logic [1:0]            status_valid,
  output logic [1:0]            status_ready,
  input  logic [1:0][7:0]       status_code,
  input  logic [1:0][31:0]      status_payload,
  output logic                  batch_done,
  output logic                  local_valid,
  input  logic                  local_ready,
  output logic [15:0]           local_header,
  output logic [255:0]          local_payload
);

  phase_t phase;

  // Every phase code but PH_LPASS when NOT_LPASS is set
  assign phase = (NOT_LPASS && phase_in == PH_LPASS) ? PH_CLEAR : phase_in;

  qe_merge u_merge (
    .rst (RESET),
    .*
  );

endmodule
