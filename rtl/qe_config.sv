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


  // PACKET DECODE
  logic [3:0] packet_type;
  logic [7:0] packet_index;
  logic       take;
  logic       take_batch;
  logic       take_point;
  logic       take_mask;
  logic       take_eval;
  logic       take_setup_go;
  logic       take_chunk_head;
  logic       take_power;
  logic       take_coef;
  logic       take_z;
  logic       take_lpower;

  assign packet_type  = own_header[15:12];
  assign packet_index = own_header[7:0];

  logic any_half_free;

  assign any_half_free = (half_state[0] == HALF_FREE) || (half_state[1] == HALF_FREE);

  // Phase flags are registered beside the phase, so that own_ready and the
  // report count start from registers.
  logic in_idle;
  logic in_clear;
  logic in_pass;
  logic in_lscalar;

  always_comb begin
    case (packet_type)
      PKT_BATCH:      own_ready = in_idle;
      PKT_CHUNK_HEAD: own_ready = any_half_free && in_pass;
      PKT_LPOWER:     own_ready = in_lscalar && !lpower_valid;
      default:        own_ready = !in_clear;
    endcase
  end

  assign take            = own_valid && own_ready;
  assign take_batch      = take && (packet_type == PKT_BATCH);
  assign take_point      = take && (packet_type == PKT_POINT);
  assign take_mask       = take && (packet_type == PKT_MASK);
  assign take_eval       = take && (packet_type == PKT_EVAL);
  assign take_setup_go   = take && (packet_type == PKT_SETUP_GO) && (phase == PH_SETUP);
  assign take_chunk_head = take && (packet_type == PKT_CHUNK_HEAD);
  assign take_power      = take && (packet_type == PKT_POWER);
  assign take_coef       = take && (packet_type == PKT_COEF);
  assign take_z          = take && (packet_type == PKT_Z);
  assign take_lpower     = take && (packet_type == PKT_LPOWER);

  // PHASE
  logic   clear_finished;
  phase_t next_phase;

  always_comb begin
    next_phase = phase;
    case (phase)
      PH_CLEAR:   if (clear_finished && ring_cleared) next_phase = PH_IDLE;
      PH_IDLE:    if (take_batch) next_phase = PH_SETUP;
      PH_SETUP:   if (take_setup_go) next_phase = PH_NEWTON;
      PH_NEWTON:  if (newton_done) next_phase = PH_QPASS;
      PH_QPASS:   if (qpass_done) next_phase = PH_QCHECK;
      PH_QCHECK:  if (qcheck_done) next_phase = PH_LSCALAR;
      PH_LSCALAR: if (lscalar_done) next_phase = PH_LPASS;
      PH_LPASS:   if (batch_done) next_phase = PH_CLEAR;
      default:    next_phase = PH_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= PH_CLEAR;
      in_idle    <= 1'b0;
      in_clear   <= 1'b1;
      in_pass    <= 1'b0;
      in_lscalar <= 1'b0;
    end else begin
      phase      <= next_phase;
      in_idle    <= (next_phase == PH_IDLE);
      in_clear   <= (next_phase == PH_CLEAR);
      in_pass    <= (next_phase == PH_QPASS) || (next_phase == PH_LPASS);
      in_lscalar <= (next_phase == PH_LSCALAR);
    end
  end

  // BATCH REGISTERS
  logic batch_clk;
  logic mask_clk;

  qe_clock_gate u_batch_gate (.clk, .enable(rst || take_batch), .scan_en, .gated_clk(batch_clk));

  always_ff @(posedge batch_clk) begin
    if (rst) begin
      batch_p  <= '0;
      batch_nt <= '0;
      batch_nb <= '0;
    end else begin
      batch_p  <= own_payload[5:0];
      batch_nt <= own_payload[10:8];
      batch_nb <= own_payload[31:16];
    end
  end

  qe_clock_gate u_mask_gate (.clk, .enable(rst || take_mask), .scan_en, .gated_clk(mask_clk));

  always_ff @(posedge mask_clk) begin
    if (rst)
      masks <= '0;
    else
      masks[packet_index[4:0]] <= own_payload[3:0];
  end

  // STATE CLEAR AND EVALUATIONS
  // The state memory is cleared after reset and after each batch, so that a
  // BATCH finds it empty and never waits behind a clear.
  logic [5:0] clear_entry;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (rst || (phase == PH_LPASS && batch_done)) begin
      clear_entry    <= '0;
      clear_finished <= 1'b0;
    end else if (phase == PH_CLEAR && !clear_finished) begin
      clear_entry <= clear_entry + 6'd1;
      if (clear_entry == 6'd63)
        clear_finished <= 1'b1;
    end
  end

  assign clearing = (phase == PH_CLEAR) && !clear_finished;

  // State writes leave from registers, one cycle after the packet or clear
  // step, because the top merges them with the other owners' requests.
  logic [3:0]   write_ce;
  logic [5:0]   write_entry;
  logic [255:0] write_data;
  logic         write_load;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (rst)
      write_ce <= '0;
    else
      for (int j = 0; j < 4; j++)
        write_ce[j] <= clearing || (take_eval && (phase == PH_SETUP) && (packet_index[1:0] == 2'(j)));
  end

  // The top reads the entry and data only with write_ce, so they load only
  // in the cycles that set it.
  assign write_load = clearing || (take_eval && (phase == PH_SETUP));

  qe_clock_gate u_write_gate (.clk, .enable(write_load), .scan_en, .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    write_entry <= clearing ? clear_entry : {1'b0, packet_index[6:2]};
    write_data  <= clearing ? '0 : own_payload;
  end

  for (genvar j = 0; j < 4; j++) begin : g_state
    assign state_ce[j]    = write_ce[j];
    assign state_we[j]    = write_ce[j];
    assign state_addr[j]  = write_entry;
    assign state_wdata[j] = write_data;
  end

  // POINTS AND PAIR WEIGHTS
  for (genvar j = 0; j < 4; j++) begin : g_point
    logic         load;
    logic         gated_clk;
    logic [255:0] value;

    assign load = take_point && !packet_index[3] && (packet_index[1:0] == j[1:0]);

    qe_clock_gate u_gate (.clk, .enable(load), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk)
      value <= own_payload;

    assign points[j] = value;
  end

  for (genvar i = 0; i < 6; i++) begin : g_weight
    logic         load;
    logic         gated_clk;
    logic [255:0] value;

    assign load = take_point && packet_index[3] && (packet_index[2:0] == i[2:0]);

    qe_clock_gate u_gate (.clk, .enable(load), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk)
      value <= own_payload;

    assign pair_weights[i] = value;
  end

  // Z AND -Z_T(z)
  logic z_clk;
  logic neg_zt_clk;

  qe_clock_gate u_z_gate (.clk, .enable(take_z), .scan_en, .gated_clk(z_clk));

  always_ff @(posedge z_clk)
    z_value <= own_payload;

  qe_clock_gate u_neg_zt_gate (.clk, .enable(neg_zt_we), .scan_en, .gated_clk(neg_zt_clk));

  always_ff @(posedge neg_zt_clk)
    neg_zt <= neg_zt_wdata;

  // CHUNK BINDING
  logic       bind_half;
  logic       filling;
  logic       fill_half;
  logic       fill_short;
  logic [7:0] coef_count;
  logic       coef_taken;
  logic       coef_last;

  assign bind_half  = (half_state[0] != HALF_FREE);
  assign coef_taken = take_coef && filling;
  assign coef_last  = coef_taken && (coef_count == (fill_short ? 8'd63 : 8'd255));

  always_ff @(posedge clk) begin
    if (rst || take_batch) begin
      filling    <= 1'b0;
      fill_half  <= 1'b0;
      fill_short <= 1'b0;
      coef_count <= '0;
    end else if (take_chunk_head) begin
      filling    <= 1'b1;
      fill_half  <= bind_half;
      fill_short <= (own_payload[1:0] == CHUNK_H);
      coef_count <= '0;
    end else if (coef_taken) begin
      coef_count <= coef_count + 8'd1;
      if (coef_last)
        filling <= 1'b0;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_bind
    logic        load;
    logic        gated_clk;
    logic [1:0]  kind;
    logic [2:0]  group;
    logic [15:0] range;

    assign load = take_chunk_head && (bind_half == h[0]);

    qe_clock_gate u_gate (.clk, .enable(load), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk) begin
      kind  <= own_payload[1:0];
      group <= own_payload[6:4];
      range <= own_payload[31:16];
    end

    assign half_kind[h]  = kind;
    assign half_group[h] = group;
    assign half_range[h] = range;
  end

  assign coef_we[0] = coef_taken && !fill_half;
  assign coef_we[1] = coef_taken && fill_half;
  assign coef_addr  = packet_index;
  assign coef_wdata = own_payload;

  // HALF STATES
  logic [1:0] half_loaded;
  logic [1:0] half_freed;
  logic [1:0] half_held;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_loaded[h] = coef_last && (fill_half == h[0]);
    assign half_freed[h]  = half_done[h] && (half_state[h] == HALF_BUSY);
    assign half_held[h]   = ((half_state[h] == HALF_LOADED) || (half_state[h] == HALF_BUSY)) && !half_freed[h];

    always_ff @(posedge clk) begin
      if (rst || take_batch) begin
        half_state[h] <= HALF_FREE;
      end else begin
        case (half_state[h])
          HALF_FREE:    if (take_chunk_head && (bind_half == h[0])) half_state[h] <= HALF_FILLING;
          HALF_FILLING: if (half_loaded[h]) half_state[h] <= HALF_LOADED;
          HALF_LOADED:  if (half_start[h]) half_state[h] <= HALF_BUSY;
          HALF_BUSY:    if (half_done[h]) half_state[h] <= HALF_FREE;
          default:      half_state[h] <= HALF_FREE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_older <= 1'b0;
    end else if (half_loaded[0]) begin
      half_older <= half_held[1];
    end else if (half_loaded[1]) begin
      half_older <= !half_held[0];
    end else if (half_freed[half_older]) begin
      half_older <= !half_older;
    end
  end

  // POWER SETS
  for (genvar h = 0; h < 2; h++) begin : g_power_set
    for (genvar k = 0; k < 4; k++) begin : g_power
      logic         load;
      logic         gated_clk;
      logic [255:0] value;

      if (h == 0) begin : g_shared
        assign load = (take_power && filling && !fill_half && (packet_index[1:0] == k[1:0]))
                   || (take_lpower && (packet_index[1:0] == k[1:0]));
      end else begin : g_own
        assign load = take_power && filling && fill_half && (packet_index[1:0] == k[1:0]);
      end

      qe_clock_gate u_gate (.clk, .enable(load), .scan_en, .gated_clk);

      always_ff @(posedge gated_clk)
        value <= own_payload;

      assign powers[h][k] = value;
    end
  end

  // LINEARIZATION POWERS
  logic [1:0] lpower_count;

  always_ff @(posedge clk) begin
    if (rst || take_batch) begin
      lpower_count <= '0;
      lpower_valid <= 1'b0;
      lpower_group <= '0;
    end else if (take_lpower) begin
      lpower_count <= lpower_count + 2'd1;
      lpower_group <= packet_index[4:2];
      if (lpower_count == 2'd3)
        lpower_valid <= 1'b1;
    end else if (lpower_taken) begin
      lpower_valid <= 1'b0;
    end
  end

  // HALF_FREE REPORTS
  logic [1:0] report_pending;
  logic       report_first;
  logic [1:0] report_new;
  logic [1:0] report_sent;
  logic [1:0] report_left;
  logic       pass_entry;

  assign pass_entry = (phase == PH_NEWTON && newton_done) || (phase == PH_LSCALAR && lscalar_done);

  // CHUNKS LEFT TO REPORT
  // Each pass opens with two reports and then reports a freed half only while
  // chunks remain unbound, so that a pass of C chunks gives exactly C reports.
  logic [3:0]       groups;
  logic [1:0][19:0] block_pairs;
  logic [19:0]      block_groups;
  logic [17:0]      linear_groups;
  logic [19:0]      quotient_due;  // quotient chunks less the two opening reports
  logic [19:0]      linear_due;
  logic [19:0]      reports_due;
  logic [19:0]      due_less_one;
  logic [19:0]      due_less_two;
  logic [3:0]       due_over;      // reports_due above 0, 1, 2, 3
  logic [1:0]       freed_report;
  logic [19:0]      next_due;
  logic             next_any;
  logic             next_more;
  logic             due_any;
  logic             due_more;

  // The chunk counts follow the batch registers through four and five
  // register stages; they are first used at the end of NEWTON and LSCALAR,
  // long after BATCH. A
  // count of chunks is a multiple of four, so less two it ends in 2'b10 and
  // is never below 2.
  // The batch registers hold through the passes, so the stages are clocked
  // only outside them.
  logic count_clk;

  qe_clock_gate u_count_gate (.clk, .enable(!in_pass), .scan_en, .gated_clk(count_clk));

  always_ff @(posedge count_clk) begin
    groups         <= 4'((7'(batch_p) + 7'd3) >> 2);
    block_pairs[0] <= ({4'd0, batch_nb} & {20{groups[0]}}) + ({3'd0, batch_nb, 1'd0} & {20{groups[1]}});
    block_pairs[1] <= ({2'd0, batch_nb, 2'd0} & {20{groups[2]}}) + ({1'd0, batch_nb, 3'd0} & {20{groups[3]}});
    block_groups   <= block_pairs[0] + block_pairs[1];
    linear_groups  <= block_groups[17:0] + {2'd0, batch_nb};
    quotient_due   <= {block_groups[17:0] - 18'd1, 2'b10};
    linear_due     <= {linear_groups - 18'd1, 2'b10};
  end

  // due_any and due_more say whether one or two reports are still due; they
  // are registered with the count. The count less one and less two are
  // formed beside the flags, so the flags only pick among them.
  assign freed_report[0] = half_freed[0] && in_pass && due_any;
  assign freed_report[1] = half_freed[1] && in_pass && (freed_report[0] ? due_more : due_any);

  assign due_less_one = reports_due - 20'd1;
  assign due_less_two = reports_due - 20'd2;

  for (genvar k = 0; k < 4; k++) begin : g_due_over
    assign due_over[k] = reports_due > 20'(k);
  end

  always_comb begin
    if (rst || take_batch) begin
      next_due  = '0;
      next_any  = 1'b0;
      next_more = 1'b0;
    end else if (phase == PH_NEWTON && newton_done) begin
      next_due  = quotient_due;
      next_any  = 1'b1;
      next_more = 1'b1;
    end else if (phase == PH_LSCALAR && lscalar_done) begin
      next_due  = linear_due;
      next_any  = 1'b1;
      next_more = 1'b1;
    end else if (freed_report == 2'b11) begin
      next_due  = due_less_two;
      next_any  = due_over[2];
      next_more = due_over[3];
    end else if (freed_report != 2'b00) begin
      next_due  = due_less_one;
      next_any  = due_over[1];
      next_more = due_over[2];
    end else begin
      next_due  = reports_due;
      next_any  = due_over[0];
      next_more = due_over[1];
    end
  end

  logic due_load;
  logic due_clk;

  assign due_load = rst || take_batch || pass_entry || (freed_report != 2'b00);

  qe_clock_gate u_due_gate (.clk, .enable(due_load), .scan_en, .gated_clk(due_clk));

  always_ff @(posedge due_clk)
    reports_due <= next_due;

  always_ff @(posedge clk) begin
    due_any  <= next_any;
    due_more <= next_more;
  end

  for (genvar h = 0; h < 2; h++) begin : g_report
    logic free_at_entry;

    assign free_at_entry = (half_state[h] == HALF_FREE) && !(take_chunk_head && (bind_half == h[0]));
    assign report_new[h] = freed_report[h] || (pass_entry && free_at_entry);
  end

  // A half freed again while its report still waits is counted, not merged,
  // so that no report of the pass is lost behind a stalled result chain.
  logic [1:0][1:0] report_count;

  for (genvar h = 0; h < 2; h++) begin : g_report_state
    assign report_pending[h] = (report_count[h] != 2'd0);
  end

  assign status_valid   = |report_pending;
  assign status_code    = ST_HALF_FREE;
  assign status_payload = {31'd0, (report_pending == 2'b11) ? report_first : report_pending[1]};

  assign report_sent = (status_valid && status_ready) ? (status_payload[0] ? 2'b10 : 2'b01) : 2'b00;

  for (genvar h = 0; h < 2; h++) begin : g_report_left
    assign report_left[h] = (report_count[h] > 2'(report_sent[h]));
  end

  always_ff @(posedge clk) begin
    if (rst || take_batch) begin
      report_count <= '0;
      report_first <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++)
        report_count[h] <= report_count[h] + 2'(report_new[h]) - 2'(report_sent[h]);
      if (report_left == 2'b00)
        report_first <= !report_new[0];
      else if (report_left == 2'b01)
        report_first <= 1'b0;
      else if (report_left == 2'b10)
        report_first <= 1'b1;
    end
  end

endmodule
