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

  // Issue to accumulate is six cycles, so when m is issued at step 8 the
  // row's new t_0 has been pushed and shifted once, to word 6. A seventh
  // cycle would end slot 1's final compare in its next start phase.
  localparam int REDUCE_TAP = 6;

  localparam logic [255:0] MODULUS_TWICE = MODULUS << 1;

  typedef struct packed {
    logic       slot;
    logic       reduce;  // products m q_j
    logic [3:0] step;
    logic       last;
  } product_t;

  // SLOT STATE
  logic [1:0]       loaded;   // operand registers hold a job
  logic [1:0]       loaded_next;
  logic [1:0]       started;  // that job has begun its rows
  logic [1:0]       running;  // rows or final compare in progress
  logic [1:0]       running_next;
  logic [1:0]       holding;  // result waits in the accumulator
  logic [1:0][2:0]  row;
  logic [1:0][1:0]  excess;   // multiples of q above the result
  logic [1:0][15:0] run_tag;
  logic             idle;

  assign idle = ~|loaded & ~|running;

  // SCHEDULE
  // The phase is also kept decoded, as slot, product kind and step, so that
  // the issue stage and its operand selects start from flip-flops.
  logic [5:0] phase;
  logic [5:0] phase_next;
  logic       phase_slot;
  logic       phase_reduce;
  logic [3:0] phase_step;
  logic [8:0] phase_hot;
  logic       restart;
  logic       half_end;
  logic       next_slot;
  logic       next_reduce;
  logic [3:0] next_step;
  logic [8:0] next_hot;

  assign restart    = idle || phase == LAST_PHASE;
  assign half_end   = phase_reduce ? phase_hot[7] : phase_hot[8];
  assign phase_next = restart ? '0 : phase + 6'd1;

  // Half rows follow as slot 0 a b, slot 1 m q, slot 0 m q, slot 1 a b.
  always_comb begin
    if (restart) begin
      next_slot   = 1'b0;
      next_reduce = 1'b0;
      next_step   = '0;
      next_hot    = 9'd1;
    end else if (half_end) begin
      next_slot   = !phase_slot;
      next_reduce = phase_slot == phase_reduce;
      next_step   = '0;
      next_hot    = 9'd1;
    end else begin
      next_slot   = phase_slot;
      next_reduce = phase_reduce;
      next_step   = phase_step + 4'd1;
      next_hot    = phase_hot << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= '0;
      phase_slot   <= 1'b0;
      phase_reduce <= 1'b0;
      phase_step   <= '0;
      phase_hot    <= 9'd1;
    end else begin
      phase        <= phase_next;
      phase_slot   <= next_slot;
      phase_reduce <= next_reduce;
      phase_step   <= next_step;
      phase_hot    <= next_hot;
    end
  end

  // OPERAND SELECTS
  // One-hot, for the next phase. A row count that moves in this cycle belongs
  // to a slot whose b words are not read in the next one.
  logic [1:0]      select_m;    // m of the slot
  logic [1:0]      select_tap;  // t_0 of the slot
  logic [1:0][7:0] select_a;
  logic [1:0][7:0] select_b;
  logic [7:0]      select_q;
  logic            select_n;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      select_m[s]   <= next_reduce && next_slot == 1'(s);
      select_tap[s] <= !next_reduce && next_hot[8] && next_slot == 1'(s);
      for (int j = 0; j < 8; j++) begin
        select_a[s][j] <= !next_reduce && next_hot[j] && next_slot == 1'(s);
        select_b[s][j] <= !next_reduce && !next_hot[8] && next_slot == 1'(s) && row[s] == 3'(j);
      end
    end
    for (int j = 0; j < 8; j++)
      select_q[j] <= next_reduce && next_hot[j];
    select_n <= !next_reduce && next_hot[8];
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

  assign second_sooner = !idle && phase < 6'd25;
  assign in_ready      = ~&loaded;
  assign load[0]       = in_valid & ~loaded[0] & (loaded[1] | !second_sooner);
  assign load[1]       = in_valid & ~loaded[1] & (loaded[0] | second_sooner);

  // START WAIT
  // The wait is registered from the next state of the slots and the next
  // phase, so that the port starts at a flip-flop.
  logic       idle_next;
  logic       second_sooner_next;
  logic [5:0] first_wait;
  logic [5:0] second_wait;

  assign idle_next          = ~|loaded_next & ~|running_next;
  assign second_sooner_next = !idle_next && phase_next < 6'd25;
  assign first_wait         = LAST_PHASE - phase_next;
  assign second_wait        = phase_next < 6'd25 ? 6'd24 - phase_next : 6'd58 - phase_next;

  always_ff @(posedge clk) begin
    if (rst || idle_next)
      in_wait <= '0;
    else if (loaded_next[0] || (!loaded_next[1] && second_sooner_next))
      in_wait <= second_wait;
    else
      in_wait <= first_wait;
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

  assign start = ~phase_reduce && phase_hot[0]
               && loaded[phase_slot] && !started[phase_slot] && !running[phase_slot]
               && (!holding[phase_slot] || drain_begin[phase_slot]);
  assign issue = running[phase_slot] | start;

  always_comb begin
    operand_x = '0;
    operand_y = '0;
    for (int s = 0; s < 2; s++) begin
      operand_x = operand_x | ({32{select_m[s]}} & reduce_m[s]);
      operand_x = operand_x | ({32{select_tap[s]}} & acc[s][REDUCE_TAP]);
      for (int j = 0; j < 8; j++) begin
        operand_x = operand_x | ({32{select_a[s][j]}} & job_a[s][32*j +: 32]);
        operand_y = operand_y | ({32{select_b[s][j]}} & job_b[s][32*j +: 32]);
      end
    end
    for (int j = 0; j < 8; j++)
      operand_y = operand_y | ({32{select_q[j]}} & MODULUS[32*j +: 32]);
    operand_y = operand_y | ({32{select_n}} & N_PRIME);
  end

  // MULTIPLIER OPERANDS
  // The factors are registered in copies, x once for each byte of y and y
  // once for each half of x, to bound the load on a factor bit.
  logic             issue_valid;
  product_t         issue_info;
  logic [2:0]       issue_row;
  logic [3:0][31:0] factor_x;
  logic [1:0][31:0] factor_y;

  always_ff @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always_ff @(posedge clk) begin
    factor_x          <= {4{operand_x}};
    factor_y          <= {2{operand_y}};
    issue_info.slot   <= phase_slot;
    issue_info.reduce <= phase_reduce;
    issue_info.step   <= phase_step;
    issue_info.last   <= row[phase_slot] == 3'd7;
    issue_row         <= row[phase_slot];
  end

  // BYTE PRODUCTS
  // Each byte of y gives eight rows of x, reduced to three rows by three
  // levels of full adders. A byte product is below 2^40, so 40 bits hold the
  // rows without loss.
  logic                   mul1_valid;
  product_t               mul1_info;
  logic [2:0]             mul1_row;
  logic [3:0][2:0][39:0]  mul1_rows;  // byte j of y, three rows

  function automatic logic [1:0][63:0] full_add(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    full_add[0] = a ^ b ^ c;
    full_add[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Two rows are summed in blocks of 9, 9, 8 and 8 bits; each upper block is
  // formed with and without a carry in and picked by the carry of the block
  // below, since synthesis otherwise builds one long ripple chain.
  function automatic logic [33:0] block_sum(input logic [33:0] a, input logic [33:0] b);
    logic [9:0] block_0;
    logic [9:0] block_1_plain;
    logic [9:0] block_1_carried;
    logic [8:0] block_2_plain;
    logic [8:0] block_2_carried;
    logic [7:0] block_3_plain;
    logic [7:0] block_3_carried;
    logic       carry_1;
    logic       carry_2;

    block_0         = 10'(a[8:0]) + 10'(b[8:0]);
    block_1_plain   = 10'(a[17:9]) + 10'(b[17:9]);
    block_1_carried = 10'(a[17:9]) + 10'(b[17:9]) + 10'd1;
    block_2_plain   = 9'(a[25:18]) + 9'(b[25:18]);
    block_2_carried = 9'(a[25:18]) + 9'(b[25:18]) + 9'd1;
    block_3_plain   = a[33:26] + b[33:26];
    block_3_carried = a[33:26] + b[33:26] + 8'd1;
    carry_1         = block_0[9] ? block_1_carried[9] : block_1_plain[9];
    carry_2         = carry_1 ? block_2_carried[8] : block_2_plain[8];
    block_sum       = {carry_2 ? block_3_carried : block_3_plain,
                       carry_1 ? block_2_carried[7:0] : block_2_plain[7:0],
                       block_0[9] ? block_1_carried[8:0] : block_1_plain[8:0],
                       block_0[8:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      mul1_valid <= 1'b0;
    else
      mul1_valid <= issue_valid;
  end

  for (genvar j = 0; j < 4; j++) begin : g_byte
    logic [7:0][63:0] bits;
    logic [1:0][63:0] first_a;
    logic [1:0][63:0] first_b;
    logic [1:0][63:0] second_a;
    logic [1:0][63:0] second_b;
    logic [1:0][63:0] third;

    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign bits[b] = {32'd0, factor_x[j][31:16] & {16{factor_y[1][8*j + b]}},
                               factor_x[j][15:0] & {16{factor_y[0][8*j + b]}}} << b;
    end

    assign first_a  = full_add(bits[0], bits[1], bits[2]);
    assign first_b  = full_add(bits[3], bits[4], bits[5]);
    assign second_a = full_add(first_a[0], first_a[1], first_b[0]);
    assign second_b = full_add(first_b[1], bits[6], bits[7]);
    assign third    = full_add(second_a[0], second_a[1], second_b[0]);

    always_ff @(posedge clk) begin
      mul1_rows[j][0] <= third[0][39:0];
      mul1_rows[j][1] <= third[1][39:0];
      mul1_rows[j][2] <= second_b[1][39:0];
    end
  end

  always_ff @(posedge clk) begin
    mul1_info <= issue_info;
    mul1_row  <= issue_row;
  end

  // PRODUCT ROWS
  // The twelve byte rows are reduced to four, and then to two. The rows add
  // up to the product without wrapping, since no two of three rows that sum
  // below 2^64 can both hold bit 63.
  logic                  mul2_valid;
  product_t              mul2_info;
  logic [2:0]            mul2_row;
  logic [3:0][63:0]      mul2_rows;
  logic [11:0][63:0]     byte_rows;
  logic [7:0][63:0]      level_1;
  logic [5:0][63:0]      level_2;
  logic [3:0][63:0]      level_3;

  always_comb
    for (int j = 0; j < 4; j++)
      for (int r = 0; r < 3; r++)
        byte_rows[3*j + r] = 64'(mul1_rows[j][r]) << (8*j);

  assign level_1[1:0] = full_add(byte_rows[0], byte_rows[1], byte_rows[2]);
  assign level_1[3:2] = full_add(byte_rows[3], byte_rows[4], byte_rows[5]);
  assign level_1[5:4] = full_add(byte_rows[6], byte_rows[7], byte_rows[8]);
  assign level_1[7:6] = full_add(byte_rows[9], byte_rows[10], byte_rows[11]);
  assign level_2[1:0] = full_add(level_1[0], level_1[1], level_1[2]);
  assign level_2[3:2] = full_add(level_1[3], level_1[4], level_1[5]);
  assign level_2[5:4] = level_1[7:6];
  assign level_3[1:0] = full_add(level_2[0], level_2[1], level_2[2]);
  assign level_3[3:2] = full_add(level_2[3], level_2[4], level_2[5]);

  always_ff @(posedge clk) begin
    if (rst)
      mul2_valid <= 1'b0;
    else
      mul2_valid <= mul1_valid;
  end

  always_ff @(posedge clk) begin
    mul2_info <= mul1_info;
    mul2_row  <= mul1_row;
    mul2_rows <= level_3;
  end

  logic             mul3_valid;
  product_t         mul3_info;
  logic [1:0][63:0] mul3_rows;
  logic [2:0][63:0] level_4;
  logic [1:0][63:0] level_5;
  logic             mul3_reduce_step;  // step 8 of a first half row
  logic             mul3_last_reduce;  // step 7 of a second half row
  logic [31:0]      mul3_addend;       // c_i, in place of m's low half at step 8

  assign level_4[1:0] = full_add(mul2_rows[0], mul2_rows[1], mul2_rows[2]);
  assign level_4[2]   = mul2_rows[3];
  assign level_5      = full_add(level_4[0], level_4[1], level_4[2]);

  always_ff @(posedge clk) begin
    if (rst)
      mul3_valid <= 1'b0;
    else
      mul3_valid <= mul2_valid;
  end

  always_ff @(posedge clk) begin
    mul3_info        <= mul2_info;
    mul3_rows        <= level_5;
    mul3_reduce_step <= !mul2_info.reduce && mul2_info.step[3];
    mul3_last_reduce <= mul2_info.reduce && mul2_info.step == 4'd7;
    mul3_addend      <= job_c[mul2_info.slot][32*mul2_row +: 32];
  end

  // The high half of the product before is kept as two rows, and is zero at
  // the first product of a half row.
  logic [1:0][31:0] previous_high;

  always_ff @(posedge clk) begin
    if (mul2_info.step == 4'd0)
      previous_high <= '0;
    else
      previous_high <= {mul3_rows[1][63:32], mul3_rows[0][63:32]};
  end

  // REDUCTION WORD
  // m is the low half of its product: its two rows are taken, summed by
  // bytes, and the byte carries then added. It is first used eight cycles
  // after it is written.
  logic             reduce_take;
  logic             reduce_sum_valid;
  logic             reduce_valid;
  logic             reduce_take_slot;
  logic             reduce_sum_slot;
  logic             reduce_slot;
  logic [1:0][31:0] reduce_rows;
  logic [3:0][8:0]  reduce_bytes;
  logic [3:0]       reduce_carry;
  logic [31:0]      reduce_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_take      <= 1'b0;
      reduce_sum_valid <= 1'b0;
      reduce_valid     <= 1'b0;
    end else begin
      reduce_take      <= mul3_valid && mul3_reduce_step;
      reduce_sum_valid <= reduce_take;
      reduce_valid     <= reduce_sum_valid;
    end
  end

  logic reduce_rows_clk;

  always_ff @(posedge clk) begin
    reduce_take_slot <= mul3_info.slot;
    reduce_sum_slot  <= reduce_take_slot;
    reduce_slot      <= reduce_sum_slot;
  end

  qe_clock_gate u_reduce_rows_gate (.clk, .enable(mul3_reduce_step), .scan_en, .gated_clk(reduce_rows_clk));

  always_ff @(posedge reduce_rows_clk)
    reduce_rows <= {mul3_rows[1][31:0], mul3_rows[0][31:0]};

  for (genvar k = 0; k < 4; k++) begin : g_reduce_byte
    always_ff @(posedge clk)
      reduce_bytes[k] <= 9'(reduce_rows[0][8*k +: 8]) + 9'(reduce_rows[1][8*k +: 8]);

    if (k == 0) begin : g_first
      assign reduce_carry[k] = 1'b0;
    end else begin : g_next
      assign reduce_carry[k] = reduce_bytes[k-1][8] || (&reduce_bytes[k-1][7:0] && reduce_carry[k-1]);
    end

    assign reduce_word[8*k +: 8] = reduce_bytes[k][7:0] + 8'(reduce_carry[k]);
  end

  // TAIL HIGH WORD
  // The high half of a second half row's last product is added to word 8
  // ahead of time, in a carry-save stage and an adder stage.
  logic [1:0][31:0] top_word;
  logic [1:0][1:0]  top_carry;
  logic [31:0]      tail_top;
  logic             tail_rows_take;
  logic [1:0][63:0] tail_rows_next;
  logic [1:0][32:0] tail_rows;
  logic [33:0]      tail_high;

  assign tail_rows_next = full_add(64'(tail_top), 64'(mul3_rows[0][63:32]), 64'(mul3_rows[1][63:32]));

  logic tail_rows_clk;
  logic tail_high_clk;

  always_ff @(posedge clk) begin
    tail_top       <= top_word[mul2_info.slot];
    tail_rows_take <= mul3_last_reduce;
  end

  qe_clock_gate u_tail_rows_gate (.clk, .enable(mul3_last_reduce), .scan_en, .gated_clk(tail_rows_clk));

  always_ff @(posedge tail_rows_clk) begin
    tail_rows[0] <= tail_rows_next[0][32:0];
    tail_rows[1] <= tail_rows_next[1][32:0];
  end

  qe_clock_gate u_tail_high_gate (.clk, .enable(tail_rows_take), .scan_en, .gated_clk(tail_high_clk));

  always_ff @(posedge tail_high_clk)
    tail_high <= block_sum(34'(tail_rows[0]), 34'(tail_rows[1]));

  // ACCUMULATOR READ
  // A word's column adds the low half of its product, the high half of the
  // product before and the accumulator word, as five rows reduced to two.
  // The word is read two cycles before the sum is complete, and a push lands
  // one cycle after that, so from the third product of a half row on it is
  // found at index 2. The word enters at the last level of adders, and its
  // selects are decoded a stage ahead.
  logic [1:0][3:0]  read_select;  // top word, word 0, word 1, word 2
  logic [31:0]      acc_read;
  logic [31:0]      low_sum_row;
  logic [31:0]      low_carry_row;
  logic [1:0][63:0] column_first;
  logic [1:0][63:0] column_second;
  logic [1:0][63:0] read_rows_next;
  logic             read_valid;
  product_t         read_info;
  logic             read_reduce_step;
  logic [1:0][33:0] read_rows;

  // The first half of row 0 adds to zero.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      read_select[s][0] <= mul2_info.slot == 1'(s) && !mul2_info.reduce && mul2_info.step[3]
                        && mul2_row != 3'd0;
      read_select[s][1] <= mul2_info.slot == 1'(s) && (mul2_info.reduce || mul2_row != 3'd0)
                        && mul2_info.step == 4'd0;
      read_select[s][2] <= mul2_info.slot == 1'(s) && (mul2_info.reduce || mul2_row != 3'd0)
                        && mul2_info.step == 4'd1;
      read_select[s][3] <= mul2_info.slot == 1'(s) && (mul2_info.reduce || mul2_row != 3'd0)
                        && mul2_info.step[3:1] != 3'd0 && !mul2_info.step[3];
    end
  end

  always_comb begin
    acc_read = '0;
    for (int s = 0; s < 2; s++) begin
      acc_read = acc_read | ({32{read_select[s][0]}} & top_word[s]);
      acc_read = acc_read | ({32{read_select[s][1]}} & acc[s][0]);
      acc_read = acc_read | ({32{read_select[s][2]}} & acc[s][1]);
      acc_read = acc_read | ({32{read_select[s][3]}} & acc[s][2]);
    end
  end

  assign low_sum_row    = mul3_reduce_step ? mul3_addend : mul3_rows[0][31:0];
  assign low_carry_row  = mul3_reduce_step ? '0 : mul3_rows[1][31:0];
  assign column_first   = full_add(64'(low_sum_row), 64'(low_carry_row), 64'(previous_high[0]));
  assign column_second  = full_add(column_first[0], column_first[1], 64'(previous_high[1]));
  assign read_rows_next = full_add(column_second[0], column_second[1], 64'(acc_read));

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= mul3_valid;
  end

  always_ff @(posedge clk) begin
    read_info        <= mul3_info;
    read_reduce_step <= mul3_reduce_step;
    read_rows[0]     <= read_rows_next[0][33:0];
    read_rows[1]     <= read_rows_next[1][33:0];
  end

  // WORD SUM
  // The column is summed a cycle ahead of the word carry, which is then the
  // only value that passes from one word to the next.
  logic        sum_valid;
  logic [1:0]  sum_push;  // into the slot's words
  logic [1:0]  sum_top;   // step 8, into the slot's word 8
  logic        sum_slot;
  logic        sum_reduce;
  logic [3:0]  sum_step;
  logic        sum_last;
  logic [33:0] word_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_push  <= '0;
      sum_top   <= '0;
    end else begin
      sum_valid <= read_valid;
      for (int s = 0; s < 2; s++) begin
        sum_push[s] <= read_valid && read_info.slot == 1'(s) && !read_reduce_step;
        sum_top[s]  <= read_valid && read_info.slot == 1'(s) && read_reduce_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_slot   <= read_info.slot;
    sum_reduce <= read_info.reduce;
    sum_step   <= read_info.step;
    sum_last   <= read_info.last;
    word_sum   <= block_sum(read_rows[0], read_rows[1]);
  end

  // WORD CARRY
  logic [1:0]  word_carry;
  logic [1:0]  carry_in;
  logic [33:0] acc_sum;

  assign carry_in = sum_step == 4'd0 ? '0 : word_carry;
  assign acc_sum  = word_sum + 34'(carry_in);

  always_ff @(posedge clk)
    if (sum_valid)
      word_carry <= acc_sum[33:32];

  // The last product of a second half row leaves its carry to be added to
  // word 8 in the cycle after its own, while the adder serves the other slot.
  logic [1:0]  tail_push;  // into the slot's words
  logic        tail_valid;
  logic        tail_last;
  logic [33:0] tail_sum;

  always_ff @(posedge clk) begin
    if (rst)
      tail_push <= '0;
    else
      for (int s = 0; s < 2; s++)
        tail_push[s] <= sum_valid && sum_reduce && sum_step == 4'd7 && sum_slot == 1'(s);
  end

  always_ff @(posedge clk)
    tail_last <= sum_last;

  assign tail_valid = |tail_push;
  assign tail_sum   = tail_high + 34'(word_carry);

  for (genvar s = 0; s < 2; s++) begin : g_top
    logic        top_clk;
    logic        reduce_m_clk;
    logic [31:0] word;
    logic [1:0]  carry;
    logic [31:0] m;

    qe_clock_gate u_top_gate (.clk, .enable(sum_top[s] || tail_push[s]), .scan_en, .gated_clk(top_clk));

    always_ff @(posedge top_clk) begin
      if (sum_top[s]) begin
        word  <= acc_sum[31:0];
        carry <= acc_sum[33:32];
      end else begin
        word  <= 32'(carry) + 32'(tail_sum[33:32]);
      end
    end

    qe_clock_gate u_reduce_m_gate (.clk, .enable(reduce_valid && reduce_slot == s), .scan_en, .gated_clk(reduce_m_clk));

    always_ff @(posedge reduce_m_clk)
      m <= reduce_word;

    assign top_word[s]  = word;
    assign top_carry[s] = carry;
    assign reduce_m[s]  = m;
  end

  // ACCUMULATOR WORDS
  logic [1:0] drain_shift;  // slot whose words are drained
  logic [1:0] acc_shift;
  logic [1:0] acc_clk;

  for (genvar s = 0; s < 2; s++) begin : g_acc
    logic [31:0] acc_in;

    assign acc_in       = tail_push[s] ? tail_sum[31:0] : acc_sum[31:0];
    assign acc_shift[s] = sum_push[s] || tail_push[s] || drain_shift[s];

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
  // Each word pushed in the last row is registered as it is pushed, and
  // compared with q and 2q in the next cycle, against constant words
  // registered with it.
  logic        compare_valid;
  logic        compare_slot;
  logic [2:0]  compare_word;
  logic [2:0]  compare_next;
  logic [31:0] compare_value;
  logic [31:0] compare_once;
  logic [31:0] compare_twice;
  logic        borrow_once;
  logic        borrow_twice;
  logic        below_once;
  logic        below_twice;
  logic        compare_done;
  logic        first_holder;  // slot whose result has waited longer

  assign compare_next = tail_valid ? 3'd7 : 3'(sum_step - 4'd1);

  always_ff @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= (sum_valid && sum_reduce && sum_last && sum_step != 4'd0)
                    || (tail_valid && tail_last);
  end

  always_ff @(posedge clk) begin
    compare_slot  <= tail_valid ? tail_push[1] : sum_slot;
    compare_word  <= compare_next;
    compare_value <= tail_valid ? tail_sum[31:0] : acc_sum[31:0];
    compare_once  <= MODULUS[32*compare_next +: 32];
    compare_twice <= MODULUS_TWICE[32*compare_next +: 32];
  end

  assign below_once   = compare_value < compare_once
                     || (compare_value == compare_once && borrow_once && compare_word != 3'd0);
  assign below_twice  = compare_value < compare_twice
                     || (compare_value == compare_twice && borrow_twice && compare_word != 3'd0);
  assign compare_done = compare_valid && compare_word == 3'd7;

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      borrow_once  <= below_once;
      borrow_twice <= below_twice;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_holder <= 1'b0;
    else if (compare_done)
      first_holder <= holding[!compare_slot] ? !compare_slot : compare_slot;
  end

  // DRAIN
  // The subtract of excess times q is split at the borrow: the first stage
  // forms each word's difference with and without a borrow in, the second
  // picks one by the borrow of the word before.
  logic        out_full;  // output register drained into or holding a result
  logic        drain_active;
  logic [2:0]  drain_word;
  logic [1:0]  drain_excess;
  logic [1:0]  subtrahend_excess;
  logic [2:0]  subtrahend_word;
  logic [31:0] drain_subtrahend;
  logic [31:0] drain_minuend;
  logic        drain_end;
  logic        result_shift;
  logic        result_last;
  logic [32:0] result_difference;
  logic [32:0] result_decrement;  // the difference less one
  logic        result_borrow;
  logic [31:0] result_word;
  logic        result_clk;
  logic        taken;

  assign drain_begin[0] = holding[0] && !out_full && (!holding[1] || !first_holder);
  assign drain_begin[1] = holding[1] && !out_full && (!holding[0] || first_holder);

  assign drain_active = |drain_shift;
  assign drain_end    = drain_active && drain_word == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_shift <= '0;
      drain_word  <= '0;
    end else if (|drain_begin) begin
      drain_shift <= drain_begin;
      drain_word  <= '0;
    end else if (drain_active) begin
      drain_shift <= drain_end ? '0 : drain_shift;
      drain_word  <= drain_word + 3'd1;
    end
  end

  logic drain_clk;

  qe_clock_gate u_drain_gate (.clk, .enable(|drain_begin), .scan_en, .gated_clk(drain_clk));

  always_ff @(posedge drain_clk)
    drain_excess <= excess[drain_begin[1]];

  // Both operands are registered a cycle ahead of their use. A word is read
  // at index 0 as the drain begins, and at index 1 ahead of each shift.
  assign subtrahend_excess = |drain_begin ? excess[drain_begin[1]] : drain_excess;
  assign subtrahend_word   = |drain_begin ? 3'd0 : drain_word + 3'd1;

  always_ff @(posedge clk) begin
    case (subtrahend_excess)
      2'd1:    drain_subtrahend <= MODULUS[32*subtrahend_word +: 32];
      2'd2:    drain_subtrahend <= MODULUS_TWICE[32*subtrahend_word +: 32];
      default: drain_subtrahend <= '0;
    endcase

    if (|drain_begin)
      drain_minuend <= acc[drain_begin[1]][0];
    else
      drain_minuend <= acc[drain_shift[1]][1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_shift <= 1'b0;
      result_last  <= 1'b0;
    end else begin
      result_shift <= drain_active;
      result_last  <= drain_end;
    end
  end

  always_ff @(posedge clk) begin
    result_difference <= {1'b0, drain_minuend} - {1'b0, drain_subtrahend};
    result_decrement  <= {1'b0, drain_minuend} - {1'b0, drain_subtrahend} - 33'd1;
  end

  assign result_word = result_borrow ? result_decrement[31:0] : result_difference[31:0];

  always_ff @(posedge clk) begin
    if (|drain_begin)
      result_borrow <= 1'b0;
    else if (result_shift)
      result_borrow <= result_borrow ? result_decrement[32] : result_difference[32];
  end

  // RESULT REGISTER
  // One register serves both slots; the other slot's result waits in its
  // accumulator until this one is taken.
  qe_clock_gate u_result_gate (
    .clk,
    .enable    (result_shift),
    .scan_en,
    .gated_clk (result_clk)
  );

  logic [255:0] result;
  logic [15:0]  result_tag;

  always_ff @(posedge result_clk)
    result <= {result_word, result[255:32]};

  always_ff @(posedge drain_clk)
    result_tag <= run_tag[drain_begin[1]];

  assign taken = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (|drain_begin)
        out_full <= 1'b1;
      else if (taken)
        out_full <= 1'b0;

      if (result_last)
        out_valid <= 1'b1;
      else if (taken)
        out_valid <= 1'b0;
    end
  end

  assign out_data = result;
  assign out_tag  = result_tag;

  // SLOT CONTROL
  logic release_job;

  assign release_job = mul3_valid && mul3_reduce_step && mul3_info.last;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_comb begin
      if (load[s])
        loaded_next[s] = 1'b1;
      else if (release_job && mul3_info.slot == s)
        loaded_next[s] = 1'b0;
      else
        loaded_next[s] = loaded[s];

      if (start && phase_slot == s)
        running_next[s] = 1'b1;
      else if (compare_done && compare_slot == s)
        running_next[s] = 1'b0;
      else
        running_next[s] = running[s];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        loaded[s]  <= 1'b0;
        started[s] <= 1'b0;
        running[s] <= 1'b0;
        holding[s] <= 1'b0;
        row[s]     <= '0;
      end else begin
        loaded[s]  <= loaded_next[s];
        running[s] <= running_next[s];

        if (start && phase_slot == s)
          started[s] <= 1'b1;
        else if (release_job && mul3_info.slot == s)
          started[s] <= 1'b0;

        if (compare_done && compare_slot == s)
          holding[s] <= 1'b1;
        else if (drain_begin[s])
          holding[s] <= 1'b0;

        if (issue && phase_reduce && phase_hot[7] && phase_slot == s)
          row[s] <= row[s] + 3'd1;
      end
    end

    logic        run_tag_clk;
    logic [15:0] tag;

    qe_clock_gate u_run_tag_gate (.clk, .enable(start && phase_slot == s), .scan_en, .gated_clk(run_tag_clk));

    always_ff @(posedge run_tag_clk)
      tag <= job_tag[s];

    assign run_tag[s] = tag;

    always_ff @(posedge clk)
      if (compare_done && compare_slot == s)
        excess[s] <= !below_twice ? 2'd2 : {1'b0, !below_once};
  end

endmodule
