// Bench of the division sequencer and the merge accumulator against wide arithmetic.
module qe_divider_tb;
  import qe_pkg::*;
  import qe_core2_math::*;

  localparam int MAX_N = 1024;
  localparam longint WATCHDOG_CYCLES = 4000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // CONFIGURATION SIDE
  phase_t                 phase;
  logic [5:0]             batch_p;
  logic [15:0]            batch_nb;
  logic [31:0][3:0]       masks;
  logic [3:0][255:0]      points;
  logic [1:0][3:0][255:0] powers;
  logic [255:0]           neg_zt;
  logic [255:0]           z_value;
  half_state_t [1:0]      half_state;
  half_state_t [1:0]      half_state_in;
  logic [1:0][1:0]        half_kind;
  logic [1:0][2:0]        half_group;
  logic [1:0][15:0]       half_range;
  logic                   half_older;
  logic [1:0]             half_start;
  logic [1:0]             half_done;
  logic                   qpass_done;
  logic [1:0]             tb_coef_we;
  logic [7:0]             tb_coef_addr;
  logic [255:0]           tb_coef_wdata;
  logic [3:0]             tb_state_ce;
  logic [3:0]             tb_state_we;
  logic [3:0][5:0]        tb_state_addr;
  logic [3:0][255:0]      tb_state_wdata;

  // UNIT SIGNALS
  logic [1:0]        div_coef_ce;
  logic [1:0][7:0]   div_coef_addr;
  logic [1:0][255:0] coef_rdata;
  logic [3:0]        div_state_ce;
  logic [3:0]        div_state_we;
  logic [3:0][5:0]   div_state_addr;
  logic [3:0][255:0] div_state_wdata;
  logic [3:0]        state_ce;
  logic [3:0]        state_we;
  logic [3:0][5:0]   state_addr;
  logic [3:0][255:0] state_wdata;
  logic [3:0][255:0] state_rdata;
  logic [2:0]        job_valid;
  logic [2:0]        job_ready;
  logic [2:0][255:0] job_a;
  logic [2:0][255:0] job_b;
  logic [2:0][255:0] job_c;
  logic [2:0][15:0]  job_tag;
  logic              result_valid;
  logic [255:0]      result_data;
  logic [15:0]       result_tag;
  logic              acc_issue;
  logic [15:0]       acc_window;
  logic [15:0]       range_issued;
  logic [15:0]       window_emitted;
  logic              h_emitted_all;
  logic              ring_cleared;
  logic              ring_ce;
  logic              ring_we;
  logic [7:0]        ring_addr;
  logic [255:0]      ring_wdata;
  logic [255:0]      ring_rdata;
  logic              batch_done;
  logic              local_valid;
  logic              local_ready;
  logic [15:0]       local_header;
  logic [255:0]      local_payload;

  qe_divider u_divider (
    .clk,
    .rst,
    .scan_en        (1'b0),
    .phase,
    .batch_p,
    .batch_nb,
    .masks,
    .points,
    .powers,
    .neg_zt,
    .half_state     (half_state_in),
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

  qe_merge u_merge (
    .clk,
    .rst,
    .scan_en         (1'b0),
    .phase,
    .batch_nb,
    .instance_number (4'd5),
    .z_value,
    .ring_cleared,
    .acc_issue,
    .acc_window,
    .range_issued,
    .window_emitted,
    .h_emitted_all,
    .job_valid       (job_valid[CLIENT_MERGE]),
    .job_ready       (job_ready[CLIENT_MERGE]),
    .job_a           (job_a[CLIENT_MERGE]),
    .job_b           (job_b[CLIENT_MERGE]),
    .job_c           (job_c[CLIENT_MERGE]),
    .job_tag         (job_tag[CLIENT_MERGE]),
    .result_valid,
    .result_data,
    .result_tag,
    .ring_ce,
    .ring_we,
    .ring_addr,
    .ring_wdata,
    .ring_rdata,
    .status_valid    (2'b00),
    .status_ready    (),
    .status_code     ('0),
    .status_payload  ('0),
    .batch_done,
    .local_valid,
    .local_ready,
    .local_header,
    .local_payload
  );

  assign job_valid[CLIENT_REMAINDER] = 1'b0;
  assign job_a[CLIENT_REMAINDER]     = '0;
  assign job_b[CLIENT_REMAINDER]     = '0;
  assign job_c[CLIENT_REMAINDER]     = '0;
  assign job_tag[CLIENT_REMAINDER]   = '0;

  qe_core2_pool u_pool (
    .clk,
    .rst,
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

  // MEMORIES, shared as in the top
  always_comb begin
    if (phase == PH_QPASS || phase == PH_LPASS) begin
      state_ce    = div_state_ce;
      state_we    = div_state_we;
      state_addr  = div_state_addr;
      state_wdata = div_state_wdata;
    end else begin
      state_ce    = tb_state_ce;
      state_we    = tb_state_we;
      state_addr  = tb_state_addr;
      state_wdata = tb_state_wdata;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_state
    qe_sram_64x256 u_state (
      .clk,
      .scan_en (1'b0),
      .ce    (state_ce[j]),
      .we    (state_we[j]),
      .addr  (state_addr[j]),
      .wdata (state_wdata[j]),
      .rdata (state_rdata[j])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < 4; w++) begin : g_word
      qe_sram_256x64 u_coef (
        .clk,
        .scan_en (1'b0),
        .ce    (tb_coef_we[h] | div_coef_ce[h]),
        .we    (tb_coef_we[h]),
        .addr  (tb_coef_we[h] ? tb_coef_addr : div_coef_addr[h]),
        .wdata (tb_coef_wdata[64*w +: 64]),
        .rdata (coef_rdata[h][64*w +: 64])
      );
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_ring
    qe_sram_256x64 u_ring (
      .clk,
      .scan_en (1'b0),
      .ce    (ring_ce),
      .we    (ring_we),
      .addr  (ring_addr),
      .wdata (ring_wdata[64*w +: 64]),
      .rdata (ring_rdata[64*w +: 64])
    );
  end

  // BATCH DATA AND EXPECTED VALUES
  int           length;
  int           groups;
  int           errors;
  longint       cycle;
  logic [255:0] coefficient [32][MAX_N];
  logic [255:0] gamma_power [32];
  logic [255:0] scalar      [32];
  logic [255:0] constant    [32];
  logic [255:0] remainder   [32][4];
  logic [255:0] h_expected  [MAX_N];
  logic [255:0] l_expected  [MAX_N];
  logic [255:0] w_expected  [MAX_N];
  logic [255:0] l_at_z;
  logic [255:0] h_received  [MAX_N];

  task automatic compute_expected();
    logic [255:0] current  [MAX_N];
    logic [255:0] quotient [MAX_N];
    logic [255:0] carry;
    int           top;
    int           stage;

    for (int i = 0; i < length; i++)
      h_expected[i] = '0;

    // divide each polynomial by its points, one linear factor at a time
    for (int p = 0; p < batch_p; p++) begin
      for (int i = 0; i < length; i++)
        current[i] = coefficient[p][i];
      top   = length - 1;
      stage = 0;
      for (int j = 0; j < 4; j++) begin
        if (masks[p][j]) begin
          carry = '0;
          for (int i = top; i >= 0; i--) begin
            carry = field_add(mont(points[j], carry), current[i]);
            if (i > 0)
              quotient[i-1] = carry;
          end
          for (int i = 0; i < top; i++)
            current[i] = quotient[i];
          remainder[p][stage] = carry;
          stage++;
          top--;
        end
      end
      for (int i = 0; i <= top; i++)
        h_expected[i] = field_add(h_expected[i], mont(gamma_power[p], current[i]));
    end

    // L and its division by (X - z)
    for (int i = 0; i < length; i++) begin
      l_expected[i] = mont(neg_zt, h_expected[i]);
      for (int p = 0; p < batch_p; p++) begin
        l_expected[i] = field_add(l_expected[i], mont(scalar[p], coefficient[p][i]));
        if (i == 0)
          l_expected[i] = field_add(l_expected[i], constant[p]);
      end
    end
    carry = '0;
    for (int i = length - 1; i >= 0; i--) begin
      carry = field_add(mont(z_value, carry), l_expected[i]);
      if (i > 0)
        w_expected[i-1] = carry;
    end
    l_at_z = carry;
  endtask

  // CHUNK LOADER
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  group;
    logic [15:0] range;
  } chunk_t;

  chunk_t       chunk_list [$];
  bit           start_at_done;
  bit           hold_load;
  bit           release_now;
  int           done_cycle_starts;
  int           load_sequence [2];
  int           next_sequence;
  int           fill_half;
  int           fill_entry;
  int           fill_entries;
  int           chunks_done;
  int           qpass_done_count;
  logic [255:0] fill_word;

  task automatic queue_pass(input logic [1:0] kind);
    chunk_t chunk;
    for (int r = 0; r < 4 * batch_nb; r++) begin
      if (kind == CHUNK_QUOTIENT) begin
        for (int g = 0; g < groups; g++) begin
          chunk = '{kind: CHUNK_QUOTIENT, group: 3'(g), range: 16'(r)};
          chunk_list.push_back(chunk);
        end
      end else begin
        for (int g = 0; g < groups; g++) begin
          chunk = '{kind: CHUNK_LINEAR, group: 3'(g), range: 16'(r)};
          chunk_list.push_back(chunk);
        end
        chunk = '{kind: CHUNK_H, group: 3'd0, range: 16'(r)};
        chunk_list.push_back(chunk);
      end
    end
  endtask

  function automatic logic [255:0] chunk_word(input int half, input int entry);
    int position;
    int p;
    if (half_kind[half] == CHUNK_H) begin
      position = length - 1 - 64 * int'(half_range[half]) - entry;
      return h_received[position];
    end
    position = length - 1 - 64 * int'(half_range[half]) - entry / 4;
    p = 4 * int'(half_group[half]) + entry % 4;
    if (p >= batch_p)
      return random_element();
    return coefficient[p][position];
  endfunction

  // With +start_at_done, every second quotient chunk that finds the other half
  // running a chunk of its group is held when filled, and reaches the sequencer
  // as loaded in the cycle before that chunk's completion pulse, so that it
  // starts in the very cycle of the pulse.
  always_comb begin
    int other;
    hold_load   = 1'b0;
    release_now = 1'b0;
    if (fill_half >= 0) begin
      other       = 1 - fill_half;
      hold_load   = start_at_done && (fill_entry == fill_entries) && (next_sequence % 2 == 1) &&
                    (half_kind[fill_half] == CHUNK_QUOTIENT) && (half_kind[other] == CHUNK_QUOTIENT) &&
                    (half_group[other] == half_group[fill_half]) && u_divider.running[other];
      release_now = u_divider.all_issued[other] && u_divider.all_written[other] &&
                    u_divider.running[other] && !u_divider.start_now[other] && !u_divider.chunk_done[other];
    end
    half_state_in = half_state;
    if (hold_load && release_now)
      half_state_in[fill_half] = HALF_LOADED;
  end

  always @(posedge clk) begin
    if (rst) begin
      half_state    <= {HALF_FREE, HALF_FREE};
      half_older    <= 1'b0;
      tb_coef_we    <= '0;
      fill_half     <= -1;
      next_sequence <= 0;
      chunks_done   <= 0;
    end else begin
      tb_coef_we <= '0;
      for (int h = 0; h < 2; h++) begin
        if (half_start[h]) begin
          if (half_state[h] != HALF_LOADED) begin
            $display("ERROR: half %0d started in state %0d", h, half_state[h]);
            errors++;
          end
          half_state[h] <= HALF_BUSY;
        end
        if (half_done[h]) begin
          if (half_state[h] != HALF_BUSY) begin
            $display("ERROR: half %0d done in state %0d", h, half_state[h]);
            errors++;
          end
          half_state[h] <= HALF_FREE;
          chunks_done   <= chunks_done + 1;
        end
      end

      if (fill_half < 0) begin
        if (chunk_list.size() != 0 && $urandom_range(0, 3) == 0) begin
          for (int h = 0; h < 2; h++) begin
            if (fill_half < 0 && half_state[h] == HALF_FREE && !half_done[h]) begin
              chunk_t chunk;
              chunk = chunk_list.pop_front();
              fill_half     <= h;
              fill_entry    <= 0;
              fill_entries  <= (chunk.kind == CHUNK_H) ? 64 : 256;
              half_state[h] <= HALF_FILLING;
              half_kind[h]  <= chunk.kind;
              half_group[h] <= chunk.group;
              half_range[h] <= chunk.range;
              for (int k = 0; k < 4; k++)
                powers[h][k] <= gamma_power[4 * chunk.group + k];
              break;
            end
          end
        end
      end else if (fill_entry == fill_entries) begin
        if (!hold_load || release_now) begin
          half_state[fill_half]    <= HALF_LOADED;
          load_sequence[fill_half] <= next_sequence;
          next_sequence            <= next_sequence + 1;
          fill_half                <= -1;
        end
      end else if ($urandom_range(0, 1) == 0) begin
        tb_coef_we[fill_half] <= 1'b1;
        tb_coef_addr          <= 8'(fill_entry);
        tb_coef_wdata         <= chunk_word(fill_half, fill_entry);
        fill_entry            <= fill_entry + 1;
      end

      // the older half is the one loaded first
      if (half_state[0] != HALF_FREE && half_state[0] != HALF_FILLING &&
          half_state[1] != HALF_FREE && half_state[1] != HALF_FILLING)
        half_older <= (load_sequence[1] < load_sequence[0]);
      else if (half_state[1] == HALF_LOADED || half_state[1] == HALF_BUSY)
        half_older <= 1'b1;
      else
        half_older <= 1'b0;
    end
  end

  // RESULT SINK
  int           h_count;
  int           w_count;
  int           status_count;
  logic [255:0] w_received [MAX_N];
  logic [255:0] done_payload;

  // One long stall of the result chain in each pass holds the windows back, so the
  // accumulate limit is reached.
  int stall;
  bit h_stalled;
  bit w_stalled;

  always @(posedge clk) begin
    if (rst) begin
      local_ready  <= 1'b0;
      h_count      <= 0;
      w_count      <= 0;
      status_count <= 0;
      stall        <= 0;
      h_stalled    <= 1'b0;
      w_stalled    <= 1'b0;
    end else begin
      if (stall > 0) begin
        local_ready <= 1'b0;
        stall       <= stall - 1;
      end else begin
        local_ready <= ($urandom_range(0, 3) != 0);
        if (h_count == 64 && !h_stalled) begin
          stall     <= 200000;
          h_stalled <= 1'b1;
        end
        if (w_count == 1 && !w_stalled) begin
          stall     <= 40000;
          w_stalled <= 1'b1;
        end
      end
      if (local_valid && local_ready) begin
        case (local_header[15:12])
          PKT_HCOEF: begin
            int position;
            position = length - 1 - h_count;
            if (local_header[11:8] != 4'd5 || local_header[7:0] != 8'(position)) begin
              $display("ERROR: HCOEF %0d header %h", h_count, local_header);
              errors++;
            end
            h_received[position] <= local_payload;
            h_count <= h_count + 1;
          end
          PKT_WCOEF: begin
            int position;
            position = length - 2 - w_count;
            if (local_header[11:8] != 4'd5 || local_header[7:0] != 8'(position)) begin
              $display("ERROR: WCOEF %0d header %h", w_count, local_header);
              errors++;
            end
            w_received[position] <= local_payload;
            w_count <= w_count + 1;
          end
          PKT_STATUS: begin
            if (local_header[7:0] != ST_BATCH_DONE || w_count != length - 1) begin
              $display("ERROR: status %h after %0d WCOEF", local_header, w_count);
              errors++;
            end
            done_payload <= local_payload;
            status_count <= status_count + 1;
          end
          default: begin
            $display("ERROR: packet %h", local_header);
            errors++;
          end
        endcase
      end
    end
  end

  // PROTOCOL CHECKS
  // Progress is a completed chunk or an accepted packet; the sink's own stalls
  // do not count against it.
  localparam int PROGRESS_CYCLES = 150000;

  bit limit_reached;
  int idle_cycles;
  always @(posedge clk) begin
    if (rst) begin
      cycle             <= 0;
      qpass_done_count  <= 0;
      limit_reached     <= 1'b0;
      idle_cycles       <= 0;
      done_cycle_starts <= 0;
    end else begin
      cycle <= cycle + 1;
      for (int h = 0; h < 2; h++)
        if (u_divider.start_now[h] && u_divider.chunk_done[1-h] && !u_divider.linear_mode[h] &&
            !u_divider.linear_mode[1-h] && (u_divider.group_q[h] == u_divider.group_q[1-h]))
          done_cycle_starts <= done_cycle_starts + 1;
      if ((|half_done) || (local_valid && local_ready) || stall > 0 || phase == PH_IDLE)
        idle_cycles <= 0;
      else
        idle_cycles <= idle_cycles + 1;
      if (idle_cycles > PROGRESS_CYCLES) begin
        $display("ERROR: no progress in %0d cycles at cycle %0d, phase %0d, %0d chunks done, %0d HCOEF, %0d WCOEF",
                 PROGRESS_CYCLES, cycle, phase, chunks_done, h_count, w_count);
        $display("BENCH FAIL");
        $fatal(1, "no progress");
      end
      if (acc_issue && ({1'b0, acc_window} == {1'b0, window_emitted} + 17'd3))
        limit_reached <= 1'b1;
      if (acc_issue && ({1'b0, acc_window} >= {1'b0, window_emitted} + 17'd4)) begin
        $display("ERROR: accumulate for window %0d with %0d emitted", acc_window, window_emitted);
        errors++;
      end
      if (qpass_done) begin
        qpass_done_count <= qpass_done_count + 1;
        if (half_state[0] == HALF_BUSY || half_state[1] == HALF_BUSY || chunk_list.size() != 0) begin
          $display("ERROR: qpass_done with chunks left");
          errors++;
        end
      end
      if (cycle > WATCHDOG_CYCLES) begin
        $display("ERROR: watchdog at cycle %0d, phase %0d, %0d HCOEF, %0d WCOEF", cycle, phase, h_count, w_count);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    end
  end

  // STATE MEMORY ACCESS OUTSIDE THE PASSES, driven at falling edges
  task automatic state_write(input int macro, input int entry, input logic [255:0] value);
    tb_state_ce[macro]    <= 1'b1;
    tb_state_we[macro]    <= 1'b1;
    tb_state_addr[macro]  <= 6'(entry);
    tb_state_wdata[macro] <= value;
    @(negedge clk);
    tb_state_ce <= '0;
    tb_state_we <= '0;
  endtask

  task automatic state_read(input int macro, input int entry, output logic [255:0] value);
    tb_state_ce[macro]   <= 1'b1;
    tb_state_we[macro]   <= 1'b0;
    tb_state_addr[macro] <= 6'(entry);
    @(negedge clk);
    tb_state_ce <= '0;
    repeat (2) @(negedge clk);
    value = state_rdata[macro];
  endtask

  // SEQUENCE
  initial begin
    int           seed;
    int           nb;
    int           p_count;
    logic [255:0] value;

    errors = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("nb=%d", nb))
      nb = 2;
    if (!$value$plusargs("p=%d", p_count))
      p_count = 6;
    start_at_done = $test$plusargs("start_at_done");
    void'($urandom(seed));

    phase       = PH_IDLE;
    batch_p     = 6'(p_count);
    batch_nb    = 16'(nb);
    length      = 256 * nb;
    groups      = (p_count + 3) / 4;
    tb_state_ce = '0;
    tb_state_we = '0;

    // one-point to four-point sets, the rest random
    for (int p = 0; p < 32; p++)
      masks[p] = 4'($urandom_range(1, 15));
    masks[0] = 4'b0001;
    masks[1] = 4'b1111;
    masks[2] = 4'b0110;
    for (int j = 0; j < 4; j++)
      points[j] = random_element();
    for (int p = 0; p < 32; p++) begin
      gamma_power[p] = random_element();
      scalar[p]      = random_element();
      constant[p]    = random_element();
      for (int i = 0; i < length; i++)
        coefficient[p][i] = random_element();
    end
    neg_zt  = random_element();
    z_value = random_element();
    compute_expected();

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // CLEAR
    @(negedge clk);
    phase <= PH_CLEAR;
    for (int j = 0; j < 4; j++)
      for (int e = 0; e < 64; e++)
        state_write(j, e, '0);
    wait (ring_cleared);
    @(negedge clk);
    phase <= PH_SETUP;
    repeat (5) @(negedge clk);

    // QUOTIENT PASS
    queue_pass(CHUNK_QUOTIENT);
    phase <= PH_QPASS;
    wait (qpass_done);
    @(negedge clk);
    phase <= PH_QCHECK;
    @(negedge clk);
    for (int p = 0; p < p_count; p++) begin
      int stage;
      stage = 0;
      for (int j = 0; j < 4; j++) begin
        if (masks[p][j]) begin
          state_read(j, 32 + p, value);
          if (value !== remainder[p][stage]) begin
            $display("ERROR: stage %0d remainder of polynomial %0d: %h, expected %h", stage, p, value, remainder[p][stage]);
            errors++;
          end
          stage++;
        end
      end
    end
    wait (h_emitted_all);
    @(negedge clk);
    for (int i = 0; i < length; i++) begin
      if (h_received[i] !== h_expected[i]) begin
        if (errors < 10)
          $display("ERROR: h[%0d] %h, expected %h", i, h_received[i], h_expected[i]);
        errors++;
      end
    end
    $display("quotient pass done at cycle %0d, %0d HCOEF", cycle, h_count);

    // LINEARIZATION PASS
    phase <= PH_LSCALAR;
    @(negedge clk);
    for (int p = 0; p < p_count; p++) begin
      state_write(0, 32 + p, scalar[p]);
      state_write(1, 32 + p, constant[p]);
    end
    queue_pass(CHUNK_LINEAR);
    phase <= PH_LPASS;
    wait (batch_done);
    @(negedge clk);
    phase <= PH_IDLE;
    repeat (10) @(negedge clk);
    for (int i = 0; i < length - 1; i++) begin
      if (w_received[i] !== w_expected[i]) begin
        if (errors < 10)
          $display("ERROR: W[%0d] %h, expected %h", i, w_received[i], w_expected[i]);
        errors++;
      end
    end
    if (status_count != 1 || done_payload !== {255'd0, l_at_z != '0}) begin
      $display("ERROR: BATCH_DONE count %0d payload %h", status_count, done_payload);
      errors++;
    end
    if (qpass_done_count != 1 || h_count != length || w_count != length - 1 || chunks_done != 4 * nb * (2 * groups + 1)) begin
      $display("ERROR: %0d qpass_done, %0d HCOEF, %0d WCOEF, %0d chunks", qpass_done_count, h_count, w_count, chunks_done);
      errors++;
    end
    $display("linearization pass done at cycle %0d, %0d WCOEF", cycle, w_count);
    $display("accumulate window limit reached: %0d", limit_reached);
    $display("starts in a completion cycle of the same group: %0d", done_cycle_starts);
    if (start_at_done && done_cycle_starts < 2 * nb - 1) begin
      $display("ERROR: %0d starts in a completion cycle, expected at least %0d", done_cycle_starts, 2 * nb - 1);
      errors++;
    end
    if (nb > 1 && !limit_reached) begin
      $display("ERROR: the accumulate window limit was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
