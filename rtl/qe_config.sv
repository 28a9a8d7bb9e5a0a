// Batch registers, phase control and coefficient halves.
module qe_config
  import qe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // OWN PACKETS
  input  logic                  own_valid,
  output logic                  own_ready,
  input  logic [15:0]           own_header,
  input  logic [255:0]          own_payload,

  // BATCH
  output phase_t                phase,
  output logic [5:0]            batch_p,
  output logic [2:0]            batch_nt,
  output logic [15:0]           batch_nb,
  output logic [31:0][3:0]      masks,
  output logic [3:0][255:0]     points,
  output logic [5:0][255:0]     pair_weights,
  output logic [255:0]          z_value,
  output logic [255:0]          neg_zt,
  input  logic                  neg_zt_we,
  input  logic [255:0]          neg_zt_wdata,

  // POWERS, one set a half; LPOWER packets use set 0
  output logic [1:0][3:0][255:0] powers,
  output logic                  lpower_valid,
  output logic [2:0]            lpower_group,
  input  logic                  lpower_taken,

  // HALVES
  output half_state_t [1:0]     half_state,
  output logic [1:0][1:0]       half_kind,
  output logic [1:0][2:0]       half_group,
  output logic [1:0][15:0]      half_range,
  output logic                  half_older,
  input  logic [1:0]            half_start,
  input  logic [1:0]            half_done,

  // COEFFICIENT HALF WRITES
  output logic [1:0]            coef_we,
  output logic [7:0]            coef_addr,
  output logic [255:0]          coef_wdata,

  // STATE MEMORY IN CLEAR AND SETUP
  output logic [3:0]            state_ce,
  output logic [3:0]            state_we,
  output logic [3:0][5:0]       state_addr,
  output logic [3:0][255:0]     state_wdata,

  // PHASE EVENTS
  input  logic                  ring_cleared,
  input  logic                  newton_done,
  input  logic                  qpass_done,
  input  logic                  qcheck_done,
  input  logic                  lscalar_done,
  input  logic                  batch_done,

  // HALF_FREE REPORTS
  output logic                  status_valid,
  input  logic                  status_ready,
  output logic [7:0]            status_code,
  output logic [31:0]           status_payload
);

endmodule
