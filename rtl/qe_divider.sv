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

  // Engines 0 to 3 are the division stages of a slot, engine 4 its merge product.
  localparam int ENGINES = 5;
  localparam int MERGE_ENGINE = 4;
  localparam logic [6:0] STEPS = 7'd64;

  typedef enum logic [2:0] {
    SEQ_PICK,
    SEQ_ADDRESS,
    SEQ_READ,
    SEQ_WAIT,
    SEQ_CAPTURE,
    SEQ_ISSUE,
    SEQ_SETTLE
  } sequence_t;

  typedef enum logic [1:0] {
    A_POINT,
    A_POWER,
    A_STATE,
    A_NEG_ZT
  } a_source_t;

  typedef enum logic [1:0] {
    C_ZERO,
    C_COEF,
    C_STATE
  } c_source_t;

  // Points of a mask in increasing index, two bits each, first in the low bits.
  function automatic logic [7:0] mask_points(input logic [3:0] mask);
    case (mask)
      4'd0:    mask_points = 8'h00;
      4'd1:    mask_points = 8'h00;
      4'd2:    mask_points = 8'h01;
      4'd3:    mask_points = 8'h04;
      4'd4:    mask_points = 8'h02;
      4'd5:    mask_points = 8'h08;
      4'd6:    mask_points = 8'h09;
      4'd7:    mask_points = 8'h24;
      4'd8:    mask_points = 8'h03;
      4'd9:    mask_points = 8'h0c;
      4'd10:   mask_points = 8'h0d;
      4'd11:   mask_points = 8'h34;
      4'd12:   mask_points = 8'h0e;
      4'd13:   mask_points = 8'h38;
      4'd14:   mask_points = 8'h39;
      default: mask_points = 8'he4;
    endcase
  endfunction

  function automatic logic [2:0] mask_size(input logic [3:0] mask);
    mask_size = {2'b00, mask[0]} + {2'b00, mask[1]} + {2'b00, mask[2]} + {2'b00, mask[3]};
  endfunction

  // PASS CONTROL
  // The phase flags are registered, so the unit follows the phase one cycle
  // late; the range count clears outside the passes.
  phase_t      phase_q;
  logic        quotient_pass;
  logic        linear_pass;
  logic        in_pass;
  logic        pass_enter;
  logic [3:0]  group_count;
  logic [3:0]  chunks_per_range;
  logic [17:0] range_count;
  logic [17:0] range_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q       <= PH_IDLE;
      quotient_pass <= 1'b0;
      linear_pass   <= 1'b0;
      in_pass       <= 1'b0;
      pass_enter    <= 1'b0;
    end else begin
      phase_q       <= phase;
      quotient_pass <= (phase == PH_QPASS);
      linear_pass   <= (phase == PH_LPASS);
      in_pass       <= (phase == PH_QPASS) || (phase == PH_QCHECK) || (phase == PH_LPASS);
      pass_enter    <= (phase != phase_q) && ((phase == PH_QPASS) || (phase == PH_LPASS));
    end
  end

  always_ff @(posedge clk) begin
    group_count      <= 4'((batch_p + 6'd3) >> 2);
    chunks_per_range <= group_count + {3'b000, linear_pass};
    range_count      <= {batch_nb, 2'b00};
    range_last       <= {batch_nb, 2'b00} - 18'd1;
  end

  // HALF INPUTS
  // The half registers of the configuration are taken a cycle late, all
  // together; half_start blocks a second start until the state follows.
  half_state_t [1:0] state_q;
  logic [1:0][1:0]   kind_q;
  logic [1:0][2:0]   group_q;
  logic [1:0][15:0]  range_q;
  logic              older_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q[0] <= HALF_FREE;
      state_q[1] <= HALF_FREE;
    end else begin
      state_q <= half_state;
    end
    kind_q  <= half_kind;
    group_q <= half_group;
    range_q <= half_range;
    older_q <= half_older;
  end

  // HALF TABLES
  // The tables settle three cycles after a chunk head, well before its half is loaded.
  logic [1:0][3:0][3:0]      slot_mask;
  logic [1:0][3:0]           slot_exists;
  logic [1:0][3:0]           slot_used;
  logic [1:0][3:0]           slot_valid;
  logic [1:0][3:0][2:0]      slot_stages;
  logic [1:0][3:0][7:0]      stage_point;
  logic [16:0]               window_limit;
  logic [16:0]               next_window_limit;
  logic [1:0]                last_range;
  logic [1:0]                window_ok;
  logic [1:0]                next_window_ok;

  always_ff @(posedge clk) begin
    window_limit      <= {1'b0, window_emitted} + 17'd4;
    next_window_limit <= {1'b0, window_emitted} + 17'd3;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        slot_mask[h][k]   <= masks[{group_q[h], 2'(k)}];
        slot_exists[h][k] <= ({1'b0, group_q[h], 2'(k)} < batch_p);
        slot_used[h][k]   <= slot_exists[h][k];
        slot_valid[h][k]  <= slot_exists[h][k] && (slot_mask[h][k] != 4'd0);
        slot_stages[h][k] <= mask_size(slot_mask[h][k]);
        stage_point[h][k] <= mask_points(slot_mask[h][k]);
      end
      last_range[h]     <= ({2'b00, range_q[h]} == range_last);
      window_ok[h]      <= ({1'b0, range_q[h]} < window_limit);
      next_window_ok[h] <= ({1'b0, range_q[h]} < next_window_limit);
    end
  end

  // HALF OWNERSHIP
  logic [1:0]       running;
  logic [1:0]       uncounted;
  logic             count_head;
  logic [1:0]       linear_mode;
  logic [1:0]       start_now;
  logic [1:0]       kind_in_pass;
  logic [1:0]       order_ok;
  logic [1:0]       trail_start;
  logic [1:0]       trailing;
  logic [1:0]       all_issued;
  logic [1:0]       all_written;
  logic [1:0]       issued_done;
  logic [1:0]       chunk_done;
  logic             count_pop;
  logic [1:0]       uncounted_left;

  for (genvar h = 0; h < 2; h++) begin : g_start
    assign linear_mode[h]  = (kind_q[h] != CHUNK_QUOTIENT);
    assign kind_in_pass[h] = linear_mode[h] ? linear_pass : quotient_pass;
    assign order_ok[h]     = !((state_q[1-h] == HALF_LOADED) && !running[1-h] && (older_q == 1'(1-h)));
    assign trail_start[h]  = !linear_mode[h] && running[1-h] && !linear_mode[1-h] && (group_q[1-h] == group_q[h]);
  end

  // One start a cycle keeps the load order of the count unambiguous.
  assign start_now[0] = !pass_enter && kind_in_pass[0] && (state_q[0] == HALF_LOADED) && !running[0] && !uncounted[0] && order_ok[0];
  assign start_now[1] = !pass_enter && kind_in_pass[1] && (state_q[1] == HALF_LOADED) && !running[1] && !uncounted[1] && order_ok[1] && !start_now[0];

  // Chunks count towards range_issued in load order, oldest first.
  assign count_pop      = uncounted[count_head] && issued_done[count_head];
  assign uncounted_left = uncounted & ~({1'b0, count_pop} << count_head);

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= '0;
      trailing   <= '0;
      uncounted  <= '0;
      count_head <= 1'b0;
      half_start <= '0;
      half_done  <= '0;
    end else begin
      half_start <= start_now;
      half_done  <= running & chunk_done;
      running    <= (running & ~chunk_done) | start_now;
      for (int h = 0; h < 2; h++)
        trailing[h] <= (start_now[h] ? trail_start[h] : trailing[h]) && !chunk_done[1-h];
      uncounted  <= uncounted_left | start_now;
      if (uncounted_left == 2'b01)
        count_head <= 1'b0;
      else if (uncounted_left == 2'b10)
        count_head <= 1'b1;
      else if (uncounted_left == 2'b00)
        count_head <= start_now[1];
    end
  end

  // RANGES ISSUED
  logic [3:0] chunk_in_range;
  logic       qpass_sent;

  logic range_clk;

  qe_clock_gate u_range_gate (.clk, .enable(rst || !in_pass || count_pop), .scan_en, .gated_clk(range_clk));

  always_ff @(posedge range_clk) begin
    if (rst || !in_pass) begin
      chunk_in_range <= '0;
      range_issued   <= '0;
    end else if (count_pop) begin
      if (chunk_in_range == chunks_per_range - 4'd1) begin
        chunk_in_range <= '0;
        range_issued   <= range_issued + 16'd1;
      end else begin
        chunk_in_range <= chunk_in_range + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !quotient_pass) begin
      qpass_done <= 1'b0;
      qpass_sent <= 1'b0;
    end else begin
      qpass_done <= 1'b0;
      if (quotient_pass && !qpass_sent && ({2'b00, range_issued} == range_count) && (running == 2'b00) && (uncounted == 2'b00)) begin
        qpass_done <= 1'b1;
        qpass_sent <= 1'b1;
      end
    end
  end

  // ENGINE COUNTERS
  logic [1:0][3:0][ENGINES-1:0][6:0] issued;
  logic [1:0][3:0][3:0][6:0]         written;
  logic [1:0][ENGINES-1:0][3:0]      ready;
  logic [1:0][ENGINES-1:0][3:0]      ready_q;
  logic [1:0][3:0][ENGINES-1:0]      skip;
  logic [1:0][3:0][3:0]              result_hit;
  logic [1:0][3:0][ENGINES-1:0]      issue_hit;

  always_comb begin
    ready = '0;
    skip  = '0;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        logic [2:0] stages;
        logic [6:0] merge_step;
        logic [6:0] last_written;

        stages       = slot_stages[h][k];
        merge_step   = issued[h][k][MERGE_ENGINE];
        last_written = written[h][k][2'(stages - 3'd1)];

        // stages
        for (int e = 0; e < 4; e++) begin
          logic [6:0] step;
          logic [6:0] next_step;
          logic [6:0] leader_next;
          logic       active;
          logic       idle;
          logic       previous_ok;
          logic       leader_ok;

          step        = issued[h][k][e];
          next_step   = (3'(e) == stages - 3'd1) ? merge_step : issued[h][k][(e+1) % 4];
          leader_next = (3'(e) == stages - 3'd1) ? issued[1-h][k][MERGE_ENGINE] : issued[1-h][k][(e+1) % 4];
          active      = !(last_range[h] && (step + 7'(e) >= STEPS));
          idle        = (written[h][k][e] == step);
          previous_ok = (e == 0) || (written[h][k][(e+3) % 4] > step);

          // A chunk that trails a chunk of the same group in the other half
          // writes a carry only after the leader's last write of it and the
          // leader's next stage or merge product has read it.
          leader_ok   = !trailing[h] || (written[1-h][k][e] == STEPS && leader_next == STEPS);

          if (running[h] && !linear_mode[h] && step < STEPS) begin
            ready[h][e][k] = active && idle && previous_ok && leader_ok && (next_step >= step);
            skip[h][k][e]  = !active && idle;
          end
        end

        // merge product
        begin
          logic upper;
          logic active;

          upper  = (merge_step + {4'd0, stages} >= STEPS);
          active = !(last_range[h] && upper);
          if (running[h] && !linear_mode[h] && merge_step < STEPS) begin
            ready[h][MERGE_ENGINE][k] = active && (last_written > merge_step) && (upper ? next_window_ok[h] : window_ok[h]);
            skip[h][k][MERGE_ENGINE]  = !active;
          end
        end

        // linearization entries
        if (running[h] && linear_mode[h] && issued[h][k][0] < STEPS)
          ready[h][0][k] = window_ok[h];
      end
    end
  end

  always_ff @(posedge clk)
    if (rst)
      ready_q <= '0;
    else
      ready_q <= ready;

  // Each slot's counters load through a gate of their own, open for reset,
  // a start of the half and a skip, issue or result of one of the engines.
  for (genvar h = 0; h < 2; h++) begin : g_count_half
    for (genvar k = 0; k < 4; k++) begin : g_count_slot
      logic                    issued_clk;
      logic                    written_clk;
      logic [ENGINES-1:0][6:0] issued_count;
      logic [3:0][6:0]         written_count;

      qe_clock_gate u_issued_gate (
        .clk,
        .enable    (rst || start_now[h] || (|skip[h][k]) || (|issue_hit[h][k])),
        .scan_en,
        .gated_clk (issued_clk)
      );

      qe_clock_gate u_written_gate (
        .clk,
        .enable    (rst || start_now[h] || (|skip[h][k][3:0]) || (|result_hit[h][k])),
        .scan_en,
        .gated_clk (written_clk)
      );

      always_ff @(posedge issued_clk) begin
        if (rst) begin
          issued_count <= '0;
        end else begin
          for (int e = 0; e < ENGINES; e++) begin
            if (start_now[h]) begin
              if (kind_q[h] == CHUNK_H)
                issued_count[e] <= (e == 0 && k == 0) ? 7'd0 : STEPS;
              else if (kind_q[h] == CHUNK_LINEAR)
                issued_count[e] <= (e == 0 && slot_used[h][k]) ? 7'd0 : STEPS;
              else
                issued_count[e] <= (slot_valid[h][k] && (e == MERGE_ENGINE || 3'(e) < slot_stages[h][k])) ? 7'd0 : STEPS;
            end else if (skip[h][k][e] || issue_hit[h][k][e]) begin
              issued_count[e] <= issued_count[e] + 7'd1;
            end
          end
        end
      end

      always_ff @(posedge written_clk) begin
        if (rst) begin
          written_count <= '0;
        end else begin
          for (int e = 0; e < 4; e++) begin
            if (start_now[h])
              written_count[e] <= (slot_valid[h][k] && !linear_mode[h] && 3'(e) < slot_stages[h][k]) ? 7'd0 : STEPS;
            else if (skip[h][k][e] || result_hit[h][k][e])
              written_count[e] <= written_count[e] + 7'd1;
          end
        end
      end

      assign issued[h][k]  = issued_count;
      assign written[h][k] = written_count;
    end
  end

  // CHUNK COMPLETION
  always_comb begin
    all_issued  = '1;
    all_written = '1;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        for (int e = 0; e < ENGINES; e++)
          if (issued[h][k][e] != STEPS)
            all_issued[h] = 1'b0;
        for (int e = 0; e < 4; e++)
          if (written[h][k][e] != STEPS)
            all_written[h] = 1'b0;
      end
    end
  end

  // Both flags are cleared in the start cycle, when the counters still hold the last chunk.
  always_ff @(posedge clk)
    if (rst) begin
      issued_done <= '0;
      chunk_done  <= '0;
    end else begin
      issued_done <= all_issued & ~start_now;
      chunk_done  <= all_issued & all_written & running & ~start_now & ~chunk_done;
    end

  // RESULT WRITES
  // A result is registered before its write is decided, so that the read
  // check and the memory requests start from registers.
  logic         result_mine;
  logic         result_taken;
  logic         result_half;
  logic [1:0]   result_slot;
  logic [1:0]   result_stage;
  logic [5:0]   result_addr;
  logic [255:0] result_word;
  logic [3:0]   write_hit;

  assign result_mine = result_valid && (result_tag[15:14] == TAG_DIVIDER);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_taken <= 1'b0;
      write_hit    <= '0;
    end else begin
      result_taken <= result_mine;
      write_hit    <= result_mine ? (4'b0001 << stage_point[result_tag[13]][result_tag[12:11]][2*result_tag[10:9] +: 2]) : 4'b0000;
    end
  end

  logic result_clk;

  qe_clock_gate u_result_gate (.clk, .enable(result_mine), .scan_en, .gated_clk(result_clk));

  always_ff @(posedge result_clk) begin
    result_half  <= result_tag[13];
    result_slot  <= result_tag[12:11];
    result_stage <= result_tag[10:9];
    result_addr  <= {1'b1, group_q[result_tag[13]], result_tag[12:11]};
    result_word  <= result_data;
  end

  always_comb begin
    result_hit = '0;
    if (result_taken)
      result_hit[result_half][result_slot][result_stage] = 1'b1;
  end

  // JOB SEQUENCE
  sequence_t  seq_state;
  logic [1:0] wait_count;
  logic       sel_half;
  logic [1:0] sel_slot;
  logic [2:0] sel_engine;
  logic [5:0] sel_step;
  logic [2:0] sel_stages;
  logic       sel_linear;
  logic       sel_merge;
  logic       sel_last;
  logic [3:0] read_mask;
  logic [5:0] read_addr;
  logic       coef_read;
  logic [7:0] coef_read_addr;
  a_source_t  a_source;
  logic [1:0] a_point;
  logic [1:0] b_macro;
  logic       b_coef;
  c_source_t  c_source;
  logic [1:0] c_macro;
  logic       sel_merge_next;
  logic       read_blocked;
  logic       handshake;
  logic [4:0] pick_first;
  logic [4:0] pick_second;
  logic [1:0] pick_any;

  always_comb begin
    pick_first  = '0;
    pick_second = '0;
    for (int b = 0; b < 4*ENGINES; b++) begin
      if (ready_q[count_head][b / 4][b % 4])
        pick_first = 5'(b);
      if (ready_q[!count_head][b / 4][b % 4])
        pick_second = 5'(b);
    end
    pick_any[0] = |ready_q[count_head];
    pick_any[1] = |ready_q[!count_head];
  end

  assign sel_merge_next = (sel_engine == 3'(MERGE_ENGINE));
  assign read_blocked   = |(write_hit & read_mask);
  assign handshake      = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state  <= SEQ_PICK;
      wait_count <= '0;
    end else begin
      case (seq_state)
        SEQ_PICK:
          if (pick_any != 2'b00)
            seq_state <= SEQ_ADDRESS;
        SEQ_ADDRESS:
          seq_state <= SEQ_READ;
        SEQ_READ:
          if (!read_blocked) begin
            seq_state  <= SEQ_WAIT;
            wait_count <= 2'd2;
          end
        SEQ_WAIT:
          if (wait_count == 2'd0)
            seq_state <= SEQ_CAPTURE;
          else
            wait_count <= wait_count - 2'd1;
        SEQ_CAPTURE:
          seq_state <= SEQ_ISSUE;
        SEQ_ISSUE:
          if (job_ready)
            seq_state <= SEQ_SETTLE;
        default:
          seq_state <= SEQ_PICK;
      endcase
    end
  end

  // selection: older chunk first, then merge products, then later stages
  always_ff @(posedge clk)
    if (seq_state == SEQ_PICK) begin
      sel_half   <= pick_any[0] ? count_head : !count_head;
      sel_slot   <= pick_any[0] ? pick_first[1:0] : pick_second[1:0];
      sel_engine <= pick_any[0] ? pick_first[4:2] : pick_second[4:2];
    end

  // operand addresses and sources
  logic [7:0] address_points;
  logic [2:0] address_stages;
  logic [1:0] address_engine;
  logic [1:0] address_last;
  logic [1:0] address_previous;

  assign address_points   = stage_point[sel_half][sel_slot];
  assign address_stages   = slot_stages[sel_half][sel_slot];
  assign address_engine   = sel_engine[1:0];
  assign address_last     = 2'(address_stages - 3'd1);
  assign address_previous = address_engine - 2'd1;

  logic address_clk;

  qe_clock_gate u_address_gate (.clk, .enable(seq_state == SEQ_ADDRESS), .scan_en, .gated_clk(address_clk));

  always_ff @(posedge address_clk) begin
    sel_step   <= sel_merge_next ? issued[sel_half][sel_slot][MERGE_ENGINE][5:0] : issued[sel_half][sel_slot][address_engine][5:0];
    sel_stages <= address_stages;
    sel_linear <= linear_mode[sel_half];
    sel_merge  <= sel_merge_next;
    sel_last   <= last_range[sel_half];
    read_addr  <= {1'b1, group_q[sel_half], sel_slot};

    if (linear_mode[sel_half]) begin
      read_mask      <= (kind_q[sel_half] == CHUNK_LINEAR) ? 4'b0011 : 4'b0000;
      coef_read      <= 1'b1;
      coef_read_addr <= (kind_q[sel_half] == CHUNK_LINEAR) ? {issued[sel_half][sel_slot][0][5:0], sel_slot} : {2'b00, issued[sel_half][sel_slot][0][5:0]};
      a_source       <= (kind_q[sel_half] == CHUNK_LINEAR) ? A_STATE : A_NEG_ZT;
      a_point        <= '0;
      b_coef         <= 1'b1;
      b_macro        <= '0;
      c_source       <= (kind_q[sel_half] == CHUNK_LINEAR) ? C_STATE : C_ZERO;
      c_macro        <= 2'd1;
    end else if (sel_merge_next) begin
      read_mask      <= 4'b0001 << address_points[{address_last, 1'b0} +: 2];
      coef_read      <= 1'b0;
      coef_read_addr <= '0;
      a_source       <= A_POWER;
      a_point        <= '0;
      b_coef         <= 1'b0;
      b_macro        <= address_points[{address_last, 1'b0} +: 2];
      c_source       <= C_ZERO;
      c_macro        <= '0;
    end else begin
      read_mask      <= (4'b0001 << address_points[{address_engine, 1'b0} +: 2]) | ((address_engine != 2'd0) ? (4'b0001 << address_points[{address_previous, 1'b0} +: 2]) : 4'b0000);
      coef_read      <= (address_engine == 2'd0);
      coef_read_addr <= {issued[sel_half][sel_slot][address_engine][5:0], sel_slot};
      a_source       <= A_POINT;
      a_point        <= address_points[{address_engine, 1'b0} +: 2];
      b_coef         <= 1'b0;
      b_macro        <= address_points[{address_engine, 1'b0} +: 2];
      c_source       <= (address_engine == 2'd0) ? C_COEF : C_STATE;
      c_macro        <= address_points[{address_previous, 1'b0} +: 2];
    end
  end

  // MEMORY PORTS
  logic         reading;
  logic [255:0] write_data;

  assign reading = (seq_state == SEQ_READ) && !read_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ce  <= '0;
      state_ce <= '0;
      state_we <= '0;
    end else begin
      for (int h = 0; h < 2; h++)
        coef_ce[h] <= reading && coef_read && (sel_half == 1'(h));
      state_ce <= write_hit | (reading ? read_mask : 4'b0000);
      state_we <= write_hit;
    end
  end

  logic write_clk;

  always_ff @(posedge clk)
    for (int j = 0; j < 4; j++)
      state_addr[j] <= write_hit[j] ? result_addr : read_addr;

  qe_clock_gate u_write_gate (.clk, .enable(write_hit != 4'b0000), .scan_en, .gated_clk(write_clk));

  always_ff @(posedge write_clk)
    write_data <= result_word;

  for (genvar h = 0; h < 2; h++) begin : g_coef
    assign coef_addr[h] = coef_read_addr;
  end

  for (genvar j = 0; j < 4; j++) begin : g_state
    assign state_wdata[j] = write_data;
  end

  // JOB REGISTERS
  logic         capture;
  logic         position_zero;
  logic [6:0]   merge_offset;
  logic [7:0]   ring_entry;
  logic [15:0]  window;
  logic [255:0] next_a;
  logic [255:0] next_b;
  logic [255:0] next_c;
  logic [15:0]  next_tag;
  logic         job_accumulate;
  logic         operand_clk;

  assign capture       = (seq_state == SEQ_CAPTURE);
  assign position_zero = sel_last && (sel_step == 6'd63);
  assign merge_offset  = {1'b0, sel_step} + {4'd0, sel_stages};

  always_comb begin
    if (sel_linear) begin
      ring_entry = ~{range_q[sel_half][1:0], sel_step};
      window     = range_q[sel_half];
    end else begin
      ring_entry = ~({range_q[sel_half][1:0], 6'd0} + {1'b0, merge_offset});
      window     = range_q[sel_half] + {15'd0, merge_offset[6]};
    end
  end

  // The sources are decoded into one-hot selects in the cycle after they are
  // set, at least four cycles before the capture, and the selects are kept
  // in four copies, one for each quarter of the words, to bound their load.
  logic [3:0][13:0] a_select;  // points, powers of each half, state macro 0, -Z_T(z)
  logic [3:0][5:0]  b_select;  // coefficient halves, state macros
  logic [3:0][5:0]  c_select;  // coefficient halves, state macros
  logic             select_clk;

  // The selects are read only at the capture, and their sources hold from
  // SEQ_READ to the capture, so they load only in SEQ_READ.
  qe_clock_gate u_select_gate (.clk, .enable(seq_state == SEQ_READ), .scan_en, .gated_clk(select_clk));

  always_ff @(posedge select_clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 4; j++)
        a_select[q][j] <= (a_source == A_POINT) && (a_point == 2'(j));
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 4; k++)
          a_select[q][4 + 4*h + k] <= (a_source == A_POWER) && (sel_half == 1'(h)) && (sel_slot == 2'(k));
      a_select[q][12] <= (a_source == A_STATE);
      a_select[q][13] <= (a_source == A_NEG_ZT);
      for (int h = 0; h < 2; h++) begin
        b_select[q][h] <= b_coef && (sel_half == 1'(h));
        c_select[q][h] <= (c_source == C_COEF) && (sel_half == 1'(h));
      end
      for (int j = 0; j < 4; j++) begin
        b_select[q][2 + j] <= !b_coef && (b_macro == 2'(j));
        c_select[q][2 + j] <= (c_source == C_STATE) && (!sel_linear || position_zero) && (c_macro == 2'(j));
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [63:0] a_part;
    logic [63:0] b_part;
    logic [63:0] c_part;

    always_comb begin
      a_part = ({64{a_select[q][12]}} & state_rdata[0][64*q +: 64])
             | ({64{a_select[q][13]}} & neg_zt[64*q +: 64]);
      b_part = '0;
      c_part = '0;
      for (int j = 0; j < 4; j++) begin
        a_part = a_part | ({64{a_select[q][j]}} & points[j][64*q +: 64]);
        b_part = b_part | ({64{b_select[q][2 + j]}} & state_rdata[j][64*q +: 64]);
        c_part = c_part | ({64{c_select[q][2 + j]}} & state_rdata[j][64*q +: 64]);
      end
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 4; k++)
          a_part = a_part | ({64{a_select[q][4 + 4*h + k]}} & powers[h][k][64*q +: 64]);
        b_part = b_part | ({64{b_select[q][h]}} & coef_rdata[h][64*q +: 64]);
        c_part = c_part | ({64{c_select[q][h]}} & coef_rdata[h][64*q +: 64]);
      end
    end

    assign next_a[64*q +: 64] = a_part;
    assign next_b[64*q +: 64] = b_part;
    assign next_c[64*q +: 64] = c_part;
  end

  always_comb begin
    if (sel_linear || sel_merge)
      next_tag = {TAG_ACCUM, 4'd0, window[1:0], ring_entry};
    else
      next_tag = {TAG_DIVIDER, sel_half, sel_slot, sel_engine[1:0], 9'd0};
  end

  qe_clock_gate u_operand_gate (
    .clk,
    .enable    (capture),
    .scan_en,
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    job_a          <= next_a;
    job_b          <= next_b;
    job_c          <= next_c;
    job_tag        <= next_tag;
    acc_window     <= window;
    job_accumulate <= sel_linear || sel_merge;
  end

  // job_valid is a flop that follows the sequence into SEQ_ISSUE, since the
  // pool's operand select fans out from it.
  always_ff @(posedge clk)
    if (rst)
      job_valid <= 1'b0;
    else if (capture)
      job_valid <= 1'b1;
    else if (job_ready)
      job_valid <= 1'b0;

  always_comb begin
    issue_hit = '0;
    if (handshake && sel_merge_next)
      issue_hit[sel_half][sel_slot][MERGE_ENGINE] = 1'b1;
    else if (handshake)
      issue_hit[sel_half][sel_slot][{1'b0, sel_engine[1:0]}] = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst)
      acc_issue <= 1'b0;
    else
      acc_issue <= handshake && job_accumulate;

endmodule
