// East neighbor of the instance under test on one chain: an ingress buffer of 8 entries that returns credits.
module qe_tb_sink
  import qe_pkg::*;
#(
  parameter string NAME = "sink"
)
(
  input  logic         clk,
  input  logic         rst,
  input  int unsigned  cycle,
  input  logic         valid,
  input  logic [15:0]  header,
  input  logic [255:0] payload,
  output logic         credit
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned entries [$];          // arrival cycle of each occupied entry

  int          errors = 0;
  bit          checking = 1'b0;
  int          pending = 0;          // credits counted and not yet sent
  int unsigned pulses = 0;
  int unsigned last_pulse = 0;

  // drain control
  bit          stall = 1'b0;
  int unsigned hold = 1;             // cycles from arrival to the earliest launch
  int unsigned drain_period = 1;
  int unsigned last_free = 0;
  int unsigned pressure = 0;         // one cycle in this many starts a random stall, 0 for none
  int unsigned pressure_length = 0;
  int unsigned pressure_left = 0;

  // link initialization
  int unsigned link_expected = 0;
  int unsigned link_seen = 0;
  int unsigned mute_to = 0;
  int unsigned quiet_from = 0;
  int unsigned quiet_to = 0;

  // port hold check
  bit           have_last = 1'b0;
  logic [15:0]  last_header;
  logic [255:0] last_payload;

  // own reset, two cycles deep like an instance
  logic rst_q1 = 1'b0;
  logic rst_q2 = 1'b0;

  initial credit = 1'b0;

  // CONTROL
  function automatic void error(input string message);
    errors++;
    $display("ERROR cycle %0d %s: %s", cycle, NAME, message);
  endfunction

  function automatic void enable();
    checking = 1'b1;
  endfunction

  function automatic void set_stall(input bit value);
    stall = value;
  endfunction

  function automatic void set_drain(input int unsigned period);
    drain_period = period;
  endfunction

  // Stalls of 1 to length cycles, one starting in about every period cycles.
  function automatic void set_pressure(input int unsigned period, input int unsigned length);
    pressure        = period;
    pressure_length = length;
    pressure_left   = 0;
  endfunction

  function automatic int occupancy();
    return entries.size();
  endfunction

  function automatic void dut_reset(input int unsigned first_high, input int unsigned first_low);
    quiet_from    = first_high + 3;
    quiet_to      = first_low + LINK_INIT_DELAY + 1;
    link_expected = first_low + LINK_INIT_DELAY + 2;
  endfunction

  // EAST PORT
  always @(posedge clk) begin
    bit in_reset;
    int unsigned c;
    c = cycle;

    in_reset = rst_q2;
    rst_q2   = rst_q1;
    rst_q1   = rst;

    if (checking) begin
      if ($isunknown(valid)) begin
        error("valid unknown");
      end else if (c >= quiet_from && c <= quiet_to) begin
        have_last = 1'b0;
        if (valid)
          error($sformatf("packet %h before LINK_INIT was due", header));
      end else if (valid) begin
        have_last    = 1'b1;
        last_header  = header;
        last_payload = payload;
      end else if (have_last && (header !== last_header || payload !== last_payload)) begin
        error("port changed while valid was low");
        have_last = 1'b0;
      end

      if (c == link_expected && !(valid === 1'b1 && header[15:12] == PKT_LINK_INIT))
        error("no LINK_INIT 16 cycles after the reset ended");
    end

    if (in_reset) begin
      entries.delete();
      pending   = 0;
      link_seen = 0;
      mute_to   = 0;
      credit   <= 1'b0;
    end else if (checking) begin
      // arrival
      if (valid === 1'b1 && header[15:12] == PKT_LINK_INIT) begin
        if (c != link_expected)
          error("LINK_INIT out of its cycle");
        if (header[7:0] != 8'd0 || payload != '0)
          error($sformatf("LINK_INIT with index %h or a payload", header[7:0]));
        link_seen = c;
      end else if (valid === 1'b1) begin
        if (entries.size() >= INGRESS_ENTRIES)
          error("packet sent without a credit: ingress buffer overflow");
        else
          entries.push_back(c);
      end

      // random stalls
      if (pressure_left != 0)
        pressure_left--;
      else if (pressure != 0 && $urandom_range(pressure - 1) == 0)
        pressure_left = $urandom_range(pressure_length, 1);

      // launch from the buffer head
      if (!stall && pressure_left == 0 && entries.size() > 0 && c >= entries[0] + hold && c >= last_free + drain_period) begin
        void'(entries.pop_front());
        pending++;
        last_free = c;
      end

      // LINK_INIT sits in the west port register: announce the free entries
      if (link_seen != 0 && c == link_seen + 1) begin
        pending = INGRESS_ENTRIES - entries.size();
        mute_to = link_seen + 7;
      end

      // credit of cycle c+1
      if (pending > 0 && c + 1 > mute_to) begin
        credit    <= 1'b1;
        pending--;
        pulses++;
        last_pulse = c + 1;
      end else begin
        credit <= 1'b0;
      end
    end else begin
      credit <= 1'b0;
    end
  end

endmodule
