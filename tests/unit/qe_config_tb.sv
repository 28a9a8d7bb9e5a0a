// Unit bench of qe_config: packets, phases, state writes, coefficient halves and their reports.
module qe_config_tb;
  import qe_pkg::*;

  localparam longint WATCHDOG = 2_000_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DUT
  logic                   own_valid = 1'b0;
  logic                   own_ready;
  logic [15:0]            own_header = '0;
  logic [255:0]           own_payload = '0;
  phase_t                 phase;
  logic [5:0]             batch_p;
  logic [2:0]             batch_nt;
  logic [15:0]            batch_nb;
  logic [31:0][3:0]       masks;
  logic [3:0][255:0]      points;
  logic [5:0][255:0]      pair_weights;
  logic [255:0]           z_value;
  logic [255:0]           neg_zt;
  logic                   neg_zt_we = 1'b0;
  logic [255:0]           neg_zt_wdata = '0;
  logic [1:0][3:0][255:0] powers;
  logic                   lpower_valid;
  logic [2:0]             lpower_group;
  logic                   lpower_taken = 1'b0;
  half_state_t [1:0]      half_state;
  logic [1:0][1:0]        half_kind;
  logic [1:0][2:0]        half_group;
  logic [1:0][15:0]       half_range;
  logic                   half_older;
  logic [1:0]             half_start = '0;
  logic [1:0]             half_done = '0;
  logic [1:0]             coef_we;
  logic [7:0]             coef_addr;
  logic [255:0]           coef_wdata;
  logic [3:0]             cfg_ce;
  logic [3:0]             cfg_we;
  logic [3:0][5:0]        cfg_addr;
  logic [3:0][255:0]      cfg_wdata;
  logic                   ring_cleared;
  logic                   newton_done = 1'b0;
  logic                   qpass_done = 1'b0;
  logic                   qcheck_done = 1'b0;
  logic                   lscalar_done = 1'b0;
  logic                   batch_done = 1'b0;
  logic                   status_valid;
  logic                   status_ready = 1'b0;
  logic [7:0]             status_code;
  logic [31:0]            status_payload;

  qe_config dut (
    .clk,
    .rst,
    .scan_en        (1'b0),
    .own_valid,
    .own_ready,
    .own_header,
    .own_payload,
    .phase,
    .batch_p,
    .batch_nt,
    .batch_nb,
    .masks,
    .points,
    .pair_weights,
    .z_value,
    .neg_zt,
    .neg_zt_we,
    .neg_zt_wdata,
    .powers,
    .lpower_valid,
    .lpower_group,
    .lpower_taken,
    .half_state,
    .half_kind,
    .half_group,
    .half_range,
    .half_older,
    .half_start,
    .half_done,
    .coef_we,
    .coef_addr,
    .coef_wdata,
    .state_ce       (cfg_ce),
    .state_we       (cfg_we),
    .state_addr     (cfg_addr),
    .state_wdata    (cfg_wdata),
    .ring_cleared,
    .newton_done,
    .qpass_done,
    .qcheck_done,
    .lscalar_done,
    .batch_done,
    .status_valid,
    .status_ready,
    .status_code,
    .status_payload
  );

  // RING CLEAR
  // Follows the merge unit: high in CLEAR, a cycle behind the phase, once the
  // ring is empty. The ring needs clearing only after reset.
  logic   ring_empty = 1'b0;
  phase_t ring_phase;

  always @(posedge clk)
    ring_phase <= phase;

  assign ring_cleared = ring_empty && (ring_phase == PH_CLEAR);

  // STATE MEMORY, the bench takes it over to fill and read it
  logic              tb_owns = 1'b0;
  logic [3:0]        tb_ce = '0;
  logic [3:0]        tb_we = '0;
  logic [5:0]        tb_addr = '0;
  logic [255:0]      tb_wdata = '0;
  logic [3:0][255:0] state_rdata;

  for (genvar j = 0; j < 4; j++) begin : g_state
    qe_sram_64x256 u_state (
      .clk,
      .scan_en (1'b0),
      .ce    (tb_owns ? tb_ce[j] : cfg_ce[j]),
      .we    (tb_owns ? tb_we[j] : cfg_we[j]),
      .addr  (tb_owns ? tb_addr : cfg_addr[j]),
      .wdata (tb_owns ? tb_wdata : cfg_wdata[j]),
      .rdata (state_rdata[j])
    );
  end

  // COEFFICIENT HALVES, read by the bench as the divider would
  logic [1:0]        div_ce = '0;
  logic [7:0]        div_addr = '0;
  logic [1:0][255:0] coef_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < 4; w++) begin : g_word
      qe_sram_256x64 u_coef (
        .clk,
        .scan_en (1'b0),
        .ce    (coef_we[h] | div_ce[h]),
        .we    (coef_we[h]),
        .addr  (coef_we[h] ? coef_addr : div_addr),
        .wdata (coef_wdata[64*w +: 64]),
        .rdata (coef_rdata[h][64*w +: 64])
      );
    end
  end

  int     errors = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // BATCH AS SENT
  int batch_polys = 1;
  int batch_blocks = 1;

  function automatic int group_count();
    return (batch_polys + 3) / 4;
  endfunction

  function automatic int quotient_chunks();
    return 4 * batch_blocks * group_count();
  endfunction

  function automatic int linear_chunks();
    return 4 * batch_blocks * (group_count() + 1);
  endfunction

  // REFERENCE MODEL
  function automatic bit ready_expected();
    case (own_header[15:12])
      PKT_BATCH:      return phase == PH_IDLE;
      PKT_CHUNK_HEAD: return ((phase == PH_QPASS) || (phase == PH_LPASS))
                             && ((half_state[0] == HALF_FREE) || (half_state[1] == HALF_FREE));
      PKT_LPOWER:     return (phase == PH_LSCALAR) && !lpower_valid;
      default:        return phase != PH_CLEAR;
    endcase
  endfunction

  logic         model_on = 1'b0;
  phase_t       phase_expected;
  int           clear_steps = 0;
  logic [3:0]   write_expected = '0;
  logic [5:0]   entry_expected;
  logic [255:0] data_expected;
  logic         took;
  logic [3:0]   took_type;

  // Phase, packet acceptance and state writes, checked every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    took      = own_valid && own_ready;
    took_type = own_header[15:12];

    if (model_on && !rst) begin
      check(phase == phase_expected, $sformatf("phase %0d, expected %0d", phase, phase_expected));
      if (own_valid)
        check(own_ready == ready_expected(), $sformatf("own_ready %0d for type %0d in phase %0d", own_ready, took_type, phase));
      check(cfg_ce == write_expected && cfg_we == write_expected,
            $sformatf("state write enables %b, expected %b", cfg_ce, write_expected));
      for (int j = 0; j < 4; j++)
        if (write_expected[j])
          check(cfg_addr[j] == entry_expected && cfg_wdata[j] == data_expected,
                $sformatf("state write to macro %0d: entry %0d, expected %0d", j, cfg_addr[j], entry_expected));
    end

    if (rst) begin
      model_on       <= 1'b1;
      phase_expected <= PH_CLEAR;
      write_expected <= '0;
      clear_steps    = 0;
    end else begin
      phase_expected <= phase;
      case (phase)
        PH_CLEAR:   if (clear_steps == 64 && ring_cleared) phase_expected <= PH_IDLE;
        PH_IDLE:    if (took && took_type == PKT_BATCH) phase_expected <= PH_SETUP;
        PH_SETUP:   if (took && took_type == PKT_SETUP_GO) phase_expected <= PH_NEWTON;
        PH_NEWTON:  if (newton_done) phase_expected <= PH_QPASS;
        PH_QPASS:   if (qpass_done) phase_expected <= PH_QCHECK;
        PH_QCHECK:  if (qcheck_done) phase_expected <= PH_LSCALAR;
        PH_LSCALAR: if (lscalar_done) phase_expected <= PH_LPASS;
        PH_LPASS:   if (batch_done) phase_expected <= PH_CLEAR;
        default:    phase_expected <= PH_IDLE;
      endcase

      if (phase == PH_CLEAR && clear_steps < 64) begin
        write_expected <= 4'hf;
        entry_expected <= 6'(clear_steps);
        data_expected  <= '0;
        clear_steps++;
      end else if (took && took_type == PKT_EVAL && phase == PH_SETUP) begin
        write_expected <= 4'b0001 << own_header[1:0];
        entry_expected <= {1'b0, own_header[6:2]};
        data_expected  <= own_payload;
      end else begin
        write_expected <= '0;
      end
      if (phase != PH_CLEAR)
        clear_steps = 0;
    end
  end

  // COEFFICIENT WRITES
  int coef_writes = 0;

  always @(posedge clk)
    if (|coef_we)
      coef_writes <= coef_writes + 1;

  // HALF_FREE REPORTS
  // A pass may give at most two opening reports plus one for each half freed,
  // and never more than its chunk count.
  int     pass_chunks = 0;
  int     pass_reports = 0;
  int     pass_freed = 0;
  int     reports [$];
  phase_t report_phase = PH_CLEAR;
  int     accepted;
  int     freed;

  always @(posedge clk) begin
    accepted = (status_valid && status_ready) ? 1 : 0;
    freed = 0;
    for (int h = 0; h < 2; h++)
      if (half_done[h] && half_state[h] == HALF_BUSY)
        freed++;

    if (rst) begin
      pass_reports = 0;
      pass_freed   = 0;
    end else begin
      if (accepted != 0) begin
        check(status_code == ST_HALF_FREE, $sformatf("report code %0d", status_code));
        check(status_payload[31:1] == '0, $sformatf("report payload %h", status_payload));
        check(phase == PH_QPASS || phase == PH_LPASS, $sformatf("report in phase %0d", phase));
        reports.push_back(int'(status_payload));
      end
      if (phase != report_phase && (phase == PH_QPASS || phase == PH_LPASS)) begin
        pass_chunks  = (phase == PH_QPASS) ? quotient_chunks() : linear_chunks();
        pass_reports = accepted;
        pass_freed   = freed;
      end else begin
        pass_reports += accepted;
        pass_freed   += freed;
      end
      if (accepted != 0)
        check(pass_reports <= pass_chunks && pass_reports <= 2 + pass_freed,
              $sformatf("report %0d of %0d with %0d halves freed", pass_reports, pass_chunks, pass_freed));
    end
    report_phase = phase;
  end

  // PACKETS
  int taken = 0;

  always @(posedge clk)
    if (own_valid && own_ready)
      taken <= taken + 1;

  bit status_hold = 1'b0;  // host takes no reports

  always @(negedge clk)
    status_ready <= !status_hold && ($urandom_range(3, 0) != 0);

  task automatic send(input logic [3:0] kind, input logic [7:0] index, input logic [255:0] payload);
    int before_count;
    own_valid    <= 1'b1;
    own_header   <= {kind, 4'd0, index};
    own_payload  <= payload;
    before_count = taken;
    do
      @(negedge clk);
    while (taken == before_count);
    own_valid <= 1'b0;
  endtask

  // The packet is shown for some cycles, must not be taken, and is then withdrawn.
  task automatic expect_wait(input logic [3:0] kind, input logic [7:0] index, input int cycles, input string message);
    int before_count;
    own_valid    <= 1'b1;
    own_header   <= {kind, 4'd0, index};
    own_payload  <= random_word();
    before_count = taken;
    repeat (cycles) @(negedge clk);
    check(taken == before_count, message);
    own_valid <= 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_waits(input string where);
    expect_wait(PKT_BATCH, 8'd0, 4, {"BATCH taken in ", where});
    expect_wait(PKT_CHUNK_HEAD, 8'd0, 4, {"CHUNK_HEAD taken in ", where});
  endtask

  // PHASE EVENTS
  typedef enum {
    EV_NEWTON,
    EV_QPASS,
    EV_QCHECK,
    EV_LSCALAR,
    EV_BATCH,
    EV_LPOWER_TAKEN,
    EV_NEG_ZT
  } event_t;

  task automatic pulse(input event_t which);
    case (which)
      EV_NEWTON:       newton_done  <= 1'b1;
      EV_QPASS:        qpass_done   <= 1'b1;
      EV_QCHECK:       qcheck_done  <= 1'b1;
      EV_LSCALAR:      lscalar_done <= 1'b1;
      EV_BATCH:        batch_done   <= 1'b1;
      EV_LPOWER_TAKEN: lpower_taken <= 1'b1;
      default:         neg_zt_we    <= 1'b1;
    endcase
    @(negedge clk);
    newton_done  <= 1'b0;
    qpass_done   <= 1'b0;
    qcheck_done  <= 1'b0;
    lscalar_done <= 1'b0;
    batch_done   <= 1'b0;
    lpower_taken <= 1'b0;
    neg_zt_we    <= 1'b0;
  endtask

  // Every phase event but the current phase's own, which must change nothing.
  task automatic stray_events();
    phase_t phase_before;
    phase_before = phase;
    newton_done  <= (phase != PH_NEWTON);
    qpass_done   <= (phase != PH_QPASS);
    qcheck_done  <= (phase != PH_QCHECK);
    lscalar_done <= (phase != PH_LSCALAR);
    batch_done   <= (phase != PH_LPASS);
    @(negedge clk);
    newton_done  <= 1'b0;
    qpass_done   <= 1'b0;
    qcheck_done  <= 1'b0;
    lscalar_done <= 1'b0;
    batch_done   <= 1'b0;
    @(negedge clk);
    check(phase == phase_before, $sformatf("stray events moved phase %0d", phase_before));
  endtask

  task automatic pulse_half(input int h, input bit start);
    if (start)
      half_start[h] <= 1'b1;
    else
      half_done[h] <= 1'b1;
    @(negedge clk);
    half_start <= '0;
    half_done  <= '0;
  endtask

  task automatic expect_reports(input int first, input int second, input int count, input string message);
    repeat (40) @(negedge clk);
    check(reports.size() == count, $sformatf("%s: %0d reports", message, reports.size()));
    if (reports.size() >= 1)
      check(reports[0] == first, $sformatf("%s: first report for half %0d", message, reports[0]));
    if (reports.size() >= 2 && count == 2)
      check(reports[1] == second, $sformatf("%s: second report for half %0d", message, reports[1]));
    reports.delete();
  endtask

  // STATE MEMORY CONTENTS
  logic [255:0] state_expected [4][64];

  task automatic expect_state_cleared();
    for (int j = 0; j < 4; j++)
      for (int entry = 0; entry < 64; entry++)
        state_expected[j][entry] = '0;
  endtask

  task automatic fill_state_garbage();
    tb_owns <= 1'b1;
    for (int entry = 0; entry < 64; entry++) begin
      @(negedge clk);
      tb_ce    <= 4'hf;
      tb_we    <= 4'hf;
      tb_addr  <= 6'(entry);
      tb_wdata <= random_word() | 256'd1;
    end
    @(negedge clk);
    tb_ce   <= '0;
    tb_we   <= '0;
    tb_owns <= 1'b0;
  endtask

  task automatic check_state_memory(input string where);
    tb_owns <= 1'b1;
    for (int entry = 0; entry < 64; entry++) begin
      @(negedge clk);
      tb_ce   <= 4'hf;
      tb_we   <= 4'h0;
      tb_addr <= 6'(entry);
      @(negedge clk);
      tb_ce <= '0;
      repeat (2) @(negedge clk);
      for (int j = 0; j < 4; j++)
        check(state_rdata[j] == state_expected[j][entry], $sformatf("%s: state macro %0d entry %0d", where, j, entry));
    end
    tb_owns <= 1'b0;
  endtask

  // CLEAR
  task automatic wait_idle(input string where);
    int cycles;
    cycles = 0;
    while (phase != PH_IDLE && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    check(phase == PH_IDLE, {"no IDLE after CLEAR ", where});
  endtask

  // SETUP
  logic [3:0] mask_value [32];
  int         setup_points;

  task automatic send_eval(input int p, input int j);
    logic [255:0] value;
    value = random_word();
    send(PKT_EVAL, {1'b0, 5'(p), 2'(j)}, value);
    if (phase == PH_SETUP)
      state_expected[j][p] = value;
  endtask

  task automatic run_setup(input int polys, input int point_count);
    setup_points = point_count;
    for (int j = 0; j < point_count; j++)
      send(PKT_POINT, 8'(j), 256'(100 + j));
    for (int i = 0; i < point_count * (point_count - 1) / 2; i++)
      send(PKT_POINT, 8'(8 + i), 256'(200 + i));
    for (int p = 0; p < polys; p++) begin
      mask_value[p] = 4'($urandom_range((1 << point_count) - 1, 1));
      send(PKT_MASK, 8'(p), {252'd0, mask_value[p]});
      for (int j = 0; j < point_count; j++)
        if (mask_value[p][j])
          send_eval(p, j);
    end
    send(PKT_Z, 8'd0, 256'h777);
    @(negedge clk);
    for (int j = 0; j < point_count; j++)
      check(points[j] == 256'(100 + j), $sformatf("point %0d", j));
    for (int i = 0; i < point_count * (point_count - 1) / 2; i++)
      check(pair_weights[i] == 256'(200 + i), $sformatf("pair weight %0d", i));
    for (int p = 0; p < polys; p++)
      check(masks[p] == mask_value[p], $sformatf("mask %0d", p));
    check(z_value == 256'h777, "Z in SETUP");
  endtask

  task automatic finish_bench();
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "qe_config bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // CHUNKS
  logic [255:0] chunk_value [256];
  int           chunks_sent = 0;
  bit           divider_on = 1'b0;
  int           divider_pace = 4;

  task automatic send_head(input logic [1:0] kind, input logic [2:0] group, input logic [15:0] range_index);
    send(PKT_CHUNK_HEAD, 8'd0, {224'd0, range_index, 9'd0, group, 2'd0, kind});
  endtask

  // Entries arrive in a scrambled order, each is written where its index says.
  task automatic send_coefs(input int first, input int count);
    for (int s = first; s < first + count; s++) begin
      logic [7:0] entry;
      entry = 8'((s * 37 + 11) % 256);
      chunk_value[entry] = random_word();
      send(PKT_COEF, entry, chunk_value[entry]);
    end
  endtask

  task automatic check_half_contents(input int h, input int count);
    for (int s = 0; s < count; s++) begin
      logic [7:0] entry;
      entry = 8'((s * 37 + 11) % 256);
      @(negedge clk);
      div_ce[h] <= 1'b1;
      div_addr  <= entry;
      @(negedge clk);
      div_ce[h] <= 1'b0;
      repeat (2) @(negedge clk);
      check(coef_rdata[h] == chunk_value[entry], $sformatf("half %0d entry %0d", h, entry));
    end
  endtask

  // Chunk n of the pass, in the order the row source sends them.
  task automatic send_chunk(input int n, input bit linear);
    logic [1:0]   kind;
    int           group;
    int           range_index;
    int           entries;
    int           writes_before;
    int           h;
    logic [255:0] power_value [4];

    if (linear) begin
      range_index = n / (group_count() + 1);
      group       = n % (group_count() + 1);
      kind        = (group == group_count()) ? CHUNK_H : CHUNK_LINEAR;
      if (kind == CHUNK_H)
        group = 0;
    end else begin
      range_index = n / group_count();
      group       = n % group_count();
      kind        = CHUNK_QUOTIENT;
    end
    entries = (kind == CHUNK_H) ? 64 : 256;

    send_head(kind, 3'(group), 16'(range_index));
    h = (half_state[1] == HALF_FILLING) ? 1 : 0;
    check(half_state[h] == HALF_FILLING, $sformatf("chunk %0d bound no half", n));
    check(half_kind[h] == kind && half_group[h] == 3'(group) && half_range[h] == 16'(range_index),
          $sformatf("chunk %0d fields in half %0d", n, h));
    if (kind == CHUNK_QUOTIENT) begin
      for (int k = 0; k < 4; k++) begin
        power_value[k] = random_word();
        send(PKT_POWER, 8'(k), power_value[k]);
      end
      for (int k = 0; k < 4; k++)
        check(powers[h][k] == power_value[k], $sformatf("chunk %0d power %0d", n, k));
    end
    writes_before = coef_writes;
    send_coefs(0, entries);
    @(negedge clk);
    check(half_state[h] != HALF_FILLING, $sformatf("chunk %0d not loaded after %0d COEF", n, entries));
    if ($urandom_range(3, 0) == 0) begin
      send(PKT_COEF, 8'd2, random_word());
      @(negedge clk);
    end
    check(coef_writes == writes_before + entries, $sformatf("chunk %0d: %0d COEF writes", n, coef_writes - writes_before));
  endtask

  // Starts and completes loaded halves at a random pace.
  task automatic run_divider();
    while (divider_on) begin
      for (int h = 0; h < 2; h++) begin
        half_start[h] <= (half_state[h] == HALF_LOADED) && ($urandom_range(3, 0) == 0);
        half_done[h]  <= (half_state[h] == HALF_BUSY) && ($urandom_range(divider_pace - 1, 0) == 0);
      end
      @(negedge clk);
    end
    half_start <= '0;
    half_done  <= '0;
  endtask

  // The rest of the pass, each chunk only against a report, then no more reports.
  task automatic finish_pass(input bit linear, input string pass);
    int idle_cycles;
    divider_pace = 1 << $urandom_range(10, 1);
    divider_on   = 1'b1;
    fork
      run_divider();
    join_none
    while (chunks_sent < pass_chunks) begin
      idle_cycles = 0;
      while (pass_reports <= chunks_sent && idle_cycles < 100) begin
        @(negedge clk);
        idle_cycles = (half_state[0] == HALF_FREE && half_state[1] == HALF_FREE && !status_valid) ? idle_cycles + 1 : 0;
      end
      if (idle_cycles == 100) begin
        check(1'b0, $sformatf("%s stalled: %0d reports for %0d of %0d chunks", pass, pass_reports, chunks_sent, pass_chunks));
        finish_bench();
      end
      send_chunk(chunks_sent, linear);
      chunks_sent++;
    end
    while (half_state[0] != HALF_FREE || half_state[1] != HALF_FREE)
      @(negedge clk);
    divider_on = 1'b0;
    repeat (100) @(negedge clk);
    $display("%s: %0d chunks, %0d reports, cycle %0d", pass, pass_chunks, pass_reports, cycle);
    check(pass_reports == pass_chunks, $sformatf("%s: %0d reports for %0d chunks", pass, pass_reports, pass_chunks));
    check(!status_valid, {pass, ": report after the last chunk"});
    reports.delete();
  endtask

  // LINEARIZATION POWERS
  // Each group after the first is offered early and waits for lpower_taken.
  task automatic run_lscalar();
    logic [255:0] power_value [4];
    for (int g = 0; g < group_count(); g++) begin
      for (int k = 0; k < 4; k++)
        power_value[k] = random_word();
      if (g == 0) begin
        send(PKT_LPOWER, {3'd0, 3'(g), 2'd0}, power_value[0]);
      end else begin
        fork
          send(PKT_LPOWER, {3'd0, 3'(g), 2'd0}, power_value[0]);
          begin
            repeat ($urandom_range(6, 1)) begin
              @(negedge clk);
              check(!own_ready, "LPOWER of the next group taken early");
            end
            pulse(EV_LPOWER_TAKEN);
            @(negedge clk);
            check(!lpower_valid, "lpower_valid after lpower_taken");
          end
        join
      end
      for (int k = 1; k < 4; k++) begin
        @(negedge clk);
        check(!lpower_valid, "lpower_valid before four powers");
        send(PKT_LPOWER, {3'd0, 3'(g), 2'(k)}, power_value[k]);
      end
      @(negedge clk);
      check(lpower_valid && lpower_group == 3'(g), $sformatf("powers of group %0d", g));
      for (int k = 0; k < 4; k++)
        check(powers[0][k] == power_value[k], $sformatf("linearization power %0d of group %0d", k, g));
    end
    pulse(EV_LPOWER_TAKEN);
  endtask

  task automatic set_neg_zt();
    logic [255:0] value;
    value = random_word();
    neg_zt_wdata <= value;
    pulse(EV_NEG_ZT);
    @(negedge clk);
    check(neg_zt == value, "neg_zt");
  endtask

  task automatic send_batch(input int polys, input int point_count, input int blocks);
    batch_polys  = polys;
    batch_blocks = blocks;
    send(PKT_BATCH, 8'd0, {224'd0, 16'(blocks), 5'd0, 3'(point_count), 2'd0, 6'(polys)});
  endtask

  // A whole batch from BATCH to BATCH_DONE and the clear behind it.
  task automatic run_batch(input int polys, input int point_count, input int blocks);
    $display("batch P %0d NT %0d NB %0d", polys, point_count, blocks);
    send_batch(polys, point_count, blocks);
    @(negedge clk);
    check(phase == PH_SETUP, "BATCH enters SETUP");
    check(batch_p == 6'(polys) && batch_nt == 3'(point_count) && batch_nb == 16'(blocks), "batch registers");
    run_setup(polys, point_count);
    send(PKT_SETUP_GO, 8'd0, '0);
    @(negedge clk);
    check_state_memory("after SETUP_GO");

    chunks_sent = 0;
    pulse(EV_NEWTON);
    finish_pass(1'b0, "quotient pass");
    pulse(EV_QPASS);
    pulse(EV_QCHECK);
    run_lscalar();
    set_neg_zt();

    chunks_sent = 0;
    pulse(EV_LSCALAR);
    finish_pass(1'b1, "linearization pass");
    pulse(EV_BATCH);
    expect_state_cleared();
    wait_idle("after the batch");
    check_state_memory("after the batch");
  endtask

  // SEQUENCE
  int writes_before;
  int clear_cycles;

  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // CLEAR after reset, held by the ring
    check(phase == PH_CLEAR, "phase after reset");
    check(half_state[0] == HALF_FREE && half_state[1] == HALF_FREE, "halves after reset");
    check(masks == '0, "masks after reset");
    check(!status_valid, "report after reset");
    expect_wait(PKT_BATCH, 8'd0, 20, "BATCH taken in CLEAR");
    expect_wait(PKT_MASK, 8'd1, 20, "MASK taken in CLEAR");
    expect_wait(PKT_EVAL, 8'd1, 20, "EVAL taken in CLEAR");
    expect_wait(PKT_CHUNK_HEAD, 8'd0, 20, "CHUNK_HEAD taken in CLEAR");
    repeat (100) @(negedge clk);
    check(phase == PH_CLEAR, "CLEAR left before the ring was cleared");
    ring_empty <= 1'b1;
    repeat (3) @(negedge clk);
    check(phase == PH_IDLE, "CLEAR not left after ring_cleared");
    expect_state_cleared();
    check_state_memory("after reset");

    // IDLE
    expect_wait(PKT_CHUNK_HEAD, 8'd0, 4, "CHUNK_HEAD taken in IDLE");
    expect_wait(PKT_LPOWER, 8'd0, 6, "LPOWER taken in IDLE");
    send(PKT_SETUP_GO, 8'd0, '0);
    send_eval(31, 3);
    writes_before = coef_writes;
    send(PKT_COEF, 8'd5, random_word());
    send(PKT_POWER, 8'd1, random_word());
    @(negedge clk);
    check(phase == PH_IDLE, "SETUP_GO in IDLE changed the phase");
    check(coef_writes == writes_before, "COEF outside a chunk was written");
    send(PKT_MASK, 8'd3, 256'h5);
    send(PKT_MASK, 8'd20, 256'h6);
    @(negedge clk);
    check(masks[3] == 4'h5 && masks[20] == 4'h6, "MASK in IDLE");
    stray_events();

    // BATCH enters SETUP
    send_batch(9, 3, 5);
    @(negedge clk);
    check(phase == PH_SETUP, "BATCH enters SETUP");
    check(batch_p == 6'd9 && batch_nt == 3'd3 && batch_nb == 16'd5, "batch registers");
    check(masks[3] == 4'h5 && masks[20] == 4'h6, "BATCH changed the masks");
    expect_waits("SETUP");
    stray_events();

    // SETUP, with one evaluation written twice
    run_setup(9, 3);
    send_eval(2, 1);
    send_eval(2, 1);
    check(masks[20] == 4'h6, "mask beyond P");
    send(PKT_SETUP_GO, 8'd0, '0);
    @(negedge clk);
    check(phase == PH_NEWTON, "SETUP_GO enters NEWTON");
    check_state_memory("after SETUP_GO");

    // NEWTON
    expect_waits("NEWTON");
    send_eval(4, 0);
    stray_events();
    check_state_memory("EVAL in NEWTON");

    // QPASS entry
    reports.delete();
    chunks_sent = 0;
    pulse(EV_NEWTON);
    @(negedge clk);
    check(phase == PH_QPASS, "newton_done enters QPASS");
    expect_reports(0, 1, 2, "QPASS entry");
    expect_wait(PKT_BATCH, 8'd0, 4, "BATCH taken in QPASS");
    send_eval(5, 0);
    stray_events();

    // first chunk to half 0
    send_head(CHUNK_QUOTIENT, 3'd1, 16'd2);
    chunks_sent++;
    @(negedge clk);
    check(half_state[0] == HALF_FILLING && half_state[1] == HALF_FREE, "first chunk binds half 0");
    check(half_kind[0] == CHUNK_QUOTIENT && half_group[0] == 3'd1 && half_range[0] == 16'd2, "half 0 chunk fields");
    for (int k = 0; k < 4; k++)
      send(PKT_POWER, 8'(k), 256'(k + 1));
    writes_before = coef_writes;
    send_coefs(0, 255);
    @(negedge clk);
    check(half_state[0] == HALF_FILLING, "half 0 loaded early");
    send_coefs(255, 1);
    @(negedge clk);
    check(half_state[0] == HALF_LOADED, "half 0 not loaded after 256 COEF");
    send(PKT_COEF, 8'd0, random_word());
    @(negedge clk);
    check(coef_writes == writes_before + 256, $sformatf("%0d COEF writes for 256", coef_writes - writes_before));
    for (int k = 0; k < 4; k++)
      check(powers[0][k] == 256'(k + 1), $sformatf("power %0d of half 0", k));
    check_half_contents(0, 256);
    check(half_older == 1'b0, "older half with one loaded");

    // second chunk to half 1, own powers
    send_head(CHUNK_QUOTIENT, 3'd2, 16'd2);
    chunks_sent++;
    for (int k = 0; k < 4; k++)
      send(PKT_POWER, 8'(k), 256'(k + 11));
    send(PKT_Z, 8'd0, 256'h999);
    send_coefs(0, 256);
    @(negedge clk);
    check(half_state[1] == HALF_LOADED && half_group[1] == 3'd2, "half 1 loaded");
    check(z_value == 256'h999, "Z in QPASS");
    for (int k = 0; k < 4; k++) begin
      check(powers[0][k] == 256'(k + 1), $sformatf("power %0d of half 0 disturbed", k));
      check(powers[1][k] == 256'(k + 11), $sformatf("power %0d of half 1", k));
    end
    check(half_older == 1'b0, "older half with both loaded");

    // third chunk waits until half 0 is done
    pulse_half(0, 1'b1);
    @(negedge clk);
    check(half_state[0] == HALF_BUSY, "half_start");
    fork
      send_head(CHUNK_QUOTIENT, 3'd1, 16'd3);
      begin
        repeat (20) begin
          @(negedge clk);
          check(!own_ready, "CHUNK_HEAD taken with no free half");
        end
        pulse_half(0, 1'b0);
      end
    join
    chunks_sent++;
    @(negedge clk);
    check(half_state[0] == HALF_FILLING, "waiting chunk binds the freed half");
    check(half_older == 1'b1, "older half after half 0 freed");
    expect_reports(0, 0, 1, "half 0 done");
    pulse_half(1, 1'b1);
    send_coefs(0, 256);
    @(negedge clk);
    check(half_state[0] == HALF_LOADED && half_older == 1'b1, "half 0 loaded behind busy half 1");
    pulse_half(0, 1'b1);
    @(negedge clk);
    half_done <= 2'b11;
    @(negedge clk);
    half_done <= 2'b00;
    @(negedge clk);
    check(half_state[0] == HALF_FREE && half_state[1] == HALF_FREE, "both halves done together");
    expect_reports(0, 1, 2, "both halves done together");

    // rest of the quotient pass
    finish_pass(1'b0, "quotient pass");
    pulse(EV_QPASS);
    @(negedge clk);
    check(phase == PH_QCHECK, "qpass_done enters QCHECK");
    expect_waits("QCHECK");
    stray_events();

    // QCHECK and LSCALAR, LPOWER waits outside LSCALAR
    fork
      send(PKT_LPOWER, 8'd0, 256'h51);
      begin
        repeat (10) begin
          @(negedge clk);
          check(!own_ready, "LPOWER taken in QCHECK");
        end
        pulse(EV_QCHECK);
      end
    join
    check(phase == PH_LSCALAR, "qcheck_done enters LSCALAR");
    for (int k = 1; k < 4; k++)
      send(PKT_LPOWER, 8'(k), 256'(k + 'h51));
    @(negedge clk);
    check(lpower_valid && lpower_group == 3'd0, "first group of powers");
    for (int k = 0; k < 4; k++)
      check(powers[0][k] == 256'(k + 'h51), $sformatf("linearization power %0d", k));
    expect_waits("LSCALAR");
    stray_events();
    fork
      send(PKT_LPOWER, {3'd0, 3'd1, 2'd0}, 256'h61);
      begin
        repeat (10) begin
          @(negedge clk);
          check(!own_ready, "LPOWER of the next group taken early");
        end
        pulse(EV_LPOWER_TAKEN);
        @(negedge clk);
        check(!lpower_valid, "lpower_valid after lpower_taken");
      end
    join
    for (int k = 1; k < 4; k++) begin
      @(negedge clk);
      check(!lpower_valid, "lpower_valid before four powers");
      send(PKT_LPOWER, {3'd0, 3'd1, 2'(k)}, 256'(k + 'h61));
    end
    @(negedge clk);
    check(lpower_valid && lpower_group == 3'd1, "second group of powers");
    check(powers[0][0] == 256'h61, "second group power 0");
    pulse(EV_LPOWER_TAKEN);
    set_neg_zt();

    // LPASS: an h chunk takes 64 COEF
    reports.delete();
    chunks_sent = 0;
    pulse(EV_LSCALAR);
    @(negedge clk);
    check(phase == PH_LPASS, "lscalar_done enters LPASS");
    expect_reports(0, 1, 2, "LPASS entry");
    expect_wait(PKT_BATCH, 8'd0, 4, "BATCH taken in LPASS");
    expect_wait(PKT_LPOWER, 8'd0, 4, "LPOWER taken in LPASS");
    send_eval(6, 0);
    stray_events();
    send_head(CHUNK_H, 3'd0, 16'd0);
    chunks_sent++;
    writes_before = coef_writes;
    send_coefs(0, 63);
    @(negedge clk);
    check(half_state[0] == HALF_FILLING, "h chunk loaded early");
    send_coefs(63, 1);
    @(negedge clk);
    check(half_state[0] == HALF_LOADED && half_kind[0] == CHUNK_H, "h chunk loaded after 64 COEF");
    send(PKT_COEF, 8'd1, random_word());
    @(negedge clk);
    check(coef_writes == writes_before + 64, "COEF after the h chunk was written");
    check_half_contents(0, 64);
    pulse_half(0, 1'b1);
    pulse_half(0, 1'b0);
    expect_reports(0, 0, 1, "h chunk done");
    finish_pass(1'b1, "linearization pass");
    fill_state_garbage();

    // the next BATCH waits through the clear
    clear_cycles = 0;
    fork
      send_batch(4, 2, 1);
      begin
        repeat (30) begin
          @(negedge clk);
          check(!own_ready, "BATCH taken during LPASS");
        end
        pulse(EV_BATCH);
        while (phase == PH_CLEAR) begin
          check(!own_ready, "BATCH taken during CLEAR");
          clear_cycles++;
          @(negedge clk);
        end
      end
    join
    check(clear_cycles >= 64, $sformatf("CLEAR for %0d cycles", clear_cycles));
    check(phase == PH_SETUP && batch_p == 6'd4 && batch_nb == 16'd1, "next BATCH after the clear");
    check(masks[20] == 4'h6, "mask kept across batches");
    expect_state_cleared();
    check_state_memory("after the first batch");

    // small batch, where the report count decides: 4 quotient and 8 linearization chunks
    run_setup(4, 2);
    send(PKT_SETUP_GO, 8'd0, '0);
    @(negedge clk);
    check_state_memory("small batch");
    chunks_sent = 0;
    pulse(EV_NEWTON);
    finish_pass(1'b0, "small quotient pass");
    pulse(EV_QPASS);
    pulse(EV_QCHECK);
    run_lscalar();
    set_neg_zt();
    chunks_sent = 0;
    pulse(EV_LSCALAR);
    finish_pass(1'b1, "small linearization pass");
    pulse(EV_BATCH);
    expect_state_cleared();
    wait_idle("after the small batch");
    check_state_memory("after the small batch");

    // shapes
    run_batch(5, 4, 1);
    run_batch($urandom_range(32, 1), $urandom_range(4, 1), $urandom_range(2, 1));

    // reset in a pass
    send_batch(3, 1, 1);
    run_setup(3, 1);
    send(PKT_SETUP_GO, 8'd0, '0);
    pulse(EV_NEWTON);
    send_head(CHUNK_QUOTIENT, 3'd0, 16'd0);
    rst <= 1'b1;
    ring_empty <= 1'b0;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    check(phase == PH_CLEAR && half_state[0] == HALF_FREE && !status_valid && !lpower_valid, "reset in a pass");
    check(masks == '0 && batch_p == '0 && batch_nb == '0, "batch registers after reset");
    repeat (80) @(negedge clk);
    check(phase == PH_CLEAR, "CLEAR left before the ring was cleared again");
    ring_empty <= 1'b1;
    wait_idle("after the second reset");

    // half 0 freed twice while reports are held
    send_batch(5, 2, 1);
    run_setup(5, 2);
    send(PKT_SETUP_GO, 8'd0, '0);
    chunks_sent = 0;
    pulse(EV_NEWTON);
    send_chunk(0, 1'b0);
    send_chunk(1, 1'b0);
    chunks_sent = 2;
    check(half_state[0] == HALF_LOADED && half_state[1] == HALF_LOADED, "both halves loaded before the hold");
    pulse_half(1, 1'b1);
    pulse_half(1, 1'b0);
    repeat (20) @(negedge clk);
    check(pass_reports == 3 && !status_valid, $sformatf("%0d reports before the hold", pass_reports));
    status_hold = 1'b1;
    reports.delete();
    pulse_half(0, 1'b1);
    pulse_half(0, 1'b0);
    send_chunk(2, 1'b0);
    chunks_sent++;
    check(half_state[0] == HALF_LOADED && half_state[1] == HALF_FREE, "held chunk binds half 0");
    pulse_half(0, 1'b1);
    pulse_half(0, 1'b0);
    repeat (20) @(negedge clk);
    check(status_valid && status_payload == 32'd0 && reports.size() == 0, "report of half 0 held");
    status_hold = 1'b0;
    expect_reports(0, 0, 2, "half 0 freed twice");
    finish_pass(1'b0, "held quotient pass");
    pulse(EV_QPASS);
    pulse(EV_QCHECK);
    run_lscalar();
    set_neg_zt();
    chunks_sent = 0;
    pulse(EV_LSCALAR);
    finish_pass(1'b1, "linearization pass");
    pulse(EV_BATCH);
    wait_idle("after the held reports");
    finish_bench();
  end

  initial begin
    #(2 * WATCHDOG);
    $display("BENCH FAIL (watchdog) phase %0d, packet type %0d waiting %0d, halves %0d %0d, %0d errors",
             phase, own_header[15:12], own_valid, half_state[0], half_state[1], errors);
    $fatal(1, "qe_config bench timed out");
  end

endmodule
