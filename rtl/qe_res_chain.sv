// Result chain node: port registers, ingress buffer, spine, credits and local slots.
module qe_res_chain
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

  // LOCAL PACKETS
  input  logic         local_valid,
  output logic         local_ready,
  input  logic [15:0]  local_header,
  input  logic [255:0] local_payload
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

  always_ff @(posedge clk) begin
    if (rst) begin
      west_packet    <= 1'b0;
      west_link_init <= 1'b0;
    end else begin
      west_packet    <= in_valid && (in_header[15:12] != PKT_LINK_INIT);
      west_link_init <= in_valid && (in_header[15:12] == PKT_LINK_INIT);
    end
  end

  // The port register takes the pins in every cycle: a load enable from the
  // valid pin would reach 272 flops through a buffer tree within the input
  // budget. The valid bit beside it says what the register holds.
  always_ff @(posedge clk) begin
    west_header  <= in_header;
    west_payload <= in_payload;
  end

  // INGRESS BUFFER
  logic [INGRESS_ENTRIES-1:0][15:0]  entry_header;
  logic [INGRESS_ENTRIES-1:0][255:0] entry_payload;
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

    assign write = west_packet && (write_pointer == POINTER_BITS'(e));

    qe_clock_gate u_gate (.clk, .enable(write), .scan_en, .gated_clk);

    always_ff @(posedge gated_clk) begin
      header  <= west_header;
      payload <= west_payload;
    end

    assign entry_header[e]  = header;
    assign entry_payload[e] = payload;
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
  // copied for the data path, so that the head multiplexer into the spine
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

  // HEAD AND SLOT ARBITRATION
  logic         head_valid;
  logic [15:0]  head_header;
  logic [255:0] head_payload;
  logic         head_launch;
  logic         slot_launch;
  logic         slot_wanted;
  logic         credit_free;
  logic         slot_turn;
  logic [COUNT_BITS-1:0] credits;

  always_comb begin
    head_header  = {16{head_west}} & west_header;
    head_payload = {256{head_west}} & west_payload;
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      head_header  = head_header | ({16{head_select[i]}} & entry_header[i]);
      head_payload = head_payload | ({256{head_select[i]}} & entry_payload[i]);
    end
  end

  assign head_valid  = west_packet || !buffer_empty;

  // A slot takes a cycle in which no forwarded packet can launch. Once a
  // forwarded packet has launched past a waiting slot, slot_turn gives the
  // next credit to the slot, so the two take turns even when every credit
  // arrives in step with a forwarded packet.
  assign slot_launch = slot_wanted && credit_free && (!head_valid || slot_turn);
  assign head_launch = head_valid && credit_free && !slot_turn;
  assign unload      = head_launch && !buffer_empty;
  assign store       = west_packet && !(buffer_empty && head_launch);

  // SPINE
  logic [1:0]        spine_valid;
  logic [1:0]        spine_slot;
  logic [1:0]        spine_load;
  logic [1:0][15:0]  spine_header;
  logic [1:0][255:0] spine_payload;
  logic [1:0][15:0]  stage_header;
  logic [1:0][255:0] stage_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 2'b00;
      spine_slot  <= 2'b00;
    end else begin
      spine_valid <= {spine_valid[0], head_launch || slot_launch};
      spine_slot  <= {spine_slot[0], slot_launch};
    end
  end

  // A stage's contents are used only for a forwarded packet, so each stage
  // loads only for one. An empty slot leaves them as they were, since the
  // held packet fills it at the east port register.
  assign spine_load[0] = head_launch;
  assign spine_load[1] = spine_valid[0] && !spine_slot[0];

  assign stage_header[0]  = head_header;
  assign stage_payload[0] = head_payload;
  assign stage_header[1]  = spine_header[0];
  assign stage_payload[1] = spine_payload[0];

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

  // LOCAL HOLDING REGISTER
  logic         held_valid;
  logic         held_asked;
  logic [15:0]  held_header;
  logic [255:0] held_payload;
  logic         slot_fill;
  logic         slot_ask;
  logic         ask_spine;

  // A new local packet is taken in the cycle the held one fills its slot.
  assign slot_fill   = spine_valid[1] && spine_slot[1];
  assign local_ready = !rst && (!held_valid || slot_fill);
  assign slot_ask    = held_valid && !held_asked;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_asked <= 1'b0;
    end else begin
      held_valid <= (held_valid && !slot_fill) || (local_valid && local_ready);
      held_asked <= (held_asked || slot_ask) && !slot_fill;
    end
  end

  logic held_load;
  logic held_clk;

  assign held_load = local_valid && local_ready;

  qe_clock_gate u_held_gate (.clk, .enable(held_load), .scan_en, .gated_clk(held_clk));

  always_ff @(posedge held_clk) begin
    held_header  <= local_header;
    held_payload <= local_payload;
  end

  // SLOT REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      ask_spine   <= 1'b0;
      slot_wanted <= 1'b0;
      slot_turn   <= 1'b0;
    end else begin
      ask_spine   <= slot_ask;
      slot_wanted <= (slot_wanted && !slot_launch) || ask_spine;
      slot_turn   <= (slot_turn && !slot_launch) || (slot_wanted && head_launch);
    end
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
    end else if (slot_fill) begin
      out_header  <= held_header;
      out_payload <= held_payload;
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

  logic launch;

  assign launch = head_launch || slot_launch;

  // credit_free is kept beside the count, so that a launch does not wait for a compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits     <= '0;
      credit_free <= 1'b0;
    end else if (credit_return[1] && !launch) begin
      credits     <= credits + 1'b1;
      credit_free <= 1'b1;
    end else if (launch && !credit_return[1]) begin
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

  // Both outcomes are formed ahead of head_launch, which only picks between them.
  assign credit_send  = (unsent != '0 || head_launch) && (credit_hold == 3'd0);
  assign unsent_stay  = (credit_hold == 3'd0 && unsent != '0) ? unsent - 1'b1 : unsent;
  assign unsent_grow  = (credit_hold == 3'd0) ? unsent : unsent + 1'b1;
  assign free_entries = ENTRIES - occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent      <= '0;
      credit_hold <= 3'd0;
      in_credit   <= 1'b0;
    end else if (west_link_init) begin
      unsent      <= head_launch ? free_entries + 1'b1 : free_entries;
      credit_hold <= CREDIT_HOLD;
      in_credit   <= 1'b0;
    end else begin
      unsent    <= head_launch ? unsent_grow : unsent_stay;
      in_credit <= credit_send;
      if (credit_hold != 3'd0)
        credit_hold <= credit_hold - 3'd1;
    end
  end

  // ASSERTIONS
  ingress_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(store && (occupancy == ENTRIES)));
  credits_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= ENTRIES);
  credit_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(launch && (credits == '0)));
  link_init_clear  : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(link_init_send && spine_valid[1]));

endmodule
