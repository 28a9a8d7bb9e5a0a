// Command chain node: port registers, ingress buffer, decode, spine and credits.
module qe_cmd_chain
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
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
  logic         west_packet;
  logic         west_link_init;
  logic [15:0]  west_header;
  logic [255:0] west_payload;
  logic         west_own;
  logic         numbered;
  logic [3:0]   number;
  logic         numbered_next;
  logic [3:0]   number_next;
  logic         west_enum;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_packet    <= 1'b0;
      west_link_init <= 1'b0;
    end else begin
      west_packet    <= in_valid && (in_header[15:12] != PKT_LINK_INIT);
      west_link_init <= in_valid && (in_header[15:12] == PKT_LINK_INIT);
    end
  end

  // The own decode is made on the way into the port register, against the
  // number that an ENUM now in the register is about to load, so that the
  // head's take and the credit count start from a flop.
  assign numbered_next = numbered || west_enum;
  assign number_next   = west_enum ? west_header[3:0] : number;

  // The port register takes the pins in every cycle: a load enable from the
  // valid pin would reach 272 flops through a buffer tree within the input
  // budget. The valid bit beside it says what the register holds.
  always_ff @(posedge clk) begin
    west_header  <= in_header;
    west_payload <= in_payload;
    west_own     <= numbered_next && (in_header[15:12] >= PKT_BATCH) && (in_header[15:12] <= PKT_LPOWER)
                    && (in_header[11:8] == number_next);
  end

  // WEST DECODE
  assign west_enum = west_packet && (west_header[15:12] == PKT_ENUM);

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
  logic [INGRESS_ENTRIES-1:0]        read_select;
  logic [INGRESS_ENTRIES-1:0]        read_select_next;
  logic [INGRESS_ENTRIES-1:0]        head_select;
  logic [COUNT_BITS-1:0]             occupancy;
  logic [COUNT_BITS-1:0]             occupancy_next;
  logic                              buffer_empty;
  logic                              head_west;
  logic                              empty_next;
  logic                              store;
  logic                              unload;

  // The west packet is written at the tail every time; the tail only advances
  // when the packet does not leave straight from the west port register.
  for (genvar e = 0; e < INGRESS_ENTRIES; e++) begin : g_entry
    logic         write;
    logic         gated_clk;
    logic [15:0]  header;
    logic [255:0] payload;
    logic         own;

    assign write = west_packet && (write_pointer == POINTER_BITS'(e));

    qe_clock_gate u_gate (.clk, .enable(write), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk) begin
      header  <= west_header;
      payload <= west_payload;
      own     <= west_own;
    end

    assign entry_header[e]  = header;
    assign entry_payload[e] = payload;
    assign entry_own[e]     = own;
  end

  always_comb begin
    occupancy_next = occupancy;
    if (store && !unload)
      occupancy_next = occupancy + 1'b1;
    else if (unload && !store)
      occupancy_next = occupancy - 1'b1;
  end

  assign empty_next       = !store && (buffer_empty || (occupancy == COUNT_BITS'(1) && unload));
  assign read_select_next = unload ? {read_select[INGRESS_ENTRIES-2:0], read_select[INGRESS_ENTRIES-1]} : read_select;

  // The head's select and the empty flag are registered, and the flag is
  // copied for the data path, so that the head multiplexer into the spine and the queue
  // starts from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select   <= INGRESS_ENTRIES'(1);
      head_select   <= '0;
      occupancy     <= '0;
      buffer_empty  <= 1'b1;
      head_west     <= 1'b1;
    end else begin
      if (store)
        write_pointer <= write_pointer + 1'b1;
      read_select  <= read_select_next;
      head_select  <= empty_next ? '0 : read_select_next;
      occupancy    <= occupancy_next;
      buffer_empty <= empty_next;
      head_west    <= empty_next;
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
  logic         credit_free;
  logic [1:0]   queue_valid;

  always_comb begin
    head_own     = buffer_empty && west_own;
    head_header  = {16{head_west}} & west_header;
    head_payload = {256{head_west}} & west_payload;
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      head_own     = head_own || (head_select[i] && entry_own[i]);
      head_header  = head_header | ({16{head_select[i]}} & entry_header[i]);
      head_payload = head_payload | ({256{head_select[i]}} & entry_payload[i]);
    end
  end

  assign head_valid  = west_packet || !buffer_empty;
  assign head_take   = head_valid && head_own && !queue_valid[1];
  assign head_launch = head_valid && !head_own && credit_free;
  assign head_leave  = head_take || head_launch;
  assign unload      = head_leave && !buffer_empty;
  assign store       = west_packet && !(buffer_empty && head_leave);

  // COMMAND QUEUE
  // Entries are written only on a take, and own_ready moves the read pointer
  // alone, so the late ready from the configuration never reaches the entries.
  logic [1:0][15:0]  queue_header;
  logic [1:0][255:0] queue_payload;
  logic              queue_write;
  logic              queue_read;
  logic              queue_pop;

  assign queue_pop = queue_valid[0] && own_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      if (head_take && !queue_pop)
        queue_valid <= {queue_valid[0], 1'b1};
      else if (queue_pop && !head_take)
        queue_valid <= {1'b0, queue_valid[1]};
      if (head_take)
        queue_write <= !queue_write;
      if (queue_pop)
        queue_read <= !queue_read;
    end
  end

  // The take reaches these gates through the head's own decode, three levels
  // from flops, one more than the other gates of the node.
  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         write;
    logic         gated_clk;
    logic [15:0]  header;
    logic [255:0] payload;

    assign write = head_take && (queue_write == 1'(e));

    qe_clock_gate u_gate (.clk, .enable(write), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk) begin
      header  <= head_header;
      payload <= head_payload;
    end

    assign queue_header[e]  = header;
    assign queue_payload[e] = payload;
  end

  assign own_valid   = queue_valid[0];
  assign own_header  = queue_header[queue_read];
  assign own_payload = queue_payload[queue_read];

  // SPINE
  logic [1:0]        spine_valid;
  logic [1:0]        spine_load;
  logic [1:0][15:0]  spine_header;
  logic [1:0][255:0] spine_payload;
  logic [1:0][15:0]  stage_header;
  logic [1:0][255:0] stage_payload;

  always_ff @(posedge clk) begin
    if (rst)
      spine_valid <= 2'b00;
    else
      spine_valid <= {spine_valid[0], head_launch};
  end

  // A stage's contents are used only beside its valid bit, so each stage
  // loads only for a packet. Stage 0 loads whenever a head packet finds a
  // credit, a superset of the launch that keeps the own decode out of the
  // gate's enable.
  assign spine_load[0] = head_valid && credit_free;
  assign spine_load[1] = spine_valid[0];

  // ENUM leaves with its index raised by one; the increment sits in the
  // spine, away from the head multiplexer.
  always_comb begin
    stage_header[0]  = head_header;
    stage_payload[0] = head_payload;
    stage_header[1]  = spine_header[0];
    stage_payload[1] = spine_payload[0];
    if (spine_header[0][15:12] == PKT_ENUM)
      stage_header[1][7:0] = spine_header[0][7:0] + 8'd1;
  end

  for (genvar s = 0; s < 2; s++) begin : g_spine
    logic         gated_clk;
    logic [15:0]  header;
    logic [255:0] payload;

    qe_clock_gate u_gate (.clk, .enable(spine_load[s]), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk) begin
      header  <= stage_header[s];
      payload <= stage_payload[s];
    end

    assign spine_header[s]  = header;
    assign spine_payload[s] = payload;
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

  // credit_free is kept beside the count, so that a launch does not wait for a compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits     <= '0;
      credit_free <= 1'b0;
    end else if (credit_return[1] && !head_launch) begin
      credits     <= credits + 1'b1;
      credit_free <= 1'b1;
    end else if (head_launch && !credit_return[1]) begin
      credits     <= credits - 1'b1;
      credit_free <= (credits != COUNT_BITS'(1));
    end
  end

  // UPSTREAM CREDITS
  logic [COUNT_BITS-1:0] unsent;
  logic [COUNT_BITS-1:0] unsent_stay;
  logic [COUNT_BITS-1:0] unsent_grow;
  logic [COUNT_BITS-1:0] free_entries;
  logic [2:0]            credit_hold;
  logic                  credit_send;

  // Both outcomes are formed ahead of head_leave, which arrives late from the
  // west decode and only picks between them.
  assign credit_send  = (unsent != '0 || head_leave) && (credit_hold == 3'd0);
  assign unsent_stay  = (credit_hold == 3'd0 && unsent != '0) ? unsent - 1'b1 : unsent;
  assign unsent_grow  = (credit_hold == 3'd0) ? unsent : unsent + 1'b1;
  assign free_entries = ENTRIES - occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent      <= '0;
      credit_hold <= 3'd0;
      in_credit   <= 1'b0;
    end else if (west_link_init) begin
      unsent      <= head_leave ? free_entries + 1'b1 : free_entries;
      credit_hold <= CREDIT_HOLD;
      in_credit   <= 1'b0;
    end else begin
      unsent    <= head_leave ? unsent_grow : unsent_stay;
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
