// Self-checking bench of one glasgow_qe instance between a row source and an east neighbor.
module glasgow_qe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qe_pkg::*;

  localparam int COMMAND_DEPTH  = 65536;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int WAIT_LIMIT     = 400000;
  localparam int CASE_LIMIT     = 3000000;
  localparam int QUIET_LIMIT    = 4000;

  // stall run
  localparam int STALL_FROM       = 100;
  localparam int STALL_HOLD       = 80000;
  localparam int STALL_BACKGROUND = 31;
  localparam int STALL_PERIOD     = 1000;
  localparam int STALL_LENGTH     = 2000;

  // long_pass run
  localparam int LONG_CHUNKS = 2052;
  localparam int LONG_QUIET  = 4000;

  // tags of packets whose send and arrival cycles are checked
  localparam int TAG_ENUM     = 1;
  localparam int TAG_TAKEN    = 2;
  localparam int TAG_OTHER    = 3;
  localparam int TAG_HIGH     = 4;
  localparam int TAG_LATENCY  = 5;
  localparam int TAG_FIRST    = 6;
  localparam int TAG_LAST     = 7;
  localparam int TAG_RATE_A   = 8;
  localparam int TAG_RATE_B   = 9;
  localparam int TAG_EARLY    = 10;
  localparam int TAG_ON_TIME  = 11;
  localparam int TAG_PROBE    = 12;
  localparam int TAG_COEF     = 13;
  localparam int TAG_Z        = 14;
  localparam int TAG_BATCH    = 15;

  // CLOCK
  real  period_ns;
  logic clk = 1'b0;
  int unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.69;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ROW
  logic         rst_west = 1'b1;
  logic         rst_dut  = 1'b1;
  logic         rst_east = 1'b1;

  // The design's assertions hold from its first reset on. From a random start
  // state its reset pipeline can read low for two cycles while the registers
  // that the assertions watch read high, so they stay off until the first
  // reset ends.
  initial begin
    $assertoff;
    @(negedge rst_dut);
    $asserton;
  end

  logic         cmd_in_valid;
  logic [15:0]  cmd_in_header;
  logic [255:0] cmd_in_payload;
  logic         cmd_in_credit;
  logic         cmd_out_valid;
  logic [15:0]  cmd_out_header;
  logic [255:0] cmd_out_payload;
  logic         cmd_out_credit;
  logic         res_in_valid;
  logic [15:0]  res_in_header;
  logic [255:0] res_in_payload;
  logic         res_in_credit;
  logic         res_out_valid;
  logic [15:0]  res_out_header;
  logic [255:0] res_out_payload;
  logic         res_out_credit;
  logic [7:0]   scan_out;

  glasgow_qe dut (
    .clk,
    .rst      (rst_dut),
    .scan_en  (1'b0),
    .cmd_in_valid,
    .cmd_in_header,
    .cmd_in_payload,
    .cmd_in_credit,
    .cmd_out_valid,
    .cmd_out_header,
    .cmd_out_payload,
    .cmd_out_credit,
    .res_in_valid,
    .res_in_header,
    .res_in_payload,
    .res_in_credit,
    .res_out_valid,
    .res_out_header,
    .res_out_payload,
    .res_out_credit,
    .scan_in  (8'd0),
    .scan_out
  );

  qe_tb_source #(.NAME("west command"), .COMMAND(1'b1)) u_west_cmd (
    .clk,
    .rst     (rst_west),
    .cycle,
    .valid   (cmd_in_valid),
    .header  (cmd_in_header),
    .payload (cmd_in_payload),
    .credit  (cmd_in_credit)
  );

  qe_tb_source #(.NAME("west result"), .COMMAND(1'b0)) u_west_res (
    .clk,
    .rst     (rst_west),
    .cycle,
    .valid   (res_in_valid),
    .header  (res_in_header),
    .payload (res_in_payload),
    .credit  (res_in_credit)
  );

  qe_tb_sink #(.NAME("east command")) u_east_cmd (
    .clk,
    .rst     (rst_east),
    .cycle,
    .valid   (cmd_out_valid),
    .header  (cmd_out_header),
    .payload (cmd_out_payload),
    .credit  (cmd_out_credit)
  );

  qe_tb_sink #(.NAME("east result")) u_east_res (
    .clk,
    .rst     (rst_east),
    .cycle,
    .valid   (res_out_valid),
    .header  (res_out_header),
    .payload (res_out_payload),
    .credit  (res_out_credit)
  );

  // ERRORS AND END OF RUN
  string       test;
  string       case_dir;
  int          errors = 0;
  bit          checking = 1'b0;
  bit          finishing = 1'b0;
  int unsigned cycle_limit = 4000000;
  int unsigned first_error_cycle = 0;
  int unsigned results_checked = 0;

  function automatic void error(input string message);
    errors++;
    $display("ERROR cycle %0d bench: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_west_cmd.errors + u_west_res.errors + u_east_cmd.errors + u_east_res.errors;
  endfunction

  // The caller never resumes, so nothing is printed after the verdict.
  task automatic finish_run();
    if (!finishing) begin
      finishing = 1'b1;
      #(period_ns / 4.0);
      $display("cycles %0d, results %0d, forwarded %0d command and %0d result packets, %0d lost to resets",
               cycle, results_checked, u_west_cmd.delivered_total, u_west_res.delivered_total,
               u_west_cmd.lost_total + u_west_res.lost_total);
      $display("errors %0d", total_errors());
      if (total_errors() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
    forever
      @(negedge clk);
  endtask

  task automatic fatal(input string message);
    error(message);
    finish_run();
  endtask

  // Let a few more messages out after the first error, then stop.
  always @(negedge clk) begin
    if (total_errors() != 0 && first_error_cycle == 0)
      first_error_cycle = cycle;
    if (first_error_cycle != 0 && cycle > first_error_cycle + 64)
      finish_run();
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  task automatic wait_cycle(input int unsigned target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic idle(input int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  // HALF MODEL
  // Every state of the two coefficient halves that the reports, chunk heads and coefficients seen so far
  // allow. A state holds for each half whether it is bound and how many of its reports are still to come
  // (bits 1:0, 3:2 and 5:4), the chunk heads sent but not yet bound (bits 7:6), whether the newest chunk
  // still lacks its last COEF on the pins (bit 8) and, once that chunk is bound, its half (bit 9).
  localparam int HALF_STATES = 1024;

  bit          half_possible [HALF_STATES];

  // Scratch for the next set of states, kept at module level. As a local of
  // the functions, Verilator cleared it on every clock edge of the blocks
  // that call them, which took a quarter of the run time.
  bit          half_next [HALF_STATES];

  bit          half_pass = 1'b0;
  int unsigned half_opening = 0;
  logic [7:0]  newest_last_entry = 8'd255;
  int unsigned last_group = 0;  // its LPOWER_FREE opens the linearization pass

  function automatic bit half_free_allowed(input logic [9:0] state, input int h);
    return state[h] && !(state[8] && state[7:6] == 2'd0 && state[9] == 1'(h));
  endfunction

  // Add what can happen unseen: a bound half whose chunk has all its coefficients is freed and owes a
  // report, a waiting head binds the free half with the lower index.
  function automatic void half_closure();
    bit changed;
    do begin
      changed = 1'b0;
      for (int s = 0; s < HALF_STATES; s++) begin
        logic [9:0] state;
        logic [9:0] next;
        state = 10'(s);
        if (half_possible[s]) begin
          for (int h = 0; h < 2; h++) begin
            if (half_free_allowed(state, h)) begin
              next    = state;
              next[h] = 1'b0;
              if (next[2+2*h +: 2] != 2'd3)
                next[2+2*h +: 2] = next[2+2*h +: 2] + 2'd1;
              changed |= !half_possible[next];
              half_possible[next] = 1'b1;
            end
          end
          if (state[7:6] != 2'd0 && state[1:0] != 2'b11) begin
            next      = state;
            next[7:6] = state[7:6] - 2'd1;
            next[9]   = state[0];
            if (state[0])
              next[1] = 1'b1;
            else
              next[0] = 1'b1;
            changed |= !half_possible[next];
            half_possible[next] = 1'b1;
          end
        end
      end
    end while (changed);
  endfunction

  // Both halves free, each with its opening report to come.
  function automatic void half_open();
    for (int s = 0; s < HALF_STATES; s++)
      half_possible[s] = 1'b0;
    half_possible[10'b00_00_01_01_00] = 1'b1;
    half_pass    = 1'b1;
    half_opening = 2;
  endfunction

  function automatic void half_head(input logic [1:0] kind);
    if (!half_pass)
      return;
    newest_last_entry = (kind == CHUNK_H) ? 8'd63 : 8'd255;
    for (int s = 0; s < HALF_STATES; s++)
      half_next[s] = 1'b0;
    for (int s = 0; s < HALF_STATES; s++) begin
      logic [9:0] state;
      state = 10'(s);
      if (half_possible[s]) begin
        if (state[7:6] != 2'd3)
          state[7:6] = state[7:6] + 2'd1;
        state[8] = 1'b1;
        half_next[state] = 1'b1;
      end
    end
    half_possible = half_next;
    half_closure();
  endfunction

  function automatic void half_filled();
    if (!half_pass)
      return;
    for (int s = 0; s < HALF_STATES; s++)
      half_next[s] = 1'b0;
    for (int s = 0; s < HALF_STATES; s++) begin
      logic [9:0] state;
      state = 10'(s);
      if (half_possible[s]) begin
        state[8] = 1'b0;
        half_next[state] = 1'b1;
      end
    end
    half_possible = half_next;
    half_closure();
  endfunction

  function automatic void half_report(input logic [255:0] payload);
    bit          any;
    int unsigned half;
    half = 32'(payload[0]);
    if (payload[255:1] != '0)
      error($sformatf("HALF_FREE payload %h has bits above the half", payload));
    if (!half_pass) begin
      error($sformatf("HALF_FREE for half %0d outside a pass", half));
      return;
    end
    if (half_opening != 0) begin
      if (half != 2 - half_opening)
        error($sformatf("opening HALF_FREE number %0d of the pass names half %0d, expected half %0d",
                        3 - half_opening, half, 2 - half_opening));
      half_opening--;
    end
    any = 1'b0;
    for (int s = 0; s < HALF_STATES; s++)
      half_next[s] = 1'b0;
    for (int s = 0; s < HALF_STATES; s++) begin
      logic [9:0] state;
      state = 10'(s);
      if (half_possible[s] && state[2+2*half +: 2] != 2'd0) begin
        state[2+2*half +: 2] = state[2+2*half +: 2] - 2'd1;
        half_next[state] = 1'b1;
        any = 1'b1;
      end
    end
    if (!any) begin
      error($sformatf("HALF_FREE for half %0d, which is free and reported or still lacks coefficients", half));
      half_pass = 1'b0;
      return;
    end
    half_possible = half_next;
    half_closure();
  endfunction

  // RESULT CHECK
  logic [271:0] expected_results [$];
  bit           numbered = 1'b0;
  logic [3:0]   number = '0;
  int unsigned  status_count [0:255];
  int unsigned  status_used  [0:255];
  int unsigned  half_free_cycles [$];
  int unsigned  hcoef_count = 0;
  int unsigned  wcoef_count = 0;

  function automatic void clear_status();
    for (int code = 0; code < 256; code++) begin
      status_count[code] = 0;
      status_used[code]  = 0;
    end
    half_free_cycles.delete();
    hcoef_count = 0;
    wcoef_count = 0;
    half_pass   = 1'b0;
  endfunction

  initial clear_status();

  function automatic void take_result(input logic [15:0] header, input logic [255:0] payload);
    logic [7:0]   code;
    logic [271:0] due;
    code = header[7:0];
    if (header[15:12] == PKT_HCOEF)
      hcoef_count++;
    if (header[15:12] == PKT_WCOEF)
      wcoef_count++;
    if (header[15:12] == PKT_STATUS) begin
      status_count[code]++;
      if (code == ST_SETUP_DONE)
        half_open();
      if (code == ST_LPOWER_FREE && 32'(payload[2:0]) == last_group)
        half_open();
      if (code == ST_HALF_FREE) begin
        half_free_cycles.push_back(cycle);
        half_report(payload);
      end
      if (code == ST_SETUP_DONE || code == ST_HALF_FREE || code == ST_LPOWER_FREE)
        return;
    end
    if (expected_results.size() == 0) begin
      error($sformatf("result %h %h beyond the expected list", header, payload));
      return;
    end
    due = expected_results.pop_front();
    if ({header, payload} !== due)
      error($sformatf("result %0d is %h %h, expected %h %h", results_checked, header, payload,
                      due[271:256], due[255:0]));
    results_checked++;
  endfunction

  // last COEF of the newest chunk on the west pins
  always @(posedge clk)
    if (cmd_in_valid === 1'b1 && numbered && cmd_in_header == {PKT_COEF, number, newest_last_entry})
      half_filled();

  // Packets on the east pins: the instance's own results against the list, all else against the forwarded stream.
  always @(posedge clk) begin
    if (checking) begin
      if (cmd_out_valid === 1'b1) begin
        if ($isunknown(cmd_out_header) || $isunknown(cmd_out_payload))
          error("command packet with unknown bits");
        else if (cmd_out_header[15:12] != PKT_LINK_INIT)
          u_west_cmd.match(cmd_out_header, cmd_out_payload, cycle);
      end
      if (res_out_valid === 1'b1) begin
        if ($isunknown(res_out_header) || $isunknown(res_out_payload))
          error("result packet with unknown bits");
        else if (res_out_header[15:12] != PKT_LINK_INIT && numbered && res_out_header[11:8] == number)
          take_result(res_out_header, res_out_payload);
        else if (res_out_header[15:12] != PKT_LINK_INIT)
          u_west_res.match(res_out_header, res_out_payload, cycle);
      end
    end
  end

  // RESET
  bit abort = 1'b0;
  bit runner_busy = 1'b0;

  // Stop the case and drop what it still had queued.
  task automatic abort_case();
    abort = 1'b1;
    while (runner_busy)
      @(negedge clk);
    abort = 1'b0;
    u_west_cmd.flush();
    u_west_res.flush();
  endtask

  function automatic bit span(input int high, input int low, input int unsigned c);
    return high >= 0 && c >= high && c < low;
  endfunction

  // Drive the reset pins of the row: first cycle high and first cycle low again of each, -1 leaves one alone.
  task automatic apply_resets(input int west_high, input int west_low, input int dut_high, input int dut_low,
                              input int east_high, input int east_low);
    int first;
    int last;
    first = 32'h7fff_ffff;
    last  = 0;
    if (west_high >= 0) begin
      first = west_high;
      last  = west_low;
    end
    if (dut_high >= 0) begin
      first = (dut_high < first) ? dut_high : first;
      last  = (dut_low > last) ? dut_low : last;
    end
    if (east_high >= 0) begin
      first = (east_high < first) ? east_high : first;
      last  = (east_low > last) ? east_low : last;
    end
    if (first < int'(cycle))
      fatal($sformatf("reset planned for cycle %0d, already past", first));

    if (dut_high >= 0) begin
      u_west_cmd.dut_reset(dut_high, dut_low);
      u_west_res.dut_reset(dut_high, dut_low);
      u_east_cmd.dut_reset(dut_high, dut_low);
      u_east_res.dut_reset(dut_high, dut_low);
    end

    for (int c = first; c <= last; c++) begin
      wait_cycle(c);
      rst_west = span(west_high, west_low, c);
      rst_dut  = span(dut_high, dut_low, c);
      rst_east = span(east_high, east_low, c);
      if (!checking && dut_high >= 0 && c == dut_high + 3) begin
        checking = 1'b1;
        u_west_cmd.enable();
        u_west_res.enable();
        u_east_cmd.enable();
        u_east_res.enable();
      end
    end

    if (dut_high >= 0) begin
      wait_cycle(dut_low + 1);
      numbered = 1'b0;
      expected_results.delete();
      clear_status();
    end
  endtask

  // LINKS
  function automatic bit quiet();
    return u_west_cmd.queued() == 0 && u_west_res.queued() == 0 &&
           u_west_cmd.waiting() == 0 && u_west_res.waiting() == 0 &&
           u_west_cmd.credits == INGRESS_ENTRIES && u_west_res.credits == INGRESS_ENTRIES &&
           u_west_cmd.owed == 0 && u_west_res.owed == 0 &&
           u_east_cmd.occupancy() == 0 && u_east_res.occupancy() == 0 &&
           u_east_cmd.pending == 0 && u_east_res.pending == 0;
  endfunction

  // Wait until every packet has arrived and every credit is back on both links.
  task automatic wait_quiet();
    int unsigned start;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > QUIET_LIMIT)
        fatal({$sformatf("links not idle: west credits %0d/%0d owed %0d/%0d queued %0d/%0d waiting %0d/%0d, ",
                         u_west_cmd.credits, u_west_res.credits, u_west_cmd.owed, u_west_res.owed,
                         u_west_cmd.queued(), u_west_res.queued(), u_west_cmd.waiting(), u_west_res.waiting()),
               $sformatf("east occupancy %0d/%0d pending %0d/%0d",
                         u_east_cmd.occupancy(), u_east_res.occupancy(), u_east_cmd.pending, u_east_res.pending)});
      @(negedge clk);
    end
    idle(8);
    u_west_cmd.drop_lossy();
    u_west_res.drop_lossy();
  endtask

  task automatic wait_drained();
    int unsigned start;
    start = cycle;
    while (u_west_cmd.queued() != 0 || u_west_res.queued() != 0 ||
           u_west_cmd.waiting() != 0 || u_west_res.waiting() != 0) begin
      if (cycle - start > QUIET_LIMIT)
        fatal($sformatf("%0d command and %0d result packets not forwarded", u_west_cmd.waiting(),
                        u_west_res.waiting()));
      @(negedge clk);
    end
  endtask

  task automatic relink_west();
    u_west_cmd.relink_at(cycle + 2);
    u_west_res.relink_at(cycle + 2);
    idle(2);
  endtask

  task automatic row_start(input int unsigned length);
    apply_resets(0, length, 0, length, 0, length);
    wait_quiet();
  endtask

  task automatic enumerate(input logic [3:0] value);
    u_west_cmd.push({PKT_ENUM, 4'd0, 4'd0, value}, '0, TAG_ENUM);
    number   = value;
    numbered = 1'b1;
    u_west_res.set_avoid(value);
    u_west_cmd.set_avoid(value);
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] other_result(input logic [7:0] index);
    logic [3:0] address;
    address = number + 4'd1 + 4'($urandom_range(0, 13));
    return {PKT_HCOEF, address, index};
  endfunction

  // CASE FILES
  logic [275:0] command_memory  [0:COMMAND_DEPTH-1];
  logic [271:0] expected_memory [0:EXPECTED_DEPTH-1];

  // shape of the case last loaded
  int unsigned  case_p;
  int unsigned  case_nt;
  int unsigned  case_nb;
  logic [3:0]   case_masks [0:31];
  logic [31:0]  case_quotient_done;
  logic [31:0]  case_batch_done;

  // quotient chunks: arrival of the HALF_FREE each one was sent against, and its polynomials
  int unsigned  chunk_free [$];
  int unsigned  chunk_polys [$];

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int popcount4(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  task automatic load_case(input string name);
    string       path;
    int unsigned count;

    path = {case_dir, "/", name, "/cmd.hex"};
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
    for (int i = 0; i < COMMAND_DEPTH; i++)
      command_memory[i] = '1;
    $readmemh(path, command_memory);

    path = {case_dir, "/", name, "/exp.hex"};
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected_memory[i] = '1;
    $readmemh(path, expected_memory);

    // expected list
    count = expected_memory[0][31:0];
    if ($isunknown(expected_memory[0]) || count + 1 >= EXPECTED_DEPTH)
      fatal($sformatf("%s: bad record count in exp.hex", name));
    if (expected_memory[count + 1] !== '1)
      fatal($sformatf("%s: exp.hex holds more than %0d records", name, count));
    case_quotient_done = 'x;
    case_batch_done    = 'x;
    for (int i = 1; i <= count; i++) begin
      logic [271:0] record;
      record = expected_memory[i];
      if ($isunknown(record) || record === '1)
        fatal($sformatf("%s: exp.hex holds %0d records, not %0d", name, i - 1, count));
      record[267:264] = number;
      if (record[271:268] == PKT_STATUS && record[263:256] == ST_QUOTIENT_DONE)
        case_quotient_done = record[31:0];
      if (record[271:268] == PKT_STATUS && record[263:256] == ST_BATCH_DONE)
        case_batch_done = record[31:0];
      expected_results.push_back(record);
    end

    // shape of the batch
    case_p  = 0;
    case_nt = 0;
    case_nb = 0;
    for (int p = 0; p < 32; p++)
      case_masks[p] = '0;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      logic [275:0] record;
      record = command_memory[i];
      if ($isunknown(record) || record[275:272] > 4'd3)
        fatal($sformatf("%s: cmd.hex record %0d is not a command", name, i));
      if (record[275:272] == 4'd3)
        break;
      if (record[275:272] == 4'd0 && record[271:268] == PKT_BATCH) begin
        case_p  = 32'(record[5:0]);
        case_nt = 32'(record[10:8]);
        case_nb = 32'(record[31:16]);
      end
      if (record[275:272] == 4'd0 && record[271:268] == PKT_MASK && record[263:256] < 8'd32)
        case_masks[record[260:256]] = record[3:0];
      if (i == COMMAND_DEPTH - 1)
        fatal($sformatf("%s: cmd.hex has no end record", name));
    end
    last_group = (case_p + 3) / 4 - 1;
    $display("CASE %s: P %0d, NT %0d, N %0d, %0d results", name, case_p, case_nt, 256 * case_nb, count);
  endtask

  // CASE RUNNER
  task automatic wait_status(input logic [7:0] code, output int unsigned arrival);
    int unsigned start;
    start   = cycle;
    arrival = 0;
    while (!abort && status_count[code] <= status_used[code]) begin
      if (cycle - start > WAIT_LIMIT)
        fatal($sformatf("no STATUS %0d within %0d cycles", code, WAIT_LIMIT));
      @(negedge clk);
    end
    if (abort)
      return;
    if (code == ST_HALF_FREE)
      arrival = half_free_cycles[status_used[code]];
    status_used[code]++;
  endtask

  task automatic wait_sent();
    while (!abort && u_west_cmd.queued() != 0)
      @(negedge clk);
  endtask

  // Send the case's commands. With late_z the case's Z leaves right after the last quotient COEF; with
  // straight the waits after the last packet are skipped, so that the next case follows at once.
  task automatic run_commands(input string name, input bit late_z, input bit straight);
    int          last_packet;
    int          last_quotient_coef;
    int          z_record;
    logic [1:0]  kind;
    int unsigned free_arrival;

    last_packet        = -1;
    last_quotient_coef = -1;
    z_record           = -1;
    kind               = CHUNK_QUOTIENT;
    for (int i = 0; command_memory[i][275:272] != 4'd3; i++) begin
      logic [275:0] record;
      record = command_memory[i];
      if (record[275:272] == 4'd0) begin
        last_packet = i;
        if (record[271:268] == PKT_CHUNK_HEAD)
          kind = record[1:0];
        if (record[271:268] == PKT_COEF && kind == CHUNK_QUOTIENT)
          last_quotient_coef = i;
        if (record[271:268] == PKT_Z)
          z_record = i;
      end
    end
    if (late_z && (last_quotient_coef < 0 || z_record < 0))
      fatal($sformatf("%s: no quotient COEF or no Z to move", name));

    chunk_free.delete();
    chunk_polys.delete();
    free_arrival = 0;
    for (int i = 0; !abort; i++) begin
      logic [275:0] record;
      logic [15:0]  header;
      logic [255:0] payload;
      int unsigned  arrival;
      record  = command_memory[i];
      header  = record[271:256];
      payload = record[255:0];
      if (header[15:12] >= PKT_BATCH && header[15:12] <= PKT_LPOWER)
        header[11:8] = number;

      case (record[275:272])
        4'd0: begin
          if (header[15:12] == PKT_CHUNK_HEAD)
            half_head(payload[1:0]);
          if (header[15:12] == PKT_CHUNK_HEAD && payload[1:0] == CHUNK_QUOTIENT) begin
            chunk_free.push_back(free_arrival);
            chunk_polys.push_back((case_p - 4 * payload[6:4] < 4) ? case_p - 4 * payload[6:4] : 4);
            free_arrival = 0;
          end
          if (late_z && i == z_record) begin
            // moved behind the last quotient COEF
          end else if (late_z && i == last_quotient_coef) begin
            logic [275:0] z;
            z = command_memory[z_record];
            u_west_cmd.push(header, payload, TAG_COEF, 0, 1'b0, 2);
            u_west_cmd.push({z[271:268], number, z[263:256]}, z[255:0], TAG_Z);
          end else if (straight && i == last_packet) begin
            u_west_cmd.push(header, payload, TAG_LAST, 0, 1'b0, 2);
          end else begin
            u_west_cmd.push(header, payload, (i == 0) ? TAG_BATCH : 0);
          end
        end
        4'd1: begin
          if (straight && i > last_packet) begin
            status_used[header[7:0]]++;
          end else begin
            wait_status(header[7:0], arrival);
            if (header[7:0] == ST_HALF_FREE)
              free_arrival = arrival;
          end
        end
        4'd2: begin
          if (!(straight && i > last_packet)) begin
            wait_sent();
            idle(payload[31:0]);
          end
        end
        default: return;
      endcase
    end
  endtask

  // Run a case in the background, and optionally a second one straight after it; finish_case waits for the
  // results.
  task automatic start_case(input string name, input string next = "");
    runner_busy = 1'b1;
    load_case(name);
    fork
      begin
        if (next == "") begin
          run_commands(name, 1'b0, 1'b0);
        end else begin
          run_commands(name, 1'b1, 1'b1);
          load_case(next);
          run_commands(next, 1'b0, 1'b0);
        end
        runner_busy = 1'b0;
      end
    join_none
  endtask

  task automatic finish_case(input string name);
    int unsigned start;
    start = cycle;
    while (runner_busy || expected_results.size() != 0) begin
      if (cycle - start > CASE_LIMIT)
        fatal($sformatf("%s: %0d results missing", name, expected_results.size()));
      @(negedge clk);
    end
    $display("CASE %s done in cycle %0d, %0d results checked", name, cycle, results_checked);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    finish_case(name);
  endtask

  // Steady state of the quotient pass: a chunk from the third on is sent against the HALF_FREE of the
  // chunk two before it, so the reports of chunks 0 to C-3 time the chunks 1 to C-3 between them.
  task automatic report_figures();
    int          chunks;
    int unsigned coefficients;
    real         per_coefficient;
    chunks = chunk_free.size();
    if (chunks < 4)
      fatal($sformatf("%0d quotient chunks, the figure needs four", chunks));
    for (int k = 2; k < chunks; k++)
      if (chunk_free[k] == 0)
        fatal($sformatf("quotient chunk %0d was not sent against a HALF_FREE", k));
    coefficients = 0;
    for (int k = 1; k <= chunks - 3; k++)
      coefficients += 64 * chunk_polys[k];
    per_coefficient = real'(chunk_free[chunks - 1] - chunk_free[2]) / real'(coefficients);
    for (int k = 0; k < chunks; k++)
      $display("NOTE quotient chunk %0d sent against the HALF_FREE of cycle %0d", k, chunk_free[k]);
    $display("FIGURE cycles_per_coefficient %0.2f", per_coefficient);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic check_tags_adjacent(input string what, input int first, input int second);
    if (u_west_cmd.tag_cycle[first] == 0 || u_west_cmd.tag_cycle[second] != u_west_cmd.tag_cycle[first] + 1)
      error($sformatf("%s: sent in cycles %0d and %0d, not in consecutive cycles", what,
                      u_west_cmd.tag_cycle[first], u_west_cmd.tag_cycle[second]));
  endtask

  // Stall the east neighbor and offer 12 packets on each chain: exactly 8 may pass the instance and exactly 16
  // enter it, or a credit was counted twice or lost on one of its links.
  task automatic credit_audit(input string when);
    int unsigned sent_cmd;
    int unsigned sent_res;
    wait_quiet();
    u_east_cmd.set_stall(1'b1);
    u_east_res.set_stall(1'b1);
    sent_cmd = u_west_cmd.sent_total;
    sent_res = u_west_res.sent_total;
    for (int i = 0; i < 2 * INGRESS_ENTRIES + 4; i++) begin
      u_west_cmd.push({4'd13, 4'd2, 8'(i)}, random_word());
      u_west_res.push(other_result(8'(i)), random_word());
    end
    idle(150);
    if (u_east_cmd.occupancy() != INGRESS_ENTRIES || u_east_res.occupancy() != INGRESS_ENTRIES)
      error($sformatf("%s: stalled east neighbor holds %0d and %0d packets, expected 8", when,
                      u_east_cmd.occupancy(), u_east_res.occupancy()));
    if (u_west_cmd.sent_total - sent_cmd != 2 * INGRESS_ENTRIES ||
        u_west_res.sent_total - sent_res != 2 * INGRESS_ENTRIES)
      error($sformatf("%s: the instance took %0d and %0d packets while stalled, expected 16", when,
                      u_west_cmd.sent_total - sent_cmd, u_west_res.sent_total - sent_res));
    if (u_west_cmd.credits != 0 || u_west_res.credits != 0)
      error($sformatf("%s: credits left over while the east neighbor is stalled", when));
    u_east_cmd.set_stall(1'b0);
    u_east_res.set_stall(1'b0);
    wait_quiet();
  endtask

  // End of every run: nothing left in flight, every credit back and none extra.
  task automatic final_checks();
    int unsigned pulses_cmd;
    int unsigned pulses_res;
    if (expected_results.size() != 0)
      error($sformatf("%0d results never came", expected_results.size()));
    credit_audit("end of run");
    pulses_cmd = u_west_cmd.pulses_total;
    pulses_res = u_west_res.pulses_total;
    idle(64);
    if (!quiet())
      error("links not idle at the end");
    if (u_west_cmd.pulses_total != pulses_cmd || u_west_res.pulses_total != pulses_res)
      error("credit pulses with every credit already back");
  endtask

  // RUNS
  task automatic test_workload();
    cycle_limit = 3000000;
    row_start(8);
    enumerate(4'd3);
    load_case("workload");
    expected_results.delete();
    if (case_p % 4 != 0)
      error("workload: P is not a multiple of 4");
    for (int p = 0; p < case_p; p++)
      if (popcount4(case_masks[p]) != 2)
        error($sformatf("workload: polynomial %0d is not opened on two points", p));
    run_case("workload");
    report_figures();
    final_checks();
  endtask

  task automatic test_shapes();
    bit seen [1:4];
    cycle_limit = 3000000;
    row_start(8);
    enumerate(4'd5);
    u_west_cmd.set_background(23);
    u_west_res.set_background(17);
    run_case("shapes");
    for (int size = 1; size <= 4; size++)
      seen[size] = 1'b0;
    for (int p = 0; p < case_p; p++)
      if (popcount4(case_masks[p]) >= 1)
        seen[popcount4(case_masks[p])] = 1'b1;
    for (int size = 1; size <= 4; size++)
      if (!seen[size])
        error($sformatf("shapes: no polynomial opened on %0d points", size));
    u_west_cmd.set_background(0);
    u_west_res.set_background(0);
    final_checks();
  endtask

  task automatic test_single();
    cycle_limit = 3000000;
    row_start(8);
    enumerate(4'd1);
    run_case("single");
    if (case_p != 1 || case_nb < 4)
      error($sformatf("single: P %0d and N %0d, expected P 1 and N of 1024 or more", case_p, 256 * case_nb));
    final_checks();
  endtask

  task automatic test_errors();
    cycle_limit = 3000000;
    row_start(8);
    enumerate(4'd6);
    u_west_cmd.set_background(29);
    u_west_res.set_background(19);
    run_case("errors");
    if ($isunknown(case_quotient_done) || case_quotient_done[2:1] != 2'b11)
      error("errors: the expected QUOTIENT_DONE does not flag polynomials 1 and 2");
    if ($isunknown(case_batch_done) || case_batch_done[0] != 1'b1)
      error("errors: the expected BATCH_DONE does not flag L(z)");
    u_west_cmd.set_background(0);
    u_west_res.set_background(0);
    final_checks();
  endtask

  // A pass of at least 2,052 chunks cut after a few: every freed half is still reported, nothing of the
  // pass's end happens, and LPOWER packets wait at the head until a row reset ends the batch.
  task automatic test_long_pass();
    int unsigned chunks;
    int unsigned base;
    cycle_limit = 1000000;
    row_start(8);
    enumerate(4'd8);
    run_case("long_pass");
    chunks = 4 * case_nb * ((case_p + 3) / 4);
    if (chunks < LONG_CHUNKS)
      error($sformatf("long_pass: the BATCH declares %0d quotient chunks, expected at least %0d", chunks,
                      LONG_CHUNKS));

    // The pass is still open: no QUOTIENT_DONE, no more coefficients.
    idle(LONG_QUIET);
    if (status_count[ST_HALF_FREE] != status_used[ST_HALF_FREE])
      error($sformatf("long_pass: %0d HALF_FREE reports, %0d expected", status_count[ST_HALF_FREE],
                      status_used[ST_HALF_FREE]));

    // Z is still taken; LPOWER is not, and the third one stops the chain behind it.
    u_west_cmd.push({PKT_Z, number, 8'd0}, 256'd5);
    for (int k = 0; k < 4; k++)
      u_west_cmd.push({PKT_LPOWER, number, 6'd0, 2'(k)}, 256'(k + 1));
    u_west_cmd.push({4'd12, number + 4'd1, 8'd0}, random_word(), TAG_OTHER);
    idle(LONG_QUIET);
    if (status_count[ST_LPOWER_FREE] != 0)
      error("long_pass: LPOWER_FREE before QUOTIENT_DONE");
    if (u_west_cmd.delivered(TAG_OTHER))
      error("long_pass: a packet behind four LPOWER packets sent before QUOTIENT_DONE was forwarded");
    if (u_west_cmd.queued() != 0)
      error($sformatf("long_pass: %0d packets not sent, expected all of them on the credits held",
                      u_west_cmd.queued()));

    // A row reset ends the batch and gives back the credits the waiting packets hold.
    base = cycle + 2;
    apply_resets(base, base + 6, base, base + 6, base, base + 6);
    wait_quiet();
    final_checks();
  endtask

  task automatic test_edges();
    cycle_limit = 3000000;
    row_start(8);
    enumerate(4'd7);
    run_case("edges");
    final_checks();
  endtask

  task automatic test_barrier();
    cycle_limit = 4000000;
    row_start(8);
    enumerate(4'd2);

    // The largest batch leaves a four-point mask at polynomial 2, which the short groups after it lack.
    run_case("wide");
    if (case_masks[2] != 4'b1111)
      error("wide does not leave a four-point mask at polynomial 2");

    start_case("small", "small2");
    finish_case("small and small2");
    if (command_memory[0][275:272] != 4'd0 || command_memory[0][271:268] != PKT_BATCH)
      error("small2 does not begin with BATCH");
    check_tags_adjacent("last quotient COEF and Z", TAG_COEF, TAG_Z);
    check_tags_adjacent("last packet of small and BATCH of small2", TAG_LAST, TAG_BATCH);
    final_checks();
  endtask

  task automatic test_stall();
    int unsigned start;
    cycle_limit = 3000000;
    row_start(8);
    enumerate(4'd4);
    start_case("triple");

    // The chunks in both halves finish in the long stall, so their reports wait together.
    start = cycle;
    while (hcoef_count < STALL_FROM) begin
      if (cycle - start > WAIT_LIMIT)
        fatal($sformatf("stall: %0d HCOEF packets came, not %0d", hcoef_count, STALL_FROM));
      @(negedge clk);
    end
    u_east_res.set_stall(1'b1);
    idle(STALL_HOLD);
    if (u_east_res.occupancy() != INGRESS_ENTRIES)
      error($sformatf("stall: %0d result entries taken during the stall, expected all 8",
                      u_east_res.occupancy()));
    u_east_res.set_stall(1'b0);

    // random stalls on both chains, with forwarded traffic, for the rest of the batch
    u_west_cmd.set_background(STALL_BACKGROUND);
    u_west_res.set_background(STALL_BACKGROUND);
    u_east_cmd.set_pressure(STALL_PERIOD, STALL_LENGTH);
    u_east_res.set_pressure(STALL_PERIOD, STALL_LENGTH);
    finish_case("triple");
    if (case_nt != 3)
      error($sformatf("stall: the case has %0d points, expected 3", case_nt));
    u_east_cmd.set_pressure(0, 0);
    u_east_res.set_pressure(0, 0);
    u_west_cmd.set_background(0);
    u_west_res.set_background(0);
    final_checks();
  endtask

  // Fill the east neighbor's buffer, reset the instance alone, free the entries so that their credits come
  // back just before LINK_INIT, then check the instance spends only the announced credits.
  task automatic double_count();
    int unsigned first_high;
    int unsigned first_low;
    int unsigned link;
    int unsigned start;
    wait_quiet();
    u_east_cmd.set_stall(1'b1);
    u_east_res.set_stall(1'b1);
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      u_west_cmd.push({4'd12, 4'd9, 8'(i)}, random_word());
      u_west_res.push(other_result(8'(i)), random_word());
    end
    while (u_east_cmd.occupancy() != INGRESS_ENTRIES || u_east_res.occupancy() != INGRESS_ENTRIES)
      @(negedge clk);
    idle(16);

    first_high = cycle + 2;
    first_low  = first_high + 4;
    link       = first_low + LINK_INIT_DELAY + 2;
    fork
      apply_resets(-1, -1, first_high, first_low, -1, -1);
    join_none
    wait_cycle(first_low + 4);
    u_east_cmd.set_drain(2);
    u_east_res.set_drain(2);
    u_east_cmd.set_stall(1'b0);
    u_east_res.set_stall(1'b0);
    wait_cycle(link + 2);
    if (u_east_cmd.last_pulse != link + 1 || u_east_res.last_pulse != link + 1)
      error($sformatf("double count: last early credits in cycles %0d and %0d, planned %0d",
                      u_east_cmd.last_pulse, u_east_res.last_pulse, link + 1));
    u_east_cmd.set_stall(1'b1);
    u_east_res.set_stall(1'b1);
    u_east_cmd.set_drain(1);
    u_east_res.set_drain(1);

    for (int i = 0; i < INGRESS_ENTRIES + 4; i++) begin
      u_west_cmd.push({4'd12, 4'd9, 8'(i)}, random_word());
      u_west_res.push(other_result(8'(i)), random_word());
    end
    idle(150);
    if (u_east_cmd.occupancy() != INGRESS_ENTRIES || u_east_res.occupancy() != INGRESS_ENTRIES)
      error($sformatf("double count: %0d and %0d entries used after LINK_INIT, expected 8",
                      u_east_cmd.occupancy(), u_east_res.occupancy()));
    u_east_cmd.set_stall(1'b0);
    u_east_res.set_stall(1'b0);
    wait_quiet();
  endtask

  task automatic test_reset_mid();
    int unsigned start;
    int unsigned first_high;
    cycle_limit = 3000000;
    row_start(8);
    enumerate(4'd3);
    u_west_cmd.set_background(3);
    u_west_res.set_background(3);
    start_case("small");

    // Reset in the quotient pass with packets inside the instance, while the west neighbor keeps at least
    // half its credits, which it must then live on.
    start = cycle;
    while (hcoef_count == 0) begin
      if (cycle - start > WAIT_LIMIT)
        fatal("reset_mid: no HCOEF came");
      @(negedge clk);
    end
    while (u_west_cmd.credits < 4 || u_west_res.credits < 4 || u_west_cmd.owed == 0 || u_west_res.owed == 0)
      @(negedge clk);
    abort = 1'b1;
    u_west_cmd.flush();
    u_west_res.flush();
    first_high = cycle + 2;
    apply_resets(-1, -1, first_high, first_high + 6, -1, -1);
    abort_case();
    u_west_cmd.set_background(12);
    u_west_res.set_background(12);
    idle(400);
    u_west_cmd.set_background(0);
    u_west_res.set_background(0);
    wait_drained();
    $display("NOTE credits kept by the west neighbor: %0d command, %0d result",
             u_west_cmd.credits, u_west_res.credits);
    if (u_west_cmd.credits == INGRESS_ENTRIES && u_west_res.credits == INGRESS_ENTRIES)
      error("reset_mid: the reset dropped no packet, so the kept credits were not tested");

    // new number and the batch again, on the credits that were kept
    enumerate(4'd6);
    run_case("small");

    // Reset while W leaves, in the division by (X - z), then a new number and another batch.
    relink_west();
    wait_quiet();
    start_case("small2");
    start = cycle;
    while (wcoef_count == 0) begin
      if (cycle - start > WAIT_LIMIT)
        fatal("reset_mid: no WCOEF came");
      @(negedge clk);
    end
    abort = 1'b1;
    u_west_cmd.flush();
    u_west_res.flush();
    first_high = cycle + 2;
    apply_resets(-1, -1, first_high, first_high + 4, -1, -1);
    abort_case();
    idle(400);
    wait_drained();
    relink_west();
    wait_quiet();
    enumerate(4'd9);
    run_case("small");

    relink_west();
    double_count();
    final_checks();
  endtask

  // Fill the instance from a stalled east neighbor, send LINK_INIT from the west and free the east entries
  // offset cycles from it, so that the instance's ingress drains while it counts the announcement.
  task automatic relink_draining(input int offset);
    int unsigned sent_cmd;
    int unsigned sent_res;
    int unsigned link;
    int unsigned start;
    wait_quiet();
    u_east_cmd.set_stall(1'b1);
    u_east_res.set_stall(1'b1);
    sent_cmd = u_west_cmd.sent_total;
    sent_res = u_west_res.sent_total;
    for (int i = 0; i < 2 * INGRESS_ENTRIES; i++) begin
      u_west_cmd.push({4'd14, 4'd9, 8'(i)}, random_word());
      u_west_res.push(other_result(8'(i)), random_word());
    end
    start = cycle;
    while (u_west_cmd.sent_total - sent_cmd != 2 * INGRESS_ENTRIES ||
           u_west_res.sent_total - sent_res != 2 * INGRESS_ENTRIES ||
           u_east_cmd.occupancy() != INGRESS_ENTRIES || u_east_res.occupancy() != INGRESS_ENTRIES) begin
      if (cycle - start > QUIET_LIMIT)
        fatal($sformatf("relink: %0d and %0d packets sent, %0d and %0d held east, expected 16 and 8",
                        u_west_cmd.sent_total - sent_cmd, u_west_res.sent_total - sent_res,
                        u_east_cmd.occupancy(), u_east_res.occupancy()));
      @(negedge clk);
    end
    idle(8);

    link = cycle + 16;
    u_west_cmd.relink_at(link);
    u_west_res.relink_at(link);
    wait_cycle(link + offset);
    u_east_cmd.set_stall(1'b0);
    u_east_res.set_stall(1'b0);
    wait_quiet();
  endtask

  task automatic test_chain();
    int unsigned at;
    real         rate;
    cycle_limit = 200000;
    row_start(8);

    // UNNUMBERED
    // Without a number every addressed packet passes, address 0 included.
    u_west_cmd.push({PKT_Z, 4'd0, 8'd0}, random_word());
    u_west_cmd.push({PKT_COEF, 4'd3, 8'd7}, random_word());
    wait_quiet();

    // ENUMERATION
    u_west_cmd.push({PKT_ENUM, 4'd0, 8'd3}, '0, TAG_ENUM);
    u_west_cmd.push({PKT_Z, 4'd3, 8'd0}, random_word(), TAG_TAKEN);
    u_west_cmd.push({PKT_POINT, 4'd5, 8'd1}, random_word(), TAG_OTHER);
    u_west_cmd.push({4'd12, 4'd3, 8'd2}, random_word(), TAG_HIGH);
    number   = 4'd3;
    numbered = 1'b1;
    wait_quiet();
    check_tags_adjacent("ENUM and the packet to the new number", TAG_ENUM, TAG_TAKEN);
    check_tags_adjacent("packets after ENUM", TAG_TAKEN, TAG_OTHER);
    if (!u_west_cmd.delivered(TAG_ENUM) || !u_west_cmd.delivered(TAG_OTHER) || !u_west_cmd.delivered(TAG_HIGH))
      error("ENUM, the packet to another number or the type 12 packet was not forwarded");

    // FORWARDING LATENCY
    at = cycle + 4;
    u_west_cmd.push({PKT_MASK, 4'd7, 8'd4}, random_word(), TAG_LATENCY, at, 1'b1);
    u_west_res.push(other_result(8'd4), random_word(), TAG_LATENCY, at, 1'b1);
    wait_quiet();
    if (u_west_cmd.delivered_cycle(TAG_LATENCY) != at + 4)
      error($sformatf("command chain: packet of cycle %0d left in cycle %0d, expected 4 cycles later", at,
                      u_west_cmd.delivered_cycle(TAG_LATENCY)));
    if (u_west_res.delivered_cycle(TAG_LATENCY) != at + 4)
      error($sformatf("result chain: packet of cycle %0d left in cycle %0d, expected 4 cycles later", at,
                      u_west_res.delivered_cycle(TAG_LATENCY)));

    // BACK TO BACK
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      int tag;
      tag = (i == 0) ? TAG_FIRST : (i == INGRESS_ENTRIES - 1) ? TAG_LAST : 0;
      u_west_cmd.push({PKT_COEF, 4'd8, 8'(i)}, random_word(), tag);
      u_west_res.push(other_result(8'(i)), random_word(), tag);
    end
    wait_quiet();
    if (u_west_cmd.tag_cycle[TAG_LAST] != u_west_cmd.tag_cycle[TAG_FIRST] + 7 ||
        u_west_res.tag_cycle[TAG_LAST] != u_west_res.tag_cycle[TAG_FIRST] + 7)
      error("the 8 packets were not sent back to back");
    if (u_west_cmd.delivered_cycle(TAG_FIRST) != u_west_cmd.tag_cycle[TAG_FIRST] + 4 ||
        u_west_res.delivered_cycle(TAG_FIRST) != u_west_res.tag_cycle[TAG_FIRST] + 4)
      error("the first of 8 back-to-back packets was not forwarded in 4 cycles");
    if (u_west_cmd.delivered_cycle(TAG_LAST) != u_west_cmd.tag_cycle[TAG_LAST] + 4 ||
        u_west_res.delivered_cycle(TAG_LAST) != u_west_res.tag_cycle[TAG_LAST] + 4)
      error("the last of 8 back-to-back packets was not forwarded in 4 cycles");

    // CREDITS AT ZERO AND AT FULL
    credit_audit("chain");

    // LINK_INIT WHILE THE INGRESS DRAINS
    for (int offset = -12; offset <= 0; offset += 2)
      relink_draining(offset);

    // SUSTAINED RATE
    for (int i = 0; i < 64; i++) begin
      int tag;
      tag = (i == 8) ? TAG_RATE_A : (i == 63) ? TAG_RATE_B : 0;
      u_west_cmd.push({PKT_EVAL, 4'd9, 8'(i)}, random_word(), tag);
      u_west_res.push(other_result(8'(i)), random_word(), tag);
    end
    wait_quiet();
    if (u_west_cmd.delivered_cycle(TAG_RATE_A) == 0 || u_west_cmd.delivered_cycle(TAG_RATE_B) == 0 ||
        u_west_res.delivered_cycle(TAG_RATE_A) == 0 || u_west_res.delivered_cycle(TAG_RATE_B) == 0)
      fatal("rate packets not forwarded");
    rate = 55.0 / real'(u_west_cmd.delivered_cycle(TAG_RATE_B) - u_west_cmd.delivered_cycle(TAG_RATE_A));
    $display("NOTE command chain rate %0.3f packets a cycle", rate);
    if (rate < 0.5)
      error("command chain below one packet every 2 cycles");
    rate = 55.0 / real'(u_west_res.delivered_cycle(TAG_RATE_B) - u_west_res.delivered_cycle(TAG_RATE_A));
    $display("NOTE result chain rate %0.3f packets a cycle", rate);
    if (rate < 0.5)
      error("result chain below one packet every 2 cycles");

    // RENUMBERING
    u_west_cmd.push({PKT_ENUM, 4'd0, 8'd5}, '0);
    u_west_cmd.push({PKT_ENUM, 4'd0, 8'd6}, '0);
    u_west_cmd.push({PKT_ENUM, 4'd0, 8'd2}, '0);
    u_west_cmd.push({PKT_Z, 4'd2, 8'd0}, random_word());
    u_west_cmd.push({PKT_Z, 4'd3, 8'd0}, random_word());
    u_west_cmd.push({PKT_Z, 4'd5, 8'd0}, random_word());
    u_west_cmd.push({PKT_Z, 4'd6, 8'd0}, random_word());
    u_west_cmd.push({4'd14, 4'd2, 8'd0}, random_word());
    number = 4'd2;
    u_west_res.set_avoid(number);
    for (int i = 0; i < 8; i++)
      u_west_res.push(other_result(8'(i)), random_word());
    wait_quiet();

    final_checks();
  endtask

  // One probe on each chain, the instance alone reset at an offset from the probe's cycle on the west pins.
  task automatic reset_across_transfer(input int offset);
    int unsigned at;
    int unsigned first_high;
    bit          dropped;
    wait_quiet();
    at         = cycle + 12;
    first_high = at + offset;
    u_west_cmd.push({4'd15, 4'd1, 8'(offset)}, random_word(), TAG_PROBE, at, 1'b1);
    u_west_res.push(other_result(8'(offset)), random_word(), TAG_PROBE, at, 1'b1);
    apply_resets(-1, -1, first_high, first_high + 4, -1, -1);
    wait_cycle(first_high + 4 + LINK_INIT_DELAY + 40);
    relink_west();
    wait_quiet();

    // The probe is lost when a reset edge falls between its arrival and its last register.
    dropped = offset >= -5 && offset <= 1;
    if (u_west_cmd.delivered(TAG_PROBE) == dropped || u_west_res.delivered(TAG_PROBE) == dropped)
      error($sformatf("reset %0d cycles from the probe: command probe %s, result probe %s, expected %s", offset,
                      u_west_cmd.delivered(TAG_PROBE) ? "forwarded" : "dropped",
                      u_west_res.delivered(TAG_PROBE) ? "forwarded" : "dropped",
                      dropped ? "dropped" : "forwarded"));
    if (offset >= 2 && (u_west_cmd.delivered_cycle(TAG_PROBE) != at + 4 || u_west_res.delivered_cycle(TAG_PROBE) != at + 4))
      error($sformatf("reset %0d cycles after the probe delayed it", offset));
  endtask

  task automatic test_reset_min();
    int unsigned start;
    int unsigned base;
    int unsigned first_high;
    int unsigned first_low;
    cycle_limit = 3000000;

    // POWER UP
    row_start(4);

    // ROW RESETS IN MID BATCH
    enumerate(4'd2);
    u_west_cmd.set_background(6);
    u_west_res.set_background(6);
    start_case("small");
    start = cycle;
    while (hcoef_count == 0) begin
      if (cycle - start > WAIT_LIMIT)
        fatal("reset_min: no HCOEF came");
      @(negedge clk);
    end
    abort_case();
    base = cycle + 2;
    apply_resets(base, base + 4, base + 3, base + 7, base + 9, base + 13);
    idle(300);
    base = cycle + 2;
    apply_resets(base + 15, base + 19, base, base + 4, base + 5, base + 9);
    idle(300);
    u_west_cmd.set_background(0);
    u_west_res.set_background(0);
    wait_quiet();

    // PACKETS AROUND THE END OF RESET
    first_high = cycle + 4;
    first_low  = first_high + 4;
    u_west_cmd.push({4'd12, 4'd4, 8'd1}, random_word(), TAG_EARLY, first_low + 1, 1'b1);
    u_west_cmd.push({4'd12, 4'd4, 8'd2}, random_word(), TAG_ON_TIME, first_low + 2, 1'b1);
    u_west_res.push(other_result(8'd1), random_word(), TAG_EARLY, first_low + 1, 1'b1);
    u_west_res.push(other_result(8'd2), random_word(), TAG_ON_TIME, first_low + 2, 1'b1);
    apply_resets(-1, -1, first_high, first_low, -1, -1);
    wait_cycle(first_low + 80);
    relink_west();
    wait_quiet();
    if (u_west_cmd.delivered(TAG_EARLY) || u_west_res.delivered(TAG_EARLY))
      error("a packet in the last cycle of reset was taken");
    if (!u_west_cmd.delivered(TAG_ON_TIME) || !u_west_res.delivered(TAG_ON_TIME))
      error("a packet in the first cycle after reset was dropped");

    // LINK_INIT AROUND THE END OF RESET
    for (int late = 1; late <= 2; late++) begin
      int unsigned link;
      first_high = cycle + 4;
      first_low  = first_high + 4;
      link       = first_low + late;
      u_west_cmd.relink_at(link);
      u_west_res.relink_at(link);
      apply_resets(-1, -1, first_high, first_low, -1, -1);
      if (late == 1) begin
        wait_cycle(link + 60);
        if (u_west_cmd.credits != 0 || u_west_res.credits != 0)
          error("credits announced for a LINK_INIT sent in the last cycle of reset");
        link = cycle + 2;
        u_west_cmd.relink_at(link);
        u_west_res.relink_at(link);
      end
      wait_cycle(link + 8);
      if (u_west_cmd.credits != 0 || u_west_res.credits != 0)
        error("credits before the eighth cycle after LINK_INIT");
      wait_cycle(link + 16);
      if (u_west_cmd.credits != INGRESS_ENTRIES || u_west_res.credits != INGRESS_ENTRIES)
        error($sformatf("%0d and %0d credits announced in cycles 8 to 15 after LINK_INIT, expected 8",
                        u_west_cmd.credits, u_west_res.credits));
      wait_quiet();
    end

    // RESET ACROSS A TRANSFER
    for (int offset = -6; offset <= 8; offset++)
      reset_across_transfer(offset);

    enumerate(4'd5);
    run_case("small");
    final_checks();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("RUN %s", test);
    case (test)
      "workload": test_workload();
      "shapes":   test_shapes();
      "single":   test_single();
      "errors":   test_errors();
      "barrier":  test_barrier();
      "chain":    test_chain();
      "stall":    test_stall();
      "reset_mid": test_reset_mid();
      "reset_min": test_reset_min();
      "edges":    test_edges();
      "long_pass": test_long_pass();
      default:    error({"unknown run '", test,
                         "': workload, shapes, single, errors, barrier, chain, stall, reset_mid, reset_min, edges, long_pass"});
    endcase
    finish_run();
  end

endmodule
