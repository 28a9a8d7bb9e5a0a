// Montgomery lane: mont(a, b) + c mod q, word-serial CIOS with two jobs in flight.
module qe_lane
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // JOB IN
  input  logic         in_valid,
  output logic         in_ready,
  output logic [5:0]   in_wait,   // cycles from a job taken now to its start
  input  logic [255:0] in_a,
  input  logic [255:0] in_b,
  input  logic [255:0] in_c,
  input  logic [15:0]  in_tag,

  // RESULT OUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [15:0]  out_tag
);

  // The schedule repeats every 34 cycles: slot 0 products a_j b_i and m
  // (phases 0-8), slot 1 products m q_j (9-16), slot 0 products m q_j
  // (17-24), slot 1 products a_j b_i and m (25-33).
  localparam logic [5:0] LAST_PHASE = 6'd33;

  // Issue to accumulate is three cycles, so when m is issued at step 8 the
  // row's new t_0 has been pushed and shifted four times, to word 3.
  localparam int REDUCE_TAP = 3;

  localparam logic [255:0] MODULUS_TWICE = MODULUS << 1;

  typedef struct packed {
    logic       slot;
    logic       reduce;  // products m q_j
    logic [3:0] step;
    logic       first;
    logic       last;
  } product_t;

  // SCHEDULE
  logic [5:0] phase;
  logic       phase_slot;
  logic       phase_reduce;
  logic [3:0] phase_step;

  always_comb begin
    if (phase < 6'd9) begin
      phase_slot   = 1'b0;
      phase_reduce = 1'b0;
      phase_step   = phase[3:0];
    end else if (phase < 6'd17) begin
      phase_slot   = 1'b1;
      phase_reduce = 1'b1;
      phase_step   = 4'(phase - 6'd9);
    end else if (phase < 6'd25) begin
      phase_slot   = 1'b0;
      phase_reduce = 1'b1;
      phase_step   = 4'(phase - 6'd17);
    end else begin
      phase_slot   = 1'b1;
      phase_reduce = 1'b0;
      phase_step   = 4'(phase - 6'd25);
    end
  end

  // SLOT STATE
  logic [1:0]       loaded;   // operand registers hold a job
  logic [1:0]       started;  // that job has begun its rows
  logic [1:0]       running;  // rows or final compare in progress
  logic [1:0]       holding;  // result waits in the accumulator
  logic [1:0][2:0]  row;
  logic [1:0][1:0]  excess;   // multiples of q above the result
  logic [1:0][15:0] run_tag;
  logic             idle;

  assign idle = ~|loaded & ~|running;

  always_ff @(posedge clk) begin
    if (rst || idle)
      phase <= '0;
    else if (phase == LAST_PHASE)
      phase <= '0;
    else
      phase <= phase + 6'd1;
  end

  // JOB REGISTERS
  logic [1:0]        load;
  logic [1:0]        job_clk;
  logic [1:0][255:0] job_a;
  logic [1:0][255:0] job_b;
  logic [1:0][255:0] job_c;
  logic [1:0][15:0]  job_tag;

  // With both registers free, a job goes to the slot whose start phase comes
  // first; an idle lane restarts at slot 0's phase.
  logic       second_sooner;
  logic [5:0] first_wait;
  logic [5:0] second_wait;

  assign second_sooner = !idle && phase < 6'd25;
  assign in_ready      = ~&loaded;
  assign load[0]       = in_valid & ~loaded[0] & (loaded[1] | !second_sooner);
  assign load[1]       = in_valid & ~loaded[1] & (loaded[0] | second_sooner);

  // START WAIT
  // Both waits are registered from the next phase, to keep the port fast.
  logic [5:0] phase_next;

  assign phase_next = (idle || phase == LAST_PHASE) ? '0 : phase + 6'd1;

  always_ff @(posedge clk) begin
    first_wait  <= LAST_PHASE - phase_next;
    second_wait <= phase_next < 6'd25 ? 6'd24 - phase_next : 6'd58 - phase_next;
  end

  always_comb begin
    if (idle)
      in_wait = '0;
    else if (loaded[0] || (!loaded[1] && second_sooner))
      in_wait = second_wait;
    else
      in_wait = first_wait;
  end

  for (genvar s = 0; s < 2; s++) begin : g_job
    qe_clock_gate u_gate (
      .clk,
      .enable    (load[s]),
      .scan_en,
      .gated_clk (job_clk[s])
    );

    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    logic [15:0]  tag;

    always_ff @(posedge job_clk[s]) begin
      a   <= in_a;
      b   <= in_b;
      c   <= in_c;
      tag <= in_tag;
    end

    assign job_a[s]   = a;
    assign job_b[s]   = b;
    assign job_c[s]   = c;
    assign job_tag[s] = tag;
  end

  // ISSUE
  logic [1:0]            drain_begin;
  logic [1:0][7:0][31:0] acc;
  logic [1:0][31:0]      reduce_m;
  logic                  start;
  logic                  issue;
  logic [31:0]           operand_x;
  logic [31:0]           operand_y;

  assign start = ~phase_reduce && phase_step == 4'd0
               && loaded[phase_slot] && !started[phase_slot] && !running[phase_slot]
               && (!holding[phase_slot] || drain_begin[phase_slot]);
  assign issue = running[phase_slot] | start;

  always_comb begin
    if (phase_reduce) begin
      operand_x = reduce_m[phase_slot];
      operand_y = MODULUS[32*phase_step[2:0] +: 32];
    end else if (phase_step[3]) begin
      operand_x = acc[phase_slot][REDUCE_TAP];
      operand_y = N_PRIME;
    end else begin
      operand_x = job_a[phase_slot][32*phase_step[2:0] +: 32];
      operand_y = job_b[phase_slot][32*row[phase_slot] +: 32];
    end
  end

  // MULTIPLIER OPERANDS
  logic        issue_valid;
  product_t    issue_info;
  logic [2:0]  issue_row;
  logic [31:0] factor_x;
  logic [31:0] factor_y;

  always_ff @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always_ff @(posedge clk) begin
    factor_x          <= operand_x;
    factor_y          <= operand_y;
    issue_info.slot   <= phase_slot;
    issue_info.reduce <= phase_reduce;
    issue_info.step   <= phase_step;
    issue_info.first  <= row[phase_slot] == 3'd0;
    issue_info.last   <= row[phase_slot] == 3'd7;
    issue_row         <= row[phase_slot];
  end

  // BYTE PRODUCTS
  logic                  partial_valid;
  product_t              partial_info;
  logic [2:0]            partial_row;
  logic [3:0][3:0][15:0] partial;

  always_ff @(posedge clk) begin
    if (rst)
      partial_valid <= 1'b0;
    else
      partial_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    partial_info <= issue_info;
    partial_row  <= issue_row;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        partial[i][j] <= factor_x[8*i +: 8] * factor_y[8*j +: 8];
  end

  // PRODUCT HALVES
  logic [34:0] low_sum;
  logic [31:0] high_sum;

  assign low_sum = 35'(partial[0][0])
                 + (35'(partial[1][0]) << 8)
                 + (35'(partial[0][1]) << 8)
                 + (35'(partial[2][0]) << 16)
                 + (35'(partial[1][1]) << 16)
                 + (35'(partial[0][2]) << 16)
                 + (35'(partial[3][0][7:0]) << 24)
                 + (35'(partial[2][1][7:0]) << 24)
                 + (35'(partial[1][2][7:0]) << 24)
                 + (35'(partial[0][3][7:0]) << 24);

  assign high_sum = 32'(partial[3][0][15:8])
                  + 32'(partial[2][1][15:8])
                  + 32'(partial[1][2][15:8])
                  + 32'(partial[0][3][15:8])
                  + 32'(partial[3][1])
                  + 32'(partial[2][2])
                  + 32'(partial[1][3])
                  + (32'(partial[3][2]) << 8)
                  + (32'(partial[2][3]) << 8)
                  + (32'(partial[3][3]) << 16);

  logic        product_valid;
  product_t    product_info;
  logic [31:0] product_low;
  logic [2:0]  product_carry;  // carry of the low sum into the high word
  logic [31:0] product_high;   // high word less that carry
  logic [31:0] addend_word;

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    product_info  <= partial_info;
    product_low   <= low_sum[31:0];
    product_carry <= low_sum[34:32];
    product_high  <= high_sum;
    addend_word   <= job_c[partial_info.slot][32*partial_row +: 32];
  end

  // ACCUMULATE
  logic [31:0]      previous_high;
  logic [2:0]       previous_carry;
  logic [1:0]       word_carry;
  logic [1:0][31:0] top_word;
  logic [1:0][1:0]  top_carry;
  logic             reduce_step;  // step 8 of the first half row
  logic [31:0]      acc_t;
  logic [31:0]      acc_addend;
  logic [33:0]      acc_carry;
  logic [33:0]      acc_sum;

  assign reduce_step = !product_info.reduce && product_info.step[3];

  always_comb begin
    if (!product_info.reduce && product_info.first)
      acc_t = '0;
    else if (reduce_step)
      acc_t = top_word[product_info.slot];
    else
      acc_t = acc[product_info.slot][0];
  end

  assign acc_addend = reduce_step ? addend_word : product_low;
  assign acc_carry  = product_info.step == 4'd0 ? '0
                    : 34'(previous_high) + 34'(previous_carry) + 34'(word_carry);
  assign acc_sum    = 34'(acc_t) + 34'(acc_addend) + acc_carry;

  always_ff @(posedge clk) begin
    previous_high  <= product_high;
    previous_carry <= product_carry;
    if (product_valid)
      word_carry <= acc_sum[33:32];
  end

  // The last product of a second half row leaves its carry to be added to
  // word 8 in the next cycle, while the adder serves the other slot.
  logic        tail_valid;
  logic        tail_slot;
  logic        tail_last;
  logic [33:0] tail_sum;

  always_ff @(posedge clk) begin
    if (rst)
      tail_valid <= 1'b0;
    else
      tail_valid <= product_valid && product_info.reduce && product_info.step == 4'd7;
  end

  always_ff @(posedge clk) begin
    tail_slot <= product_info.slot;
    tail_last <= product_info.last;
  end

  assign tail_sum = 34'(top_word[tail_slot]) + 34'(previous_high) + 34'(previous_carry) + 34'(word_carry);

  for (genvar s = 0; s < 2; s++) begin : g_top
    always_ff @(posedge clk) begin
      if (product_valid && reduce_step && product_info.slot == s) begin
        top_word[s]  <= acc_sum[31:0];
        top_carry[s] <= acc_sum[33:32];
        reduce_m[s]  <= product_low;
      end else if (tail_valid && tail_slot == s) begin
        top_word[s]  <= 32'(top_carry[s]) + 32'(tail_sum[33:32]);
      end
    end
  end

  // ACCUMULATOR WORDS
  logic        drain_active;
  logic        drain_slot;
  logic [1:0]  acc_shift;
  logic [1:0]  acc_clk;

  for (genvar s = 0; s < 2; s++) begin : g_acc
    logic        own_tail;
    logic [31:0] acc_in;

    assign own_tail     = tail_valid && tail_slot == s;
    assign acc_in       = own_tail ? tail_sum[31:0] : acc_sum[31:0];
    assign acc_shift[s] = (product_valid && product_info.slot == s && !reduce_step)
                        || own_tail
                        || (drain_active && drain_slot == s);

    qe_clock_gate u_gate (
      .clk,
      .enable    (acc_shift[s]),
      .scan_en,
      .gated_clk (acc_clk[s])
    );

    logic [7:0][31:0] words;

    always_ff @(posedge acc_clk[s])
      words <= {acc_in, words[7:1]};

    assign acc[s] = words;
  end

  // FINAL COMPARE
  logic        compare_valid;
  logic        compare_slot;
  logic [2:0]  compare_word;
  logic        borrow_once;
  logic        borrow_twice;
  logic [31:0] compare_value;
  logic        below_once;
  logic        below_twice;
  logic        compare_done;

  always_ff @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= (product_valid && product_info.reduce && product_info.last && product_info.step != 4'd0)
                    || (tail_valid && tail_last);
  end

  always_ff @(posedge clk) begin
    compare_slot <= tail_valid ? tail_slot : product_info.slot;
    compare_word <= tail_valid ? 3'd7 : 3'(product_info.step - 4'd1);
  end

  assign compare_value = acc[compare_slot][7];
  assign below_once    = 33'(compare_value) < 33'(MODULUS[32*compare_word +: 32])
                                               + 33'(borrow_once && compare_word != 3'd0);
  assign below_twice   = 33'(compare_value) < 33'(MODULUS_TWICE[32*compare_word +: 32])
                                               + 33'(borrow_twice && compare_word != 3'd0);
  assign compare_done  = compare_valid && compare_word == 3'd7;

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      borrow_once  <= below_once;
      borrow_twice <= below_twice;
    end
  end

  // DRAIN
  logic [2:0]        drain_word;
  logic              drain_borrow;
  logic [1:0]        drain_excess;
  logic [31:0]       drain_subtrahend;
  logic [32:0]       drain_diff;
  logic              drain_end;
  logic [1:0]        done;
  logic              older;
  logic [1:0]        result_clk;
  logic [1:0][255:0] result;
  logic [1:0][15:0]  result_tag;
  logic              pick;
  logic              taken;

  assign drain_begin[0] = holding[0] && !done[0] && !drain_active;
  assign drain_begin[1] = holding[1] && !done[1] && !drain_active && !drain_begin[0];

  always_comb begin
    case (drain_excess)
      2'd1:    drain_subtrahend = MODULUS[32*drain_word +: 32];
      2'd2:    drain_subtrahend = MODULUS_TWICE[32*drain_word +: 32];
      default: drain_subtrahend = '0;
    endcase
  end

  assign drain_diff = {1'b0, acc[drain_slot][0]} - {1'b0, drain_subtrahend} - 33'(drain_borrow);
  assign drain_end  = drain_active && drain_word == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_word   <= '0;
    end else if (|drain_begin) begin
      drain_active <= 1'b1;
      drain_word   <= '0;
    end else if (drain_active) begin
      drain_active <= !drain_end;
      drain_word   <= drain_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (|drain_begin) begin
      drain_slot   <= drain_begin[1];
      drain_excess <= excess[drain_begin[1]];
      drain_borrow <= 1'b0;
    end else if (drain_active) begin
      drain_borrow <= drain_diff[32];
    end
  end

  // RESULT REGISTERS
  for (genvar s = 0; s < 2; s++) begin : g_result
    qe_clock_gate u_gate (
      .clk,
      .enable    (drain_active && drain_slot == s),
      .scan_en,
      .gated_clk (result_clk[s])
    );

    logic [255:0] value;

    always_ff @(posedge result_clk[s])
      value <= {drain_diff[31:0], value[255:32]};

    assign result[s] = value;

    always_ff @(posedge clk)
      if (drain_begin[s])
        result_tag[s] <= run_tag[s];
  end

  assign pick      = done[1] && (!done[0] || older);
  assign out_valid = |done;
  assign out_data  = result[pick];
  assign out_tag   = result_tag[pick];
  assign taken     = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst)
      older <= 1'b0;
    else if (drain_end)
      older <= !drain_slot;
  end

  // SLOT CONTROL
  logic release_job;

  assign release_job = product_valid && reduce_step && product_info.last;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        loaded[s]  <= 1'b0;
        started[s] <= 1'b0;
        running[s] <= 1'b0;
        holding[s] <= 1'b0;
        done[s]    <= 1'b0;
        row[s]     <= '0;
      end else begin
        if (load[s])
          loaded[s] <= 1'b1;
        else if (release_job && product_info.slot == s)
          loaded[s] <= 1'b0;

        if (start && phase_slot == s)
          started[s] <= 1'b1;
        else if (release_job && product_info.slot == s)
          started[s] <= 1'b0;

        if (start && phase_slot == s)
          running[s] <= 1'b1;
        else if (compare_done && compare_slot == s)
          running[s] <= 1'b0;

        if (compare_done && compare_slot == s)
          holding[s] <= 1'b1;
        else if (drain_begin[s])
          holding[s] <= 1'b0;

        if (drain_end && drain_slot == s)
          done[s] <= 1'b1;
        else if (taken && pick == s)
          done[s] <= 1'b0;

        if (issue && phase_reduce && phase_step == 4'd7 && phase_slot == s)
          row[s] <= row[s] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start && phase_slot == s)
        run_tag[s] <= job_tag[s];
      if (compare_done && compare_slot == s)
        excess[s] <= !below_twice ? 2'd2 : {1'b0, !below_once};
    end
  end

endmodule
