// Scan lane

module pme_lane
  import pme_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Scan chains are stitched in the layout, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,

  // Context load and save
  output logic         work_valid,
  output logic [1:0]   work_ctx,
  input  logic         load_valid,
  input  logic [1:0]   load_ctx,
  input  logic [5:0]   load_tag,
  input  logic [10:0]  load_start,
  input  logic [13:0]  load_bytes,
  input  logic [33:0]  load_state,
  output logic         save_valid,
  output logic [1:0]   save_ctx,
  output logic [33:0]  save_state,
  output logic         guard_event,

  // Packet fetch
  output logic         fetch_valid,
  output logic [1:0]   fetch_ctx,
  output logic [10:0]  fetch_addr,
  input  logic         feed_valid,
  input  logic [1:0]   feed_ctx,
  input  logic [127:0] feed_data,

  // Span return
  output logic         span_valid,
  output logic [39:0]  span_data,
  input  logic         span_credit,

  // Table access
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_sel,
  input  logic [9:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_rvalid,
  output logic [31:0]  tbl_rdata
);

  localparam int MATCH_SLOTS = 11;
  localparam int SPAN_DEPTH  = 8;

  assign scan_out = '0;

  // Input registers

  logic         lane_rst_n;
  logic         load_valid_q;
  logic [1:0]   load_ctx_q;
  logic [5:0]   load_tag_q;
  logic [10:0]  load_start_q;
  logic [13:0]  load_bytes_q;
  logic [33:0]  load_state_q;
  logic         feed_valid_q;
  logic [1:0]   feed_ctx_q;
  logic [127:0] feed_data_q;
  logic         span_credit_q;
  logic         tbl_valid_q;
  logic         tbl_write_q;
  logic [1:0]   tbl_sel_q;
  logic [9:0]   tbl_addr_q;
  logic [31:0]  tbl_wdata_q;

  // Register the reset as the root of the lane's reset tree
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // The input valids take the port's reset directly, so that a transfer in
  // the first cycle after reset is taken. The lane leaves reset a cycle later.
  always_ff @(posedge clk) begin
    load_valid_q  <= load_valid;
    load_ctx_q    <= load_ctx;
    load_tag_q    <= load_tag;
    load_start_q  <= load_start;
    load_bytes_q  <= load_bytes;
    load_state_q  <= load_state;
    feed_valid_q  <= feed_valid;
    feed_ctx_q    <= feed_ctx;
    feed_data_q   <= feed_data;
    span_credit_q <= span_credit;
    tbl_valid_q   <= tbl_valid;
    tbl_write_q   <= tbl_write;
    tbl_sel_q     <= tbl_sel;
    tbl_addr_q    <= tbl_addr;
    tbl_wdata_q   <= tbl_wdata;
    if (!rst_n) begin
      load_valid_q  <= 1'b0;
      feed_valid_q  <= 1'b0;
      span_credit_q <= 1'b0;
      tbl_valid_q   <= 1'b0;
    end
  end

  // Context turns

  // Context k issues in the cycle after phase k-1, and fetches or asks for
  // work while phase is k. The loop and the tracking ring keep step with it.
  logic [1:0]          phase;
  logic [CONTEXTS-1:0] turn;
  logic [1:0]          next_ctx;
  logic [1:0]          drain_ctx;

  // Count the phase, and keep it decoded as well
  always_ff @(posedge clk) begin
    phase <= phase + 2'd1;
    turn  <= {turn[CONTEXTS-2:0], turn[CONTEXTS-1]};
    if (!lane_rst_n) begin
      phase <= 2'd0;
      turn  <= CONTEXTS'(1);
    end
  end

  assign next_ctx  = phase + 2'd1;
  assign drain_ctx = phase - 2'd2;

  // Contexts

  logic [CONTEXTS-1:0] work_request;
  logic [CONTEXTS-1:0] fetch_request;
  logic [10:0]         fetch_address  [CONTEXTS];
  logic [CONTEXTS-1:0] byte_ready;
  logic [CONTEXTS-1:0] end_ready;
  logic [CONTEXTS-1:0] issue_byte;
  logic [CONTEXTS-1:0] issue_end;
  logic [7:0]          next_byte      [CONTEXTS];
  logic [14:0]         next_address   [CONTEXTS];
  logic [CONTEXTS-1:0] next_first;
  logic [11:0]         context_state  [CONTEXTS];
  logic [7:0]          context_attach [CONTEXTS];
  logic [5:0]          context_tag    [CONTEXTS];
  carry_t              restore        [CONTEXTS];
  logic [CONTEXTS-1:0] idle;
  logic                select_valid;
  logic [1:0]          select_ctx;
  logic [11:0]         select_state;
  logic [7:0]          select_attach;
  logic                pop_done;
  logic [1:0]          pop_ctx;
  logic                next_pending;
  logic                span_room;
  logic [CONTEXTS-1:0] issue_slot;

  // Check the context whose turn comes next
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    assign issue_slot[k] = turn[(k + CONTEXTS - 1) % CONTEXTS];
    assign issue_byte[k] = issue_slot[k] && byte_ready[k] && !next_pending && span_room;
    assign issue_end[k]  = issue_slot[k] && end_ready[k] && !next_pending;

    pme_lane_context u_context (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .request_slot  (turn[k]),
      .issue_slot    (issue_slot[k]),
      .load          (load_valid_q && load_ctx_q == 2'(k)),
      .load_tag      (load_tag_q),
      .load_start    (load_start_q),
      .load_bytes    (load_bytes_q),
      .load_state    (load_state_q),
      .work_request  (work_request[k]),
      .fetch_request (fetch_request[k]),
      .fetch_address (fetch_address[k]),
      .feed          (feed_valid_q && feed_ctx_q == 2'(k)),
      .feed_data     (feed_data_q),
      .byte_ready    (byte_ready[k]),
      .end_ready     (end_ready[k]),
      .issue_byte    (issue_byte[k]),
      .issue_end     (issue_end[k]),
      .next_byte     (next_byte[k]),
      .next_address  (next_address[k]),
      .next_first    (next_first[k]),
      .select        (select_valid && select_ctx == 2'(k)),
      .select_state  (select_state),
      .select_attach (select_attach),
      .state         (context_state[k]),
      .attach        (context_attach[k]),
      .tag           (context_tag[k]),
      .restore       (restore[k]),
      .done          (pop_done && pop_ctx == 2'(k)),
      .idle          (idle[k])
    );
  end

  // DFA loop and tables

  logic         event_valid;
  logic         event_end;
  logic         event_first;
  logic         event_is_digit;
  logic [3:0]   event_digit;
  logic [3:0]   event_doubled;
  logic [14:0]  event_address;
  logic [1:0]   event_card_part;
  logic [1:0]   event_ident_part;
  logic         event_card_live;
  logic         event_ident_live;
  logic         table_copy_enable;
  logic         table_associated_enable;
  logic         table_root_enable;
  logic         table_write;
  logic [7:0]   table_row;
  logic [127:0] table_data;
  logic [127:0] copy0_row;
  logic [63:0]  associated_entry;
  logic [31:0]  root_entry;

  pme_lane_loop u_loop (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .rst_n                   (lane_rst_n),
    .issue_byte              (|issue_byte),
    .issue_end               (|issue_end),
    .issue_ctx               (next_ctx),
    .issue_data              (next_byte[next_ctx]),
    .issue_address           (next_address[next_ctx]),
    .issue_first             (next_first[next_ctx]),
    .context_state           (context_state),
    .context_attach          (context_attach),
    .select_valid            (select_valid),
    .select_ctx              (select_ctx),
    .select_state            (select_state),
    .select_attach           (select_attach),
    .event_valid             (event_valid),
    .event_end               (event_end),
    .event_first             (event_first),
    .event_is_digit          (event_is_digit),
    .event_digit             (event_digit),
    .event_doubled           (event_doubled),
    .event_address           (event_address),
    .event_card_part         (event_card_part),
    .event_ident_part        (event_ident_part),
    .event_card_live         (event_card_live),
    .event_ident_live        (event_ident_live),
    .table_copy_enable       (table_copy_enable),
    .table_associated_enable (table_associated_enable),
    .table_root_enable       (table_root_enable),
    .table_write             (table_write),
    .table_row               (table_row),
    .table_data              (table_data),
    .copy0_row               (copy0_row),
    .associated_entry        (associated_entry),
    .root_entry              (root_entry)
  );

  pme_lane_table u_table (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .access_valid      (tbl_valid_q),
    .access_write      (tbl_write_q),
    .access_select     (tbl_sel_q),
    .access_index      (tbl_addr_q),
    .access_data       (tbl_wdata_q),
    .copy_enable       (table_copy_enable),
    .associated_enable (table_associated_enable),
    .root_enable       (table_root_enable),
    .write             (table_write),
    .row               (table_row),
    .row_data          (table_data),
    .copy0_row         (copy0_row),
    .associated_entry  (associated_entry),
    .root_entry        (root_entry),
    .read_valid        (tbl_rvalid),
    .read_data         (tbl_rdata)
  );

  // Match tracking and spans

  logic        guard_entry;
  logic        span_push;
  logic [1:0]  span_ctx;
  logic [39:0] span_record;
  carry_t      saved;

  pme_lane_track #(
    .MATCH_SLOTS (MATCH_SLOTS)
  ) u_track (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (lane_rst_n),
    .event_valid      (event_valid),
    .event_end        (event_end),
    .event_first      (event_first),
    .event_is_digit   (event_is_digit),
    .event_digit      (event_digit),
    .event_doubled    (event_doubled),
    .event_address    (event_address),
    .event_card_part  (event_card_part),
    .event_ident_part (event_ident_part),
    .event_card_live  (event_card_live),
    .event_ident_live (event_ident_live),
    .restore          (restore[phase]),
    .next_pending     (next_pending),
    .guard_entry      (guard_entry),
    .span_room        (span_room),
    .drain_ctx        (drain_ctx),
    .drain_tag        (context_tag[drain_ctx]),
    .span_push        (span_push),
    .span_ctx         (span_ctx),
    .span_record      (span_record),
    .saved_stage      (phase - pop_ctx),
    .saved            (saved)
  );

  pme_lane_span_fifo #(
    .DEPTH   (SPAN_DEPTH),
    .CREDITS (8)
  ) u_span_fifo (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (lane_rst_n),
    .push        (span_push),
    .push_ctx    (span_ctx),
    .push_record (span_record),
    .room        (span_room),
    .pop_done    (pop_done),
    .pop_ctx     (pop_ctx),
    .credit      (span_credit_q),
    .span_valid  (span_valid),
    .span_data   (span_data)
  );

  // Output registers

  always_ff @(posedge clk) begin
    work_valid  <= |work_request;
    work_ctx    <= phase;
    fetch_valid <= |fetch_request;
    fetch_ctx   <= phase;
    fetch_addr  <= fetch_address[phase];
    save_valid  <= pop_done;
    save_ctx    <= pop_ctx;
    save_state  <= {context_state[pop_ctx], context_attach[pop_ctx], saved};
    guard_event <= guard_entry;
    if (!lane_rst_n) begin
      work_valid  <= 1'b0;
      work_ctx    <= 2'd0;
      fetch_valid <= 1'b0;
      fetch_ctx   <= 2'd0;
      fetch_addr  <= 11'd0;
      save_valid  <= 1'b0;
      save_ctx    <= 2'd0;
      save_state  <= 34'd0;
      guard_event <= 1'b0;
    end
  end

  // Checks

  assert property (@(posedge clk) disable iff (!lane_rst_n) select_valid |-> select_ctx == next_ctx)
    else $error("loop out of step with the context turns");

  assert property (@(posedge clk) disable iff (!lane_rst_n) tbl_valid_q |-> &idle)
    else $error("table access while a context is active");

endmodule
