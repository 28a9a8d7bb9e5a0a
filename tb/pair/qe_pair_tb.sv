// Self-checking bench of the pair between a row source and an east terminator.
module qe_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qe_pkg::*;

  localparam int INSTANCES      = 2;
  localparam int COMMAND_DEPTH  = 16384;
  localparam int EXPECTED_DEPTH = 4096;
  localparam int WAIT_LIMIT     = 400000;
  localparam int CASE_LIMIT     = 1000000;
  localparam int QUIET_LIMIT    = 4000;
  localparam int HELD_ENTRIES   = (INSTANCES + 1) * INGRESS_ENTRIES;  // pair and stalled terminator
  localparam int PAIR_LATENCY   = 4 * INSTANCES;

  // tags of packets whose send and arrival cycles are checked
  localparam int TAG_ENUM     = 1;
  localparam int TAG_WEST     = 2;
  localparam int TAG_EAST     = 3;
  localparam int TAG_OTHER    = 4;
  localparam int TAG_HIGH     = 5;
  localparam int TAG_LATENCY  = 6;
  localparam int TAG_FIRST    = 7;
  localparam int TAG_LAST     = 8;
  localparam int TAG_RATE_A   = 9;
  localparam int TAG_RATE_B   = 10;
  localparam int TAG_EARLY    = 11;
  localparam int TAG_ON_TIME  = 12;
  localparam int TAG_PROBE    = 13;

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
  logic         rst_pair = 1'b1;
  logic         rst_east = 1'b1;

  // The design's assertions hold from its first reset on. From a random start
  // state its reset pipeline can read low for two cycles while the registers
  // that the assertions watch read high, so they stay off until the first
  // reset ends.
  initial begin
    $assertoff;
    @(negedge rst_pair);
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

  qe_pair dut (
    .clk,
    .rst      (rst_pair),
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
  int unsigned cycle_limit = 1000000;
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

  // NUMBERS
  // Instance k of the pair holds number + k once the bench has sent ENUM with index number.
  bit         numbered = 1'b0;
  logic [3:0] number = '0;

  function automatic logic [3:0] number_of(input int k);
    return number + 4'(k);
  endfunction

  function automatic int owner(input logic [15:0] header);
    if (!numbered)
      return -1;
    for (int k = 0; k < INSTANCES; k++)
      if (header[11:8] == number_of(k))
        return k;
    return -1;
  endfunction

  function automatic logic [3:0] other_address();
    return number + 4'(INSTANCES) + 4'($urandom_range(0, 15 - INSTANCES));
  endfunction

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] other_result(input logic [7:0] index);
    return {PKT_HCOEF, other_address(), index};
  endfunction

  // FORWARDED STREAM ACROSS THE SEAM
  // The west source predicts the stream of one instance. As each packet enters the pair, the prediction is
  // carried through the east instance too: its ENUM leaves with one more number, and its own packets stay.
  bit         seam_numbered = 1'b0;
  logic [3:0] seam_number = '0;

  function automatic int predicted(input logic [15:0] header, input logic [255:0] payload);
    for (int i = u_west_cmd.expected.size() - 1; i >= 0; i--)
      if (u_west_cmd.expected[i].header === header && u_west_cmd.expected[i].payload === payload)
        return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    int         i;
    logic [3:0] kind;
    if (checking && cmd_in_valid === 1'b1) begin
      kind = cmd_in_header[15:12];
      if (kind == PKT_ENUM) begin
        i = predicted({cmd_in_header[15:8], cmd_in_header[7:0] + 8'd1}, cmd_in_payload);
        if (i < 0)
          error($sformatf("ENUM %h entered the pair but the source predicted nothing", cmd_in_header));
        else
          u_west_cmd.expected[i].header[7:0] = cmd_in_header[7:0] + 8'd2;
        seam_number   = cmd_in_header[3:0] + 4'd1;
        seam_numbered = 1'b1;
      end else if (kind >= PKT_BATCH && kind <= PKT_LPOWER && seam_numbered &&
                   cmd_in_header[11:8] == seam_number) begin
        i = predicted(cmd_in_header, cmd_in_payload);
        if (i < 0)
          error($sformatf("packet %h for the east instance was not predicted as forwarded", cmd_in_header));
        else
          u_west_cmd.expected.delete(i);
      end
    end
  end

  // BACKGROUND TRAFFIC
  // Packets for numbers outside the pair, so that both instances forward them.
  int unsigned cmd_background = 0;
  int unsigned res_background = 0;

  always @(negedge clk) begin
    logic [3:0] kind;
    if (cmd_background != 0 && cycle % cmd_background == 0 && u_west_cmd.queued() < 4) begin
      kind = 4'($urandom_range(2, 15));
      u_west_cmd.push({kind, (kind >= 4'd12) ? 4'($urandom_range(0, 15)) : other_address(),
                       8'($urandom_range(0, 255))}, random_word());
    end
    if (res_background != 0 && cycle % res_background == 0 && u_west_res.queued() < 4)
      u_west_res.push({4'($urandom_range(12, 14)), other_address(), 8'($urandom_range(0, 255))}, random_word());
  end

  task automatic set_background(input int unsigned command_period, input int unsigned result_period);
    cmd_background = command_period;
    res_background = result_period;
  endtask

  // RESULT CHECK
  logic [271:0] expected_results [INSTANCES][$];
  localparam logic [7:0] FREE_REPORTS [3] = '{ST_SETUP_DONE, ST_HALF_FREE, ST_LPOWER_FREE};
  int unsigned  status_count [INSTANCES][0:255];
  int unsigned  status_used  [INSTANCES][0:255];
  int unsigned  hcoef_count = 0;

  function automatic void clear_status();
    for (int k = 0; k < INSTANCES; k++)
      for (int code = 0; code < 256; code++) begin
        status_count[k][code] = 0;
        status_used[k][code]  = 0;
      end
    hcoef_count = 0;
  endfunction

  initial clear_status();

  function automatic int missing_results();
    int count = 0;
    for (int k = 0; k < INSTANCES; k++)
      count += expected_results[k].size();
    return count;
  endfunction

  function automatic void take_result(input int k, input logic [15:0] header, input logic [255:0] payload);
    logic [7:0]   code;
    logic [271:0] due;
    code = header[7:0];
    if (header[15:12] == PKT_HCOEF)
      hcoef_count++;
    if (header[15:12] == PKT_STATUS) begin
      status_count[k][code]++;
      if (code == ST_SETUP_DONE || code == ST_HALF_FREE || code == ST_LPOWER_FREE)
        return;
    end
    if (expected_results[k].size() == 0) begin
      error($sformatf("result %h %h of instance %0d beyond its expected list", header, payload, k));
      return;
    end
    due = expected_results[k].pop_front();
    if ({header, payload} !== due)
      error($sformatf("result of instance %0d is %h %h, expected %h %h", k, header, payload,
                      due[271:256], due[255:0]));
    results_checked++;
  endfunction

  // Packets on the east pins: results of either instance against its list, all else against the forwarded stream.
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
        else if (res_out_header[15:12] != PKT_LINK_INIT && owner(res_out_header) >= 0)
          take_result(owner(res_out_header), res_out_header, res_out_payload);
        else if (res_out_header[15:12] != PKT_LINK_INIT)
          u_west_res.match(res_out_header, res_out_payload, cycle);
      end
    end
  end

  // RESET
  bit abort = 1'b0;
  int runners = 0;

  function automatic bit span(input int high, input int low, input int unsigned c);
    return high >= 0 && c >= high && c < low;
  endfunction

  // Drive the reset pins of the row: first cycle high and first cycle low again of each, -1 leaves one alone.
  task automatic apply_resets(input int west_high, input int west_low, input int pair_high, input int pair_low,
                              input int east_high, input int east_low);
    int first;
    int last;
    first = 32'h7fff_ffff;
    last  = 0;
    if (west_high >= 0) begin
      first = west_high;
      last  = west_low;
    end
    if (pair_high >= 0) begin
      first = (pair_high < first) ? pair_high : first;
      last  = (pair_low > last) ? pair_low : last;
    end
    if (east_high >= 0) begin
      first = (east_high < first) ? east_high : first;
      last  = (east_low > last) ? east_low : last;
    end
    if (first < int'(cycle))
      fatal($sformatf("reset planned for cycle %0d, already past", first));

    if (pair_high >= 0) begin
      u_west_cmd.dut_reset(pair_high, pair_low);
      u_west_res.dut_reset(pair_high, pair_low);
      u_east_cmd.dut_reset(pair_high, pair_low);
      u_east_res.dut_reset(pair_high, pair_low);
    end

    for (int c = first; c <= last; c++) begin
      wait_cycle(c);
      rst_west = span(west_high, west_low, c);
      rst_pair = span(pair_high, pair_low, c);
      rst_east = span(east_high, east_low, c);
      if (!checking && pair_high >= 0 && c == pair_high + 3) begin
        checking = 1'b1;
        u_west_cmd.enable();
        u_west_res.enable();
        u_east_cmd.enable();
        u_east_res.enable();
      end
    end

    if (pair_high >= 0) begin
      wait_cycle(pair_low + 1);
      numbered      = 1'b0;
      seam_numbered = 1'b0;
      for (int k = 0; k < INSTANCES; k++)
        expected_results[k].delete();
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

  // Wait until every packet has arrived and every credit is back on both outer links.
  task automatic wait_quiet();
    int unsigned start;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > QUIET_LIMIT)
        fatal($sformatf({"links not idle: west credits %0d/%0d owed %0d/%0d queued %0d/%0d waiting %0d/%0d, ",
                         "east occupancy %0d/%0d pending %0d/%0d"},
                        u_west_cmd.credits, u_west_res.credits, u_west_cmd.owed, u_west_res.owed,
                        u_west_cmd.queued(), u_west_res.queued(), u_west_cmd.waiting(), u_west_res.waiting(),
                        u_east_cmd.occupancy(), u_east_res.occupancy(), u_east_cmd.pending, u_east_res.pending));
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

  task automatic row_start(input int unsigned length);
    apply_resets(0, length, 0, length, 0, length);
    wait_quiet();
  endtask

  task automatic enumerate(input logic [7:0] index);
    u_west_cmd.push({PKT_ENUM, 4'd0, index}, '0, TAG_ENUM);
    number   = index[3:0];
    numbered = 1'b1;
  endtask

  // CASE FILES
  logic [275:0] command_memory [INSTANCES][0:COMMAND_DEPTH-1];
  logic [271:0] expected_memory [0:EXPECTED_DEPTH-1];

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input int k, input string name);
    string       path;
    int unsigned count;
    logic [275:0] commands [0:COMMAND_DEPTH-1];

    path = {case_dir, "/", name, "/cmd.hex"};
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
    for (int i = 0; i < COMMAND_DEPTH; i++)
      commands[i] = '1;
    $readmemh(path, commands);
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      if ($isunknown(commands[i]) || commands[i][275:272] > 4'd3)
        fatal($sformatf("%s: cmd.hex record %0d is not a command", name, i));
      command_memory[k][i] = commands[i];
      if (commands[i][275:272] == 4'd3)
        break;
      if (i == COMMAND_DEPTH - 1)
        fatal($sformatf("%s: cmd.hex has no end record within %0d", name, COMMAND_DEPTH));
    end

    path = {case_dir, "/", name, "/exp.hex"};
    if (!readable(path))
      fatal($sformatf("cannot read %s", path));
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected_memory[i] = '1;
    $readmemh(path, expected_memory);
    count = expected_memory[0][31:0];
    if ($isunknown(expected_memory[0]) || count + 1 >= EXPECTED_DEPTH)
      fatal($sformatf("%s: bad record count in exp.hex", name));
    if (expected_memory[count + 1] !== '1)
      fatal($sformatf("%s: exp.hex holds more than %0d records", name, count));
    for (int i = 1; i <= count; i++) begin
      logic [271:0] record;
      record = expected_memory[i];
      if ($isunknown(record) || record === '1)
        fatal($sformatf("%s: exp.hex holds %0d records, not %0d", name, i - 1, count));
      record[267:264] = number_of(k);
      expected_results[k].push_back(record);
    end
    $display("CASE %s on instance %0d (number %0d): %0d results", name, k, number_of(k), count);
  endtask

  // CASE RUNNER
  task automatic wait_status(input int k, input logic [7:0] code);
    int unsigned start;
    start = cycle;
    while (!abort && status_count[k][code] <= status_used[k][code]) begin
      if (cycle - start > WAIT_LIMIT)
        fatal($sformatf("instance %0d: no STATUS %0d within %0d cycles", k, code, WAIT_LIMIT));
      @(negedge clk);
    end
    if (!abort)
      status_used[k][code]++;
  endtask

  // Send instance k's commands into the shared west queue; the two runners interleave there.
  task automatic run_commands(input int k);
    for (int i = 0; !abort; i++) begin
      logic [275:0] record;
      logic [15:0]  header;
      record = command_memory[k][i];
      header = record[271:256];
      if (header[15:12] >= PKT_BATCH && header[15:12] <= PKT_LPOWER)
        header[11:8] = number_of(k);
      case (record[275:272])
        4'd0: u_west_cmd.push(header, record[255:0]);
        4'd1: wait_status(k, header[7:0]);
        4'd2: begin
          while (!abort && u_west_cmd.queued() != 0)
            @(negedge clk);
          idle(record[31:0]);
        end
        default: return;
      endcase
    end
  endtask

  task automatic start_case(input int k, input string name);
    load_case(k, name);
    runners++;
    fork
      begin
        run_commands(k);
        runners--;
      end
    join_none
  endtask

  task automatic finish_cases(input string what);
    int unsigned start;
    start = cycle;
    while (runners != 0 || missing_results() != 0) begin
      if (cycle - start > CASE_LIMIT)
        fatal($sformatf("%s: %0d and %0d results missing", what, expected_results[0].size(),
                        expected_results[1].size()));
      @(negedge clk);
    end
    $display("CASES %s done in cycle %0d, %0d results checked", what, cycle, results_checked);

    // A pass of C chunks gives exactly C HALF_FREE reports, and the case waits for each of them, as it does
    // for every SETUP_DONE and LPOWER_FREE.
    for (int k = 0; k < INSTANCES; k++)
      foreach (FREE_REPORTS[i])
        if (status_count[k][FREE_REPORTS[i]] != status_used[k][FREE_REPORTS[i]])
          error($sformatf("%s: instance %0d gave %0d reports of code %0d, the case waited for %0d", what, k,
                          status_count[k][FREE_REPORTS[i]], FREE_REPORTS[i], status_used[k][FREE_REPORTS[i]]));
  endtask

  // Both instances at once: the west one's batch and the east one's are interleaved on the command chain.
  task automatic run_cases(input string west, input string east);
    start_case(0, west);
    start_case(1, east);
    finish_cases({west, " and ", east});
  endtask

  // Stop the cases and drop what they still had queued.
  task automatic abort_cases();
    abort = 1'b1;
    while (runners != 0)
      @(negedge clk);
    abort = 1'b0;
    u_west_cmd.flush();
    u_west_res.flush();
  endtask

  task automatic wait_hcoef();
    int unsigned start;
    start = cycle;
    while (hcoef_count == 0) begin
      if (cycle - start > WAIT_LIMIT)
        fatal("no HCOEF came");
      @(negedge clk);
    end
  endtask

  task automatic check_tags_adjacent(input string what, input int first, input int second);
    if (u_west_cmd.tag_cycle[first] == 0 || u_west_cmd.tag_cycle[second] != u_west_cmd.tag_cycle[first] + 1)
      error($sformatf("%s: sent in cycles %0d and %0d, not in consecutive cycles", what,
                      u_west_cmd.tag_cycle[first], u_west_cmd.tag_cycle[second]));
  endtask

  // Stall the terminator and offer more packets than fit on each chain: exactly 8 may reach it and exactly
  // 24 enter the pair, or a credit was counted twice or lost on one of the three links.
  task automatic credit_audit(input string when);
    int unsigned sent_cmd;
    int unsigned sent_res;
    wait_quiet();
    u_east_cmd.set_stall(1'b1);
    u_east_res.set_stall(1'b1);
    sent_cmd = u_west_cmd.sent_total;
    sent_res = u_west_res.sent_total;
    for (int i = 0; i < HELD_ENTRIES + 4; i++) begin
      u_west_cmd.push({4'd13, other_address(), 8'(i)}, random_word());
      u_west_res.push(other_result(8'(i)), random_word());
    end
    idle(200);
    if (u_east_cmd.occupancy() != INGRESS_ENTRIES || u_east_res.occupancy() != INGRESS_ENTRIES)
      error($sformatf("%s: stalled terminator holds %0d and %0d packets, expected %0d", when,
                      u_east_cmd.occupancy(), u_east_res.occupancy(), INGRESS_ENTRIES));
    if (u_west_cmd.sent_total - sent_cmd != HELD_ENTRIES || u_west_res.sent_total - sent_res != HELD_ENTRIES)
      error($sformatf("%s: the pair took %0d and %0d packets while stalled, expected %0d", when,
                      u_west_cmd.sent_total - sent_cmd, u_west_res.sent_total - sent_res, HELD_ENTRIES));
    if (u_west_cmd.credits != 0 || u_west_res.credits != 0)
      error($sformatf("%s: credits left over while the terminator is stalled", when));
    u_east_cmd.set_stall(1'b0);
    u_east_res.set_stall(1'b0);
    wait_quiet();
  endtask

  // End of every run: nothing left in flight, every credit back and none extra.
  task automatic final_checks();
    int unsigned pulses_cmd;
    int unsigned pulses_res;
    if (missing_results() != 0)
      error($sformatf("%0d results never came", missing_results()));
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
  task automatic test_batch();
    int unsigned start;
    row_start(8);
    start = cycle;
    enumerate(8'd3);
    set_background(23, 17);
    run_cases("small", "small2");
    set_background(0, 0);
    $display("FIGURE cycles %0d", cycle - start);
    if (!u_west_cmd.delivered(TAG_ENUM))
      error("ENUM did not leave the pair");
    final_checks();
  endtask

  task automatic test_cases();
    row_start(8);
    enumerate(8'd9);
    set_background(29, 19);
    run_cases("errors", "shapes");
    set_background(0, 0);
    final_checks();
  endtask

  // The cases of the cases run with the instances swapped, so that each instance sees every set size.
  task automatic test_mirror();
    row_start(8);
    enumerate(8'd4);
    set_background(31, 13);
    run_cases("shapes", "errors");
    set_background(0, 0);
    final_checks();
  endtask

  // Three-point sets in the west instance against one polynomial of 1,024 coefficients in the east one.
  task automatic test_long();
    row_start(8);
    enumerate(8'd7);
    run_cases("triple", "single");
    final_checks();
  endtask

  // The field's edge values in the west instance against the throughput workload in the east one.
  task automatic test_edges();
    row_start(8);
    enumerate(8'd12);
    run_cases("edges", "workload");
    final_checks();
  endtask

  // One ENUM, then a packet to each instance, to a third number and of type 12: the first two stay in the pair.
  task automatic enumeration(input logic [7:0] index);
    u_west_cmd.push({PKT_ENUM, 4'd0, index}, '0, TAG_ENUM);
    u_west_cmd.push({PKT_Z, index[3:0], 8'd0}, random_word(), TAG_WEST);
    u_west_cmd.push({PKT_Z, index[3:0] + 4'd1, 8'd0}, random_word(), TAG_EAST);
    u_west_cmd.push({PKT_POINT, index[3:0] + 4'd2, 8'd1}, random_word(), TAG_OTHER);
    u_west_cmd.push({4'd12, index[3:0] + 4'd1, 8'd2}, random_word(), TAG_HIGH);
    number   = index[3:0];
    numbered = 1'b1;
    wait_quiet();
    check_tags_adjacent("ENUM and the packet to the west number", TAG_ENUM, TAG_WEST);
    check_tags_adjacent("packets to the west and east numbers", TAG_WEST, TAG_EAST);
    if (!u_west_cmd.delivered(TAG_ENUM) || !u_west_cmd.delivered(TAG_OTHER) || !u_west_cmd.delivered(TAG_HIGH))
      error($sformatf("ENUM %0d, the packet to a third number or the type 12 packet did not leave the pair",
                      index));
  endtask

  task automatic test_chain();
    int unsigned at;
    real         rate;
    cycle_limit = 200000;
    row_start(8);

    // UNNUMBERED
    u_west_cmd.push({PKT_Z, 4'd0, 8'd0}, random_word());
    u_west_cmd.push({PKT_COEF, 4'd1, 8'd7}, random_word());
    wait_quiet();

    // ENUMERATION AND RENUMBERING
    enumeration(8'd3);
    enumeration(8'd15);
    enumeration(8'd255);
    enumeration(8'h7a);

    // FORWARDING LATENCY
    at = cycle + 4;
    u_west_cmd.push({PKT_MASK, other_address(), 8'd4}, random_word(), TAG_LATENCY, at, 1'b1);
    u_west_res.push(other_result(8'd4), random_word(), TAG_LATENCY, at, 1'b1);
    wait_quiet();
    if (u_west_cmd.delivered_cycle(TAG_LATENCY) != at + PAIR_LATENCY)
      error($sformatf("command chain: packet of cycle %0d left in cycle %0d, expected %0d cycles later", at,
                      u_west_cmd.delivered_cycle(TAG_LATENCY), PAIR_LATENCY));
    if (u_west_res.delivered_cycle(TAG_LATENCY) != at + PAIR_LATENCY)
      error($sformatf("result chain: packet of cycle %0d left in cycle %0d, expected %0d cycles later", at,
                      u_west_res.delivered_cycle(TAG_LATENCY), PAIR_LATENCY));

    // BACK TO BACK
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      int tag;
      tag = (i == 0) ? TAG_FIRST : (i == INGRESS_ENTRIES - 1) ? TAG_LAST : 0;
      u_west_cmd.push({PKT_COEF, other_address(), 8'(i)}, random_word(), tag);
      u_west_res.push(other_result(8'(i)), random_word(), tag);
    end
    wait_quiet();
    if (u_west_cmd.tag_cycle[TAG_LAST] != u_west_cmd.tag_cycle[TAG_FIRST] + 7 ||
        u_west_res.tag_cycle[TAG_LAST] != u_west_res.tag_cycle[TAG_FIRST] + 7)
      error("the 8 packets were not sent back to back");
    if (u_west_cmd.delivered_cycle(TAG_LAST) != u_west_cmd.tag_cycle[TAG_LAST] + PAIR_LATENCY ||
        u_west_res.delivered_cycle(TAG_LAST) != u_west_res.tag_cycle[TAG_LAST] + PAIR_LATENCY)
      error($sformatf("the last of 8 back-to-back packets did not cross the pair in %0d cycles", PAIR_LATENCY));

    // CREDITS AT ZERO AND AT FULL
    credit_audit("chain");

    // SUSTAINED RATE
    for (int i = 0; i < 64; i++) begin
      int tag;
      tag = (i == 8) ? TAG_RATE_A : (i == 63) ? TAG_RATE_B : 0;
      u_west_cmd.push({PKT_EVAL, other_address(), 8'(i)}, random_word(), tag);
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

    final_checks();
  endtask

  // One probe on each chain, the pair reset at an offset from the probe's cycle on the west pins.
  task automatic reset_across_transfer(input int offset);
    int unsigned at;
    int unsigned first_high;
    bit          dropped;
    wait_quiet();
    at         = cycle + 12;
    first_high = at + offset;
    u_west_cmd.push({4'd15, 4'd1, 8'(offset)}, random_word(), TAG_PROBE, at, 1'b1);
    u_west_res.push({4'd12, 4'd1, 8'(offset)}, random_word(), TAG_PROBE, at, 1'b1);
    apply_resets(-1, -1, first_high, first_high + 4, -1, -1);
    wait_cycle(first_high + 4 + LINK_INIT_DELAY + 40);
    u_west_cmd.relink_at(cycle + 2);
    u_west_res.relink_at(cycle + 2);
    idle(2);
    wait_quiet();

    // The probe is lost when a reset edge falls between its arrival at the west instance and its last
    // register in the east one, 4 cycles later.
    dropped = offset >= -5 && offset <= 1 + PAIR_LATENCY - 4;
    if (u_west_cmd.delivered(TAG_PROBE) == dropped || u_west_res.delivered(TAG_PROBE) == dropped)
      error($sformatf("reset %0d cycles from the probe: command probe %s, result probe %s, expected %s", offset,
                      u_west_cmd.delivered(TAG_PROBE) ? "forwarded" : "dropped",
                      u_west_res.delivered(TAG_PROBE) ? "forwarded" : "dropped",
                      dropped ? "dropped" : "forwarded"));
    if (!dropped && offset > 0 && (u_west_cmd.delivered_cycle(TAG_PROBE) != at + PAIR_LATENCY ||
                                   u_west_res.delivered_cycle(TAG_PROBE) != at + PAIR_LATENCY))
      error($sformatf("reset %0d cycles after the probe delayed it", offset));
  endtask

  task automatic test_reset_row();
    int unsigned base;
    int unsigned first_high;
    int unsigned first_low;

    // POWER UP
    row_start(4);

    // ROW RESETS IN MID BATCH
    // Releases 6 and 15 cycles apart, the pair after the source and before it.
    enumerate(8'd2);
    set_background(6, 6);
    start_case(0, "small");
    start_case(1, "small2");
    wait_hcoef();
    abort_cases();
    base = cycle + 2;
    apply_resets(base, base + 4, base + 3, base + 7, base + 6, base + 10);
    idle(300);
    base = cycle + 2;
    apply_resets(base + 15, base + 19, base, base + 4, base + 5, base + 9);
    idle(300);
    set_background(0, 0);
    wait_quiet();

    // PACKETS AROUND THE END OF RESET
    first_high = cycle + 4;
    first_low  = first_high + 4;
    u_west_cmd.push({4'd12, 4'd4, 8'd1}, random_word(), TAG_EARLY, first_low + 1, 1'b1);
    u_west_cmd.push({4'd12, 4'd4, 8'd2}, random_word(), TAG_ON_TIME, first_low + 2, 1'b1);
    u_west_res.push({4'd12, 4'd4, 8'd1}, random_word(), TAG_EARLY, first_low + 1, 1'b1);
    u_west_res.push({4'd12, 4'd4, 8'd2}, random_word(), TAG_ON_TIME, first_low + 2, 1'b1);
    apply_resets(-1, -1, first_high, first_low, -1, -1);
    wait_cycle(first_low + 80);
    u_west_cmd.relink_at(cycle + 2);
    u_west_res.relink_at(cycle + 2);
    idle(2);
    wait_quiet();
    if (u_west_cmd.delivered(TAG_EARLY) || u_west_res.delivered(TAG_EARLY))
      error("a packet in the last cycle of reset was taken");
    if (!u_west_cmd.delivered(TAG_ON_TIME) || !u_west_res.delivered(TAG_ON_TIME))
      error("a packet in the first cycle after reset was dropped");

    // RESET ACROSS A TRANSFER
    for (int offset = -6; offset <= PAIR_LATENCY - 1; offset++)
      reset_across_transfer(offset);

    enumerate(8'd5);
    run_cases("small", "small2");
    final_checks();
  endtask

  task automatic test_reset_pair();
    int unsigned first_high;
    row_start(8);
    enumerate(8'd3);
    set_background(3, 3);
    start_case(0, "small");
    start_case(1, "small2");

    // The pair alone, reset in the quotient pass with packets inside it, while the source keeps at least half
    // its credits, which it must then live on.
    wait_hcoef();
    while (u_west_cmd.credits < 4 || u_west_res.credits < 4 || u_west_cmd.owed == 0 || u_west_res.owed == 0)
      @(negedge clk);
    abort = 1'b1;
    u_west_cmd.flush();
    u_west_res.flush();
    first_high = cycle + 2;
    apply_resets(-1, -1, first_high, first_high + 6, -1, -1);
    abort_cases();
    set_background(12, 12);
    idle(400);
    set_background(0, 0);
    wait_drained();
    $display("NOTE credits kept by the source: %0d command, %0d result", u_west_cmd.credits, u_west_res.credits);
    if (u_west_cmd.credits == INGRESS_ENTRIES && u_west_res.credits == INGRESS_ENTRIES)
      error("reset_pair: the reset dropped no packet, so the kept credits were not tested");
    enumerate(8'd6);
    run_cases("small2", "small");

    // The source alone, reset while forwarded traffic crosses the pair: its LINK_INIT reopens the west link.
    set_background(5, 5);
    idle(200);
    first_high = cycle + 2;
    apply_resets(first_high, first_high + 4, -1, -1, -1, -1);
    idle(200);
    set_background(0, 0);
    wait_quiet();
    enumerate(8'd11);
    run_cases("small", "small2");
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
      "batch":      test_batch();
      "cases":      test_cases();
      "mirror":     test_mirror();
      "long":       test_long();
      "edges":      test_edges();
      "chain":      test_chain();
      "reset_row":  test_reset_row();
      "reset_pair": test_reset_pair();
      default:      error({"unknown run '", test, "': batch, cases, mirror, long, edges, chain, reset_row, reset_pair"});
    endcase
    finish_run();
  end

endmodule
