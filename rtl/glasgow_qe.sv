// Shplonk quotient engine, one instance of the abutted row.
module glasgow_qe
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COMMAND CHAIN
  input  logic         cmd_in_valid,
  input  logic [15:0]  cmd_in_header,
  input  logic [255:0] cmd_in_payload,
  output logic         cmd_in_credit,
  output logic         cmd_out_valid,
  output logic [15:0]  cmd_out_header,
  output logic [255:0] cmd_out_payload,
  input  logic         cmd_out_credit,

  // RESULT CHAIN
  input  logic         res_in_valid,
  input  logic [15:0]  res_in_header,
  input  logic [255:0] res_in_payload,
  output logic         res_in_credit,
  output logic         res_out_valid,
  output logic [15:0]  res_out_header,
  output logic [255:0] res_out_payload,
  input  logic         res_out_credit,

  // SCAN
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement; the RTL only carries the ports.
  assign scan_out = '0;

  // RESET TREE
  logic rst_port;
  logic rst_cmd;
  logic rst_res;
  logic rst_config;
  logic rst_remainder;
  logic rst_divider;
  logic rst_merge;
  logic rst_pool;

  qe_reset_sync u_rst_port      (.clk, .rst_in(rst),      .rst_out(rst_port));
  qe_reset_sync u_rst_cmd       (.clk, .rst_in(rst_port), .rst_out(rst_cmd));
  qe_reset_sync u_rst_res       (.clk, .rst_in(rst_port), .rst_out(rst_res));
  qe_reset_sync u_rst_config    (.clk, .rst_in(rst_port), .rst_out(rst_config));
  qe_reset_sync u_rst_remainder (.clk, .rst_in(rst_port), .rst_out(rst_remainder));
  qe_reset_sync u_rst_divider   (.clk, .rst_in(rst_port), .rst_out(rst_divider));
  qe_reset_sync u_rst_merge     (.clk, .rst_in(rst_port), .rst_out(rst_merge));
  qe_reset_sync u_rst_pool      (.clk, .rst_in(rst_port), .rst_out(rst_pool));

  // COMMAND CHAIN
  logic         own_valid;
  logic         own_ready;
  logic [15:0]  own_header;
  logic [255:0] own_payload;
  logic [3:0]   instance_number;

  qe_cmd_chain u_cmd (
    .clk,
    .scan_en,
    .rst             (rst_cmd),
    .in_valid        (cmd_in_valid),
    .in_header       (cmd_in_header),
    .in_payload      (cmd_in_payload),
    .in_credit       (cmd_in_credit),
    .out_valid       (cmd_out_valid),
    .out_header      (cmd_out_header),
    .out_payload     (cmd_out_payload),
    .out_credit      (cmd_out_credit),
    .own_valid,
    .own_ready,
    .own_header,
    .own_payload,
    .instance_number
  );

  // RESULT CHAIN
  logic         local_valid;
  logic         local_ready;
  logic [15:0]  local_header;
  logic [255:0] local_payload;

  qe_res_chain u_res (
    .clk,
    .scan_en,
    .rst           (rst_res),
    .in_valid      (res_in_valid),
    .in_header     (res_in_header),
    .in_payload    (res_in_payload),
    .in_credit     (res_in_credit),
    .out_valid     (res_out_valid),
    .out_header    (res_out_header),
    .out_payload   (res_out_payload),
    .out_credit    (res_out_credit),
    .local_valid,
    .local_ready,
    .local_header,
    .local_payload
  );

  // CONFIGURATION
  phase_t                 phase;
  logic [5:0]             batch_p;
  logic [2:0]             batch_nt;
  logic [15:0]            batch_nb;
  logic [31:0][3:0]       masks;
  logic [3:0][255:0]      points;
  logic [5:0][255:0]      pair_weights;
  logic [255:0]           z_value;
  logic [255:0]           neg_zt;
  logic                   neg_zt_we;
  logic [255:0]           neg_zt_wdata;
  logic [1:0][3:0][255:0] powers;
  logic                   lpower_valid;
  logic [2:0]             lpower_group;
  logic                   lpower_taken;
  half_state_t [1:0]      half_state;
  logic [1:0][1:0]        half_kind;
  logic [1:0][2:0]        half_group;
  logic [1:0][15:0]       half_range;
  logic                   half_older;
  logic [1:0]             half_start;
  logic [1:0]             half_done;
  logic [1:0]             cfg_coef_we;
  logic [7:0]             cfg_coef_addr;
  logic [255:0]           cfg_coef_wdata;
  logic [3:0]             cfg_state_ce;
  logic [3:0]             cfg_state_we;
  logic [3:0][5:0]        cfg_state_addr;
  logic [3:0][255:0]      cfg_state_wdata;
  logic                   ring_cleared;
  logic                   newton_done;
  logic                   qpass_done;
  logic                   qcheck_done;
  logic                   lscalar_done;
  logic                   batch_done;
  logic [1:0]             status_valid;
  logic [1:0]             status_ready;
  logic [1:0][7:0]        status_code;
  logic [1:0][31:0]       status_payload;

  qe_config u_config (
    .clk,
    .rst            (rst_config),
    .scan_en,
    .own_valid,
    .own_ready,
    .own_header,
    .own_payload,
    .phase,
    .batch_p,
    .batch_nt,
    .batch_nb,
    .masks,
    .points,
    .pair_weights,
    .z_value,
    .neg_zt,
    .neg_zt_we,
    .neg_zt_wdata,
    .powers,
    .lpower_valid,
    .lpower_group,
    .lpower_taken,
    .half_state,
    .half_kind,
    .half_group,
    .half_range,
    .half_older,
    .half_start,
    .half_done,
    .coef_we        (cfg_coef_we),
    .coef_addr      (cfg_coef_addr),
    .coef_wdata     (cfg_coef_wdata),
    .state_ce       (cfg_state_ce),
    .state_we       (cfg_state_we),
    .state_addr     (cfg_state_addr),
    .state_wdata    (cfg_state_wdata),
    .ring_cleared,
    .newton_done,
    .qpass_done,
    .qcheck_done,
    .lscalar_done,
    .batch_done,
    .status_valid   (status_valid[0]),
    .status_ready   (status_ready[0]),
    .status_code    (status_code[0]),
    .status_payload (status_payload[0])
  );

  // LANE POOL
  logic [2:0]        job_valid;
  logic [2:0]        job_ready;
  logic [2:0][255:0] job_a;
  logic [2:0][255:0] job_b;
  logic [2:0][255:0] job_c;
  logic [2:0][15:0]  job_tag;
  logic              result_valid;
  logic [255:0]      result_data;
  logic [15:0]       result_tag;

  qe_lane_pool u_pool (
    .clk,
    .rst          (rst_pool),
    .scan_en,
    .job_valid,
    .job_ready,
    .job_a,
    .job_b,
    .job_c,
    .job_tag,
    .result_valid,
    .result_data,
    .result_tag
  );

  // STATE MEMORY
  logic [3:0]        rem_state_ce;
  logic [3:0]        rem_state_we;
  logic [3:0][5:0]   rem_state_addr;
  logic [3:0][255:0] rem_state_wdata;
  logic [3:0]        div_state_ce;
  logic [3:0]        div_state_we;
  logic [3:0][5:0]   div_state_addr;
  logic [3:0][255:0] div_state_wdata;
  logic [3:0]        state_ce;
  logic [3:0]        state_we;
  logic [3:0][5:0]   state_addr;
  logic [3:0][255:0] state_wdata;
  logic [3:0][255:0] state_rdata;

  // Each owner drives its memory requests only in its own phases, so the
  // requests are merged by their enables rather than selected by the phase,
  // which keeps the phase decode off the path to the wrapper registers.
  for (genvar j = 0; j < 4; j++) begin : g_state_merge
    assign state_ce[j]    = cfg_state_ce[j] | rem_state_ce[j] | div_state_ce[j];
    assign state_we[j]    = (cfg_state_ce[j] & cfg_state_we[j])
                          | (rem_state_ce[j] & rem_state_we[j])
                          | (div_state_ce[j] & div_state_we[j]);
    assign state_addr[j]  = ({6{cfg_state_ce[j]}} & cfg_state_addr[j])
                          | ({6{rem_state_ce[j]}} & rem_state_addr[j])
                          | ({6{div_state_ce[j]}} & div_state_addr[j]);
    assign state_wdata[j] = ({256{cfg_state_ce[j]}} & cfg_state_wdata[j])
                          | ({256{rem_state_ce[j]}} & rem_state_wdata[j])
                          | ({256{div_state_ce[j]}} & div_state_wdata[j]);

    one_state_owner : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0({cfg_state_ce[j], rem_state_ce[j], div_state_ce[j]}));
  end

  for (genvar j = 0; j < 4; j++) begin : g_state
    qe_sram_64x256 u_state (
      .clk,
      .scan_en,
      .ce    (state_ce[j]),
      .we    (state_we[j]),
      .addr  (state_addr[j]),
      .wdata (state_wdata[j]),
      .rdata (state_rdata[j])
    );
  end

  // COEFFICIENT HALVES
  logic [1:0]        div_coef_ce;
  logic [1:0][7:0]   div_coef_addr;
  logic [1:0][255:0] coef_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       half_ce;
    logic [7:0] half_addr;

    assign half_ce   = cfg_coef_we[h] | div_coef_ce[h];
    assign half_addr = cfg_coef_we[h] ? cfg_coef_addr : div_coef_addr[h];

    for (genvar w = 0; w < 4; w++) begin : g_word
      qe_sram_256x64 u_coef (
        .clk,
        .scan_en,
        .ce    (half_ce),
        .we    (cfg_coef_we[h]),
        .addr  (half_addr),
        .wdata (cfg_coef_wdata[64*w +: 64]),
        .rdata (coef_rdata[h][64*w +: 64])
      );
    end
  end

  // QUOTIENT RING
  logic         ring_ce;
  logic         ring_we;
  logic [7:0]   ring_addr;
  logic [255:0] ring_wdata;
  logic [255:0] ring_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_ring
    qe_sram_256x64 u_ring (
      .clk,
      .scan_en,
      .ce    (ring_ce),
      .we    (ring_we),
      .addr  (ring_addr),
      .wdata (ring_wdata[64*w +: 64]),
      .rdata (ring_rdata[64*w +: 64])
    );
  end

  // REMAINDER
  logic h_emitted_all;

  qe_remainder u_remainder (
    .clk,
    .rst            (rst_remainder),
    .scan_en,
    .phase,
    .batch_p,
    .batch_nt,
    .masks,
    .points,
    .pair_weights,
    .z_value,
    .neg_zt_we,
    .neg_zt_wdata,
    .lpowers        (powers[0]),
    .lpower_valid,
    .lpower_group,
    .lpower_taken,
    .job_valid      (job_valid[CLIENT_REMAINDER]),
    .job_ready      (job_ready[CLIENT_REMAINDER]),
    .job_a          (job_a[CLIENT_REMAINDER]),
    .job_b          (job_b[CLIENT_REMAINDER]),
    .job_c          (job_c[CLIENT_REMAINDER]),
    .job_tag        (job_tag[CLIENT_REMAINDER]),
    .result_valid,
    .result_data,
    .result_tag,
    .state_ce       (rem_state_ce),
    .state_we       (rem_state_we),
    .state_addr     (rem_state_addr),
    .state_wdata    (rem_state_wdata),
    .state_rdata,
    .h_emitted_all,
    .newton_done,
    .qcheck_done,
    .lscalar_done,
    .status_valid   (status_valid[1]),
    .status_ready   (status_ready[1]),
    .status_code    (status_code[1]),
    .status_payload (status_payload[1])
  );

  // DIVIDER
  logic        acc_issue;
  logic [15:0] acc_window;
  logic [15:0] range_issued;
  logic [15:0] window_emitted;

  qe_divider u_divider (
    .clk,
    .rst            (rst_divider),
    .scan_en,
    .phase,
    .batch_p,
    .batch_nb,
    .masks,
    .points,
    .powers,
    .neg_zt,
    .half_state,
    .half_kind,
    .half_group,
    .half_range,
    .half_older,
    .half_start,
    .half_done,
    .qpass_done,
    .coef_ce        (div_coef_ce),
    .coef_addr      (div_coef_addr),
    .coef_rdata,
    .state_ce       (div_state_ce),
    .state_we       (div_state_we),
    .state_addr     (div_state_addr),
    .state_wdata    (div_state_wdata),
    .state_rdata,
    .job_valid      (job_valid[CLIENT_DIVIDER]),
    .job_ready      (job_ready[CLIENT_DIVIDER]),
    .job_a          (job_a[CLIENT_DIVIDER]),
    .job_b          (job_b[CLIENT_DIVIDER]),
    .job_c          (job_c[CLIENT_DIVIDER]),
    .job_tag        (job_tag[CLIENT_DIVIDER]),
    .result_valid,
    .result_data,
    .result_tag,
    .acc_issue,
    .acc_window,
    .range_issued,
    .window_emitted
  );

  // MERGE
  qe_merge u_merge (
    .clk,
    .rst            (rst_merge),
    .scan_en,
    .phase,
    .batch_nb,
    .instance_number,
    .z_value,
    .ring_cleared,
    .acc_issue,
    .acc_window,
    .range_issued,
    .window_emitted,
    .h_emitted_all,
    .job_valid      (job_valid[CLIENT_MERGE]),
    .job_ready      (job_ready[CLIENT_MERGE]),
    .job_a          (job_a[CLIENT_MERGE]),
    .job_b          (job_b[CLIENT_MERGE]),
    .job_c          (job_c[CLIENT_MERGE]),
    .job_tag        (job_tag[CLIENT_MERGE]),
    .result_valid,
    .result_data,
    .result_tag,
    .ring_ce,
    .ring_we,
    .ring_addr,
    .ring_wdata,
    .ring_rdata,
    .status_valid,
    .status_ready,
    .status_code,
    .status_payload,
    .batch_done,
    .local_valid,
    .local_ready,
    .local_header,
    .local_payload
  );

endmodule
