// Match tracking ring

module pme_lane_track
  import pme_lane_pkg::*;
#(
  parameter int MATCH_SLOTS = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // Selected word of the context in stage 0
  input  logic        event_valid,
  input  logic        event_end,
  input  logic        event_first,
  input  logic        event_is_digit,
  input  logic [3:0]  event_digit,
  input  logic [3:0]  event_doubled,
  input  logic [14:0] event_address,
  input  logic [1:0]  event_card_part,
  input  logic [1:0]  event_ident_part,
  input  logic        event_card_live,
  input  logic        event_ident_live,
  input  carry_t      restore,

  // Records still waiting in the context in stage 3
  output logic        next_pending,

  output logic        guard_entry,

  // Span queue
  input  logic        span_room,
  input  logic [1:0]  drain_ctx,
  input  logic [5:0]  drain_tag,
  output logic        span_push,
  output logic [1:0]  span_ctx,
  output logic [39:0] span_record,

  // Carried state of the context in a given stage
  input  logic [1:0]  saved_stage,
  output carry_t      saved
);

  // The ring holds one context in each stage and turns once per loop pass,
  // so each context meets the byte step in stage 0, the opens in stage 1 and
  // the span drain in stage 2.
  track_t                      track_ring [CONTEXTS];
  slot_t [MATCH_SLOTS-1:0]     slot_ring  [CONTEXTS];

  // Byte step

  logic        byte_step;
  logic        end_step;
  logic [14:0] address_before;
  logic        restore_guard;
  logic        restore_card;
  logic        restore_ident;

  assign byte_step      = event_valid && !event_end;
  assign end_step       = event_valid && event_end;
  assign address_before = event_address - 15'd1;

  // Restore the carried candidates at the packet's first byte
  assign restore_guard = restore.carry && restore.count == 5'd31;
  assign restore_card  = restore.carry && !restore_guard && event_card_live && restore.count <= 5'd19;
  assign restore_ident = restore.carry && !restore_guard && event_ident_live && restore.count <= 5'd9;

  track_t                  start_track;
  slot_t [MATCH_SLOTS-1:0] start_slots;

  always_comb begin
    start_track = track_ring[0];
    start_slots = slot_ring[0];
    if (byte_step && event_first) begin
      start_track.guard              = restore_guard;
      start_track.guard_first        = event_address;
      start_track.guard_span_pending = 1'b0;
      start_track.history_count      = 3'd0;
      start_track.done_pending       = 1'b0;
      for (int i = 0; i < MATCH_SLOTS; i++) begin
        start_slots[i].active       = 1'b0;
        start_slots[i].span_pending = 1'b0;
      end
      start_slots[0].active     = restore_card;
      start_slots[0].ident      = 1'b0;
      start_slots[1].active     = restore_ident;
      start_slots[1].ident      = 1'b1;
      for (int i = 0; i < 2; i++) begin
        start_slots[i].first        = event_address;
        start_slots[i].count        = restore.count;
        start_slots[i].luhn_a       = restore.luhn_a;
        start_slots[i].luhn_b       = restore.luhn_b;
        start_slots[i].grouped      = 1'b0;
        start_slots[i].form_unknown = 1'b1;
        start_slots[i].prov_valid   = 1'b0;
        start_slots[i].conf_valid   = 1'b0;
      end
    end
  end

  // Step every slot
  logic [14:0]             fifth_address;
  logic                    fifth_valid;
  logic [14:0]             last_address;
  slot_t [MATCH_SLOTS-1:0] stepped_slots;

  assign fifth_address = start_track.history[3];
  assign fifth_valid   = start_track.history_count >= 3'd4;
  assign last_address  = address_before;

  for (genvar i = 0; i < MATCH_SLOTS; i++) begin : g_slot
    pme_lane_slot u_slot (
      .slot          (start_slots[i]),
      .byte_step     (byte_step),
      .end_step      (end_step),
      .is_digit      (event_is_digit),
      .digit         (event_digit),
      .doubled       (event_doubled),
      .card_part     (event_card_part),
      .ident_part    (event_ident_part),
      .fifth_address (fifth_address),
      .fifth_valid   (fifth_valid),
      .last_address  (last_address),
      .next          (stepped_slots[i])
    );
  end

  // End the guard, close the packet and keep the digit history
  track_t stepped_track;

  always_comb begin
    stepped_track = start_track;

    if (byte_step && start_track.guard && event_card_part == 2'd0 && event_ident_part == 2'd0) begin
      stepped_track.guard = 1'b0;
      // A guard carried into a packet whose first byte is quiet covers no byte
      if (event_address != start_track.guard_first) begin
        stepped_track.guard_span_pending = 1'b1;
        stepped_track.guard_span_first   = start_track.guard_first;
        stepped_track.guard_span_last    = address_before;
      end
    end

    if (byte_step && event_is_digit) begin
      stepped_track.history[4:1] = start_track.history[3:0];
      stepped_track.history[0]   = event_address;
      if (start_track.history_count != 3'd5) begin
        stepped_track.history_count = start_track.history_count + 3'd1;
      end
    end

    if (end_step) begin
      stepped_track.done_pending = 1'b1;
      if (start_track.guard) begin
        stepped_track.guard              = 1'b0;
        stepped_track.guard_span_pending = 1'b1;
        stepped_track.guard_span_first   = start_track.guard_first;
        stepped_track.guard_span_last    = address_before;
      end
    end
  end

  // Pass opens and packet end to stage 1
  logic        end_pass;
  logic        open_card;
  logic        open_ident;
  logic        open_is_digit;
  logic [14:0] open_address;
  logic [3:0]  open_digit;
  logic [3:0]  open_doubled;

  always_ff @(posedge clk) begin
    end_pass     <= end_step;
    open_card    <= byte_step && event_is_digit && event_card_part == 2'd2;
    open_ident   <= byte_step && event_is_digit && event_ident_part == 2'd2;
    open_is_digit <= byte_step && event_is_digit;
    open_address <= event_address;
    open_digit   <= event_digit;
    open_doubled <= event_doubled;
    if (!rst_n) begin
      end_pass   <= 1'b0;
      open_card  <= 1'b0;
      open_ident <= 1'b0;
    end
  end

  // Opens

  logic [MATCH_SLOTS-1:0]  free;
  logic [MATCH_SLOTS-1:0]  card_select;
  logic [MATCH_SLOTS-1:0]  ident_free;
  logic [MATCH_SLOTS-1:0]  ident_select;
  logic                    card_found;
  logic                    ident_found;
  logic                    need_guard;
  track_t                  opened_track;
  slot_t [MATCH_SLOTS-1:0] opened_slots;

  always_comb begin
    for (int i = 0; i < MATCH_SLOTS; i++) begin
      free[i] = !slot_ring[1][i].active;
    end
  end

  // Pick the lowest free slot for a card, the next for an identifier
  always_comb begin
    card_select = '0;
    for (int i = MATCH_SLOTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        card_select    = '0;
        card_select[i] = 1'b1;
      end
    end
  end

  assign card_found = |free;
  assign ident_free = open_card ? free & ~card_select : free;

  always_comb begin
    ident_select = '0;
    for (int i = MATCH_SLOTS - 1; i >= 0; i--) begin
      if (ident_free[i]) begin
        ident_select    = '0;
        ident_select[i] = 1'b1;
      end
    end
  end

  assign ident_found = |ident_free;
  assign need_guard  = (open_card && !card_found) || (open_ident && !ident_found);
  assign guard_entry = need_guard && !track_ring[1].guard;

  // Carried state, after the packet-end step has marked each open
  // candidate. It is exact only for one starting digit.
  logic [MATCH_SLOTS-1:0] open_at_end;
  logic                   any_open;
  logic                   guard_at_end;
  logic [14:0]            reference_first;
  logic [4:0]             reference_count;
  logic [3:0]             reference_luhn_a;
  logic [3:0]             reference_luhn_b;
  logic                   same_start;

  always_comb begin
    for (int i = 0; i < MATCH_SLOTS; i++) begin
      open_at_end[i] = slot_ring[1][i].span_open;
    end
  end

  assign any_open     = |open_at_end;
  assign guard_at_end = track_ring[1].guard_span_pending;

  always_comb begin
    reference_first  = '0;
    reference_count  = '0;
    reference_luhn_a = '0;
    reference_luhn_b = '0;
    for (int i = MATCH_SLOTS - 1; i >= 0; i--) begin
      if (open_at_end[i]) begin
        reference_first  = slot_ring[1][i].first;
        reference_count  = slot_ring[1][i].count;
        reference_luhn_a = slot_ring[1][i].luhn_a;
        reference_luhn_b = slot_ring[1][i].luhn_b;
      end
    end
  end

  always_comb begin
    same_start = 1'b1;
    for (int i = 0; i < MATCH_SLOTS; i++) begin
      if (open_at_end[i] && (slot_ring[1][i].first != reference_first || slot_ring[1][i].count != reference_count)) begin
        same_start = 1'b0;
      end
    end
  end

  always_comb begin
    opened_track = track_ring[1];
    opened_slots = slot_ring[1];

    // Start a card's spans at its seventh digit, which leaves the first six in clear
    for (int i = 0; i < MATCH_SLOTS; i++) begin
      if (open_is_digit && slot_ring[1][i].active && !slot_ring[1][i].ident && slot_ring[1][i].count == 5'd7) begin
        opened_slots[i].first = open_address;
      end
    end

    for (int i = 0; i < MATCH_SLOTS; i++) begin
      if ((open_card && card_select[i]) || (open_ident && ident_select[i])) begin
        opened_slots[i].active       = 1'b1;
        opened_slots[i].ident        = !(open_card && card_select[i]);
        opened_slots[i].first        = open_address;
        opened_slots[i].count        = 5'd1;
        opened_slots[i].luhn_a       = open_digit;
        opened_slots[i].luhn_b       = open_doubled;
        opened_slots[i].grouped      = 1'b0;
        opened_slots[i].form_unknown = 1'b0;
        opened_slots[i].prov_valid   = 1'b0;
        opened_slots[i].conf_valid   = 1'b0;
      end
    end

    if (guard_entry) begin
      opened_track.guard       = 1'b1;
      opened_track.guard_first = open_address;
    end

    if (end_pass) begin
      opened_track.saved.carry = any_open || guard_at_end;
      if (guard_at_end || !same_start) begin
        opened_track.saved.count  = 5'd31;
        opened_track.saved.luhn_a = 4'd0;
        opened_track.saved.luhn_b = 4'd0;
      end else begin
        opened_track.saved.count  = reference_count;
        opened_track.saved.luhn_a = reference_luhn_a;
        opened_track.saved.luhn_b = reference_luhn_b;
      end
    end
  end

  // Span drain

  logic [MATCH_SLOTS-1:0]  span_waiting;
  logic [MATCH_SLOTS-1:0]  span_select;
  logic [1:0]              span_kind;
  logic [14:0]             span_first;
  logic [14:0]             span_last;
  logic                    slot_span;
  logic                    guard_span;
  logic                    done_record;
  logic [39:0]             drain_record;
  track_t                  drained_track;
  slot_t [MATCH_SLOTS-1:0] drained_slots;

  always_comb begin
    for (int i = 0; i < MATCH_SLOTS; i++) begin
      span_waiting[i] = slot_ring[2][i].span_pending;
    end
  end

  always_comb begin
    span_select = '0;
    span_kind   = KIND_CARD;
    span_first  = '0;
    span_last   = '0;
    for (int i = MATCH_SLOTS - 1; i >= 0; i--) begin
      if (span_waiting[i]) begin
        span_select    = '0;
        span_select[i] = 1'b1;
        span_first     = slot_ring[2][i].prov_end;
        span_last      = slot_ring[2][i].conf_end;
        if (slot_ring[2][i].span_open) begin
          span_kind = KIND_OPEN;
        end else if (slot_ring[2][i].span_ident) begin
          span_kind = KIND_IDENT;
        end else begin
          span_kind = KIND_CARD;
        end
      end
    end
  end

  // Send slot spans first, then the guard span, then the packet-done record
  assign slot_span   = |span_waiting;
  assign guard_span  = !slot_span && track_ring[2].guard_span_pending;
  assign done_record = !slot_span && !track_ring[2].guard_span_pending && track_ring[2].done_pending;

  always_comb begin
    drain_record = '0;
    if (slot_span) begin
      drain_record[39:38] = RECORD_SPAN;
      drain_record[37:36] = span_kind;
      drain_record[35:30] = drain_tag;
      drain_record[29:15] = span_first;
      drain_record[14:0]  = span_last;
    end else if (guard_span) begin
      drain_record[39:38] = RECORD_SPAN;
      drain_record[37:36] = KIND_GUARD;
      drain_record[35:30] = drain_tag;
      drain_record[29:15] = track_ring[2].guard_span_first;
      drain_record[14:0]  = track_ring[2].guard_span_last;
    end else begin
      drain_record[39:38] = RECORD_DONE;
      drain_record[35:30] = drain_tag;
    end
  end

  // Register the record on its way to the queue
  always_ff @(posedge clk) begin
    span_push   <= span_room && (slot_span || guard_span || done_record);
    span_ctx    <= drain_ctx;
    span_record <= drain_record;
    if (!rst_n) begin
      span_push <= 1'b0;
    end
  end

  assign saved = track_ring[saved_stage].saved;

  always_comb begin
    drained_track = track_ring[2];
    drained_slots = slot_ring[2];
    if (span_room) begin
      for (int i = 0; i < MATCH_SLOTS; i++) begin
        if (span_select[i]) begin
          drained_slots[i].span_pending = 1'b0;
        end
      end
      if (guard_span) begin
        drained_track.guard_span_pending = 1'b0;
      end
      if (done_record) begin
        drained_track.done_pending = 1'b0;
      end
    end
  end

  // Flag waiting records of the context entering stage 3
  logic drained_pending;

  always_comb begin
    drained_pending = drained_track.guard_span_pending || drained_track.done_pending;
    for (int i = 0; i < MATCH_SLOTS; i++) begin
      drained_pending = drained_pending || drained_slots[i].span_pending;
    end
  end

  always_ff @(posedge clk) begin
    next_pending <= drained_pending;
    if (!rst_n) begin
      next_pending <= 1'b0;
    end
  end

  // Ring registers

  // Load of each stage, with the flags cleared in reset
  track_t                  track_load [CONTEXTS];
  slot_t [MATCH_SLOTS-1:0] slot_load  [CONTEXTS];

  always_comb begin
    track_load[0] = track_ring[3];
    slot_load[0]  = slot_ring[3];
    track_load[1] = stepped_track;
    slot_load[1]  = stepped_slots;
    track_load[2] = opened_track;
    slot_load[2]  = opened_slots;
    track_load[3] = drained_track;
    slot_load[3]  = drained_slots;
    if (!rst_n) begin
      for (int s = 0; s < CONTEXTS; s++) begin
        track_load[s].guard              = 1'b0;
        track_load[s].guard_span_pending = 1'b0;
        track_load[s].done_pending       = 1'b0;
        track_load[s].history_count      = 3'd0;
        for (int i = 0; i < MATCH_SLOTS; i++) begin
          slot_load[s][i].active       = 1'b0;
          slot_load[s][i].span_pending = 1'b0;
        end
      end
    end
  end

  // A restore fills slots 0 and 1 on their way to stage 1, and an open can
  // fill any slot on its way to stage 2
  logic restore_load;
  logic open_load;

  assign restore_load = event_valid && event_first;
  assign open_load    = open_card || open_ident;

  // Each stage loads a slot's body and the guard addresses only while the
  // context can read them. A free slot keeps the stale body of the context
  // before, which nothing reads.
  for (genvar s = 0; s < CONTEXTS; s++) begin : g_stage
    localparam int BEFORE = (s + CONTEXTS - 1) % CONTEXTS;

    logic [$bits(track_t)-GUARD_ADDRESS_BITS-1:0] track_state;
    logic [GUARD_ADDRESS_BITS-1:0]                guard_addresses;
    logic                                         guard_enable;
    logic                                         guard_clock;

    always_ff @(posedge clk) begin
      track_state <= track_load[s][$bits(track_t)-1:GUARD_ADDRESS_BITS];
    end

    assign guard_enable = track_ring[BEFORE].guard || track_ring[BEFORE].guard_span_pending || !rst_n ||
                          (s == 1 && restore_load) || (s == 2 && open_load);

    pme_clock_gate u_guard_clock_gate (
      .clk       (clk),
      .enable    (guard_enable),
      .scan_en   (scan_en),
      .gated_clk (guard_clock)
    );

    always_ff @(posedge guard_clock) begin
      guard_addresses <= track_load[s][GUARD_ADDRESS_BITS-1:0];
    end

    assign track_ring[s] = {track_state, guard_addresses};

    for (genvar i = 0; i < MATCH_SLOTS; i++) begin : g_slot
      logic [2:0]                flags;
      logic [SLOT_BODY_BITS-1:0] body;
      logic                      body_enable;
      logic                      body_clock;

      always_ff @(posedge clk) begin
        flags <= slot_load[s][i][SLOT_BODY_BITS+:3];
      end

      assign body_enable = slot_ring[BEFORE][i].active || slot_ring[BEFORE][i].span_pending || !rst_n ||
                           (s == 1 && i < 2 && restore_load) || (s == 2 && open_load);

      pme_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (body_enable),
        .scan_en   (scan_en),
        .gated_clk (body_clock)
      );

      always_ff @(posedge body_clock) begin
        body <= slot_load[s][i][SLOT_BODY_BITS-1:0];
      end

      assign slot_ring[s][i] = {flags, body};
    end
  end

  // Checks

  logic [MATCH_SLOTS-1:0] start_waiting;

  always_comb begin
    for (int i = 0; i < MATCH_SLOTS; i++) begin
      start_waiting[i] = start_slots[i].span_pending;
    end
  end

  // A waiting span keeps its fields through the one byte that may follow it
  for (genvar i = 0; i < MATCH_SLOTS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      byte_step && start_slots[i].span_pending |->
        stepped_slots[i].span_pending && stepped_slots[i].span_open == start_slots[i].span_open &&
        stepped_slots[i].prov_end == start_slots[i].prov_end && stepped_slots[i].conf_end == start_slots[i].conf_end)
      else $error("slot %0d changes a waiting span", i);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    byte_step && start_track.guard_span_pending |-> !(start_track.guard && event_card_part == 2'd0 && event_ident_part == 2'd0))
    else $error("guard ends while its previous span waits");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    end_step |-> !start_track.guard_span_pending && !start_track.done_pending && !(|start_waiting))
    else $error("packet end while a record waits");

endmodule
