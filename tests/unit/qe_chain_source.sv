// Row source model that sends queued packets east against credits.
module qe_chain_source
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // PACKET QUEUE
  input  logic         push_valid,
  input  logic [15:0]  push_header,
  input  logic [255:0] push_payload,
  input  logic         hold,
  input  int           gap,
  output int           pending,
  output int           credits,

  // EAST PORT
  output logic         out_valid,
  output logic [15:0]  out_header,
  output logic [255:0] out_payload,
  input  logic         out_credit
);

  typedef struct packed {
    logic [15:0]  header;
    logic [255:0] payload;
  } packet_t;

  packet_t queue[$];
  int      timer;
  int      idle;

  always @(posedge clk) begin
    packet_t packet;
    bit      send;

    if (push_valid)
      queue.push_back('{push_header, push_payload});

    if (rst) begin
      queue.delete();
      timer     <= 0;
      idle      <= 0;
      credits   <= 0;
      out_valid <= 1'b0;
    end else begin
      if (timer < LINK_INIT_DELAY + 5)
        timer <= timer + 1;

      // LINK_INIT on the pins at cycle T, 16 cycles after reset
      send = !hold && (timer > LINK_INIT_DELAY) && (queue.size() > 0) && (credits > 0) && (idle + 1 >= gap);

      if (timer == LINK_INIT_DELAY - 1) begin
        out_valid   <= 1'b1;
        out_header  <= {PKT_LINK_INIT, 12'd0};
        out_payload <= '0;
      end else if (send) begin
        packet = queue.pop_front();
        out_valid   <= 1'b1;
        out_header  <= packet.header;
        out_payload <= packet.payload;
      end else begin
        out_valid <= 1'b0;
      end

      idle <= send ? 0 : idle + 1;

      // pulses up to cycle T+4 are stale
      credits <= credits + ((out_credit && timer >= LINK_INIT_DELAY + 5) ? 1 : 0) - (send ? 1 : 0);
    end
  end

  assign pending = queue.size();

endmodule
