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

  localparam int QUEUE_ENTRIES = 8;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_ACC_WAIT,
    RING_ACC_CAPTURE,
    RING_ACC_ADD,
    RING_ACC_WRITE,
    RING_TAKE_ZERO,
    RING_TAKE_WAIT,
    RING_TAKE_CAPTURE
  } ring_state_t;

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_TAKE,
    EMIT_TAKE_WAIT,
    EMIT_JOB,
    EMIT_RESULT,
    EMIT_SEND,
    EMIT_SENT
  } emit_state_t;

  // PASS CONTROL
  // The phase flags are registered here, so the unit follows the phase one
  // cycle late; the window counters clear outside the passes.
  logic        h_mode;
  logic        w_mode;
  logic        in_pass;
  logic        in_clear;
  logic [17:0] window_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_mode   <= 1'b0;
      w_mode   <= 1'b0;
      in_clear <= 1'b0;
    end else begin
      h_mode   <= (phase == PH_QPASS) || (phase == PH_QCHECK);
      w_mode   <= (phase == PH_LPASS);
      in_clear <= (phase == PH_CLEAR);
    end
  end

  assign in_pass = h_mode || w_mode;

  always_ff @(posedge clk)
    window_count <= {batch_nb, 2'b00};

  // DIVIDER INPUTS
  logic        acc_issue_q;
  logic [1:0]  acc_window_q;
  logic [15:0] range_issued_q;

  always_ff @(posedge clk) begin
    if (rst)
      acc_issue_q <= 1'b0;
    else
      acc_issue_q <= acc_issue;
    acc_window_q   <= acc_window[1:0];
    range_issued_q <= range_issued;
  end

  // ACCUMULATE QUEUE
  logic [QUEUE_ENTRIES-1:0][255:0] queue_data;
  logic [QUEUE_ENTRIES-1:0][7:0]   queue_entry;
  logic [QUEUE_ENTRIES-1:0][1:0]   queue_window;
  logic [QUEUE_ENTRIES-1:0]        queue_clk;
  logic [2:0]                      queue_write;
  logic [2:0]                      queue_read;
  logic [3:0][QUEUE_ENTRIES-1:0]   queue_head;  // queue_read one-hot, a copy for each quarter of the word
  logic [3:0]                      queue_count;
  logic [3:0]                      queue_count_next;
  logic                            queue_any;  // queue_count is not zero
  logic                            queue_push;
  logic                            queue_pop;

  assign queue_push = result_valid && (result_tag[15:14] == TAG_ACCUM);

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_queue
    qe_clock_gate u_entry_gate (
      .clk,
      .enable    (queue_push && (queue_write == 3'(e))),
      .scan_en,
      .gated_clk (queue_clk[e])
    );

    logic [265:0] stored;

    always_ff @(posedge queue_clk[e])
      stored <= {result_tag[9:0], result_data};

    assign queue_data[e]   = stored[255:0];
    assign queue_entry[e]  = stored[263:256];
    assign queue_window[e] = stored[265:264];
  end

  assign queue_count_next = queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_count <= '0;
      queue_any   <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 3'd1;
      queue_count <= queue_count_next;
      queue_any   <= queue_count_next != 4'd0;
    end
  end

  logic pop_clk;

  qe_clock_gate u_pop_gate (.clk, .enable(rst || queue_pop), .scan_en, .gated_clk(pop_clk));

  always_ff @(posedge pop_clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_head <= {4{QUEUE_ENTRIES'(1)}};
    end else begin
      queue_read <= queue_read + 3'd1;
      for (int q = 0; q < 4; q++)
        queue_head[q] <= {queue_head[q][QUEUE_ENTRIES-2:0], queue_head[q][QUEUE_ENTRIES-1]};
    end
  end

  always_ff @(posedge clk)
    if (!rst)
      assert (!(queue_push && !queue_pop && queue_count == 4'(QUEUE_ENTRIES)));

  // RING CLEAR
  // Emission and the division write zero into every entry they read, so the
  // ring is empty after each batch and needs clearing only after reset.
  logic       clearing;
  logic       clear_finished;
  logic [7:0] clear_addr;

  assign clearing     = in_clear && !clear_finished;
  assign ring_cleared = (phase == PH_CLEAR) && clear_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr     <= '0;
      clear_finished <= 1'b0;
    end else if (clearing) begin
      clear_addr     <= clear_addr + 8'd1;
      clear_finished <= (clear_addr == 8'd255);
    end
  end

  // RING OPERATIONS
  ring_state_t  ring_state;
  logic [1:0]   ring_wait;
  logic [3:0]   add_step;
  logic         adding;       // word pairs summed, steps 0-7
  logic         carrying;     // sums carried, steps 1-8
  logic         borrowing;    // differences borrowed, steps 3-10
  logic [7:0]   op_entry;
  logic [1:0]   op_window;
  logic [255:0] sum_word;
  logic [255:0] diff_word;
  logic         add_carry;
  logic         sub_borrow;
  logic [2:0]   modulus_index;
  logic [31:0]  modulus_word;
  logic         take_request;
  logic [7:0]   take_entry;
  logic         take_start;
  logic         take_done;
  logic [255:0] take_data;
  logic         acc_done;

  assign queue_pop  = (ring_state == RING_IDLE) && !clearing && queue_any;
  assign take_start = (ring_state == RING_IDLE) && !clearing && !queue_any && take_request;
  assign take_done  = (ring_state == RING_TAKE_CAPTURE);
  assign acc_done   = (ring_state == RING_ACC_WRITE);

  // The ring request is registered, so a read returns four cycles after it is decided.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_state  <= RING_IDLE;
      ring_wait   <= '0;
      add_step    <= '0;
      adding      <= 1'b0;
      carrying    <= 1'b0;
      borrowing   <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE:
          if (queue_pop) begin
            ring_state <= RING_ACC_WAIT;
            ring_wait  <= 2'd2;
          end else if (take_start) begin
            ring_state <= RING_TAKE_ZERO;
          end
        RING_ACC_WAIT:
          if (ring_wait == 2'd0)
            ring_state <= RING_ACC_CAPTURE;
          else
            ring_wait <= ring_wait - 2'd1;
        RING_ACC_CAPTURE: begin
          ring_state <= RING_ACC_ADD;
          add_step   <= '0;
          adding     <= 1'b1;
        end
        RING_ACC_ADD: begin
          add_step    <= add_step + 4'd1;
          adding      <= (add_step < 4'd7);
          carrying    <= (add_step < 4'd8);
          borrowing   <= (add_step > 4'd1) && (add_step < 4'd10);
          if (add_step == 4'd10)
            ring_state <= RING_ACC_WRITE;
        end
        RING_TAKE_ZERO: begin
          ring_state <= RING_TAKE_WAIT;
          ring_wait  <= 2'd1;
        end
        RING_TAKE_WAIT:
          if (ring_wait == 2'd0)
            ring_state <= RING_TAKE_CAPTURE;
          else
            ring_wait <= ring_wait - 2'd1;
        default:
          ring_state <= RING_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      op_entry  <= queue_entry[queue_read];
      op_window <= queue_window[queue_read];
    end else if (take_start) begin
      op_entry <= take_entry;
    end
  end

  // MODULAR ADD
  // The sum and q are taken 32 bits a cycle, each word in two stages: its
  // bytes are summed without a carry in, and the next stage adds the byte
  // carries, so that four gates pass the carry from word to word. The
  // difference follows the sum the same way, two steps behind, and the
  // borrow out of the last word picks the result. The word of q that step s
  // subtracts is looked up in step s - 1.
  logic [3:0][8:0]  pair_sum;
  logic [4:0]       byte_carry;
  logic             carry_out;
  logic [31:0]      carried_word;
  logic [3:0][8:0]  pair_difference;
  logic [4:0]       byte_borrow;
  logic             borrow_out;
  logic [31:0]      borrowed_word;
  logic             sum_clk;
  logic             diff_clk;
  logic             pair_clk;

  assign modulus_index = 3'(add_step - 4'd1);

  always_ff @(posedge clk)
    modulus_word <= MODULUS[32*modulus_index +: 32];

  assign byte_carry[0]  = add_carry;
  assign byte_borrow[0] = sub_borrow;

  // The byte pairs are read only in RING_ACC_ADD, which follows
  // RING_ACC_CAPTURE, so they load only in those two states.
  qe_clock_gate u_pair_gate (
    .clk,
    .enable    ((ring_state == RING_ACC_CAPTURE) || (ring_state == RING_ACC_ADD)),
    .scan_en,
    .gated_clk (pair_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_byte
    always_ff @(posedge pair_clk) begin
      pair_sum[k]        <= 9'(sum_word[8*k +: 8]) + 9'(diff_word[8*k +: 8]);
      pair_difference[k] <= {1'b0, sum_word[224 + 8*k +: 8]} - {1'b0, modulus_word[8*k +: 8]};
    end

    assign byte_carry[k+1]         = pair_sum[k][8] || (&pair_sum[k][7:0] && byte_carry[k]);
    assign carried_word[8*k +: 8]  = pair_sum[k][7:0] + 8'(byte_carry[k]);
    assign byte_borrow[k+1]        = pair_difference[k][8] || (pair_difference[k][7:0] == '0 && byte_borrow[k]);
    assign borrowed_word[8*k +: 8] = pair_difference[k][7:0] - 8'(byte_borrow[k]);
  end

  assign carry_out  = byte_carry[4];
  assign borrow_out = byte_borrow[4];

  always_ff @(posedge clk) begin
    if (ring_state == RING_ACC_CAPTURE) begin
      add_carry  <= 1'b0;
      sub_borrow <= 1'b0;
    end else begin
      if (carrying)
        add_carry <= carry_out;
      if (borrowing)
        sub_borrow <= borrow_out;
    end
  end

  // The sum register takes the ring word and then shifts the addend's
  // partner out at the bottom and the carried words in at the top; the
  // difference register does the same with the addend and the differences.
  qe_clock_gate u_sum_gate (
    .clk,
    .enable    ((ring_state == RING_ACC_CAPTURE) || adding || carrying),
    .scan_en,
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk)
    if (ring_state == RING_ACC_CAPTURE)
      sum_word <= ring_rdata;
    else
      sum_word <= {carried_word, sum_word[255:32]};

  qe_clock_gate u_diff_gate (
    .clk,
    .enable    (queue_pop || (ring_state == RING_ACC_ADD)),
    .scan_en,
    .gated_clk (diff_clk)
  );

  // The select is the ring state rather than the pop, which comes late, and
  // the queue entry is picked by the one-hot copies of the read pointer.
  logic [255:0] queue_value;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [63:0] part;

    always_comb begin
      part = '0;
      for (int e = 0; e < QUEUE_ENTRIES; e++)
        part = part | ({64{queue_head[q][e]}} & queue_data[e][64*q +: 64]);
    end

    assign queue_value[64*q +: 64] = part;
  end

  always_ff @(posedge diff_clk)
    if (ring_state == RING_ACC_ADD)
      diff_word <= {borrowed_word, diff_word[255:32]};
    else
      diff_word <= queue_value;

  logic take_clk;

  qe_clock_gate u_take_gate (.clk, .enable(take_done), .scan_en, .gated_clk(take_clk));

  always_ff @(posedge take_clk)
    take_data <= ring_rdata;

  // RING REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ce <= 1'b0;
      ring_we <= 1'b0;
    end else begin
      ring_ce <= clearing || queue_pop || take_start || (ring_state == RING_TAKE_ZERO) || acc_done;
      ring_we <= clearing || (ring_state == RING_TAKE_ZERO) || acc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing)
      ring_addr <= clear_addr;
    else if (queue_pop)
      ring_addr <= queue_entry[queue_read];
    else if (take_start)
      ring_addr <= take_entry;
    else
      ring_addr <= op_entry;
  end

  logic ring_write_clk;

  qe_clock_gate u_ring_write_gate (
    .clk,
    .enable    (acc_done || clearing || (ring_state == RING_TAKE_ZERO)),
    .scan_en,
    .gated_clk (ring_write_clk)
  );

  always_ff @(posedge ring_write_clk)
    if (acc_done)
      ring_wdata <= sub_borrow ? sum_word : diff_word;
    else
      ring_wdata <= '0;

  // OUTSTANDING ACCUMULATES
  logic [3:0][7:0] outstanding;
  logic            outstanding_clk;

  qe_clock_gate u_outstanding_gate (
    .clk,
    .enable    (rst || acc_issue_q || acc_done),
    .scan_en,
    .gated_clk (outstanding_clk)
  );

  always_ff @(posedge outstanding_clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        logic up;
        logic down;

        up   = acc_issue_q && (acc_window_q == 2'(w));
        down = acc_done && (op_window == 2'(w));
        if (up && !down)
          outstanding[w] <= outstanding[w] + 8'd1;
        else if (down && !up)
          outstanding[w] <= outstanding[w] - 8'd1;
      end
    end
  end

  // WINDOW EMISSION
  emit_state_t  emit_state;
  logic [5:0]   emit_step;
  logic         window_open;
  logic         window_step;
  logic         last_window;
  logic         final_position;
  logic [7:0]   emit_entry;
  logic [255:0] carry;
  logic         carry_nonzero;
  logic         division_result;
  logic         own_request;
  logic         own_accept;
  logic         own_leave;
  logic [15:0]  own_header;

  // The window check is registered, and the window count follows the last
  // packet of a window a cycle late. The check is dropped until the count
  // has moved, so that a stale check never opens the next window.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
    end else begin
      window_open <= in_pass && ({2'b00, window_emitted} < window_count) && (range_issued_q > window_emitted) && (outstanding[window_emitted[1:0]] == 8'd0) && !((emit_state == EMIT_SENT) && (emit_step == 6'd63)) && !window_step;
    end
  end

  always_ff @(posedge clk)
    last_window <= ({2'b00, window_emitted} == window_count - 18'd1);

  assign final_position  = last_window && (emit_step == 6'd63);
  assign emit_entry      = ~{window_emitted[1:0], emit_step};
  assign take_request    = (emit_state == EMIT_TAKE);
  assign take_entry      = emit_entry;
  assign division_result = result_valid && (result_tag[15:14] == TAG_WDIV);
  assign own_request     = (emit_state == EMIT_SEND);

  always_comb begin
    if (h_mode)
      own_header = {PKT_HCOEF, instance_number, emit_entry};
    else if (final_position)
      own_header = {PKT_STATUS, instance_number, ST_BATCH_DONE};
    else
      own_header = {PKT_WCOEF, instance_number, emit_entry - 8'd1};
  end

  logic window_clk;

  qe_clock_gate u_window_gate (.clk, .enable(rst || !in_pass || window_step), .scan_en, .gated_clk(window_clk));

  always_ff @(posedge window_clk)
    if (rst || !in_pass)
      window_emitted <= '0;
    else
      window_emitted <= window_emitted + 16'd1;

  always_ff @(posedge clk) begin
    if (rst || !in_pass) begin
      emit_state  <= EMIT_IDLE;
      emit_step   <= '0;
      window_step <= 1'b0;
    end else begin
      window_step <= (emit_state == EMIT_SENT) && own_leave && (emit_step == 6'd63);
      case (emit_state)
        EMIT_IDLE:
          if (window_open)
            emit_state <= EMIT_TAKE;
        EMIT_TAKE:
          if (take_start)
            emit_state <= EMIT_TAKE_WAIT;
        EMIT_TAKE_WAIT:
          if (take_done)
            emit_state <= w_mode ? EMIT_JOB : EMIT_SEND;
        EMIT_JOB:
          if (job_ready)
            emit_state <= EMIT_RESULT;
        EMIT_RESULT:
          if (division_result)
            emit_state <= EMIT_SEND;
        EMIT_SEND:
          if (own_accept)
            emit_state <= EMIT_SENT;
        default:
          if (own_leave) begin
            emit_state <= EMIT_IDLE;
            emit_step  <= emit_step + 6'd1;
          end
      endcase
    end
  end

  // Whether the carry is zero is found as it is loaded, from the result
  // register, so the final status does not wait on a 256-bit reduction.
  // Outside LPASS the clear is clocked only while carry_nonzero shows a
  // word left to clear.
  logic carry_clk;

  qe_clock_gate u_carry_gate (
    .clk,
    .enable    (rst || (!w_mode && carry_nonzero) || (emit_state == EMIT_RESULT && division_result)),
    .scan_en,
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk)
    if (rst || !w_mode) begin
      carry         <= '0;
      carry_nonzero <= 1'b0;
    end else if (emit_state == EMIT_RESULT && division_result) begin
      carry         <= result_data;
      carry_nonzero <= result_data != '0;
    end

  always_ff @(posedge clk)
    if (rst)
      h_emitted_all <= 1'b0;
    else
      h_emitted_all <= h_mode && ({2'b00, window_emitted} == window_count);

  // DIVISION JOBS
  // job_valid is a flop beside the emission state, since the pool's operand
  // select fans out from it.
  always_ff @(posedge clk)
    if (rst || !in_pass)
      job_valid <= 1'b0;
    else if (emit_state == EMIT_TAKE_WAIT && take_done && w_mode)
      job_valid <= 1'b1;
    else if (job_ready)
      job_valid <= 1'b0;

  assign job_a     = z_value;
  assign job_b     = carry;
  assign job_c     = take_data;
  assign job_tag   = {TAG_WDIV, 14'd0};

  // RESULT PACKETS, reports before own packets
  logic out_own;
  logic out_final;
  logic out_load;

  assign out_load        = !local_valid || local_ready;
  assign status_ready[0] = out_load && status_valid[0];
  assign status_ready[1] = out_load && status_valid[1] && !status_valid[0];
  assign own_accept      = out_load && own_request && (status_valid == 2'b00);
  assign own_leave       = local_valid && local_ready && out_own;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= 1'b0;
      out_own     <= 1'b0;
      out_final   <= 1'b0;
    end else if (out_load) begin
      local_valid <= (status_valid != 2'b00) || own_request;
      out_own     <= (status_valid == 2'b00) && own_request;
      out_final   <= (status_valid == 2'b00) && own_request && w_mode && final_position;
    end
  end

  // The packet register is clock gated by its load, so that the result
  // chain's ready reaches one gate rather than every payload bit.
  logic packet_load;
  logic packet_clk;

  assign packet_load = status_ready[0] || status_ready[1] || own_accept;

  qe_clock_gate u_packet_gate (
    .clk,
    .enable    (packet_load),
    .scan_en,
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (status_ready[0]) begin
      local_header  <= {PKT_STATUS, instance_number, status_code[0]};
      local_payload <= {224'd0, status_payload[0]};
    end else if (status_ready[1]) begin
      local_header  <= {PKT_STATUS, instance_number, status_code[1]};
      local_payload <= {224'd0, status_payload[1]};
    end else begin
      local_header  <= own_header;
      if (h_mode)
        local_payload <= take_data;
      else if (final_position)
        local_payload <= {255'd0, carry_nonzero};
      else
        local_payload <= carry;
    end
  end

  always_ff @(posedge clk)
    if (rst)
      batch_done <= 1'b0;
    else
      batch_done <= local_valid && local_ready && out_final;

endmodule
