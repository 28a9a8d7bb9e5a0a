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


  localparam int SLOTS = 8;

  // SLOT PROGRAMS
  localparam logic [2:0] PROG_NEWTON = 3'd0;  // divided differences of one polynomial
  localparam logic [2:0] PROG_CHECK  = 3'd1;  // stage checks of one polynomial
  localparam logic [2:0] PROG_POINT  = 3'd2;  // e_l = z - t_l
  localparam logic [2:0] PROG_VANISH = 3'd3;  // -Z_T(z)
  localparam logic [2:0] PROG_LINEAR = 3'd4;  // c_p and -c_p r_p(z)

  // OPERAND SOURCES
  localparam logic [2:0] SRC_MEMORY   = 3'd0;
  localparam logic [2:0] SRC_POINT    = 3'd1;
  localparam logic [2:0] SRC_WEIGHT   = 3'd2;
  localparam logic [2:0] SRC_LPOWER   = 3'd3;
  localparam logic [2:0] SRC_Z        = 3'd4;
  localparam logic [2:0] SRC_NEG_ONE  = 3'd5;
  localparam logic [2:0] SRC_MONT_ONE = 3'd6;
  localparam logic [2:0] SRC_ZERO     = 3'd7;

  // CAPTURE SELECT BITS
  localparam int SEL_MEMORY   = 0;
  localparam int SEL_POINT    = 4;
  localparam int SEL_WEIGHT   = 8;
  localparam int SEL_LPOWER   = 14;
  localparam int SEL_Z        = 18;
  localparam int SEL_NEG_ONE  = 19;
  localparam int SEL_MONT_ONE = 20;
  localparam int SELECTS      = 21;

  // RESULT ACTIONS, tag bits [13:12]
  localparam logic [1:0] ACT_WRITE    = 2'd0;
  localparam logic [1:0] ACT_WRITE_ZT = 2'd1;
  localparam logic [1:0] ACT_CHECK    = 2'd2;

  // Scratch entries of macro 2 in LSCALAR: e_l at 32+l, the running -Z_T product at 36.
  localparam logic [5:0] ENTRY_Z_DIFFERENCE = 6'd32;
  localparam logic [5:0] ENTRY_VANISH     = 6'd36;

  typedef struct packed {
    logic [2:0] source;
    logic [2:0] index;
    logic [5:0] entry;
  } operand_t;

  // PHASE AND BATCH SIZES
  // The unit follows the phase and the sizes a cycle late through local
  // registers; the sizes settle in SETUP, well before the unit starts.
  phase_t     phase_now;
  phase_t     phase_last;
  logic       phase_entry;
  logic [2:0] batch_points;
  logic [5:0] batch_polynomials;
  logic [3:0] nt_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_now  <= PH_IDLE;
      phase_last <= PH_IDLE;
    end else begin
      phase_now  <= phase;
      phase_last <= phase_now;
    end
  end

  assign phase_entry = (phase_now != phase_last);

  always_ff @(posedge clk) begin
    batch_points      <= batch_nt;
    batch_polynomials <= batch_p;
    case (batch_nt)
      3'd1:    nt_mask <= 4'b0001;
      3'd2:    nt_mask <= 4'b0011;
      3'd3:    nt_mask <= 4'b0111;
      default: nt_mask <= 4'b1111;
    endcase
  end

  // RESULTS
  logic         result_held;
  logic [255:0] result_value;
  logic         result_mine;
  logic         result_clk;
  logic         result_nonzero;
  logic [1:0]   result_action;
  logic [2:0]   result_slot;
  logic [4:0]   result_entry;
  logic         write_coming;

  assign result_mine = result_valid && (result_tag[15:14] == TAG_REMAINDER);

  always_ff @(posedge clk) begin
    if (rst)
      result_held <= 1'b0;
    else
      result_held <= result_mine;
  end

  qe_clock_gate u_result_gate (.clk, .enable(result_mine), .scan_en, .gated_clk(result_clk));

  always_ff @(posedge result_clk) begin
    result_action <= result_tag[13:12];
    result_slot   <= result_tag[11:9];
    result_entry  <= result_tag[4:0];
    result_value  <= result_data;
  end

  // Whether a result is zero is found from the result bus as it is taken,
  // so that the check's enable starts at a register.
  always_ff @(posedge result_clk)
    result_nonzero <= |result_data;

  assign write_coming = result_mine && (result_tag[13:12] != ACT_CHECK);

  assign neg_zt_we    = result_held && (result_action == ACT_WRITE_ZT);
  assign neg_zt_wdata = result_value;

  // SLOTS
  logic [SLOTS-1:0]      slot_active;
  logic [SLOTS-1:0]      slot_waiting;
  logic [SLOTS-1:0][2:0] slot_program;
  logic [SLOTS-1:0][4:0] slot_polynomial;
  logic [SLOTS-1:0][2:0] slot_count;
  logic [SLOTS-1:0][1:0] slot_offset;
  logic [SLOTS-1:0][2:0] slot_step;
  logic [SLOTS-1:0]      slot_load;
  logic [SLOTS-1:0][2:0] load_program;
  logic [SLOTS-1:0][4:0] load_polynomial;
  logic                  all_idle;

  assign all_idle = ~|slot_active;

  // ISSUE SELECT
  logic             issue_busy;
  logic [SLOTS-1:0] slot_ready;
  logic             pick;
  logic [2:0]       pick_slot;
  logic             select_valid;
  logic [2:0]       select_slot;
  logic [4:0]       select_polynomial;
  logic [3:0]       select_mask;
  logic             stage_valid;
  logic [2:0]       stage_slot;
  logic [2:0]       stage_program;
  logic [4:0]       stage_polynomial;
  logic [2:0]       stage_count;
  logic [1:0]       stage_offset;
  logic [2:0]       stage_step;
  logic             job_accepted;

  assign slot_ready   = slot_active & ~slot_waiting;
  assign pick         = !issue_busy && (|slot_ready);
  assign job_accepted = job_valid && job_ready;

  always_comb begin
    pick_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_ready[s])
        pick_slot = 3'(s);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      stage_valid  <= 1'b0;
    end else begin
      select_valid <= pick;
      stage_valid  <= select_valid;
    end
  end

  logic stage_clk;

  always_ff @(posedge clk)
    if (pick) begin
      select_slot       <= pick_slot;
      select_polynomial <= slot_polynomial[pick_slot];
    end

  qe_clock_gate u_stage_gate (.clk, .enable(select_valid), .scan_en, .gated_clk(stage_clk));

  always_ff @(posedge stage_clk) begin
    stage_slot       <= select_slot;
    stage_program    <= slot_program[select_slot];
    stage_polynomial <= slot_polynomial[select_slot];
    stage_count      <= slot_count[select_slot];
    stage_offset     <= slot_offset[select_slot];
    stage_step       <= slot_step[select_slot];
  end

  // POINT LISTS
  // Built from the mask in the select cycle and registered with the stage.
  logic [3:0]      other_mask;
  logic [3:0][1:0] select_set_point;
  logic [2:0]      select_set_count;
  logic [3:0][1:0] select_other_point;
  logic [2:0]      select_other_count;
  logic [3:0][1:0] set_point;
  logic [2:0]      set_count;
  logic [1:0]      top;
  logic [3:0][1:0] other_point;
  logic [2:0]      other_count;

  assign select_mask = masks[select_polynomial];
  assign other_mask  = ~select_mask & nt_mask;

  always_comb begin
    select_set_point   = '0;
    select_set_count   = '0;
    select_other_point = '0;
    select_other_count = '0;
    for (int j = 0; j < 4; j++) begin
      if (select_mask[j]) begin
        select_set_point[select_set_count[1:0]] = 2'(j);
        select_set_count = select_set_count + 3'd1;
      end
      if (other_mask[j]) begin
        select_other_point[select_other_count[1:0]] = 2'(j);
        select_other_count = select_other_count + 3'd1;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    set_point   <= select_set_point;
    set_count   <= select_set_count;
    top         <= 2'(select_set_count - 3'd1);
    other_point <= select_other_point;
    other_count <= select_other_count;
  end

  // JOB DESCRIPTOR
  operand_t   issue_a;
  operand_t   issue_b;
  operand_t   issue_c;
  logic [1:0] issue_action;
  logic [1:0] issue_macro;
  logic [5:0] issue_entry;
  logic       has_job;
  logic [2:0] next_count;
  logic [1:0] next_offset;
  logic [2:0] next_step;
  logic [5:0] coefficient_entry;
  logic [5:0] carry_entry;
  logic [1:0] newton_k;
  logic [1:0] newton_low;
  logic [1:0] horner_t;
  logic [2:0] pair_index;

  assign coefficient_entry = {1'b0, stage_polynomial};
  assign carry_entry       = {1'b1, stage_polynomial};
  assign newton_k          = top - stage_offset;
  assign newton_low        = set_point[2'(newton_k - stage_count[1:0])];
  assign horner_t          = 2'(set_count - 3'd2 - stage_count);

  // Pair (a, b), a > b, has index a(a-1)/2 + b.
  always_comb begin
    case (set_point[newton_k])
      2'd1:    pair_index = 3'd0;
      2'd2:    pair_index = 3'd1;
      default: pair_index = 3'd3;
    endcase
    pair_index = pair_index + {1'b0, newton_low};
  end

  always_comb begin
    issue_a      = '{SRC_ZERO, 3'd0, 6'd0};
    issue_b      = '{SRC_ZERO, 3'd0, 6'd0};
    issue_c      = '{SRC_ZERO, 3'd0, 6'd0};
    issue_action = ACT_WRITE;
    issue_macro  = '0;
    issue_entry  = coefficient_entry;
    has_job      = 1'b0;
    next_count   = stage_count;
    next_offset  = stage_offset;
    next_step    = stage_step;

    case (stage_program)
      PROG_NEWTON: begin
        has_job     = stage_count < set_count;
        issue_macro = set_point[newton_k];
        if (stage_step == 3'd0) begin
          issue_a   = '{SRC_MEMORY, {1'b0, set_point[2'(newton_k - 2'd1)]}, coefficient_entry};
          issue_b   = '{SRC_NEG_ONE, 3'd0, 6'd0};
          issue_c   = '{SRC_MEMORY, {1'b0, set_point[newton_k]}, coefficient_entry};
          next_step = 3'd1;
        end else begin
          issue_a   = '{SRC_MEMORY, {1'b0, set_point[newton_k]}, coefficient_entry};
          issue_b   = '{SRC_WEIGHT, pair_index, 6'd0};
          next_step = 3'd0;
          if ({1'b0, newton_k} > stage_count) begin
            next_offset = stage_offset + 2'd1;
          end else begin
            next_count  = stage_count + 3'd1;
            next_offset = 2'd0;
          end
        end
      end

      PROG_CHECK: begin
        has_job      = stage_count < set_count;
        issue_a      = '{SRC_MEMORY, {1'b0, set_point[stage_count[1:0]]}, coefficient_entry};
        issue_b      = '{SRC_NEG_ONE, 3'd0, 6'd0};
        issue_c      = '{SRC_MEMORY, {1'b0, set_point[stage_count[1:0]]}, carry_entry};
        issue_action = ACT_CHECK;
        next_count   = stage_count + 3'd1;
      end

      PROG_POINT: begin
        has_job     = stage_count == 3'd0;
        issue_a     = '{SRC_POINT, {1'b0, stage_polynomial[1:0]}, 6'd0};
        issue_b     = '{SRC_NEG_ONE, 3'd0, 6'd0};
        issue_c     = '{SRC_Z, 3'd0, 6'd0};
        issue_macro = 2'd2;
        issue_entry = ENTRY_Z_DIFFERENCE + {4'd0, stage_polynomial[1:0]};
        next_count  = 3'd1;
      end

      PROG_VANISH: begin
        has_job = stage_count < batch_points;
        if (stage_count == 3'd0)
          issue_a = '{SRC_NEG_ONE, 3'd0, 6'd0};
        else
          issue_a = '{SRC_MEMORY, 3'd2, ENTRY_VANISH};
        issue_b      = '{SRC_MEMORY, 3'd2, ENTRY_Z_DIFFERENCE + {4'd0, stage_count[1:0]}};
        issue_action = (stage_count == batch_points - 3'd1) ? ACT_WRITE_ZT : ACT_WRITE;
        issue_macro  = 2'd2;
        issue_entry  = ENTRY_VANISH;
        next_count   = stage_count + 3'd1;
      end

      PROG_LINEAR: begin
        has_job = stage_step < 3'd4;
        case (stage_step)
          // c_p: gamma^p times e_l over the points outside S_p
          3'd0: begin
            if (stage_count == 3'd0)
              issue_a = '{SRC_LPOWER, {1'b0, stage_polynomial[1:0]}, 6'd0};
            else
              issue_a = '{SRC_MEMORY, 3'd0, carry_entry};
            if (other_count == 3'd0)
              issue_b = '{SRC_MONT_ONE, 3'd0, 6'd0};
            else
              issue_b = '{SRC_MEMORY, 3'd2, ENTRY_Z_DIFFERENCE + {4'd0, other_point[stage_count[1:0]]}};
            issue_macro = 2'd0;
            issue_entry = carry_entry;
            if (stage_count + 3'd1 < other_count) begin
              next_count = stage_count + 3'd1;
            end else begin
              next_count = 3'd0;
              next_step  = (set_count > 3'd1) ? 3'd1 : 3'd2;
            end
          end

          // r_p(z) by Horner from the top Newton coefficient
          3'd1: begin
            if (stage_count == 3'd0)
              issue_a = '{SRC_MEMORY, {1'b0, set_point[top]}, coefficient_entry};
            else
              issue_a = '{SRC_MEMORY, 3'd3, carry_entry};
            issue_b     = '{SRC_MEMORY, 3'd2, ENTRY_Z_DIFFERENCE + {4'd0, set_point[horner_t]}};
            issue_c     = '{SRC_MEMORY, {1'b0, set_point[horner_t]}, coefficient_entry};
            issue_macro = 2'd3;
            issue_entry = carry_entry;
            if (stage_count + 3'd2 < set_count)
              next_count = stage_count + 3'd1;
            else
              next_step = 3'd2;
          end

          // c_p r_p(z)
          3'd2: begin
            issue_a = '{SRC_MEMORY, 3'd0, carry_entry};
            if (set_count == 3'd1)
              issue_b = '{SRC_MEMORY, {1'b0, set_point[0]}, coefficient_entry};
            else
              issue_b = '{SRC_MEMORY, 3'd3, carry_entry};
            issue_macro = 2'd1;
            issue_entry = carry_entry;
            next_step   = 3'd3;
          end

          // -c_p r_p(z)
          default: begin
            issue_a     = '{SRC_MEMORY, 3'd1, carry_entry};
            issue_b     = '{SRC_NEG_ONE, 3'd0, 6'd0};
            issue_macro = 2'd1;
            issue_entry = carry_entry;
            next_step   = 3'd4;
          end
        endcase
      end

      default: has_job = 1'b0;
    endcase
  end

  // SLOT UPDATE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       staged_here;
    logic       step_load;
    logic       step_clk;
    logic [2:0] program_code;
    logic [4:0] polynomial;
    logic [2:0] count;
    logic [1:0] offset;
    logic [2:0] step;

    assign staged_here = stage_valid && (stage_slot == s[2:0]);
    assign step_load   = rst || slot_load[s] || (staged_here && has_job);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_active[s]  <= 1'b0;
        slot_waiting[s] <= 1'b0;
      end else if (slot_load[s]) begin
        slot_active[s]  <= 1'b1;
        slot_waiting[s] <= 1'b0;
      end else begin
        if (pick && (pick_slot == s[2:0]))
          slot_waiting[s] <= 1'b1;
        if (staged_here && !has_job) begin
          slot_active[s]  <= 1'b0;
          slot_waiting[s] <= 1'b0;
        end
        if (result_held && (result_slot == s[2:0]))
          slot_waiting[s] <= 1'b0;
      end
    end

    qe_clock_gate u_step_gate (.clk, .enable(step_load), .scan_en, .gated_clk(step_clk));

    always_ff @(posedge step_clk) begin
      if (rst) begin
        program_code <= '0;
        polynomial   <= '0;
        count        <= '0;
        offset       <= '0;
        step         <= '0;
      end else if (slot_load[s]) begin
        program_code <= load_program[s];
        polynomial   <= load_polynomial[s];
        count        <= (load_program[s] == PROG_NEWTON) ? 3'd1 : 3'd0;
        offset       <= '0;
        step         <= '0;
      end else begin
        count  <= next_count;
        offset <= next_offset;
        step   <= next_step;
      end
    end

    assign slot_program[s]    = program_code;
    assign slot_polynomial[s] = polynomial;
    assign slot_count[s]      = count;
    assign slot_offset[s]     = offset;
    assign slot_step[s]       = step;
  end

  // OPERAND FETCH
  logic                    fetch_active;
  logic [1:0]              fetch_operand;
  operand_t [2:0]          fetch_operands;
  operand_t                fetch_current;
  logic                    fetch_go;
  logic                    read_go;
  logic [SELECTS-1:0]      push_select;
  logic [3:0]              capture_valid;
  logic [3:0][1:0]         capture_operand;
  logic [2:0][SELECTS-1:0] capture_select;

  always_comb begin
    case (fetch_operand)
      2'd1:    fetch_current = fetch_operands[1];
      2'd2:    fetch_current = fetch_operands[2];
      default: fetch_current = fetch_operands[0];
    endcase
  end

  // Each macro has one port, so reads wait while a result is written.
  assign fetch_go = fetch_active && !write_coming;
  assign read_go  = fetch_go && (fetch_current.source == SRC_MEMORY);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy    <= 1'b0;
      fetch_active  <= 1'b0;
      fetch_operand <= '0;
    end else begin
      if (pick)
        issue_busy <= 1'b1;
      else if ((stage_valid && !has_job) || job_accepted)
        issue_busy <= 1'b0;

      if (stage_valid && has_job) begin
        fetch_active  <= 1'b1;
        fetch_operand <= 2'd0;
      end else if (fetch_go && (fetch_operand == 2'd2)) begin
        fetch_active  <= 1'b0;
        fetch_operand <= 2'd0;
      end else if (fetch_go) begin
        fetch_operand <= fetch_operand + 2'd1;
      end
    end
  end

  logic fetch_clk;

  qe_clock_gate u_fetch_gate (.clk, .enable(stage_valid && has_job), .scan_en, .gated_clk(fetch_clk));

  always_ff @(posedge fetch_clk) begin
    fetch_operands[0] <= issue_a;
    fetch_operands[1] <= issue_b;
    fetch_operands[2] <= issue_c;
    job_tag           <= {TAG_REMAINDER, issue_action, stage_slot, 1'b0, issue_macro, issue_entry};
  end

  always_comb begin
    push_select = '0;
    case (fetch_current.source)
      SRC_MEMORY:   push_select[SEL_MEMORY + int'(fetch_current.index[1:0])] = 1'b1;
      SRC_POINT:    push_select[SEL_POINT + int'(fetch_current.index[1:0])] = 1'b1;
      SRC_WEIGHT:
        if (fetch_current.index < 3'd6)
          push_select[SEL_WEIGHT + int'(fetch_current.index)] = 1'b1;
      SRC_LPOWER:   push_select[SEL_LPOWER + int'(fetch_current.index[1:0])] = 1'b1;
      SRC_Z:        push_select[SEL_Z] = 1'b1;
      SRC_NEG_ONE:  push_select[SEL_NEG_ONE] = 1'b1;
      SRC_MONT_ONE: push_select[SEL_MONT_ONE] = 1'b1;
      default:      push_select = '0;
    endcase
  end

  // Every operand passes the request register and the three-cycle read, so
  // operands land in order a, b, c four cycles after they are fetched.
  always_ff @(posedge clk) begin
    if (rst)
      capture_valid <= '0;
    else
      capture_valid <= {capture_valid[2:0], fetch_go};
  end

  // The select of the capture stage is kept in four copies, one for each
  // quarter of the operand, to bound its load.
  // Each stage is read only while its valid bit is set, so it loads only
  // in the cycle before, as the stage ahead holds a fetched operand.
  logic [3:0][SELECTS-1:0] capture;
  logic [3:0]              capture_clk;

  qe_clock_gate u_capture_gate_0 (.clk, .enable(fetch_active), .scan_en, .gated_clk(capture_clk[0]));

  for (genvar k = 1; k < 4; k++) begin : g_capture_gate
    qe_clock_gate u_gate (.clk, .enable(capture_valid[k-1]), .scan_en, .gated_clk(capture_clk[k]));
  end

  always_ff @(posedge capture_clk[0]) begin
    capture_operand[0] <= fetch_operand;
    capture_select[0]  <= push_select;
  end

  always_ff @(posedge capture_clk[1]) begin
    capture_operand[1] <= capture_operand[0];
    capture_select[1]  <= capture_select[0];
  end

  always_ff @(posedge capture_clk[2]) begin
    capture_operand[2] <= capture_operand[1];
    capture_select[2]  <= capture_select[1];
  end

  always_ff @(posedge capture_clk[3]) begin
    capture_operand[3] <= capture_operand[2];
    capture            <= {4{capture_select[2]}};
  end

  // STATE MEMORY
  // Requests leave from registers, since the top merges them with the other
  // owners' on the way to the memory wrappers. A result is written in the
  // cycle after it arrives, with its value from the result register.
  logic       request_write;
  logic [5:0] request_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_ce      <= '0;
      request_write <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++)
        state_ce[j] <= write_coming ? (result_tag[7:6] == 2'(j)) : (read_go && (fetch_current.index[1:0] == 2'(j)));
      request_write <= write_coming;
    end
  end

  always_ff @(posedge clk)
    request_entry <= write_coming ? result_tag[5:0] : fetch_current.entry;

  for (genvar j = 0; j < 4; j++) begin : g_state
    assign state_we[j]    = request_write;
    assign state_addr[j]  = request_entry;
    assign state_wdata[j] = result_value;
  end

  // OPERAND CAPTURE
  logic [255:0] operand_value;
  logic [2:0]   operand_load;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [63:0] part;

    always_comb begin
      part = '0;
      for (int j = 0; j < 4; j++) begin
        part = part | ({64{capture[q][SEL_MEMORY + j]}} & state_rdata[j][64*q +: 64]);
        part = part | ({64{capture[q][SEL_POINT + j]}} & points[j][64*q +: 64]);
        part = part | ({64{capture[q][SEL_LPOWER + j]}} & lpowers[j][64*q +: 64]);
      end
      for (int i = 0; i < 6; i++)
        part = part | ({64{capture[q][SEL_WEIGHT + i]}} & pair_weights[i][64*q +: 64]);
      part = part | ({64{capture[q][SEL_Z]}} & z_value[64*q +: 64]);
      part = part | ({64{capture[q][SEL_NEG_ONE]}} & NEG_ONE[64*q +: 64]);
      part = part | ({64{capture[q][SEL_MONT_ONE]}} & MONT_ONE[64*q +: 64]);
    end

    assign operand_value[64*q +: 64] = part;
  end

  for (genvar x = 0; x < 3; x++) begin : g_operand
    logic         gated_clk;
    logic [255:0] value;

    assign operand_load[x] = capture_valid[3] && (capture_operand[3] == x[1:0]);

    qe_clock_gate u_gate (.clk, .enable(operand_load[x]), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk)
      value <= operand_value;

    if (x == 0) begin : g_a
      assign job_a = value;
    end else if (x == 1) begin : g_b
      assign job_b = value;
    end else begin : g_c
      assign job_c = value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      job_valid <= 1'b0;
    else if (operand_load[2])
      job_valid <= 1'b1;
    else if (job_ready)
      job_valid <= 1'b0;
  end

  // STAGE CHECK
  logic [31:0] fail_mask;
  logic        fail_clear;

  // The clear is registered to keep the reset tree off the mask; the first
  // check result comes many cycles after QCHECK is entered.
  always_ff @(posedge clk)
    fail_clear <= rst || (phase_entry && phase_now == PH_QCHECK);

  logic fail_set;
  logic fail_clk;

  assign fail_set = result_held && (result_action == ACT_CHECK) && result_nonzero;

  qe_clock_gate u_fail_gate (.clk, .enable(fail_clear || fail_set), .scan_en, .gated_clk(fail_clk));

  always_ff @(posedge fail_clk) begin
    if (fail_clear)
      fail_mask <= '0;
    else
      fail_mask[result_entry] <= 1'b1;
  end

  // POLYNOMIAL SEQUENCE
  logic       sweep_phase;
  logic [5:0] next_polynomial;
  logic       sweep_load;
  logic [2:0] free_slot;

  assign sweep_phase = (phase_now == PH_NEWTON) || (phase_now == PH_QCHECK);
  assign sweep_load  = sweep_phase && !phase_entry && (next_polynomial < batch_polynomials) && !(&slot_active);

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_active[s])
        free_slot = 3'(s);
  end

  always_ff @(posedge clk) begin
    if (rst || phase_entry)
      next_polynomial <= '0;
    else if (sweep_load)
      next_polynomial <= next_polynomial + 6'd1;
  end

  // LINEARIZATION SEQUENCE
  localparam logic [1:0] LIN_WAIT   = 2'd0;  // z is used only once the first powers arrive
  localparam logic [1:0] LIN_POINTS = 2'd1;
  localparam logic [1:0] LIN_GROUPS = 2'd2;

  localparam int VANISH_SLOT = 4;

  logic [1:0] linear_stage;
  logic       group_busy;
  logic [2:0] group_number;
  logic       groups_finished;
  logic       in_lscalar;
  logic       points_load;
  logic       vanish_load;
  logic       group_load;
  logic       group_complete;
  logic [2:0] last_group;

  assign in_lscalar     = (phase_now == PH_LSCALAR) && !phase_entry;
  assign points_load    = in_lscalar && (linear_stage == LIN_WAIT) && lpower_valid;
  assign vanish_load    = in_lscalar && (linear_stage == LIN_POINTS) && all_idle;
  assign group_load     = in_lscalar && (linear_stage == LIN_GROUPS) && lpower_valid && !group_busy;
  assign group_complete = in_lscalar && group_busy && !(|slot_active[3:0]) && !status_valid;
  assign last_group     = 3'((batch_polynomials - 6'd1) >> 2);
  assign lpower_taken   = group_complete;

  always_ff @(posedge clk) begin
    if (rst || phase_entry) begin
      linear_stage <= LIN_WAIT;
      group_busy   <= 1'b0;
      group_number <= '0;
    end else begin
      if (points_load)
        linear_stage <= LIN_POINTS;
      if (vanish_load)
        linear_stage <= LIN_GROUPS;
      if (group_load) begin
        group_busy   <= 1'b1;
        group_number <= lpower_group;
      end else if (group_complete) begin
        group_busy <= 1'b0;
      end
    end
  end

  // SLOT LOADS
  always_comb begin
    slot_load       = '0;
    load_program    = '0;
    load_polynomial = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (sweep_load && (free_slot == 3'(s))) begin
        slot_load[s]       = 1'b1;
        load_program[s]    = (phase_now == PH_NEWTON) ? PROG_NEWTON : PROG_CHECK;
        load_polynomial[s] = next_polynomial[4:0];
      end
      if (points_load && (s < 4) && (3'(s) < batch_points)) begin
        slot_load[s]       = 1'b1;
        load_program[s]    = PROG_POINT;
        load_polynomial[s] = 5'(s);
      end
      if (vanish_load && (s == VANISH_SLOT)) begin
        slot_load[s]    = 1'b1;
        load_program[s] = PROG_VANISH;
      end
      if (group_load && (s < 4) && ({1'b0, lpower_group, 2'(s)} < batch_polynomials)) begin
        slot_load[s]       = 1'b1;
        load_program[s]    = PROG_LINEAR;
        load_polynomial[s] = {lpower_group, 2'(s)};
      end
    end
  end

  // REPORTS AND PHASE EVENTS
  logic phase_reported;
  logic status_accepted;
  logic newton_finished;
  logic check_finished;
  logic report_setup;
  logic report_check;

  assign status_accepted = status_valid && status_ready;
  assign newton_finished = (phase_now == PH_NEWTON) && !phase_entry && (next_polynomial == batch_polynomials) && all_idle;
  assign check_finished  = (phase_now == PH_QCHECK) && !phase_entry && (next_polynomial == batch_polynomials) && all_idle && h_emitted_all;
  assign report_setup    = newton_finished && !phase_reported && !status_valid;
  assign report_check    = check_finished && !phase_reported && !status_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid    <= 1'b0;
      phase_reported  <= 1'b0;
      groups_finished <= 1'b0;
      newton_done     <= 1'b0;
      qcheck_done     <= 1'b0;
      lscalar_done    <= 1'b0;
    end else begin
      newton_done  <= status_accepted && (status_code == ST_SETUP_DONE);
      qcheck_done  <= status_accepted && (status_code == ST_QUOTIENT_DONE);
      lscalar_done <= 1'b0;

      if (status_accepted) begin
        status_valid <= 1'b0;
        if ((status_code == ST_LPOWER_FREE) && (status_payload[2:0] == last_group))
          groups_finished <= 1'b1;
      end

      if (phase_entry) begin
        phase_reported  <= 1'b0;
        groups_finished <= 1'b0;
      end else if (report_setup || report_check) begin
        status_valid   <= 1'b1;
        phase_reported <= 1'b1;
      end else if (group_complete) begin
        status_valid <= 1'b1;
      end else if (in_lscalar && groups_finished && all_idle && !phase_reported) begin
        lscalar_done   <= 1'b1;
        phase_reported <= 1'b1;
      end
    end
  end

  logic status_clk;

  qe_clock_gate u_status_gate (
    .clk,
    .enable    (report_setup || report_check || group_complete),
    .scan_en,
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (report_setup) begin
      status_code    <= ST_SETUP_DONE;
      status_payload <= '0;
    end else if (report_check) begin
      status_code    <= ST_QUOTIENT_DONE;
      status_payload <= fail_mask;
    end else begin
      status_code    <= ST_LPOWER_FREE;
      status_payload <= {29'd0, group_number};
    end
  end

endmodule
