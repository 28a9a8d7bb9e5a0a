// Unit bench of qe_remainder: Newton remainders, stage checks and linearization scalars.
module qe_remainder_tb;
  import qe_pkg::*;

  localparam logic [255:0] R_INVERSE = 256'h15ebf95182c5551cc8260de4aeb85d5d090ef5a9e111ec87dc5ba0056db1194e;
  localparam longint WATCHDOG = 3_000_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DUT
  phase_t            phase = PH_IDLE;
  logic [5:0]        batch_p = '0;
  logic [2:0]        batch_nt = '0;
  logic [31:0][3:0]  masks = '0;
  logic [3:0][255:0] points = '0;
  logic [5:0][255:0] pair_weights = '0;
  logic [255:0]      z_value = '0;
  logic              neg_zt_we;
  logic [255:0]      neg_zt_wdata;
  logic [3:0][255:0] lpowers = '0;
  logic              lpower_valid = 1'b0;
  logic [2:0]        lpower_group = '0;
  logic              lpower_taken;
  logic [2:0]        job_valid;
  logic [2:0]        job_ready;
  logic [2:0][255:0] job_a;
  logic [2:0][255:0] job_b;
  logic [2:0][255:0] job_c;
  logic [2:0][15:0]  job_tag;
  logic              result_valid;
  logic [255:0]      result_data;
  logic [15:0]       result_tag;
  logic [3:0]        rem_ce;
  logic [3:0]        rem_we;
  logic [3:0][5:0]   rem_addr;
  logic [3:0][255:0] rem_wdata;
  logic [3:0][255:0] state_rdata;
  logic              h_emitted_all = 1'b0;
  logic              newton_done;
  logic              qcheck_done;
  logic              lscalar_done;
  logic              status_valid;
  logic              status_ready = 1'b0;
  logic [7:0]        status_code;
  logic [31:0]       status_payload;

  qe_remainder dut (
    .clk,
    .rst,
    .scan_en        (1'b0),
    .phase,
    .batch_p,
    .batch_nt,
    .masks,
    .points,
    .pair_weights,
    .z_value,
    .neg_zt_we,
    .neg_zt_wdata,
    .lpowers,
    .lpower_valid,
    .lpower_group,
    .lpower_taken,
    .job_valid      (job_valid[0]),
    .job_ready      (job_ready[0]),
    .job_a          (job_a[0]),
    .job_b          (job_b[0]),
    .job_c          (job_c[0]),
    .job_tag        (job_tag[0]),
    .result_valid,
    .result_data,
    .result_tag,
    .state_ce       (rem_ce),
    .state_we       (rem_we),
    .state_addr     (rem_addr),
    .state_wdata    (rem_wdata),
    .state_rdata,
    .h_emitted_all,
    .newton_done,
    .qcheck_done,
    .lscalar_done,
    .status_valid,
    .status_ready,
    .status_code,
    .status_payload
  );

  // LANE POOL, with a second client that competes for lanes and puts foreign tags on the bus
  logic         other_enable = 1'b0;
  logic         other_valid = 1'b0;
  logic [255:0] other_a = '0;
  int           other_results = 0;

  assign job_valid[2] = 1'b0;
  assign job_a[2]     = '0;
  assign job_b[2]     = '0;
  assign job_c[2]     = '0;
  assign job_tag[2]   = '0;
  assign job_valid[1] = other_valid;
  assign job_a[1]     = other_a;
  assign job_b[1]     = MONT_ONE;
  assign job_c[1]     = '0;
  assign job_tag[1]   = 16'h4000;

  always @(posedge clk) begin
    if (other_valid && job_ready[1])
      other_valid <= 1'b0;
    else if (other_enable && !other_valid && $urandom_range(63, 0) == 0) begin
      other_valid <= 1'b1;
      other_a     <= 256'($urandom);
    end
    if (result_valid && result_tag[15:14] != TAG_REMAINDER)
      other_results <= other_results + 1;
  end

  qe_pool_model u_pool (
    .clk,
    .rst,
    .scan_en      (1'b0),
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

  // STATE MEMORY, the bench owns it outside NEWTON, QCHECK and LSCALAR
  logic [3:0]        tb_ce = '0;
  logic [3:0]        tb_we = '0;
  logic [3:0][5:0]   tb_addr = '0;
  logic [3:0][255:0] tb_wdata = '0;
  logic              by_dut;

  assign by_dut = (phase == PH_NEWTON) || (phase == PH_QCHECK) || (phase == PH_LSCALAR);

  for (genvar j = 0; j < 4; j++) begin : g_state
    qe_sram_64x256 u_state (
      .clk,
      .scan_en (1'b0),
      .ce    (by_dut ? rem_ce[j] : tb_ce[j]),
      .we    (by_dut ? rem_we[j] : tb_we[j]),
      .addr  (by_dut ? rem_addr[j] : tb_addr[j]),
      .wdata (by_dut ? rem_wdata[j] : tb_wdata[j]),
      .rdata (state_rdata[j])
    );
  end

  // FIELD ARITHMETIC, plain representation
  int errors = 0;

  function automatic logic [255:0] mul_mod(logic [255:0] a, logic [255:0] b);
    logic [511:0] wide;
    wide = ({256'd0, a} * {256'd0, b}) % {256'd0, MODULUS};
    return wide[255:0];
  endfunction

  function automatic logic [255:0] add_mod(logic [255:0] a, logic [255:0] b);
    logic [256:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, MODULUS})
      sum = sum - {1'b0, MODULUS};
    return sum[255:0];
  endfunction

  function automatic logic [255:0] sub_mod(logic [255:0] a, logic [255:0] b);
    return add_mod(a, (b == 0) ? 256'd0 : MODULUS - b);
  endfunction

  function automatic logic [255:0] pow_mod(logic [255:0] base, logic [255:0] exponent);
    logic [255:0] result;
    result = 256'd1;
    for (int i = 255; i >= 0; i--) begin
      result = mul_mod(result, result);
      if (exponent[i])
        result = mul_mod(result, base);
    end
    return result;
  endfunction

  function automatic logic [255:0] inverse(logic [255:0] a);
    return pow_mod(a, MODULUS - 256'd2);
  endfunction

  function automatic logic [255:0] to_mont(logic [255:0] a);
    return mul_mod(a, MONT_ONE);
  endfunction

  function automatic logic [255:0] from_mont(logic [255:0] a);
    return mul_mod(a, R_INVERSE);
  endfunction

  function automatic logic [255:0] random_field();
    logic [511:0] wide;
    for (int i = 0; i < 16; i++)
      wide[32*i +: 32] = $urandom;
    wide = wide % {256'd0, MODULUS};
    return wide[255:0];
  endfunction

  // MEMORY ACCESS
  task automatic write_entry(input int j, input int entry, input logic [255:0] value);
    @(negedge clk);
    tb_ce[j]    <= 1'b1;
    tb_we[j]    <= 1'b1;
    tb_addr[j]  <= 6'(entry);
    tb_wdata[j] <= value;
    @(negedge clk);
    tb_ce[j] <= 1'b0;
    tb_we[j] <= 1'b0;
  endtask

  task automatic read_entry(input int entry, output logic [3:0][255:0] value);
    @(negedge clk);
    tb_ce   <= 4'hf;
    tb_we   <= 4'h0;
    tb_addr <= {4{6'(entry)}};
    @(negedge clk);
    tb_ce <= 4'h0;
    repeat (2) @(negedge clk);
    value = state_rdata;
  endtask

  logic [255:0] image [4][64];

  task automatic load_image();
    for (int j = 0; j < 4; j++)
      for (int entry = 0; entry < 64; entry++)
        write_entry(j, entry, image[j][entry]);
  endtask

  task automatic read_image(output logic [255:0] copy [4][64]);
    logic [3:0][255:0] row;
    for (int entry = 0; entry < 64; entry++) begin
      read_entry(entry, row);
      for (int j = 0; j < 4; j++)
        copy[j][entry] = row[j];
    end
  endtask

  // REPORTS, the bench stands in for the merge unit
  typedef struct {
    logic [7:0]  code;
    logic [31:0] payload;
    longint      cycle;
  } report_t;

  report_t report_log [$];
  longint  pulse_log [$];
  longint  last_report_cycle = 0;
  longint  cycle = 0;
  int      neg_zt_writes = 0;
  logic [255:0] neg_zt_seen;

  int dut_jobs = 0;

  always @(negedge clk)
    status_ready <= ($urandom_range(2, 0) != 0);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (job_valid[0] && job_ready[0])
      dut_jobs <= dut_jobs + 1;
    if (status_valid && status_ready)
      report_log.push_back('{status_code, status_payload, cycle});
    if (newton_done || qcheck_done)
      pulse_log.push_back(cycle);
    if (neg_zt_we) begin
      neg_zt_writes <= neg_zt_writes + 1;
      neg_zt_seen   <= neg_zt_wdata;
    end
  end

  // An event pulse must come one cycle after its report is accepted.
  task automatic expect_event(input logic [7:0] code, input logic [31:0] payload, input string name);
    longint start;
    report_t report;
    start = cycle;
    while (report_log.size() == 0) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        $display("ERROR %s: no report", name);
        errors++;
        return;
      end
    end
    report = report_log.pop_front();
    last_report_cycle = report.cycle;
    if (report.code != code || report.payload != payload) begin
      $display("ERROR %s: report %0d payload %h, expected %0d payload %h", name, report.code, report.payload, code, payload);
      errors++;
    end
  endtask

  // The pulse must come exactly once, in the cycle after the report was taken.
  task automatic expect_pulse(input string name);
    repeat (4) @(negedge clk);
    if (pulse_log.size() != 1 || pulse_log[0] != last_report_cycle + 1) begin
      $display("ERROR %s: %0d pulses, report taken in cycle %0d", name, pulse_log.size(), last_report_cycle);
      errors++;
    end
    pulse_log.delete();
  endtask

  // BATCH CONTENT
  logic [255:0] point_value [4];
  logic [255:0] evaluation [32][4];
  logic [255:0] newton [32][4];
  logic [255:0] z_plain;
  logic [255:0] gamma;
  int           point_list [32][4];
  int           point_count [32];

  task automatic make_batch(input int p_count, input int nt, input bit single_points);
    batch_p  = 6'(p_count);
    batch_nt = 3'(nt);
    masks    = '0;

    for (int j = 0; j < 4; j++)
      point_value[j] = random_field();
    for (int j = 0; j < 4; j++)
      points[j] = to_mont(point_value[j]);
    for (int a = 1; a < 4; a++)
      for (int b = 0; b < a; b++)
        pair_weights[a * (a - 1) / 2 + b] = to_mont(inverse(sub_mod(point_value[a], point_value[b])));

    for (int p = 0; p < 32; p++) begin
      logic [3:0] mask;
      mask = 4'($urandom_range(15, 1)) & 4'((1 << nt) - 1);
      if (mask == 0 || (single_points && p % 3 == 0))
        mask = 4'(1 << $urandom_range(nt - 1, 0));
      if (p == 0)
        mask = 4'((1 << nt) - 1);
      if (p < p_count)
        masks[p] = mask;
      point_count[p] = 0;
      for (int j = 0; j < 4; j++) begin
        evaluation[p][j] = random_field();
        if (mask[j]) begin
          point_list[p][point_count[p]] = j;
          point_count[p]++;
        end
      end
    end

    // divided differences from their definition
    for (int p = 0; p < p_count; p++) begin
      logic [255:0] table_value [4];
      int m;
      m = point_count[p];
      for (int i = 0; i < m; i++)
        table_value[i] = evaluation[p][point_list[p][i]];
      newton[p][0] = table_value[0];
      for (int level = 1; level < m; level++) begin
        for (int i = 0; i < m - level; i++)
          table_value[i] = mul_mod(sub_mod(table_value[i + 1], table_value[i]),
                                   inverse(sub_mod(point_value[point_list[p][i + level]], point_value[point_list[p][i]])));
        newton[p][level] = table_value[0];
      end
    end
  endtask

  // The Newton form must give back every claimed evaluation.
  task automatic check_interpolation(input int p, input logic [255:0] d [4]);
    for (int i = 0; i < point_count[p]; i++) begin
      logic [255:0] x;
      logic [255:0] r;
      x = point_value[point_list[p][i]];
      r = d[point_count[p] - 1];
      for (int k = point_count[p] - 2; k >= 0; k--)
        r = add_mod(d[k], mul_mod(sub_mod(x, point_value[point_list[p][k]]), r));
      if (r != evaluation[p][point_list[p][i]]) begin
        $display("ERROR poly %0d: Newton form misses point %0d", p, point_list[p][i]);
        errors++;
      end
    end
  endtask

  // ONE BATCH
  task automatic run_batch(input int p_count, input int nt, input bit single_points, input bit competing);
    logic [255:0] stored [4][64];
    logic [255:0] result [4][64];
    logic [31:0]  fail_expected;
    logic [255:0] vanish;
    int           groups;
    longint       start_cycle;

    $display("batch P=%0d NT=%0d", p_count, nt);
    make_batch(p_count, nt, single_points);
    other_enable = competing;

    // SETUP: evaluations at entry p, carries at 32+p, garbage elsewhere
    for (int j = 0; j < 4; j++)
      for (int entry = 0; entry < 64; entry++)
        image[j][entry] = random_field();
    for (int p = 0; p < p_count; p++)
      for (int i = 0; i < point_count[p]; i++)
        image[point_list[p][i]][p] = to_mont(evaluation[p][point_list[p][i]]);
    phase <= PH_SETUP;
    load_image();
    read_image(stored);

    // NEWTON
    @(negedge clk);
    phase <= PH_NEWTON;
    start_cycle = cycle;
    expect_event(ST_SETUP_DONE, 32'd0, "SETUP_DONE");
    expect_pulse("newton_done");
    $display("  NEWTON took %0d cycles", last_report_cycle - start_cycle);
    @(negedge clk);
    phase <= PH_QPASS;
    @(negedge clk);
    read_image(result);

    for (int p = 0; p < 32; p++) begin
      logic [255:0] d [4];
      for (int j = 0; j < 4; j++) begin
        logic in_mask;
        in_mask = (p < p_count) && masks[p][j];
        if (!in_mask && result[j][p] != stored[j][p]) begin
          $display("ERROR entry %0d of macro %0d changed outside the mask", p, j);
          errors++;
        end
        if (result[j][32 + p] != stored[j][32 + p]) begin
          $display("ERROR carry entry %0d of macro %0d changed in NEWTON", 32 + p, j);
          errors++;
        end
      end
      if (p < p_count) begin
        for (int i = 0; i < point_count[p]; i++) begin
          d[i] = from_mont(result[point_list[p][i]][p]);
          if (d[i] != newton[p][i]) begin
            $display("ERROR poly %0d d_%0d = %h, expected %h", p, i, d[i], newton[p][i]);
            errors++;
          end
        end
        check_interpolation(p, d);
      end
    end

    // QPASS stand-in: write carries, wrong in one stage of some polynomials
    fail_expected = '0;
    for (int p = 0; p < p_count; p++) begin
      int wrong;
      wrong = ($urandom_range(2, 0) == 0) ? int'($urandom_range(point_count[p] - 1, 0)) : -1;
      for (int i = 0; i < point_count[p]; i++) begin
        logic [255:0] carry;
        carry = to_mont(newton[p][i]);
        if (i == wrong) begin
          carry = add_mod(carry, MONT_ONE);
          fail_expected[p] = 1'b1;
        end
        write_entry(point_list[p][i], 32 + p, carry);
      end
    end

    // QCHECK, with the last h window late
    $display("  carries written at cycle %0d, %0d jobs so far, fail mask %h", cycle, dut_jobs, fail_expected);
    @(negedge clk);
    phase <= PH_QCHECK;
    h_emitted_all <= 1'b0;
    repeat (6000) @(negedge clk);
    if (report_log.size() != 0) begin
      $display("ERROR report before the last h window");
      errors++;
    end
    h_emitted_all <= 1'b1;
    expect_event(ST_QUOTIENT_DONE, fail_expected, "QUOTIENT_DONE");
    expect_pulse("qcheck_done");

    // LSCALAR, the bench stands in for the configuration unit
    z_plain = random_field();
    gamma   = random_field();
    z_value <= to_mont(z_plain);
    neg_zt_writes = 0;
    @(negedge clk);
    phase         <= PH_LSCALAR;
    h_emitted_all <= 1'b0;
    groups = (p_count + 3) / 4;
    for (int g = 0; g < groups; g++) begin
      repeat ($urandom_range(300, 1)) @(negedge clk);
      for (int k = 0; k < 4; k++)
        lpowers[k] <= to_mont(pow_mod(gamma, 256'(4 * g + k)));
      lpower_group <= 3'(g);
      lpower_valid <= 1'b1;
      @(negedge clk iff lpower_taken);
      @(negedge clk);
      lpower_valid <= 1'b0;
      for (int k = 0; k < 4; k++)
        lpowers[k] <= random_field();
      expect_event(ST_LPOWER_FREE, 32'(g), "LPOWER_FREE");
    end
    begin
      longint start;
      start = cycle;
      while (!lscalar_done && cycle - start < 100000)
        @(negedge clk);
      if (!lscalar_done) begin
        $display("ERROR no lscalar_done");
        errors++;
      end
    end
    @(negedge clk);
    if (lscalar_done) begin
      $display("ERROR lscalar_done longer than one cycle");
      errors++;
    end
    phase <= PH_LPASS;
    @(negedge clk);
    $display("  LSCALAR done at cycle %0d, %0d jobs so far", cycle, dut_jobs);

    vanish = 256'd1;
    for (int l = 0; l < nt; l++)
      vanish = mul_mod(vanish, sub_mod(z_plain, point_value[l]));
    if (neg_zt_writes != 1 || from_mont(neg_zt_seen) != sub_mod(256'd0, vanish)) begin
      $display("ERROR -Z_T(z): %0d writes, value %h", neg_zt_writes, from_mont(neg_zt_seen));
      errors++;
    end

    read_image(result);
    for (int p = 0; p < p_count; p++) begin
      logic [255:0] c_p;
      logic [255:0] r_z;
      c_p = pow_mod(gamma, 256'(p));
      for (int l = 0; l < nt; l++)
        if (!masks[p][l])
          c_p = mul_mod(c_p, sub_mod(z_plain, point_value[l]));
      // r_p(z) by Lagrange from the claimed evaluations
      r_z = '0;
      for (int i = 0; i < point_count[p]; i++) begin
        logic [255:0] term;
        term = evaluation[p][point_list[p][i]];
        for (int k = 0; k < point_count[p]; k++)
          if (k != i)
            term = mul_mod(term, mul_mod(sub_mod(z_plain, point_value[point_list[p][k]]),
                                         inverse(sub_mod(point_value[point_list[p][i]], point_value[point_list[p][k]]))));
        r_z = add_mod(r_z, term);
      end
      if (from_mont(result[0][32 + p]) != c_p) begin
        $display("ERROR poly %0d c_p = %h, expected %h", p, from_mont(result[0][32 + p]), c_p);
        errors++;
      end
      if (from_mont(result[1][32 + p]) != sub_mod(256'd0, mul_mod(c_p, r_z))) begin
        $display("ERROR poly %0d -c_p r_p(z) = %h", p, from_mont(result[1][32 + p]));
        errors++;
      end
    end
    if (report_log.size() != 0) begin
      $display("ERROR %0d unexpected reports", report_log.size());
      errors++;
    end
    phase <= PH_IDLE;
    repeat (10) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);

    run_batch(32, 4, 1'b0, 1'b1);
    run_batch(7, 3, 1'b1, 1'b0);
    run_batch(1, 1, 1'b0, 1'b1);
    run_batch(6, 2, 1'b1, 1'b1);
    run_batch(13, 4, 1'b1, 1'b0);

    if (other_results == 0) begin
      $display("ERROR the competing client never ran");
      errors++;
    end
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "qe_remainder bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "qe_remainder bench timed out");
  end

endmodule
