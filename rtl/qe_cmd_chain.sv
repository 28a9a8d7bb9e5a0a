// Command chain node: port registers, ingress buffer, decode, spine and credits.
module qe_cmd_chain
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // WEST PORT
  input  logic         in_valid,
  input  logic [15:0]  in_header,
  input  logic [255:0] in_payload,
  output logic         in_credit,

  // EAST PORT
  output logic         out_valid,
  output logic [15:0]  out_header,
  output logic [255:0] out_payload,
  input  logic         out_credit,

  // OWN PACKETS
  output logic         own_valid,
  input  logic         own_ready,
  output logic [15:0]  own_header,
  output logic [255:0] own_payload,

  output logic [3:0]   instance_number
);

  localparam int POINTER_BITS = $clog2(INGRESS_ENTRIES);
  localparam int COUNT_BITS   = $clog2(INGRESS_ENTRIES + 1);
  localparam int TIMER_BITS   = $clog2(LINK_INIT_DELAY + 6);

  localparam logic [COUNT_BITS-1:0] ENTRIES = COUNT_BITS'(INGRESS_ENTRIES);

  // Cycle counts after reset, with T the cycle LINK_INIT is on the east pins.
  localparam logic [TIMER_BITS-1:0] LINK_INIT_SEND = TIMER_BITS'(LINK_INIT_DELAY - 1);
  localparam logic [TIMER_BITS-1:0] CREDIT_OPEN    = TIMER_BITS'(LINK_INIT_DELAY + 5);

  // in_credit stays low for six cycles after the LINK_INIT edge
  localparam logic [2:0] CREDIT_HOLD = 3'd5;

  // WEST PORT REGISTER
  logic         west_valid;
  logic [15:0]  west_header;
  logic [255:0] west_payload;

  always_ff @(posedge clk) begin
    if (rst)
      west_valid <= 1'b0;
    else
      west_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      west_header  <= in_header;
      west_payload <= in_payload;
    end
  end

  // WEST DECODE
  logic [3:0]  west_type;
  logic        west_link_init;
  logic        west_enum;
  logic        west_packet;
  logic        west_addressed;
  logic        west_own;
  logic [15:0] west_forward_header;
  logic        numbered;
  logic [3:0]  number;

  assign west_type      = west_header[15:12];
  assign west_link_init = west_valid && (west_type == PKT_LINK_INIT);
  assign west_enum      = west_valid && (west_type == PKT_ENUM);
  assign west_packet    = west_valid && (west_type != PKT_LINK_INIT);
  assign west_addressed = (west_type >= PKT_BATCH) && (west_type <= PKT_LPOWER);
  assign west_own       = numbered && west_addressed && (west_header[11:8] == number);

  always_comb begin
    west_forward_header = west_header;
    if (west_type == PKT_ENUM)
      west_forward_header[7:0] = west_header[7:0] + 8'd1;
  end

  // INSTANCE NUMBER
  always_ff @(posedge clk) begin
    if (rst) begin
      numbered <= 1'b0;
      number   <= 4'd0;
    end else if (west_enum) begin
      numbered <= 1'b1;
      number   <= west_header[3:0];
    end
  end

  assign instance_number = number;

  // INGRESS BUFFER
  logic [INGRESS_ENTRIES-1:0][15:0]  entry_header;
  logic [INGRESS_ENTRIES-1:0][255:0] entry_payload;
  logic [INGRESS_ENTRIES-1:0]        entry_own;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]             occupancy;
  logic                              buffer_empty;
  logic                              store;
  logic                              unload;

  // The west packet is written at the tail every time; the tail only advances
  // when the packet does not leave straight from the west port register.
  always_ff @(posedge clk) begin
    if (west_packet) begin
      entry_header[write_pointer]  <= west_forward_header;
      entry_payload[write_pointer] <= west_payload;
      entry_own[write_pointer]     <= west_own;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (store)
        write_pointer <= write_pointer + 1'b1;
      if (unload)
        read_pointer <= read_pointer + 1'b1;
      if (store && !unload)
        occupancy <= occupancy + 1'b1;
      else if (unload && !store)
        occupancy <= occupancy - 1'b1;
    end
  end

  // HEAD
  logic         head_valid;
  logic         head_own;
  logic [15:0]  head_header;
  logic [255:0] head_payload;
  logic         head_take;
  logic         head_launch;
  logic         head_leave;
  logic [COUNT_BITS-1:0] credits;
  logic [1:0]   queue_valid;

  assign buffer_empty = (occupancy == '0);

  always_comb begin
    if (buffer_empty) begin
      head_valid   = west_packet;
      head_own     = west_own;
      head_header  = west_forward_header;
      head_payload = west_payload;
    end else begin
      head_valid   = 1'b1;
      head_own     = entry_own[read_pointer];
      head_header  = entry_header[read_pointer];
      head_payload = entry_payload[read_pointer];
    end
  end

  assign head_take   = head_valid && head_own && !queue_valid[1];
  assign head_launch = head_valid && !head_own && (credits != '0);
  assign head_leave  = head_take || head_launch;
  assign unload      = head_leave && !buffer_empty;
  assign store       = west_packet && !(buffer_empty && head_leave);

  // COMMAND QUEUE
  logic [1:0][15:0]  queue_header;
  logic [1:0][255:0] queue_payload;
  logic              queue_pop;

  assign queue_pop = queue_valid[0] && own_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid[0] <= (queue_valid[0] && !queue_pop) || queue_valid[1] || head_take;
      queue_valid[1] <= (queue_valid[1] && !queue_pop) || (head_take && queue_valid[0] && !queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && queue_valid[1]) begin
      queue_header[0]  <= queue_header[1];
      queue_payload[0] <= queue_payload[1];
    end else if (head_take && (!queue_valid[0] || queue_pop)) begin
      queue_header[0]  <= head_header;
      queue_payload[0] <= head_payload;
    end
    if (head_take && queue_valid[0] && !queue_pop) begin
      queue_header[1]  <= head_header;
      queue_payload[1] <= head_payload;
    end
  end

  assign own_valid   = queue_valid[0];
  assign own_header  = queue_header[0];
  assign own_payload = queue_payload[0];

  // SPINE
  logic [1:0]        spine_valid;
  logic [1:0][15:0]  spine_header;
  logic [1:0][255:0] spine_payload;

  always_ff @(posedge clk) begin
    if (rst)
      spine_valid <= 2'b00;
    else
      spine_valid <= {spine_valid[0], head_launch};
  end

  always_ff @(posedge clk) begin
    spine_header[0]  <= head_header;
    spine_payload[0] <= head_payload;
    spine_header[1]  <= spine_header[0];
    spine_payload[1] <= spine_payload[0];
  end

  // LINK INITIALIZATION TIMER
  logic [TIMER_BITS-1:0] link_timer;
  logic                  link_init_send;
  logic                  credit_open;

  always_ff @(posedge clk) begin
    if (rst)
      link_timer <= '0;
    else if (link_timer != CREDIT_OPEN)
      link_timer <= link_timer + 1'b1;
  end

  // Decoded a cycle early, since it selects all 272 bits of the east port.
  always_ff @(posedge clk) begin
    if (rst)
      link_init_send <= 1'b0;
    else
      link_init_send <= (link_timer == LINK_INIT_SEND - 1'b1);
  end

  assign credit_open = (link_timer == CREDIT_OPEN);

  // EAST PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= spine_valid[1] || link_init_send;
  end

  always_ff @(posedge clk) begin
    if (link_init_send) begin
      out_header  <= {PKT_LINK_INIT, 12'd0};
      out_payload <= '0;
    end else if (spine_valid[1]) begin
      out_header  <= spine_header[1];
      out_payload <= spine_payload[1];
    end
  end

  // CREDIT RETURN
  logic       credit_pin;
  logic [1:0] credit_return;

  // Pulses on the pins up to cycle T+4 are stale and never reach the counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pin    <= 1'b0;
      credit_return <= 2'b00;
    end else begin
      credit_pin    <= out_credit && credit_open;
      credit_return <= {credit_return[0], credit_pin};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      credits <= '0;
    else if (credit_return[1] && !head_launch)
      credits <= credits + 1'b1;
    else if (head_launch && !credit_return[1])
      credits <= credits - 1'b1;
  end

  // UPSTREAM CREDITS
  logic [COUNT_BITS-1:0] unsent;
  logic [2:0]            credit_hold;
  logic                  credit_send;

  assign credit_send = (unsent != '0 || head_leave) && (credit_hold == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent      <= '0;
      credit_hold <= 3'd0;
      in_credit   <= 1'b0;
    end else if (west_link_init) begin
      unsent      <= ENTRIES - occupancy + COUNT_BITS'(head_leave);
      credit_hold <= CREDIT_HOLD;
      in_credit   <= 1'b0;
    end else begin
      unsent    <= unsent + COUNT_BITS'(head_leave) - COUNT_BITS'(credit_send);
      in_credit <= credit_send;
      if (credit_hold != 3'd0)
        credit_hold <= credit_hold - 3'd1;
    end
  end

  // ASSERTIONS
  ingress_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(store && (occupancy == ENTRIES)));
  credits_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= ENTRIES);
  credit_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(head_launch && (credits == '0)));
  link_init_clear  : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(link_init_send && spine_valid[1]));

endmodule
