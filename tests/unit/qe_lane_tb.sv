// Self-checking bench of one Montgomery lane and of the lane pool.
module qe_lane_tb;
  import qe_pkg::*;

  // 2^-256 mod q
  localparam logic [255:0] R_INVERSE = 256'h15ebf95182c5551cc8260de4aeb85d5d090ef5a9e111ec87dc5ba0056db1194e;

  localparam int MAX_REPORTS = 20;

  typedef struct packed {
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    logic [15:0]  tag;
  } job_t;

  // CLOCK AND RESET
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  int unsigned cycle = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // REFERENCE
  function automatic logic [255:0] expected(input job_t job);
    logic [511:0] wide;
    wide = ({256'b0, job.a} * {256'b0, job.b}) % {256'b0, MODULUS};
    wide = (wide * {256'b0, R_INVERSE}) % {256'b0, MODULUS};
    wide = wide + {256'b0, job.c};
    if (wide >= {256'b0, MODULUS})
      wide = wide - {256'b0, MODULUS};
    return wide[255:0];
  endfunction

  function automatic logic [255:0] random_element();
    logic [511:0] wide;
    for (int w = 0; w < 16; w++)
      wide[32*w +: 32] = $urandom;
    wide = wide % {256'b0, MODULUS};
    return wide[255:0];
  endfunction

  function automatic logic [255:0] corner(input int index);
    case (index)
      0:       return '0;
      1:       return 256'd1;
      2:       return MODULUS - 256'd1;
      3:       return MODULUS - 256'd2;
      4:       return MONT_ONE;
      5:       return NEG_ONE;
      default: return {1'b0, {255{1'b1}}} % MODULUS;
    endcase
  endfunction

  // Tags are a counter times an odd constant, so all 16 bits move and no two
  // outstanding jobs share one.
  int unsigned tag_count = 0;

  function automatic logic [15:0] next_tag();
    tag_count++;
    return 16'(tag_count * 32'd40503);
  endfunction

  function automatic job_t make_job(input logic [255:0] a, input logic [255:0] b, input logic [255:0] c);
    job_t job;
    job.a   = a;
    job.b   = b;
    job.c   = c;
    job.tag = next_tag();
    return job;
  endfunction

  function automatic job_t random_job();
    return make_job(random_element(), random_element(), random_element());
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // LANE UNDER TEST
  logic         lane_in_valid = 1'b0;
  logic         lane_in_ready;
  logic [5:0]   lane_in_wait;
  job_t         lane_in;
  logic         lane_out_valid;
  logic         lane_out_ready = 1'b0;
  logic [255:0] lane_out_data;
  logic [15:0]  lane_out_tag;

  qe_lane u_lane (
    .clk,
    .rst,
    .scan_en   (1'b0),
    .in_valid  (lane_in_valid),
    .in_ready  (lane_in_ready),
    .in_wait   (lane_in_wait),
    .in_a      (lane_in.a),
    .in_b      (lane_in.b),
    .in_c      (lane_in.c),
    .in_tag    (lane_in.tag),
    .out_valid (lane_out_valid),
    .out_ready (lane_out_ready),
    .out_data  (lane_out_data),
    .out_tag   (lane_out_tag)
  );

  // LANE DRIVER
  job_t        lane_queue[$];
  job_t        lane_expect[logic [15:0]];
  int unsigned lane_accepted[logic [15:0]];
  int unsigned lane_waited[logic [15:0]];
  int          lane_ready_mode = 0;  // 0 always, 1 random, 2 held low

  always @(posedge clk) begin
    if (lane_in_valid && lane_in_ready) begin
      lane_expect[lane_in.tag]   = lane_in;
      lane_accepted[lane_in.tag] = cycle;
      lane_waited[lane_in.tag]   = 32'(lane_in_wait);
      void'(lane_queue.pop_front());
    end
    if (lane_queue.size() > 0) begin
      lane_in_valid <= 1'b1;
      lane_in       <= lane_queue[0];
    end else begin
      lane_in_valid <= 1'b0;
    end
    case (lane_ready_mode)
      0:       lane_out_ready <= 1'b1;
      1:       lane_out_ready <= ($urandom % 4) == 0;
      default: lane_out_ready <= 1'b0;
    endcase
  end

  // LANE MONITOR
  int unsigned  lane_done_cycle[$];
  logic [15:0]  lane_order[$];
  int unsigned  lane_latency_min = '1;
  int unsigned  lane_latency_max = 0;
  int unsigned  lane_run_min = '1;
  int unsigned  lane_run_max = 0;
  logic         lane_held = 1'b0;
  logic [255:0] lane_held_data;
  logic [15:0]  lane_held_tag;

  always @(posedge clk) begin
    if (lane_held && (!lane_out_valid || lane_out_data != lane_held_data || lane_out_tag != lane_held_tag))
      report("lane result changed while out_ready was low");
    lane_held      = lane_out_valid && !lane_out_ready;
    lane_held_data = lane_out_data;
    lane_held_tag  = lane_out_tag;

    if (lane_out_valid && lane_out_ready) begin
      if (!lane_expect.exists(lane_out_tag)) begin
        report($sformatf("lane returned unknown tag %h", lane_out_tag));
      end else begin
        int unsigned latency;
        if (lane_out_data !== expected(lane_expect[lane_out_tag]))
          report($sformatf("lane tag %h: got %h, expected %h", lane_out_tag, lane_out_data,
                           expected(lane_expect[lane_out_tag])));
        latency = cycle - lane_accepted[lane_out_tag];
        if (latency < lane_latency_min)
          lane_latency_min = latency;
        if (latency > lane_latency_max)
          lane_latency_max = latency;
        if (lane_ready_mode == 0) begin
          if (latency - lane_waited[lane_out_tag] < lane_run_min)
            lane_run_min = latency - lane_waited[lane_out_tag];
          if (latency - lane_waited[lane_out_tag] > lane_run_max)
            lane_run_max = latency - lane_waited[lane_out_tag];
        end
        checked++;
        lane_expect.delete(lane_out_tag);
        lane_done_cycle.push_back(cycle);
        lane_order.push_back(lane_out_tag);
      end
    end
  end

  task automatic lane_wait_empty(input int unsigned limit);
    int unsigned begin_cycle;
    begin_cycle = cycle;
    while (lane_queue.size() > 0 || lane_in_valid || lane_expect.size() > 0) begin
      @(posedge clk);
      if (cycle - begin_cycle > limit) begin
        report($sformatf("lane still holds %0d jobs after %0d cycles", lane_expect.size() + lane_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic lane_reset_figures();
    lane_done_cycle.delete();
    lane_order.delete();
    lane_latency_min = '1;
    lane_latency_max = 0;
  endtask

  // POOL UNDER TEST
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
    .rst,
    .scan_en (1'b0),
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

  // CLIENT DRIVERS
  job_t        client_queue_0[$];
  job_t        client_queue_1[$];
  job_t        client_queue_2[$];
  job_t        pool_expect[logic [15:0]];
  int unsigned pool_taken[logic [15:0]];
  int          client_gap = 0;  // percent of cycles a client leaves idle
  int unsigned client_taken[3] = '{0, 0, 0};

  task automatic client_push(input int c, input job_t job);
    case (c)
      0:       client_queue_0.push_back(job);
      1:       client_queue_1.push_back(job);
      default: client_queue_2.push_back(job);
    endcase
  endtask

  function automatic int client_size(input int c);
    case (c)
      0:       return client_queue_0.size();
      1:       return client_queue_1.size();
      default: return client_queue_2.size();
    endcase
  endfunction

  function automatic job_t client_head(input int c);
    case (c)
      0:       return client_queue_0[0];
      1:       return client_queue_1[0];
      default: return client_queue_2[0];
    endcase
  endfunction

  task automatic client_pop(input int c);
    case (c)
      0:       void'(client_queue_0.pop_front());
      1:       void'(client_queue_1.pop_front());
      default: void'(client_queue_2.pop_front());
    endcase
  endtask

  for (genvar c = 0; c < 3; c++) begin : g_client
    job_t shown;
    logic valid = 1'b0;

    assign job_valid[c] = valid;
    assign job_a[c]     = shown.a;
    assign job_b[c]     = shown.b;
    assign job_c[c]     = shown.c;
    assign job_tag[c]   = shown.tag;

    always @(posedge clk) begin
      if (job_valid[c] && job_ready[c]) begin
        pool_expect[shown.tag] = shown;
        pool_taken[shown.tag]  = cycle;
        client_taken[c]++;
        client_pop(c);
      end
      if (job_valid[c] && !job_ready[c]) begin
        valid <= 1'b1;
      end else if (client_size(c) > 0 && ($urandom % 100) >= client_gap) begin
        valid <= 1'b1;
        shown <= client_head(c);
      end else begin
        valid <= 1'b0;
      end
    end
  end

  // POOL MONITOR
  int unsigned pool_done_cycle[$];
  int unsigned pool_latency_min = '1;
  int unsigned pool_latency_max = 0;
  int unsigned checked = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (|(job_ready & ~job_valid))
        report($sformatf("job_ready %b without job_valid %b", job_ready, job_valid));
      if ($countones(job_ready) > 1)
        report($sformatf("job_ready %b takes more than one job", job_ready));
      if (job_ready[0] && (job_valid[1] || job_valid[2]))
        report("client 0 taken over a higher client");
      if (job_ready[1] && job_valid[2])
        report("client 1 taken over client 2");
    end

    if (result_valid) begin
      if (!pool_expect.exists(result_tag)) begin
        report($sformatf("pool returned unknown tag %h", result_tag));
      end else begin
        if (result_data !== expected(pool_expect[result_tag]))
          report($sformatf("pool tag %h: got %h, expected %h", result_tag, result_data,
                           expected(pool_expect[result_tag])));
        if (cycle - pool_taken[result_tag] < pool_latency_min)
          pool_latency_min = cycle - pool_taken[result_tag];
        if (cycle - pool_taken[result_tag] > pool_latency_max)
          pool_latency_max = cycle - pool_taken[result_tag];
        checked++;
        pool_expect.delete(result_tag);
        pool_done_cycle.push_back(cycle);
      end
    end
  end

  task automatic pool_wait_empty(input int unsigned limit);
    int unsigned begin_cycle;
    begin_cycle = cycle;
    while (client_size(0) > 0 || client_size(1) > 0 || client_size(2) > 0
           || |job_valid || pool_expect.size() > 0) begin
      @(posedge clk);
      if (cycle - begin_cycle > limit) begin
        report($sformatf("pool still holds %0d jobs after %0d cycles", pool_expect.size(), limit));
        return;
      end
    end
  endtask

  // STEADY RATE
  // Cycles per multiply of one lane, from the completions of a full queue:
  // the spacing over whole rounds of every slot, scaled by the lane count.
  function automatic real steady_rate(input int unsigned done[$], input int first, input int count, input int lanes);
    return real'(done[first + count] - done[first]) * lanes / count;
  endfunction

  // SEQUENCE
  logic [15:0] order_tags[$];
  real         lane_rate;
  real         pool_rate;
  int unsigned lone_latency;
  int unsigned load_latency_min;
  int unsigned load_latency_max;

  initial begin
    job_t job;

    // Reference check: mont(R, x) = x and mont(x, -R) + x = 0.
    job = random_job();
    job.a = MONT_ONE;
    job.c = '0;
    if (expected(job) != job.b)
      report("reference: mont(R, x) is not x");
    job.b = NEG_ONE;
    job.c = job.a;
    if (expected(job) != '0)
      report("reference: mont(x, -R) + x is not zero");

    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // Lone job
    lane_queue.push_back(random_job());
    lane_wait_empty(1000);
    lone_latency = lane_latency_max;
    $display("FIGURE lane_latency_lone %0d", lone_latency);

    // Corner operands, queue kept full
    lane_reset_figures();
    for (int i = 0; i < 7; i++)
      for (int j = 0; j < 7; j++)
        for (int k = 0; k < 7; k++)
          lane_queue.push_back(make_job(corner(i), corner(j), corner(k)));
    lane_wait_empty(400 * 136);
    lane_rate        = steady_rate(lane_done_cycle, 4, 300, 1);
    load_latency_min = lane_latency_min;
    load_latency_max = lane_latency_max;
    $display("FIGURE lane_cycles_per_multiply %0.2f", lane_rate);
    $display("FIGURE lane_latency_loaded_min %0d", load_latency_min);
    $display("FIGURE lane_latency_loaded_max %0d", load_latency_max);
    if (lane_rate != 136.0)
      report($sformatf("lane takes %0.2f cycles per multiply with a full queue", lane_rate));

    // With results taken at once, a job's latency less its announced start wait
    // varies only by a drain that waits for the other slot's, nine cycles.
    $display("FIGURE lane_latency_after_wait %0d %0d", lane_run_min, lane_run_max);
    if (lane_run_max - lane_run_min > 9)
      report($sformatf("latency less in_wait ranges over %0d to %0d cycles", lane_run_min, lane_run_max));

    // Random operands under random back pressure
    lane_reset_figures();
    lane_ready_mode = 1;
    for (int n = 0; n < 150; n++)
      lane_queue.push_back(random_job());
    lane_wait_empty(200 * 136 * 4);

    // Long stall: results and new jobs wait behind out_ready
    lane_ready_mode = 2;
    for (int n = 0; n < 6; n++)
      lane_queue.push_back(random_job());
    repeat (2000) @(posedge clk);
    if (lane_out_valid !== 1'b1)
      report("lane shows no result during a long stall");
    lane_ready_mode = 0;
    lane_wait_empty(2000);

    // Order: three jobs into an idle lane finish in the order they came. The
    // third runs in slot 0 while the second's result waits in slot 1, so both
    // slots hold a result when the output is freed.
    lane_reset_figures();
    lane_ready_mode = 2;
    for (int n = 0; n < 3; n++)
      lane_queue.push_back(random_job());
    order_tags.delete();
    foreach (lane_queue[n])
      order_tags.push_back(lane_queue[n].tag);
    repeat (1000) @(posedge clk);
    lane_ready_mode = 0;
    lane_wait_empty(100);
    if (lane_order != order_tags)
      report("three held results left the lane out of order");

    // Pool: every client full, priority 2 > 1 > 0
    for (int n = 0; n < 8 * LANES; n++)
      for (int c = 0; c < 3; c++)
        client_push(c, random_job());
    pool_wait_empty(40 * 136 * 3);
    if (pool_done_cycle.size() != 24 * LANES)
      report($sformatf("pool returned %0d of %0d results", pool_done_cycle.size(), 24 * LANES));
    else
      pool_rate = steady_rate(pool_done_cycle, 2 * LANES, 20 * LANES, LANES);
    $display("FIGURE pool_lanes %0d", LANES);
    $display("FIGURE pool_cycles_per_multiply_per_lane %0.2f", pool_rate);
    $display("FIGURE pool_latency_loaded_min %0d", pool_latency_min);
    $display("FIGURE pool_latency_loaded_max %0d", pool_latency_max);
    if (pool_rate > 136.5)
      report($sformatf("pool takes %0.2f cycles per multiply per lane with a full queue", pool_rate));

    // Pool: sparse clients with corner operands
    client_gap = 60;
    for (int n = 0; n < 40; n++)
      for (int c = 0; c < 3; c++)
        client_push(c, ($urandom % 2) == 0
                       ? make_job(corner($urandom % 7), corner($urandom % 7), corner($urandom % 7))
                       : random_job());
    pool_wait_empty(200 * 136 * 2);
    $display("FIGURE pool_jobs_taken %0d %0d %0d", client_taken[0], client_taken[1], client_taken[2]);

    $display("FIGURE results_checked %0d", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "qe_lane bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10 * 400000);
    $display("BENCH FAIL (watchdog) at cycle %0d, %0d errors", cycle, errors);
    $fatal(1, "qe_lane bench timed out");
  end

endmodule
