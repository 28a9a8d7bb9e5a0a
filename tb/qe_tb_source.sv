// West neighbor of the instance under test on one chain: sends with credits and tracks forwarded packets.
module qe_tb_source
  import qe_pkg::*;
#(
  parameter string NAME    = "source",
  parameter bit    COMMAND = 1'b1
)
(
  input  logic         clk,
  input  logic         rst,
  input  int unsigned  cycle,
  output logic         valid,
  output logic [15:0]  header,
  output logic [255:0] payload,
  input  logic         credit
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [15:0]  header;
    logic [255:0] payload;
    int unsigned  at;        // earliest cycle on the pins
    bit           exact;     // must leave in cycle at
    int           need;      // credits held before it may leave
    int           tag;
  } request_t;

  typedef struct {
    logic [15:0]  header;
    logic [255:0] payload;
    int unsigned  id;
    int unsigned  sent;
    bit           lossy;
  } forward_t;

  request_t requests [$];
  forward_t expected [$];

  int          errors = 0;
  int          credits = 0;
  int          owed = 0;             // pulses the instance may still send
  int unsigned sent_total = 0;
  int unsigned pulses_total = 0;
  int unsigned lost_total = 0;
  int unsigned next_id = 1;
  bit          checking = 1'b0;

  // link initialization
  int unsigned link_at = 0;
  int unsigned link_cycle = 0;
  bit          link_sent = 1'b0;

  // reset of the instance under test
  int unsigned dut_quiet_from = 0;
  int unsigned dut_quiet_to = 0;
  int unsigned dut_reset_end = 0;

  // number the instance should hold
  bit          numbered = 1'b0;
  logic [3:0]  number = '0;

  // background traffic
  int unsigned background_period = 0;
  logic [3:0]  avoid = '0;
  bit          avoid_valid = 1'b0;

  // records
  int unsigned tag_cycle [0:15];
  int unsigned tag_id    [0:15];
  int unsigned arrived   [0:4095];
  int unsigned delivered_total = 0;

  // own reset, two cycles deep like an instance
  logic rst_q1 = 1'b0;
  logic rst_q2 = 1'b0;
  logic rst_last = 1'b0;
  bit   own_reset = 1'b0;

  initial begin
    valid   = 1'b0;
    header  = '0;
    payload = '0;
    for (int t = 0; t < 16; t++) begin
      tag_cycle[t] = 0;
      tag_id[t]    = 0;
    end
    for (int i = 0; i < 4096; i++)
      arrived[i] = 0;
  end

  // CONTROL
  function automatic void error(input string message);
    errors++;
    $display("ERROR cycle %0d %s: %s", cycle, NAME, message);
  endfunction

  function automatic void enable();
    checking = 1'b1;
  endfunction

  function automatic void push(input logic [15:0] h, input logic [255:0] p, input int tag = 0,
                               input int unsigned at = 0, input bit exact = 1'b0, input int need = 1);
    request_t r;
    r.header  = h;
    r.payload = p;
    r.at      = at;
    r.exact   = exact;
    r.need    = need;
    r.tag     = tag;
    if (tag != 0) begin
      tag_cycle[tag] = 0;
      tag_id[tag]    = 0;
    end
    requests.push_back(r);
  endfunction

  function automatic int queued();
    return requests.size();
  endfunction

  function automatic void flush();
    requests.delete();
  endfunction

  function automatic void relink_at(input int unsigned at);
    link_at = at;
  endfunction

  function automatic void dut_reset(input int unsigned first_high, input int unsigned first_low);
    dut_quiet_from = first_high + 3;
    dut_quiet_to   = first_low + 2;
    dut_reset_end  = first_low;
  endfunction

  function automatic void set_background(input int unsigned period);
    background_period = period;
  endfunction

  function automatic void set_avoid(input logic [3:0] address);
    avoid       = address;
    avoid_valid = 1'b1;
  endfunction

  function automatic int waiting();
    int count = 0;
    foreach (expected[i])
      if (!expected[i].lossy)
        count++;
    return count;
  endfunction

  function automatic bit delivered(input int tag);
    return tag_id[tag] != 0 && arrived[tag_id[tag] % 4096] != 0;
  endfunction

  function automatic int unsigned delivered_cycle(input int tag);
    return (tag_id[tag] == 0) ? 0 : arrived[tag_id[tag] % 4096];
  endfunction

  // FORWARDED PACKETS
  function automatic void mark_lossy();
    foreach (expected[i])
      expected[i].lossy = 1'b1;
  endfunction

  function automatic void match(input logic [15:0] h, input logic [255:0] p, input int unsigned at);
    while (expected.size() > 0) begin
      if (expected[0].header === h && expected[0].payload === p) begin
        arrived[expected[0].id % 4096] = at;
        if (at - expected[0].sent < 4)
          error($sformatf("packet %h forwarded in %0d cycles", h, at - expected[0].sent));
        delivered_total++;
        void'(expected.pop_front());
        return;
      end
      if (!expected[0].lossy)
        break;
      lost_total++;
      void'(expected.pop_front());
    end
    if (expected.size() == 0)
      error($sformatf("unexpected packet %h %h", h, p));
    else
      error($sformatf("packet %h %h where %h %h (sent in cycle %0d) was due", h, p,
                      expected[0].header, expected[0].payload, expected[0].sent));
  endfunction

  function automatic void drop_lossy();
    forward_t kept [$];
    foreach (expected[i]) begin
      if (expected[i].lossy)
        lost_total++;
      else
        kept.push_back(expected[i]);
    end
    expected = kept;
  endfunction

  function automatic void expect_forward(input logic [15:0] h, input logic [255:0] p, input int unsigned at,
                                         input int tag);
    forward_t f;
    f.header  = h;
    f.payload = p;
    f.id      = next_id;
    f.sent    = at;
    f.lossy   = 1'b0;
    arrived[next_id % 4096] = 0;
    if (tag != 0)
      tag_id[tag] = next_id;
    next_id++;
    expected.push_back(f);
  endfunction

  // Decode as the instance will: its own addressed packets stay, ENUM leaves with the next number.
  function automatic void predict(input logic [15:0] h, input logic [255:0] p, input int unsigned at, input int tag);
    logic [3:0] kind;
    kind = h[15:12];
    if (!COMMAND) begin
      expect_forward(h, p, at, tag);
    end else if (kind == PKT_ENUM) begin
      number   = h[3:0];
      numbered = 1'b1;
      expect_forward({h[15:8], h[7:0] + 8'd1}, p, at, tag);
    end else if (kind >= PKT_BATCH && kind <= PKT_LPOWER && numbered && h[11:8] == number) begin
      // taken
    end else begin
      expect_forward(h, p, at, tag);
    end
  endfunction

  function automatic void background(input int unsigned at);
    logic [15:0]  h;
    logic [255:0] p;
    logic [3:0]   kind;
    logic [3:0]   address;
    p = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    address = 4'($urandom_range(0, 15));
    if (avoid_valid && address == avoid)
      address = address + 4'd1;
    if (COMMAND) begin
      kind = 4'($urandom_range(2, 15));
      if (kind == PKT_ENUM || kind == PKT_LINK_INIT)
        kind = PKT_COEF;
      if (kind >= 4'd12)
        address = 4'($urandom_range(0, 15));
    end else begin
      kind = 4'($urandom_range(12, 14));
    end
    h = {kind, address, 8'($urandom_range(0, 255))};
    push(h, p, 0, at);
  endfunction

  // CHAIN
  always @(posedge clk) begin
    bit in_reset;
    int unsigned c;
    c = cycle;

    in_reset = rst_q2;
    rst_q2   = rst_q1;
    rst_q1   = rst;
    if (rst === 1'b1)
      link_at = 0;
    else if (rst_last === 1'b1)
      link_at = c + LINK_INIT_DELAY + 2;
    rst_last = rst;

    // credit output of the instance, whatever this model's own state
    if (checking) begin
      if ($isunknown(credit))
        error("credit input unknown");
      else if (credit && c >= dut_quiet_from && c <= dut_quiet_to)
        error("credit pulse while the instance is in reset");
      else if (credit && link_sent && c >= link_cycle + 2 && c <= link_cycle + 7)
        error($sformatf("credit pulse %0d cycles after LINK_INIT", c - link_cycle));
    end

    if (in_reset) begin
      valid <= 1'b0;
      requests.delete();
      mark_lossy();
      credits   = 0;
      owed      = 0;
      numbered  = 1'b0;
      link_sent = 1'b0;
      own_reset = 1'b1;
    end else begin
      // credit pulse of cycle c
      if (checking && credit === 1'b1 && !(c >= dut_quiet_from && c <= dut_quiet_to) &&
          !(link_sent && c >= link_cycle + 2 && c <= link_cycle + 7)) begin
        // pulses before LINK_INIT has reached the instance belong to the old count
        if (!own_reset && !(link_sent && c <= link_cycle + 1)) begin
          credits++;
          owed--;
          pulses_total++;
          if (owed < 0)
            error("credit pulse for no freed entry");
          if (credits > INGRESS_ENTRIES)
            error("more credits than ingress entries");
        end
      end

      // the instance under test drops everything it holds
      if (dut_reset_end != 0 && c == dut_reset_end + 1) begin
        owed     = 0;
        numbered = 1'b0;
        mark_lossy();
      end

      // drive cycle c+1
      valid <= 1'b0;
      if (background_period != 0 && (c + 1) % background_period == 0 && requests.size() < 4)
        background(0);
      if (link_at == c + 1) begin
        valid      <= 1'b1;
        header     <= '0;
        payload    <= '0;
        link_cycle = c + 1;
        link_sent  = 1'b1;
        own_reset  = 1'b0;
        credits    = 0;
        owed       = INGRESS_ENTRIES;
      end else if (requests.size() > 0 && requests[0].at <= c + 1) begin
        if (requests[0].exact && requests[0].at < c + 1) begin
          error($sformatf("packet for cycle %0d could not be sent in time", requests[0].at));
          void'(requests.pop_front());
        end else if (credits >= requests[0].need) begin
          valid   <= 1'b1;
          header  <= requests[0].header;
          payload <= requests[0].payload;
          credits--;
          owed++;
          sent_total++;
          if (requests[0].tag != 0)
            tag_cycle[requests[0].tag] = c + 1;
          predict(requests[0].header, requests[0].payload, c + 1, requests[0].tag);
          void'(requests.pop_front());
        end
      end
    end
  end

endmodule
