// East terminator model that returns one credit for each packet it frees.
module qe_chain_sink
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // WEST PORT
  input  logic         in_valid,
  input  logic [15:0]  in_header,
  input  logic [255:0] in_payload,
  output logic         in_credit,

  // CONTROL
  input  logic         withhold,
  input  int           release_count,
  output int           held,
  output int           errors
);

  int unsent;
  int hold_count;
  bit link_pending;
  bit linked;
  int granted;
  int used;

  initial errors = 0;

  always @(posedge clk) begin
    int  freed;
    int  to_release;
    bit  send;

    if (rst) begin
      held         = 0;
      unsent       = 0;
      hold_count   = 0;
      link_pending = 0;
      linked       = 0;
      granted      = 0;
      used         = 0;
      in_credit   <= 1'b0;
    end else begin
      freed = 0;

      // ARRIVAL
      if (in_valid && in_header[15:12] != PKT_LINK_INIT) begin
        if (held == INGRESS_ENTRIES) begin
          $display("ERROR sink: packet %h arrived with all %0d entries in use", in_payload[31:0], held);
          errors++;
        end
        held++;
        if (linked) begin
          used++;
          if (used > granted) begin
            $display("ERROR sink: %0d packets received against %0d credits granted", used, granted);
            errors++;
          end
        end
      end

      // FREE ENTRIES
      if (!withhold && held > 0) begin
        held--;
        freed++;
      end
      to_release = release_count;
      while (to_release > 0 && held > 0) begin
        held--;
        freed++;
        to_release--;
      end

      // CREDIT PULSES
      if (link_pending) begin
        unsent     = INGRESS_ENTRIES - held;
        hold_count = 5;
        linked     = 1;
        granted    = 0;
        used       = 0;
        in_credit <= 1'b0;
      end else begin
        unsent += freed;
        send = (unsent > 0) && (hold_count == 0);
        in_credit <= send;
        if (send) begin
          unsent--;
          if (linked)
            granted++;
        end
        if (hold_count > 0)
          hold_count--;
      end

      link_pending = in_valid && (in_header[15:12] == PKT_LINK_INIT);
    end
  end

endmodule
