// Unit bench for a row of three command and three result chain nodes.
module qe_chain_tb;
  import qe_pkg::*;

  localparam int NODES    = 3;
  localparam int LINKS    = NODES + 1;
  localparam int CMD      = 0;
  localparam int RES      = 1;
  localparam int SINK     = NODES;
  localparam int WATCHDOG = 100000;

  typedef struct {
    logic [15:0]  header;
    logic [255:0] payload;
    bit           may_lose;
  } expect_t;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // RESET PIPELINES
  // Index 0 is the row source, 1 to NODES the nodes, NODES+1 the terminator.
  logic [NODES+1:0] pin_rst = '1;
  logic [NODES+1:0] port_rst = '1;
  logic [NODES+1:0] unit_rst = '1;
  logic [NODES+1:0] unit_rst_late = '1;

  always @(posedge clk) begin
    port_rst      <= pin_rst;
    unit_rst      <= port_rst;
    unit_rst_late <= unit_rst;
  end

  // LINKS
  // Link i runs into node i; link NODES runs into the terminator.
  logic         link_valid   [2][LINKS];
  logic [15:0]  link_header  [2][LINKS];
  logic [255:0] link_payload [2][LINKS];
  logic         link_credit  [2][LINKS];
  logic         sink_credit  [2];
  logic         stray_credit [2];

  // OWN AND LOCAL PORTS
  logic         own_valid       [NODES];
  logic         own_ready       [NODES];
  logic [15:0]  own_header      [NODES];
  logic [255:0] own_payload     [NODES];
  logic [3:0]   instance_number [NODES];
  logic         local_valid     [NODES];
  logic         local_ready     [NODES];
  logic [15:0]  local_header    [NODES];
  logic [255:0] local_payload   [NODES];

  // INTERNAL VIEWS
  logic [3:0] cmd_credits     [NODES];
  logic [3:0] cmd_occupancy   [NODES];
  logic [1:0] cmd_queue_valid [NODES];
  logic [3:0] res_credits     [NODES];
  logic [3:0] res_occupancy   [NODES];
  logic       res_contest     [NODES];
  logic       res_slot_launch [NODES];
  logic       res_slot_turn   [NODES];
  logic       res_head_launch [NODES];

  for (genvar k = 0; k < NODES; k++) begin : g_node
    qe_cmd_chain u_cmd (
      .clk,
      .scan_en         (1'b0),
      .rst             (unit_rst[k+1]),
      .in_valid        (link_valid[CMD][k]),
      .in_header       (link_header[CMD][k]),
      .in_payload      (link_payload[CMD][k]),
      .in_credit       (link_credit[CMD][k]),
      .out_valid       (link_valid[CMD][k+1]),
      .out_header      (link_header[CMD][k+1]),
      .out_payload     (link_payload[CMD][k+1]),
      .out_credit      (link_credit[CMD][k+1] || (k == NODES - 1 && stray_credit[CMD])),
      .own_valid       (own_valid[k]),
      .own_ready       (own_ready[k]),
      .own_header      (own_header[k]),
      .own_payload     (own_payload[k]),
      .instance_number (instance_number[k])
    );

    qe_res_chain u_res (
      .clk,
      .scan_en       (1'b0),
      .rst           (unit_rst[k+1]),
      .in_valid      (link_valid[RES][k]),
      .in_header     (link_header[RES][k]),
      .in_payload    (link_payload[RES][k]),
      .in_credit     (link_credit[RES][k]),
      .out_valid     (link_valid[RES][k+1]),
      .out_header    (link_header[RES][k+1]),
      .out_payload   (link_payload[RES][k+1]),
      .out_credit    (link_credit[RES][k+1] || (k == NODES - 1 && stray_credit[RES])),
      .local_valid   (local_valid[k]),
      .local_ready   (local_ready[k]),
      .local_header  (local_header[k]),
      .local_payload (local_payload[k])
    );

    assign cmd_credits[k]     = u_cmd.credits;
    assign cmd_occupancy[k]   = u_cmd.occupancy;
    assign cmd_queue_valid[k] = u_cmd.queue_valid;
    assign res_credits[k]     = u_res.credits;
    assign res_occupancy[k]   = u_res.occupancy;
    assign res_contest[k]     = u_res.slot_wanted && u_res.head_valid && (u_res.credits != 4'd0);
    assign res_slot_launch[k] = u_res.slot_launch;
    assign res_slot_turn[k]   = u_res.slot_turn;
    assign res_head_launch[k] = u_res.head_launch;
  end

  // SOURCES AND TERMINATORS
  logic         push_valid   [2];
  logic [15:0]  push_header  [2];
  logic [255:0] push_payload [2];
  logic         source_hold  [2];
  int           source_gap   [2];
  int           source_pending [2];
  int           source_credits [2];
  logic         sink_withhold [2];
  int           sink_release [2];
  int           sink_held    [2];
  int           sink_errors  [2];

  for (genvar c = 0; c < 2; c++) begin : g_chain
    qe_chain_source u_source (
      .clk,
      .rst          (unit_rst[0]),
      .push_valid   (push_valid[c]),
      .push_header  (push_header[c]),
      .push_payload (push_payload[c]),
      .hold         (source_hold[c]),
      .gap          (source_gap[c]),
      .pending      (source_pending[c]),
      .credits      (source_credits[c]),
      .out_valid    (link_valid[c][0]),
      .out_header   (link_header[c][0]),
      .out_payload  (link_payload[c][0]),
      .out_credit   (link_credit[c][0])
    );

    qe_chain_sink u_sink (
      .clk,
      .rst           (unit_rst[NODES+1]),
      .in_valid      (link_valid[c][SINK]),
      .in_header     (link_header[c][SINK]),
      .in_payload    (link_payload[c][SINK]),
      .in_credit     (sink_credit[c]),
      .withhold      (sink_withhold[c]),
      .release_count (sink_release[c]),
      .held          (sink_held[c]),
      .errors        (sink_errors[c])
    );

    assign link_credit[c][SINK] = sink_credit[c];
  end

  // SCOREBOARD
  // Command queues 0 to NODES-1 are the own ports, NODES the terminator.
  // Result queues are by origin: 0 the source, 1 to NODES the local ports.
  // Plain arrays with head and tail counts, not queues, keep every simulator alike.
  localparam int DEPTH = 4096;
  localparam int SEQUENCE_LIMIT = 32768;

  expect_t expected      [2][NODES+1][DEPTH];
  int      expected_head [2][NODES+1];
  int      expected_tail [2][NODES+1];
  int      delivered [2][NODES+1];
  int      last_arrival [2];
  int      first_arrival [2];
  int      arrivals [2];
  int      lost;

  function automatic bit same_packet(expect_t entry, logic [15:0] header, logic [255:0] payload);
    return (entry.header == header) && (entry.payload == payload);
  endfunction

  function automatic int pending_count(int chain, int queue);
    return expected_tail[chain][queue] - expected_head[chain][queue];
  endfunction

  function automatic expect_t front(int chain, int queue);
    return expected[chain][queue][expected_head[chain][queue] % DEPTH];
  endfunction

  function automatic void expect_packet(int chain, int queue, expect_t entry);
    expected[chain][queue][expected_tail[chain][queue] % DEPTH] = entry;
    expected_tail[chain][queue]++;
  endfunction

  task automatic check_delivery(input int chain, input int queue, input logic [15:0] header,
                                input logic [255:0] payload, input string where);
    while (pending_count(chain, queue) > 0 && !same_packet(front(chain, queue), header, payload) &&
           front(chain, queue).may_lose) begin
      expected_head[chain][queue]++;
      lost++;
    end
    if (pending_count(chain, queue) == 0)
      fail($sformatf("%s: unexpected packet %h seq %0d", where, header, payload[31:0]));
    else if (!same_packet(front(chain, queue), header, payload))
      fail($sformatf("%s: got %h seq %0d, expected %h seq %0d", where, header, payload[31:0],
                     front(chain, queue).header, front(chain, queue).payload[31:0]));
    else begin
      expected_head[chain][queue]++;
      delivered[chain][queue]++;
    end
  endtask

  // LINK MONITOR
  // T of each link is the cycle LINK_INIT is on it; the receiver must keep
  // its credit output low in T+2..T+7 and the sender counts pulses from T+5.
  int  link_init_expected [2][LINKS];
  int  link_init_seen     [2][LINKS];
  int  announce_run       [2][LINKS];
  bit  announce_open      [2][LINKS];
  int  link_sent          [2][LINKS];
  int  link_returned      [2][LINKS];
  int  arrival_cycle      [2][LINKS][SEQUENCE_LIMIT];
  bit  strict_latency = 0;
  int  latency_max = 0;

  function automatic int packet_key(logic [255:0] payload);
    return int'(payload[31:0]) % SEQUENCE_LIMIT;
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < LINKS; i++) begin
        int t;

        // sender reset clears the link account
        if (unit_rst[i]) begin
          link_sent[c][i]      = 0;
          link_returned[c][i]  = 0;
          link_init_seen[c][i] = 0;
        end

        t = link_init_seen[c][i];

        if (link_valid[c][i] && link_header[c][i][15:12] == PKT_LINK_INIT) begin
          if (cycle != link_init_expected[c][i])
            fail($sformatf("chain %0d link %0d: LINK_INIT in cycle %0d, expected %0d", c, i, cycle,
                           link_init_expected[c][i]));
          link_init_seen[c][i] = cycle;
          announce_run[c][i]   = 0;
          announce_open[c][i]  = 1;
        end else if (link_valid[c][i]) begin
          link_sent[c][i]++;
          if (i > 0 && arrival_cycle[c][i-1][packet_key(link_payload[c][i])] != 0) begin
            int latency;
            latency = cycle - arrival_cycle[c][i-1][packet_key(link_payload[c][i])];
            arrival_cycle[c][i-1][packet_key(link_payload[c][i])] = 0;
            if (latency > latency_max)
              latency_max = latency;
            if (strict_latency && latency != 4)
              fail($sformatf("chain %0d node %0d: seq %0d took %0d cycles", c, i - 1,
                             link_payload[c][i][31:0], latency));
          end
          if (i < SINK)
            arrival_cycle[c][i][packet_key(link_payload[c][i])] = cycle;
        end

        if (t > 0 && cycle >= t + 2 && cycle <= t + 7 && link_credit[c][i])
          fail($sformatf("chain %0d link %0d: credit pulse in cycle T+%0d", c, i, cycle - t));
        if (t > 0 && cycle >= t + 8 && announce_open[c][i]) begin
          if (link_credit[c][i])
            announce_run[c][i]++;
          else
            announce_open[c][i] = 0;
        end
        if (t > 0 && cycle >= t + 5 && link_credit[c][i])
          link_returned[c][i]++;
      end
    end
  end

  // TERMINATOR AND OWN PORT MONITORS
  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (link_valid[c][SINK] && link_header[c][SINK][15:12] != PKT_LINK_INIT) begin
        if (c == CMD)
          check_delivery(CMD, SINK, link_header[c][SINK], link_payload[c][SINK], "command terminator");
        else
          check_delivery(RES, int'(link_payload[c][SINK][255:248]), link_header[c][SINK],
                         link_payload[c][SINK], "result terminator");
        if (arrivals[c] == 0)
          first_arrival[c] = cycle;
        last_arrival[c] = cycle;
        arrivals[c]++;
      end
    end
    for (int k = 0; k < NODES; k++) begin
      if (own_valid[k] && own_ready[k])
        check_delivery(CMD, k, own_header[k], own_payload[k], $sformatf("own port %0d", k));
    end
  end

  // RESET BEHAVIOUR
  // Outputs are registered, so they are quiet from the cycle after the unit
  // reset first reaches the node until the cycle after it ends.
  always @(posedge clk) begin
    for (int k = 0; k < NODES; k++) begin
      if (unit_rst_late[k+1]) begin
        if (link_valid[CMD][k+1] || link_valid[RES][k+1])
          fail($sformatf("node %0d: valid out during reset", k));
        if (link_credit[CMD][k] || link_credit[RES][k])
          fail($sformatf("node %0d: credit out during reset", k));
        if (own_valid[k])
          fail($sformatf("node %0d: own packet during reset", k));
      end
      if (unit_rst[k+1] && local_ready[k])
        fail($sformatf("node %0d: local packet taken during reset", k));
    end
  end

  // SLOT AND FORWARDED PACKET TURNS
  // A forwarded packet that finds a credit launches first, unless the slot
  // waited for a credit together with a forwarded packet before.
  int  contests [NODES];
  int  slot_turns [NODES];

  always @(posedge clk) begin
    for (int k = 0; k < NODES; k++) begin
      if (!unit_rst[k+1] && res_contest[k]) begin
        contests[k]++;
        if (res_slot_turn[k]) begin
          slot_turns[k]++;
          if (!res_slot_launch[k] || res_head_launch[k])
            fail($sformatf("node %0d: a forwarded packet took the slot's turn", k));
        end else if (res_slot_launch[k] || !res_head_launch[k]) begin
          fail($sformatf("node %0d: a slot launched ahead of a forwarded packet", k));
        end
      end
    end
  end

  // LOCAL PRODUCERS
  expect_t local_store [NODES][DEPTH];
  int      local_head  [NODES];
  int      local_tail  [NODES];
  int      local_rate = 100;
  int      taken_cycle [NODES][DEPTH];
  int      taken_head  [NODES];
  int      taken_tail  [NODES];
  int      local_delay_max = 0;

  initial begin
    for (int k = 0; k < NODES; k++) begin
      local_valid[k] = 1'b0;
      local_head[k]  = 0;
      local_tail[k]  = 0;
      taken_head[k]  = 0;
      taken_tail[k]  = 0;
    end
  end

  for (genvar k = 0; k < NODES; k++) begin : g_local
    always @(posedge clk) begin
      if (local_valid[k] && local_ready[k]) begin
        taken_cycle[k][taken_tail[k] % DEPTH] = cycle;
        taken_tail[k]++;
      end
      if ((!local_valid[k] || local_ready[k]) && local_tail[k] > local_head[k] &&
          ($urandom_range(99) < local_rate)) begin
        local_valid[k]   <= 1'b1;
        local_header[k]  <= local_store[k][local_head[k] % DEPTH].header;
        local_payload[k] <= local_store[k][local_head[k] % DEPTH].payload;
        local_head[k]++;
      end else if (!local_valid[k] || local_ready[k]) begin
        local_valid[k] <= 1'b0;
      end
    end
  end

  // local packets leave node k on link k+1
  always @(posedge clk) begin
    for (int k = 0; k < NODES; k++) begin
      if (link_valid[RES][k+1] && link_payload[RES][k+1][255:248] == 8'(k + 1) &&
          link_header[RES][k+1][15:12] != PKT_LINK_INIT) begin
        int taken;
        taken = taken_cycle[k][taken_head[k] % DEPTH];
        taken_head[k]++;
        if (cycle - taken > local_delay_max)
          local_delay_max = cycle - taken;
      end
    end
  end

  // ROUTING MODEL
  bit         model_numbered [NODES];
  logic [3:0] model_number   [NODES];
  int         sequence_number = 0;

  function automatic logic [255:0] make_payload(int origin);
    logic [255:0] payload;
    for (int w = 0; w < 8; w++)
      payload[32*w +: 32] = $urandom();
    payload[255:248] = 8'(origin);
    payload[31:0]    = 32'(sequence_number);
    sequence_number++;
    if (sequence_number >= SEQUENCE_LIMIT)
      fail("sequence numbers exhausted");
    return payload;
  endfunction

  function automatic int command_route(input logic [15:0] header, output logic [15:0] arriving);
    logic [3:0] kind;
    kind     = header[15:12];
    arriving = header;
    if (kind == PKT_ENUM) begin
      for (int k = 0; k < NODES; k++) begin
        model_numbered[k] = 1;
        model_number[k]   = 4'(header[7:0] + 8'(k));
      end
      arriving[7:0] = header[7:0] + 8'(NODES);
      return SINK;
    end
    if (kind >= PKT_BATCH && kind <= PKT_LPOWER) begin
      for (int k = 0; k < NODES; k++) begin
        if (model_numbered[k] && model_number[k] == header[11:8])
          return k;
      end
    end
    return SINK;
  endfunction

  // STIMULUS
  bit may_lose = 0;
  bit stray_enable = 0;

  // Stale pulses reach the last node in cycles T+1 and T+4 of its LINK_INIT.
  for (genvar c = 0; c < 2; c++) begin : g_stray
    always @(posedge clk)
      stray_credit[c] <= stray_enable && ((cycle + 1 == link_init_expected[c][SINK] + 1) ||
                                          (cycle + 1 == link_init_expected[c][SINK] + 4));
  end

  // Stimulus changes at the falling edge, so a value set now holds in this cycle.
  task automatic at_cycle(input int when);
    while (cycle < when)
      @(negedge clk);
  endtask

  initial begin
    for (int c = 0; c < 2; c++) begin
      push_valid[c]    = 1'b0;
      source_hold[c]   = 1'b0;
      source_gap[c]    = 1;
      sink_withhold[c] = 1'b0;
      sink_release[c]  = 0;
    end
    for (int k = 0; k < NODES; k++)
      own_ready[k] = 1'b1;
  end

  // Push one command packet and one result packet in the next cycle.
  task automatic push(input bit send_command, input logic [15:0] command_header,
                      input bit send_result, input logic [15:0] result_header);
    push_valid[CMD] <= send_command;
    push_valid[RES] <= send_result;
    if (send_command) begin
      logic [255:0] payload;
      logic [15:0]  arriving;
      int           queue;
      payload = make_payload(0);
      queue   = command_route(command_header, arriving);
      expect_packet(CMD, queue, '{arriving, payload, may_lose});
      push_header[CMD]  <= command_header;
      push_payload[CMD] <= payload;
    end
    if (send_result) begin
      logic [255:0] payload;
      payload = make_payload(0);
      expect_packet(RES, 0, '{result_header, payload, may_lose});
      push_header[RES]  <= result_header;
      push_payload[RES] <= payload;
    end
    @(negedge clk);
    push_valid[CMD] <= 1'b0;
    push_valid[RES] <= 1'b0;
  endtask

  task automatic push_command(input logic [15:0] header);
    push(1, header, 0, '0);
  endtask

  task automatic push_local(input int node, input logic [15:0] header);
    expect_t entry;
    entry.header   = header;
    entry.payload  = make_payload(node + 1);
    entry.may_lose = may_lose;
    expect_packet(RES, node + 1, entry);
    local_store[node][local_tail[node] % DEPTH] = entry;
    local_tail[node]++;
  endtask

  function automatic logic [15:0] header_of(logic [3:0] kind, logic [3:0] address, logic [7:0] index);
    return {kind, address, index};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until the sources are empty and no link has moved for 40 cycles.
  task automatic wait_quiet(input string phase);
    int still;
    int limit;
    still = 0;
    limit = 0;
    while (still < 40) begin
      bit busy;
      @(negedge clk);
      busy = (source_pending[CMD] > 0) || (source_pending[RES] > 0);
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < LINKS; i++)
          busy |= link_valid[c][i] || link_credit[c][i];
      for (int k = 0; k < NODES; k++)
        busy |= (own_valid[k] && own_ready[k]) || local_valid[k] || (local_tail[k] > local_head[k]);
      still = busy ? 0 : still + 1;
      limit++;
      if (limit > 20000) begin
        fail($sformatf("%s: row never went quiet", phase));
        return;
      end
    end
  endtask

  // Every expected packet has arrived, apart from those allowed to be lost.
  task automatic check_drained(input string phase);
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q <= NODES; q++) begin
        while (pending_count(c, q) > 0 && front(c, q).may_lose) begin
          expected_head[c][q]++;
          lost++;
        end
        if (pending_count(c, q) > 0)
          fail($sformatf("%s: chain %0d queue %0d still expects %0d packets", phase, c, q,
                         pending_count(c, q)));
      end
      for (int i = 0; i < LINKS; i++)
        for (int n = 0; n < SEQUENCE_LIMIT; n++)
          arrival_cycle[c][i][n] = 0;
    end
  endtask

  function automatic int sender_credits(int chain, int link);
    if (link == 0)
      return source_credits[chain];
    return chain == CMD ? int'(cmd_credits[link - 1]) : int'(res_credits[link - 1]);
  endfunction

  // Each sender's counter matches the packets and pulses seen on its link.
  task automatic check_credits(input string phase, input bit full);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < LINKS; i++) begin
        int count;
        count = sender_credits(c, i);
        if (count != link_returned[c][i] - link_sent[c][i])
          fail($sformatf("%s: chain %0d link %0d holds %0d credits, the link shows %0d", phase, c, i,
                         count, link_returned[c][i] - link_sent[c][i]));
        if (full && count != INGRESS_ENTRIES)
          fail($sformatf("%s: chain %0d link %0d holds %0d credits, not %0d", phase, c, i, count,
                         INGRESS_ENTRIES));
      end
    end
  endtask

  // Reset the row, each element leaving reset at its own offset.
  task automatic row_reset(input int source_offset, input int node_offset [NODES], input int sink_offset);
    int release_cycle;
    @(negedge clk);
    pin_rst <= '1;
    wait_cycles(6);
    release_cycle = cycle;
    for (int i = 0; i < LINKS; i++) begin
      int offset;
      offset = (i == 0) ? source_offset : node_offset[i - 1];
      for (int c = 0; c < 2; c++) begin
        link_init_expected[c][i] = release_cycle + offset + 18;
        link_init_seen[c][i]     = 0;
      end
    end
    for (int step = 0; step <= 4; step++) begin
      logic [NODES+1:0] value;
      value = pin_rst;
      if (step == source_offset)
        value[0] = 1'b0;
      for (int k = 0; k < NODES; k++)
        if (step == node_offset[k])
          value[k+1] = 1'b0;
      if (step == sink_offset)
        value[NODES+1] = 1'b0;
      pin_rst <= value;
      @(negedge clk);
    end
    for (int k = 0; k < NODES; k++)
      model_numbered[k] = 0;
  endtask

  task automatic check_link_init(input string phase, input int first_link, input int last_link,
                                 input int announced);
    for (int c = 0; c < 2; c++) begin
      for (int i = first_link; i <= last_link; i++) begin
        if (link_init_seen[c][i] == 0)
          fail($sformatf("%s: chain %0d link %0d never carried LINK_INIT", phase, c, i));
        if (i < SINK && announce_run[c][i] != announced)
          fail($sformatf("%s: chain %0d node %0d announced %0d credits, expected %0d", phase, c, i,
                         announce_run[c][i], announced));
      end
    end
  endtask

  // TESTS
  task automatic test_link_init();
    int offsets [NODES];
    offsets = '{0, 3, 1};
    stray_enable = 1;
    row_reset(2, offsets, 0);
    wait_cycles(40);
    stray_enable = 0;
    wait_quiet("link init");
    check_link_init("link init", 0, SINK, INGRESS_ENTRIES);
    check_credits("link init", 1);
    $display("link init: LINK_INIT on every link at U+18, credits held low T+2..T+7, 8 announced from T+8");
  endtask

  task automatic test_latency();
    strict_latency = 1;
    push(1, header_of(PKT_COEF, 4'd0, 8'd7), 1, header_of(PKT_HCOEF, 4'd2, 8'd7));
    wait_quiet("latency");
    strict_latency = 0;
    check_drained("latency");
    if (delivered[CMD][SINK] != 1 || delivered[RES][0] != 1)
      fail("latency: the unnumbered row took an addressed packet");
    $display("latency: 4 cycles a node on both chains, no packet taken before enumeration");
  endtask

  task automatic expect_numbers(input string phase, input logic [3:0] first);
    for (int k = 0; k < NODES; k++)
      if (instance_number[k] != 4'(first + 4'(k)))
        fail($sformatf("%s: node %0d has number %0d, expected %0d", phase, k, instance_number[k],
                       first + 4'(k)));
  endtask

  task automatic test_enumeration();
    int own_before [NODES];
    for (int k = 0; k < NODES; k++)
      own_before[k] = delivered[CMD][k];

    // node 0 decodes the packet right behind ENUM
    push_command(header_of(PKT_ENUM, 4'd0, 8'd0));
    push_command(header_of(PKT_COEF, 4'd0, 8'd1));
    push_command(header_of(PKT_COEF, 4'd1, 8'd2));
    push_command(header_of(PKT_COEF, 4'd2, 8'd3));
    push_command(header_of(PKT_COEF, 4'd3, 8'd4));
    wait_quiet("enumeration 0");
    expect_numbers("enumeration 0", 4'd0);

    // the old number 0 must no longer match, node 1 decodes right behind ENUM
    push_command(header_of(PKT_ENUM, 4'd0, 8'd4));
    push_command(header_of(PKT_BATCH, 4'd0, 8'd0));
    push_command(header_of(PKT_BATCH, 4'd5, 8'd0));
    push_command(header_of(PKT_BATCH, 4'd6, 8'd0));
    push_command(header_of(PKT_BATCH, 4'd4, 8'd0));
    wait_quiet("enumeration 4");
    expect_numbers("enumeration 4", 4'd4);

    // node 2 decodes right behind ENUM
    push_command(header_of(PKT_ENUM, 4'd0, 8'd8));
    push_command(header_of(PKT_Z, 4'd10, 8'd0));
    push_command(header_of(PKT_Z, 4'd9, 8'd0));
    push_command(header_of(PKT_Z, 4'd8, 8'd0));
    push_command(header_of(PKT_Z, 4'd11, 8'd0));
    wait_quiet("enumeration 8");
    expect_numbers("enumeration 8", 4'd8);

    push_command(header_of(PKT_ENUM, 4'd0, 8'd0));
    wait_quiet("enumeration");
    expect_numbers("enumeration", 4'd0);
    check_drained("enumeration");
    for (int k = 0; k < NODES; k++)
      if (delivered[CMD][k] - own_before[k] != 3)
        fail($sformatf("enumeration: node %0d took %0d packets, expected 3", k,
                       delivered[CMD][k] - own_before[k]));
    $display("enumeration: numbers 0, 4, 8 and 0 loaded, the packet behind ENUM decoded against the new number");
  endtask

  task automatic test_own_stall();
    int sink_before;
    own_ready[1] <= 1'b0;
    sink_before = delivered[CMD][SINK];
    push_command(header_of(PKT_POINT, 4'd1, 8'd0));
    push_command(header_of(PKT_HCOEF, 4'd1, 8'd1));
    push_command(header_of(PKT_POINT, 4'd1, 8'd2));
    push_command(header_of(PKT_HCOEF, 4'd1, 8'd3));
    push_command(header_of(PKT_HCOEF, 4'd1, 8'd4));
    push_command(header_of(PKT_POINT, 4'd1, 8'd5));
    push_command(header_of(PKT_HCOEF, 4'd1, 8'd6));
    push_command(header_of(PKT_HCOEF, 4'd1, 8'd7));
    wait_cycles(60);
    if (delivered[CMD][SINK] - sink_before != 3)
      fail($sformatf("own stall: %0d packets passed the stalled node, expected 3",
                     delivered[CMD][SINK] - sink_before));
    if (cmd_queue_valid[1] != 2'b11 || cmd_occupancy[1] != 4'd3)
      fail($sformatf("own stall: queue %b and buffer %0d, expected a full queue and 3 entries",
                     cmd_queue_valid[1], cmd_occupancy[1]));
    if (!own_valid[1] || own_header[1] != header_of(PKT_POINT, 4'd1, 8'd0))
      fail("own stall: first own packet not presented");
    own_ready[1] <= 1'b1;
    wait_quiet("own stall");
    check_drained("own stall");
    $display("own packets: forwarding went on until the command queue was full, then all arrived in order");
  endtask

  task automatic test_credits_zero();
    sink_withhold[CMD] <= 1'b1;
    sink_withhold[RES] <= 1'b1;
    for (int n = 0; n < 40; n++)
      push(1, header_of(PKT_COEF, 4'd15, 8'(n)), 1, header_of(PKT_WCOEF, 4'd0, 8'(n)));
    wait_cycles(100);
    for (int c = 0; c < 2; c++) begin
      if (sink_held[c] != INGRESS_ENTRIES)
        fail($sformatf("credits at zero: terminator %0d holds %0d packets", c, sink_held[c]));
      if (source_pending[c] != 40 - (NODES + 1) * INGRESS_ENTRIES)
        fail($sformatf("credits at zero: source %0d still has %0d packets", c, source_pending[c]));
      for (int k = 0; k < NODES; k++) begin
        int credits;
        int occupancy;
        credits   = (c == CMD) ? int'(cmd_credits[k]) : int'(res_credits[k]);
        occupancy = (c == CMD) ? int'(cmd_occupancy[k]) : int'(res_occupancy[k]);
        if (credits != 0 || occupancy != INGRESS_ENTRIES)
          fail($sformatf("credits at zero: chain %0d node %0d has %0d credits and %0d entries", c, k,
                         credits, occupancy));
      end
    end
    sink_withhold[CMD] <= 1'b0;
    sink_withhold[RES] <= 1'b0;
    wait_quiet("credits at zero");
    check_drained("credits at zero");
    check_credits("credits at zero", 1);
    $display("credits: every buffer filled to 8 with no credit left, then drained in order back to 8 credits");
  endtask

  task automatic test_back_to_back();
    source_hold[CMD] <= 1'b1;
    source_hold[RES] <= 1'b1;
    for (int n = 0; n < INGRESS_ENTRIES; n++)
      push(1, header_of(PKT_HCOEF, 4'd0, 8'(n)), 1, header_of(PKT_HCOEF, 4'd0, 8'(n)));
    strict_latency = 1;
    arrivals[CMD] = 0;
    arrivals[RES] = 0;
    source_hold[CMD] <= 1'b0;
    source_hold[RES] <= 1'b0;
    wait_quiet("back to back");
    strict_latency = 0;
    if (arrivals[CMD] != INGRESS_ENTRIES || last_arrival[CMD] - first_arrival[CMD] != INGRESS_ENTRIES - 1)
      fail($sformatf("back to back: %0d packets over %0d cycles", arrivals[CMD],
                     last_arrival[CMD] - first_arrival[CMD] + 1));
    check_drained("back to back");
    $display("back to back: %0d packets crossed the row on consecutive cycles, 4 cycles a node", INGRESS_ENTRIES);
  endtask

  task automatic measure_rate(input int gap, input int count, input bit strict, output real rate);
    source_gap[CMD] <= gap;
    source_gap[RES] <= gap;
    arrivals[CMD] = 0;
    arrivals[RES] = 0;
    strict_latency = strict;
    for (int n = 0; n < count; n++)
      push(1, header_of(PKT_COEF, 4'd15, 8'(n)), 1, header_of(PKT_HCOEF, 4'd1, 8'(n)));
    wait_quiet("rate");
    strict_latency = 0;
    check_drained("rate");
    rate = real'(arrivals[CMD] - 1) / real'(last_arrival[CMD] - first_arrival[CMD]);
    if (arrivals[RES] != count)
      fail("rate: result chain lost packets");
    source_gap[CMD] <= 1;
    source_gap[RES] <= 1;
  endtask

  task automatic test_rate();
    real rate;
    measure_rate(2, 200, 1, rate);
    $display("FIGURE link_rate_one_in_two %0.3f", rate);
    if (rate < 0.499)
      fail("rate: one packet every two cycles was not sustained");
    measure_rate(1, 200, 0, rate);
    $display("FIGURE link_rate_back_to_back %0.3f", rate);
    if (rate < 0.5)
      fail("rate: back-to-back rate below one packet every two cycles");
  endtask

  task automatic test_middle_reset();
    int lost_before;
    lost_before = lost;
    may_lose = 1;
    source_gap[CMD] <= 2;
    source_gap[RES] <= 2;
    fork
      for (int n = 0; n < 150; n++)
        push(1, header_of(PKT_COEF, 4'd15, 8'(n)), 1, header_of(PKT_STATUS, 4'd0, 8'(n)));
      begin
        wait_cycles(60);
        pin_rst[2] <= 1'b1;
        wait_cycles(4);
        pin_rst[2] <= 1'b0;
        for (int c = 0; c < 2; c++) begin
          link_init_expected[c][2] = cycle + 18;
          link_init_seen[c][2]     = 0;
        end
        model_numbered[1] = 0;
      end
    join
    wait_quiet("middle reset");
    may_lose = 0;
    source_gap[CMD] <= 1;
    source_gap[RES] <= 1;
    check_drained("middle reset");
    if (lost - lost_before > 2 * (INGRESS_ENTRIES + 2))
      fail($sformatf("middle reset: %0d packets lost", lost - lost_before));
    check_link_init("middle reset", 2, 2, INGRESS_ENTRIES);
    check_credits("middle reset", 0);
    for (int c = 0; c < 2; c++)
      if (sender_credits(c, 2) != INGRESS_ENTRIES)
        fail($sformatf("middle reset: chain %0d node 1 holds %0d credits", c, sender_credits(c, 2)));
    $display("middle reset: %0d packets lost in node 1, node 0 kept %0d and %0d credits", lost - lost_before,
             sender_credits(CMD, 1), sender_credits(RES, 1));

    // enumerate again and reach every node
    push_command(header_of(PKT_ENUM, 4'd0, 8'd0));
    for (int k = 0; k < NODES; k++)
      push_command(header_of(PKT_MASK, 4'(k), 8'(k)));
    for (int n = 0; n < 20; n++)
      push(1, header_of(PKT_COEF, 4'(n % 4), 8'(n)), 1, header_of(PKT_HCOEF, 4'd0, 8'(n)));
    wait_quiet("after middle reset");
    check_drained("after middle reset");
    expect_numbers("after middle reset", 4'd0);
    $display("middle reset: row enumerated again and delivering");
  endtask

  task automatic release_at(input int when, input int count);
    at_cycle(when);
    sink_release[CMD] <= count;
    sink_release[RES] <= count;
    @(negedge clk);
    sink_release[CMD] <= 0;
    sink_release[RES] <= 0;
  endtask

  task automatic test_double_count();
    int start;
    int link_init;
    sink_withhold[CMD] <= 1'b1;
    sink_withhold[RES] <= 1'b1;
    for (int n = 0; n < 2 * INGRESS_ENTRIES; n++)
      push(1, header_of(PKT_COEF, 4'd15, 8'(n)), 1, header_of(PKT_HCOEF, 4'd0, 8'(n)));
    wait_cycles(80);
    for (int c = 0; c < 2; c++) begin
      int occupancy;
      occupancy = (c == CMD) ? int'(cmd_occupancy[2]) : int'(res_occupancy[2]);
      if (occupancy != INGRESS_ENTRIES)
        fail($sformatf("double count: chain %0d node 2 holds %0d entries before the reset", c, occupancy));
    end

    // node 1 reset for 8 cycles at the pin; node 2 frees two entries in one
    // cycle during the reset, one before the LINK_INIT and two whose pulses
    // are on the wire in cycles T and T+1
    start = cycle;
    link_init = start + 8 + 18;
    for (int c = 0; c < 2; c++) begin
      link_init_expected[c][2] = link_init;
      link_init_seen[c][2]     = 0;
    end
    pin_rst[2] <= 1'b1;
    release_at(start + 1, 2);
    at_cycle(start + 8);
    pin_rst[2] <= 1'b0;
    release_at(start + 14, 1);
    release_at(link_init - 6, 1);
    release_at(link_init - 5, 1);
    wait_cycles(40);
    check_link_init("double count", 2, 2, INGRESS_ENTRIES - 3);
    for (int c = 0; c < 2; c++)
      if (sender_credits(c, 2) != INGRESS_ENTRIES - 3)
        fail($sformatf("double count: chain %0d node 1 holds %0d credits after the announcement, expected %0d",
                       c, sender_credits(c, 2), INGRESS_ENTRIES - 3));

    // node 1 must fill node 2 exactly
    for (int n = 0; n < 3 * INGRESS_ENTRIES; n++)
      push(1, header_of(PKT_COEF, 4'd15, 8'(n)), 1, header_of(PKT_HCOEF, 4'd0, 8'(n)));
    wait_cycles(80);
    for (int c = 0; c < 2; c++) begin
      int occupancy;
      occupancy = (c == CMD) ? int'(cmd_occupancy[2]) : int'(res_occupancy[2]);
      if (occupancy != INGRESS_ENTRIES || sender_credits(c, 2) != 0)
        fail($sformatf("double count: chain %0d node 2 holds %0d entries, node 1 %0d credits", c,
                       occupancy, sender_credits(c, 2)));
    end
    sink_withhold[CMD] <= 1'b0;
    sink_withhold[RES] <= 1'b0;
    wait_quiet("double count");
    check_drained("double count");
    check_credits("double count", 1);
    $display("double count: stale pulses ignored, node 2 announced 5 and was never overrun");
  endtask

  task automatic test_local_slots();
    int forwarded_before;
    int contests_before;
    forwarded_before = delivered[RES][0];
    contests_before = contests[0] + contests[1] + contests[2];
    local_rate <= 60;
    for (int n = 0; n < 30; n++)
      for (int k = 0; k < NODES; k++)
        push_local(k, header_of(PKT_STATUS, 4'(k), 8'(n)));
    for (int n = 0; n < 200; n++)
      push(0, '0, 1, header_of(PKT_HCOEF, 4'd7, 8'(n)));
    wait_quiet("local slots");
    check_drained("local slots");
    for (int k = 0; k < NODES; k++)
      if (delivered[RES][k + 1] != 30)
        fail($sformatf("local slots: node %0d delivered %0d local packets", k, delivered[RES][k + 1]));
    if (delivered[RES][0] - forwarded_before != 200)
      fail("local slots: forwarded packets missing");
    check_credits("local slots", 1);
    $display("local slots: 90 local packets and 200 forwarded packets delivered, %0d contested launches, local packet on the east pins at most %0d cycles after it was taken",
             contests[0] + contests[1] + contests[2] - contests_before, local_delay_max);
  endtask

  // The terminator frees one result entry every 16 cycles while the source
  // keeps every ingress buffer of the row occupied, so the last node's slot
  // and its forwarded packets always wait for the same scarce credit.
  task automatic test_slot_turns();
    localparam int LOCALS = 8;
    int forwarded_total;
    int forwarded_before;
    int turns_before;
    int local_before;
    int forwarded;
    int releases;
    forwarded_total  = delivered[RES][0];
    turns_before     = slot_turns[0] + slot_turns[1] + slot_turns[2];
    local_before     = delivered[RES][NODES];
    local_rate <= 100;
    sink_withhold[RES] <= 1'b1;
    for (int n = 0; n < 200; n++)
      push(0, '0, 1, header_of(PKT_HCOEF, 4'd7, 8'(n)));
    forwarded_before = delivered[RES][0];
    for (int n = 0; n < LOCALS; n++)
      push_local(NODES - 1, header_of(PKT_HCOEF, 4'(NODES - 1), 8'(n)));
    releases = 0;
    while (delivered[RES][NODES] - local_before < LOCALS && releases < 150) begin
      sink_release[RES] <= 1;
      @(negedge clk);
      sink_release[RES] <= 0;
      wait_cycles(15);
      releases++;
    end
    forwarded = delivered[RES][0] - forwarded_before;
    if (delivered[RES][NODES] - local_before != LOCALS)
      fail($sformatf("slot turns: %0d of %0d local packets left while %0d forwarded packets did",
                     delivered[RES][NODES] - local_before, LOCALS, forwarded));
    else if (forwarded < LOCALS - 2 || forwarded > LOCALS + 2)
      fail($sformatf("slot turns: %0d forwarded packets passed while %0d local packets left, not in turns", forwarded, LOCALS));
    sink_withhold[RES] <= 1'b0;
    wait_quiet("slot turns");
    check_drained("slot turns");
    if (delivered[RES][0] - forwarded_total != 200)
      fail("slot turns: forwarded packets missing");
    check_credits("slot turns", 1);
    $display("slot turns: %0d local packets left against %0d forwarded packets in %0d scarce credits, %0d turns taken by slots",
             LOCALS, forwarded, releases, slot_turns[0] + slot_turns[1] + slot_turns[2] - turns_before);
  endtask

  task automatic test_random_mix(input int count);
    local_rate <= 30;
    for (int n = 0; n < count; n++) begin
      logic [3:0] kind;
      logic [3:0] address;
      kind    = 4'($urandom_range(15, 1));
      address = 4'($urandom_range(3));
      for (int k = 0; k < NODES; k++)
        own_ready[k] <= ($urandom_range(3) != 0);
      sink_withhold[CMD] <= ($urandom_range(7) == 0);
      sink_withhold[RES] <= ($urandom_range(7) == 0);
      if ($urandom_range(15) == 0)
        push_local($urandom_range(NODES - 1), header_of(PKT_STATUS, 4'd0, 8'(n)));
      push(1, header_of(kind, address, 8'(n)), 1'($urandom_range(1)), header_of(4'($urandom_range(15, 1)), 4'd0, 8'(n)));
    end
    for (int k = 0; k < NODES; k++)
      own_ready[k] <= 1'b1;
    sink_withhold[CMD] <= 1'b0;
    sink_withhold[RES] <= 1'b0;
    wait_quiet("random mix");
    check_drained("random mix");
    check_credits("random mix", 1);
    $display("random mix: %0d packets with own and terminator stalls delivered in order", count);
  endtask

  bit pacing = 0;

  // The source sends one result packet every two cycles and the terminator
  // frees one entry every two cycles, so that every credit can meet a
  // forwarded packet at the head of the last node in the cycle it is free.
  task automatic test_slot_turns_paced(input int phase);
    localparam int LOCALS = 8;
    int forwarded_before;
    int local_before;
    int forwarded;
    int waited;
    source_gap[RES] <= 2;
    sink_withhold[RES] <= 1'b1;
    pacing = 1;
    fork
      begin
        repeat (phase) @(negedge clk);
        while (pacing) begin
          sink_release[RES] <= 1;
          @(negedge clk);
          sink_release[RES] <= 0;
          @(negedge clk);
        end
      end
    join_none
    for (int n = 0; n < 240; n++)
      push(0, '0, 1, header_of(PKT_HCOEF, 4'd7, 8'(n)));
    forwarded_before = delivered[RES][0];
    local_before     = delivered[RES][NODES];
    for (int n = 0; n < LOCALS; n++)
      push_local(NODES - 1, header_of(PKT_HCOEF, 4'(NODES - 1), 8'(n)));
    waited = 0;
    while (delivered[RES][NODES] - local_before < LOCALS && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    forwarded = delivered[RES][0] - forwarded_before;
    if (delivered[RES][NODES] - local_before != LOCALS)
      fail($sformatf("paced slot turns, phase %0d: %0d of %0d local packets left in %0d cycles while %0d forwarded packets did",
                     phase, delivered[RES][NODES] - local_before, LOCALS, waited, forwarded));
    pacing = 0;
    sink_withhold[RES] <= 1'b0;
    source_gap[RES] <= 1;
    wait_quiet("paced slot turns");
    check_drained("paced slot turns");
    check_credits("paced slot turns", 1);
    $display("paced slot turns, phase %0d: %0d local packets left in %0d cycles against %0d forwarded packets",
             phase, LOCALS, waited, forwarded);
  endtask

  // SEQUENCE
  initial begin
    int offsets [NODES];
    lost = 0;
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q <= NODES; q++) begin
        delivered[c][q]     = 0;
        expected_head[c][q] = 0;
        expected_tail[c][q] = 0;
      end
    end

    test_link_init();
    test_latency();
    test_enumeration();
    test_own_stall();
    test_credits_zero();
    test_back_to_back();
    test_rate();
    test_middle_reset();

    offsets = '{0, 0, 0};
    row_reset(0, offsets, 0);
    wait_quiet("row reset");
    check_link_init("row reset", 0, SINK, INGRESS_ENTRIES);
    check_credits("row reset", 1);

    test_double_count();
    push_command(header_of(PKT_ENUM, 4'd0, 8'd0));
    wait_quiet("enumeration");
    test_local_slots();
    test_slot_turns();
    for (int phase = 0; phase < 4; phase++)
      test_slot_turns_paced(phase);
    test_random_mix(2000);

    if (errors == 0 && sink_errors[CMD] == 0 && sink_errors[RES] == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors + sink_errors[CMD] + sink_errors[RES]);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR watchdog expired after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
