// Bench of the merge accumulator, with the bench in place of the divider and the reporting units.
module qe_merge_tb;
  import qe_pkg::*;
  import qe_core2_math::*;

  localparam int MAX_N = 1024;
  localparam longint WATCHDOG_CYCLES = 3000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // UNIT SIGNALS
  phase_t            phase;
  logic [15:0]       batch_nb;
  logic [255:0]      z_value;
  logic              ring_cleared;
  bit                first_clear = 1'b1;
  logic              acc_issue;
  logic [15:0]       acc_window;
  logic [15:0]       range_issued;
  logic [15:0]       window_emitted;
  logic              h_emitted_all;
  logic [2:0]        job_valid;
  logic [2:0]        job_ready;
  logic [2:0][255:0] job_a;
  logic [2:0][255:0] job_b;
  logic [2:0][255:0] job_c;
  logic [2:0][15:0]  job_tag;
  logic              result_valid;
  logic [255:0]      result_data;
  logic [15:0]       result_tag;
  logic              ring_ce;
  logic              ring_we;
  logic [7:0]        ring_addr;
  logic [255:0]      ring_wdata;
  logic [255:0]      ring_rdata;
  logic [1:0]        status_valid;
  logic [1:0]        status_ready;
  logic [1:0][7:0]   status_code;
  logic [1:0][31:0]  status_payload;
  logic              batch_done;
  logic              local_valid;
  logic              local_ready;
  logic [15:0]       local_header;
  logic [255:0]      local_payload;

  // divider side, driven by the bench
  logic              source_valid;
  logic [255:0]      source_a;
  logic [255:0]      source_b;
  logic [255:0]      source_c;
  logic [15:0]       source_tag;
  int                source_window;

  qe_merge u_merge (
    .clk,
    .rst,
    .scan_en         (1'b0),
    .phase,
    .batch_nb,
    .instance_number (4'd9),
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

  assign job_valid[CLIENT_REMAINDER] = 1'b0;
  assign job_a[CLIENT_REMAINDER]     = '0;
  assign job_b[CLIENT_REMAINDER]     = '0;
  assign job_c[CLIENT_REMAINDER]     = '0;
  assign job_tag[CLIENT_REMAINDER]   = '0;
  assign job_valid[CLIENT_DIVIDER]   = source_valid;
  assign job_a[CLIENT_DIVIDER]       = source_a;
  assign job_b[CLIENT_DIVIDER]       = source_b;
  assign job_c[CLIENT_DIVIDER]       = source_c;
  assign job_tag[CLIENT_DIVIDER]     = source_tag;

  // Without jitter, jobs issued back to back return back to back.
  qe_core2_pool #(.JITTER(0)) u_pool (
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

  // EXPECTED VALUES
  int           length;
  int           errors;
  longint       cycle;
  logic [255:0] h_expected [MAX_N];
  logic [255:0] w_expected [MAX_N];
  logic [255:0] l_expected [MAX_N];
  logic [255:0] l_offset;

  // ACCUMULATE SOURCE, in place of the divider
  always @(posedge clk) begin
    if (rst) begin
      acc_issue <= 1'b0;
    end else begin
      acc_issue  <= source_valid && job_ready[CLIENT_DIVIDER];
      acc_window <= 16'(source_window);
    end
  end

  task automatic issue_job(input int position, input logic [255:0] a, input logic [255:0] b, input logic [255:0] c);
    int window;
    window = (length - 1 - position) / 64;
    while (window >= int'(window_emitted) + 4) begin
      source_valid <= 1'b0;
      @(negedge clk);
    end
    source_valid <= 1'b1;
    source_a     <= a;
    source_b     <= b;
    source_c     <= c;
    source_tag    <= {TAG_ACCUM, 4'd0, 2'(window), 8'(position)};
    source_window <= window;

    // The bench drives at falling edges and samples ready just after them, where it has settled.
    #1;
    while (!job_ready[CLIENT_DIVIDER]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
  endtask

  // Adds value at position in one to three jobs; the last is mont(R, rest) + c.
  task automatic accumulate(input int position, input logic [255:0] value);
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] c;
    logic [255:0] rest;

    rest = value;
    repeat ($urandom_range(0, 2)) begin
      a = random_element();
      b = random_element();
      c = random_element();
      issue_job(position, a, b, c);
      rest = field_sub(rest, field_add(mont(a, b), c));
    end
    c = random_element();
    issue_job(position, MONT_ONE, field_sub(rest, c), c);
  endtask

  logic         linear_pass;
  logic [255:0] own_share   [MAX_N];
  logic [255:0] spill_share [MAX_N];

  // Issues one range of jobs in a shuffled order. In the quotient pass the top four
  // positions of the next window take a second share, as merge products spill over.
  task automatic issue_range(input int range);
    int positions [$];
    int top;

    top = length - 1 - 64 * range;
    for (int s = 0; s < 64; s++)
      positions.push_back(top - s);
    if (!linear_pass)
      for (int s = 0; s < 4 && top - 64 - s >= 0; s++)
        positions.push_back(length + top - 64 - s);
    positions.shuffle();
    foreach (positions[n]) begin
      if (linear_pass)
        accumulate(positions[n], l_expected[positions[n]]);
      else if (positions[n] >= length)
        accumulate(positions[n] - length, spill_share[positions[n] - length]);
      else
        accumulate(positions[n], own_share[positions[n]]);
    end
    source_valid <= 1'b0;
    range_issued <= 16'(range + 1);
  endtask

  // RESULT SINK
  int           h_count;
  int           w_count;
  int           report_count [2];
  int           report_sent  [2];
  int           done_count;
  int           stall;
  logic [39:0]  config_reports    [$];
  logic [39:0]  remainder_reports [$];
  logic [255:0] done_payload;
  logic         quotient_done_seen;

  always @(posedge clk) begin
    if (rst) begin
      local_ready <= 1'b0;
      stall       <= 0;
    end else begin
      if (stall > 0) begin
        local_ready <= 1'b0;
        stall       <= stall - 1;
      end else begin
        local_ready <= ($urandom_range(0, 2) != 0);
        if ($urandom_range(0, 499) == 0)
          stall <= $urandom_range(20, 200);
      end
      if (local_valid && local_ready) begin
        if (local_header[11:8] != 4'd9) begin
          $display("ERROR: address in %h", local_header);
          errors++;
        end
        case (local_header[15:12])
          PKT_HCOEF: begin
            int position;
            position = length - 1 - h_count;
            if (local_header[7:0] != 8'(position) || local_payload !== h_expected[position] || linear_pass) begin
              if (errors < 10)
                $display("ERROR: HCOEF %0d: %h %h, expected %h", h_count, local_header, local_payload, h_expected[position]);
              errors++;
            end
            h_count <= h_count + 1;
          end
          PKT_WCOEF: begin
            int position;
            position = length - 2 - w_count;
            if (local_header[7:0] != 8'(position) || local_payload !== w_expected[position] || !linear_pass) begin
              if (errors < 10)
                $display("ERROR: WCOEF %0d: %h %h, expected %h", w_count, local_header, local_payload, w_expected[position]);
              errors++;
            end
            w_count <= w_count + 1;
          end
          PKT_STATUS: begin
            if (local_header[7:0] == ST_BATCH_DONE) begin
              done_payload <= local_payload;
              done_count   <= done_count + 1;
              if (w_count != length - 1) begin
                $display("ERROR: BATCH_DONE after %0d WCOEF", w_count);
                errors++;
              end
            end else begin
              int          port;
              logic [39:0] expected;
              port = (local_header[7:0] == ST_HALF_FREE) ? 0 : 1;
              expected = (port == 0) ? config_reports[report_count[0]] : remainder_reports[report_count[1]];
              if (local_header[7:0] != expected[39:32] || local_payload !== {224'd0, expected[31:0]}) begin
                $display("ERROR: report %h %h from port %0d, expected %h", local_header, local_payload[31:0], port, expected);
                errors++;
              end
              if (local_header[7:0] == ST_QUOTIENT_DONE) begin
                quotient_done_seen <= 1'b1;
                if (h_count != length) begin
                  $display("ERROR: QUOTIENT_DONE after %0d HCOEF", h_count);
                  errors++;
                end
              end
              report_count[port] <= report_count[port] + 1;
            end
          end
          default: begin
            $display("ERROR: packet %h", local_header);
            errors++;
          end
        endcase
      end
    end
  end

  // REPORT SOURCES, config on port 0 and remainder on port 1
  logic [1:0]       report_valid;
  logic [1:0][39:0] report_word;

  for (genvar port = 0; port < 2; port++) begin : g_report
    assign status_valid[port]   = report_valid[port];
    assign status_code[port]    = report_word[port][39:32];
    assign status_payload[port] = report_word[port][31:0];
  end

  // Each port has its own process, so no two processes assign one vector.
  task automatic config_report(input logic [39:0] word);
    config_reports.push_back(word);
    report_valid[0] <= 1'b1;
    report_word[0]  <= word;
    #1;
    while (!status_ready[0]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    report_valid[0] <= 1'b0;
    report_sent[0]++;
  endtask

  task automatic remainder_report(input logic [39:0] word);
    remainder_reports.push_back(word);
    report_valid[1] <= 1'b1;
    report_word[1]  <= word;
    #1;
    while (!status_ready[1]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    report_valid[1] <= 1'b0;
    report_sent[1]++;
  endtask

  initial begin
    logic [31:0] half;
    report_valid[0] = 1'b0;
    wait (!rst);
    forever begin
      repeat ($urandom_range(200, 3000)) @(negedge clk);
      half = 32'($urandom_range(0, 1));
      if (phase == PH_QPASS || phase == PH_LPASS)
        config_report({ST_HALF_FREE, half});
    end
  end

  // PROTOCOL CHECKS
  int batch_done_count;
  int queue_peak;

  always @(negedge clk) begin
    if (rst) begin
      cycle            <= 0;
      batch_done_count <= 0;
      queue_peak       <= 0;
    end else begin
      cycle <= cycle + 1;
      if (int'(u_merge.queue_count) > queue_peak)
        queue_peak <= int'(u_merge.queue_count);
      if (batch_done)
        batch_done_count <= batch_done_count + 1;
      if (batch_done && done_count == 0) begin
        $display("ERROR: batch_done before BATCH_DONE left");
        errors++;
      end
      if (ring_cleared && phase != PH_CLEAR) begin
        $display("ERROR: ring_cleared outside CLEAR");
        errors++;
      end
      if (cycle > WATCHDOG_CYCLES) begin
        $display("ERROR: watchdog at cycle %0d, phase %0d, %0d HCOEF, %0d WCOEF", cycle, phase, h_count, w_count);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    end
  end

  // BATCH
  task automatic run_batch(input int nb, input bit l_zero);
    logic [255:0] w_value [MAX_N];
    int           clear_cycles;

    batch_nb     <= 16'(nb);
    length        = 256 * nb;
    z_value      <= random_element();
    @(negedge clk);

    // h as two shares for each position, as a merge product spills into the next window
    for (int i = 0; i < length; i++) begin
      own_share[i]   = random_element();
      spill_share[i] = ((length - 1 - i) % 64 < 4 && i < length - 64) ? random_element() : '0;
      h_expected[i]  = field_add(own_share[i], spill_share[i]);
    end

    // L = (X - z) W, plus a constant when L(z) must not vanish
    for (int i = 0; i < length - 1; i++)
      w_value[i] = random_element();
    w_value[length-1] = '0;
    l_offset = l_zero ? '0 : random_element();
    for (int i = 0; i < length; i++) begin
      l_expected[i] = field_sub((i > 0) ? w_value[i-1] : '0, mont(z_value, w_value[i]));
      if (i == 0)
        l_expected[i] = field_add(l_expected[i], l_offset);
      if (i < length - 1)
        w_expected[i] = w_value[i];
    end

    h_count    = 0;
    w_count    = 0;
    done_count = 0;
    quotient_done_seen = 1'b0;

    // CLEAR
    phase <= PH_CLEAR;
    clear_cycles = 0;
    do begin
      @(negedge clk);
      clear_cycles++;
    end while (!ring_cleared);
    // Only the clear after reset sweeps the ring; later batches find it empty.
    if (first_clear && clear_cycles < 256) begin
      $display("ERROR: ring cleared in %0d cycles", clear_cycles);
      errors++;
    end
    if (!first_clear && clear_cycles > 2) begin
      $display("ERROR: ring swept again after a batch, %0d cycles", clear_cycles);
      errors++;
    end
    first_clear = 1'b0;
    repeat (3) @(negedge clk);
    phase <= PH_SETUP;
    repeat (10) @(negedge clk);

    // QUOTIENT PASS
    linear_pass = 1'b0;
    phase        <= PH_QPASS;
    range_issued <= '0;
    @(negedge clk);
    for (int r = 0; r < 4 * nb; r++)
      issue_range(r);
    phase <= PH_QCHECK;
    wait (h_emitted_all);
    @(negedge clk);
    remainder_report({ST_QUOTIENT_DONE, 32'($urandom)});
    phase <= PH_LSCALAR;
    remainder_report({ST_LPOWER_FREE, 32'd0});
    repeat (20) @(negedge clk);
    if (h_count != length) begin
      $display("ERROR: %0d HCOEF", h_count);
      errors++;
    end

    // LINEARIZATION PASS
    linear_pass = 1'b1;
    phase        <= PH_LPASS;
    range_issued <= '0;
    @(negedge clk);
    for (int r = 0; r < 4 * nb; r++)
      issue_range(r);
    wait (batch_done);
    @(negedge clk);
    phase <= PH_IDLE;
    repeat (20) @(negedge clk);
    if (done_count != 1 || done_payload !== {255'd0, !l_zero} || w_count != length - 1) begin
      $display("ERROR: BATCH_DONE %0d payload %h, %0d WCOEF", done_count, done_payload, w_count);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int nb;

    errors       = 0;
    source_valid    = 1'b0;
    range_issued    = '0;
    report_valid[1] = 1'b0;
    report_count = '{0, 0};
    report_sent  = '{0, 0};
    phase        = PH_IDLE;
    batch_nb     = 16'd1;
    length       = 256;
    linear_pass  = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("nb=%d", nb))
      nb = 2;
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (5) @(negedge clk);

    run_batch(nb, 1'b0);
    $display("first batch done at cycle %0d", cycle);
    run_batch(1, 1'b1);
    $display("second batch done at cycle %0d", cycle);

    $display("accumulate queue peak %0d of 8", queue_peak);
    if (queue_peak < 6 || batch_done_count != 2 || report_count[0] != report_sent[0] || report_count[1] != report_sent[1]) begin
      $display("ERROR: %0d batch_done, reports %0d/%0d and %0d/%0d", batch_done_count, report_count[0], report_sent[0], report_count[1], report_sent[1]);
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
