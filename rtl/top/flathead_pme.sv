// Flathead-PME top level

module flathead_pme (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // MAC ingress, south edge
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_bytes,
  input  logic [10:0]  in_flow,

  // Traffic-manager egress, north edge
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [4:0]   out_bytes,
  output logic [10:0]  out_flow,

  // Register ring, west edge
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // Scan, chains 30 to 35 are the top's own and are stitched in the layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_reset_core_n;
  logic core_reset_ring_n;
  logic cross_core_rst_n;
  logic cross_ring_rst_n;
  logic [3:0] lane_rst_n;
  logic mask_rst_n;

  // Lane ports
  logic [3:0]        lane_work_valid;
  logic [3:0][1:0]   lane_work_ctx;
  logic [3:0]        lane_load_valid;
  logic [3:0][1:0]   lane_load_ctx;
  logic [3:0][5:0]   lane_load_tag;
  logic [3:0][10:0]  lane_load_start;
  logic [3:0][13:0]  lane_load_bytes;
  logic [3:0][33:0]  lane_load_state;
  logic [3:0]        lane_save_valid;
  logic [3:0][1:0]   lane_save_ctx;
  logic [3:0][33:0]  lane_save_state;
  logic [3:0]        lane_guard_event;
  logic [3:0]        lane_fetch_valid;
  logic [3:0][1:0]   lane_fetch_ctx;
  logic [3:0][10:0]  lane_fetch_addr;
  logic [3:0]        lane_feed_valid;
  logic [3:0][1:0]   lane_feed_ctx;
  logic [3:0][127:0] lane_feed_data;
  logic [3:0]        lane_span_valid;
  logic [3:0][39:0]  lane_span_data;
  logic [3:0]        lane_span_credit;
  logic [3:0]        lane_tbl_valid;
  logic [3:0]        lane_tbl_write;
  logic [3:0][1:0]   lane_tbl_sel;
  logic [3:0][9:0]   lane_tbl_addr;
  logic [3:0][31:0]  lane_tbl_wdata;
  logic [3:0]        lane_tbl_rvalid;
  logic [3:0][31:0]  lane_tbl_rdata;

  // Band side of the lane interfaces
  logic [3:0]        band_work_valid;
  logic [3:0][1:0]   band_work_ctx;
  logic [3:0]        band_save_valid;
  logic [3:0][1:0]   band_save_ctx;
  logic [3:0][33:0]  band_save_state;
  logic [3:0]        band_guard_event;
  logic [3:0]        band_fetch_valid;
  logic [3:0][1:0]   band_fetch_ctx;
  logic [3:0][10:0]  band_fetch_addr;
  logic [3:0]        band_span_valid;
  logic [3:0][39:0]  band_span_data;
  logic [3:0]        band_tbl_rvalid;
  logic [3:0][31:0]  band_tbl_rdata;

  // Mask partition ports
  logic         ing_valid;
  logic [127:0] ing_data;
  logic         ing_sop;
  logic         ing_eop;
  logic [4:0]   ing_bytes;
  logic [10:0]  ing_flow;
  logic         ing_credit;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic         egr_sop;
  logic         egr_eop;
  logic [4:0]   egr_bytes;
  logic [10:0]  egr_flow;
  logic         egr_credit;
  logic         desc_valid;
  logic [5:0]   desc_tag;
  logic [10:0]  desc_start;
  logic [13:0]  desc_bytes;
  logic [10:0]  desc_flow;
  logic         desc_credit;
  logic [3:0]   feed_valid;
  logic [1:0]   feed_ctx;
  logic [127:0] feed_data;
  logic [3:0]   span_credit;
  logic         reg_empty;
  logic         reg_drop;
  logic         reg_cut;

  // Dispatcher and flow table
  logic [3:0]   load_valid;
  logic [1:0]   load_ctx;
  logic [5:0]   load_tag;
  logic [10:0]  load_start;
  logic [13:0]  load_bytes;
  logic [33:0]  load_state;
  logic         load_changed;
  logic         dispatch_hold;
  logic         flows_idle;
  logic         restore_valid;
  logic [10:0]  restore_flow;
  logic         restore_grant;
  logic [33:0]  restore_state;
  logic         writeback_valid;
  logic [10:0]  writeback_flow;
  logic [33:0]  writeback_state;
  logic         writeback_grant;
  logic         clearing;

  // Register file
  logic         enable;
  logic         load_mode;
  logic         clear_start;
  logic         packet_taken;
  logic         packet_sent;
  logic         ingress_idle;
  logic         flow_valid;
  logic         flow_write;
  logic [10:0]  flow_index;
  logic [33:0]  flow_write_data;
  logic         flow_grant;
  logic [33:0]  flow_read_data;
  logic         tbl_valid;
  logic         tbl_write;
  logic [1:0]   tbl_sel;
  logic [9:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic [31:0]  access_read_data;
  logic         access_busy;

  // Ring crossing
  logic         cross_ring_held;
  logic         cross_request;
  logic         cross_write;
  logic [15:0]  cross_address;
  logic [31:0]  cross_write_data;
  logic         cross_acknowledge;
  logic [31:0]  cross_read_data;
  logic         cross_core_waiting;

  // Synchronize each reset into both clocks
  //
  // Hold the core reset for three edges, so that the top is still in reset at
  // the first edge at which the partitions' internal logic is. The partitions
  // take it two edges after the top, through the band register and their own.
  pme_reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_n)
  );

  pme_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  pme_reset_sync u_ring_reset_core_sync (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_core_n)
  );

  pme_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_ring_n)
  );

  // Either reset clears both halves of the crossing
  assign cross_core_rst_n = core_reset_n && ring_reset_core_n;
  assign cross_ring_rst_n = ring_reset_n && core_reset_ring_n;

  // Register the partition resets
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{core_reset_n}};
    mask_rst_n <= core_reset_n;
  end

  // Scan lanes
  pme_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0]),
    .work_valid   (lane_work_valid[0]),
    .work_ctx     (lane_work_ctx[0]),
    .load_valid   (lane_load_valid[0]),
    .load_ctx     (lane_load_ctx[0]),
    .load_tag     (lane_load_tag[0]),
    .load_start   (lane_load_start[0]),
    .load_bytes   (lane_load_bytes[0]),
    .load_state   (lane_load_state[0]),
    .save_valid   (lane_save_valid[0]),
    .save_ctx     (lane_save_ctx[0]),
    .save_state   (lane_save_state[0]),
    .guard_event  (lane_guard_event[0]),
    .fetch_valid  (lane_fetch_valid[0]),
    .fetch_ctx    (lane_fetch_ctx[0]),
    .fetch_addr   (lane_fetch_addr[0]),
    .feed_valid   (lane_feed_valid[0]),
    .feed_ctx     (lane_feed_ctx[0]),
    .feed_data    (lane_feed_data[0]),
    .span_valid   (lane_span_valid[0]),
    .span_data    (lane_span_data[0]),
    .span_credit  (lane_span_credit[0]),
    .tbl_valid    (lane_tbl_valid[0]),
    .tbl_write    (lane_tbl_write[0]),
    .tbl_sel      (lane_tbl_sel[0]),
    .tbl_addr     (lane_tbl_addr[0]),
    .tbl_wdata    (lane_tbl_wdata[0]),
    .tbl_rvalid   (lane_tbl_rvalid[0]),
    .tbl_rdata    (lane_tbl_rdata[0])
  );

  pme_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6]),
    .work_valid   (lane_work_valid[1]),
    .work_ctx     (lane_work_ctx[1]),
    .load_valid   (lane_load_valid[1]),
    .load_ctx     (lane_load_ctx[1]),
    .load_tag     (lane_load_tag[1]),
    .load_start   (lane_load_start[1]),
    .load_bytes   (lane_load_bytes[1]),
    .load_state   (lane_load_state[1]),
    .save_valid   (lane_save_valid[1]),
    .save_ctx     (lane_save_ctx[1]),
    .save_state   (lane_save_state[1]),
    .guard_event  (lane_guard_event[1]),
    .fetch_valid  (lane_fetch_valid[1]),
    .fetch_ctx    (lane_fetch_ctx[1]),
    .fetch_addr   (lane_fetch_addr[1]),
    .feed_valid   (lane_feed_valid[1]),
    .feed_ctx     (lane_feed_ctx[1]),
    .feed_data    (lane_feed_data[1]),
    .span_valid   (lane_span_valid[1]),
    .span_data    (lane_span_data[1]),
    .span_credit  (lane_span_credit[1]),
    .tbl_valid    (lane_tbl_valid[1]),
    .tbl_write    (lane_tbl_write[1]),
    .tbl_sel      (lane_tbl_sel[1]),
    .tbl_addr     (lane_tbl_addr[1]),
    .tbl_wdata    (lane_tbl_wdata[1]),
    .tbl_rvalid   (lane_tbl_rvalid[1]),
    .tbl_rdata    (lane_tbl_rdata[1])
  );

  pme_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12]),
    .work_valid   (lane_work_valid[2]),
    .work_ctx     (lane_work_ctx[2]),
    .load_valid   (lane_load_valid[2]),
    .load_ctx     (lane_load_ctx[2]),
    .load_tag     (lane_load_tag[2]),
    .load_start   (lane_load_start[2]),
    .load_bytes   (lane_load_bytes[2]),
    .load_state   (lane_load_state[2]),
    .save_valid   (lane_save_valid[2]),
    .save_ctx     (lane_save_ctx[2]),
    .save_state   (lane_save_state[2]),
    .guard_event  (lane_guard_event[2]),
    .fetch_valid  (lane_fetch_valid[2]),
    .fetch_ctx    (lane_fetch_ctx[2]),
    .fetch_addr   (lane_fetch_addr[2]),
    .feed_valid   (lane_feed_valid[2]),
    .feed_ctx     (lane_feed_ctx[2]),
    .feed_data    (lane_feed_data[2]),
    .span_valid   (lane_span_valid[2]),
    .span_data    (lane_span_data[2]),
    .span_credit  (lane_span_credit[2]),
    .tbl_valid    (lane_tbl_valid[2]),
    .tbl_write    (lane_tbl_write[2]),
    .tbl_sel      (lane_tbl_sel[2]),
    .tbl_addr     (lane_tbl_addr[2]),
    .tbl_wdata    (lane_tbl_wdata[2]),
    .tbl_rvalid   (lane_tbl_rvalid[2]),
    .tbl_rdata    (lane_tbl_rdata[2])
  );

  pme_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18]),
    .work_valid   (lane_work_valid[3]),
    .work_ctx     (lane_work_ctx[3]),
    .load_valid   (lane_load_valid[3]),
    .load_ctx     (lane_load_ctx[3]),
    .load_tag     (lane_load_tag[3]),
    .load_start   (lane_load_start[3]),
    .load_bytes   (lane_load_bytes[3]),
    .load_state   (lane_load_state[3]),
    .save_valid   (lane_save_valid[3]),
    .save_ctx     (lane_save_ctx[3]),
    .save_state   (lane_save_state[3]),
    .guard_event  (lane_guard_event[3]),
    .fetch_valid  (lane_fetch_valid[3]),
    .fetch_ctx    (lane_fetch_ctx[3]),
    .fetch_addr   (lane_fetch_addr[3]),
    .feed_valid   (lane_feed_valid[3]),
    .feed_ctx     (lane_feed_ctx[3]),
    .feed_data    (lane_feed_data[3]),
    .span_valid   (lane_span_valid[3]),
    .span_data    (lane_span_data[3]),
    .span_credit  (lane_span_credit[3]),
    .tbl_valid    (lane_tbl_valid[3]),
    .tbl_write    (lane_tbl_write[3]),
    .tbl_sel      (lane_tbl_sel[3]),
    .tbl_addr     (lane_tbl_addr[3]),
    .tbl_wdata    (lane_tbl_wdata[3]),
    .tbl_rvalid   (lane_tbl_rvalid[3]),
    .tbl_rdata    (lane_tbl_rdata[3])
  );
  // Band registers
  pme_top_band u_band0 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_work_valid  (lane_work_valid[0]),
    .lane_work_ctx    (lane_work_ctx[0]),
    .lane_save_valid  (lane_save_valid[0]),
    .lane_save_ctx    (lane_save_ctx[0]),
    .lane_save_state  (lane_save_state[0]),
    .lane_guard_event (lane_guard_event[0]),
    .lane_fetch_valid (lane_fetch_valid[0]),
    .lane_fetch_ctx   (lane_fetch_ctx[0]),
    .lane_fetch_addr  (lane_fetch_addr[0]),
    .lane_span_valid  (lane_span_valid[0]),
    .lane_span_data   (lane_span_data[0]),
    .lane_tbl_rvalid  (lane_tbl_rvalid[0]),
    .lane_tbl_rdata   (lane_tbl_rdata[0]),
    .lane_load_valid  (lane_load_valid[0]),
    .lane_load_ctx    (lane_load_ctx[0]),
    .lane_load_tag    (lane_load_tag[0]),
    .lane_load_start  (lane_load_start[0]),
    .lane_load_bytes  (lane_load_bytes[0]),
    .lane_load_state  (lane_load_state[0]),
    .lane_feed_valid  (lane_feed_valid[0]),
    .lane_feed_ctx    (lane_feed_ctx[0]),
    .lane_feed_data   (lane_feed_data[0]),
    .lane_span_credit (lane_span_credit[0]),
    .lane_tbl_valid   (lane_tbl_valid[0]),
    .lane_tbl_write   (lane_tbl_write[0]),
    .lane_tbl_sel     (lane_tbl_sel[0]),
    .lane_tbl_addr    (lane_tbl_addr[0]),
    .lane_tbl_wdata   (lane_tbl_wdata[0]),
    .work_valid       (band_work_valid[0]),
    .work_ctx         (band_work_ctx[0]),
    .save_valid       (band_save_valid[0]),
    .save_ctx         (band_save_ctx[0]),
    .save_state       (band_save_state[0]),
    .guard_event      (band_guard_event[0]),
    .fetch_valid      (band_fetch_valid[0]),
    .fetch_ctx        (band_fetch_ctx[0]),
    .fetch_addr       (band_fetch_addr[0]),
    .span_valid       (band_span_valid[0]),
    .span_data        (band_span_data[0]),
    .tbl_rvalid       (band_tbl_rvalid[0]),
    .tbl_rdata        (band_tbl_rdata[0]),
    .load_valid       (load_valid[0]),
    .load_ctx         (load_ctx),
    .load_tag         (load_tag),
    .load_start       (load_start),
    .load_bytes       (load_bytes),
    .load_state       (load_state),
    .load_changed     (load_changed),
    .feed_valid       (feed_valid[0]),
    .feed_ctx         (feed_ctx),
    .feed_data        (feed_data),
    .span_credit      (span_credit[0]),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata)
  );

  pme_top_band u_band1 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_work_valid  (lane_work_valid[1]),
    .lane_work_ctx    (lane_work_ctx[1]),
    .lane_save_valid  (lane_save_valid[1]),
    .lane_save_ctx    (lane_save_ctx[1]),
    .lane_save_state  (lane_save_state[1]),
    .lane_guard_event (lane_guard_event[1]),
    .lane_fetch_valid (lane_fetch_valid[1]),
    .lane_fetch_ctx   (lane_fetch_ctx[1]),
    .lane_fetch_addr  (lane_fetch_addr[1]),
    .lane_span_valid  (lane_span_valid[1]),
    .lane_span_data   (lane_span_data[1]),
    .lane_tbl_rvalid  (lane_tbl_rvalid[1]),
    .lane_tbl_rdata   (lane_tbl_rdata[1]),
    .lane_load_valid  (lane_load_valid[1]),
    .lane_load_ctx    (lane_load_ctx[1]),
    .lane_load_tag    (lane_load_tag[1]),
    .lane_load_start  (lane_load_start[1]),
    .lane_load_bytes  (lane_load_bytes[1]),
    .lane_load_state  (lane_load_state[1]),
    .lane_feed_valid  (lane_feed_valid[1]),
    .lane_feed_ctx    (lane_feed_ctx[1]),
    .lane_feed_data   (lane_feed_data[1]),
    .lane_span_credit (lane_span_credit[1]),
    .lane_tbl_valid   (lane_tbl_valid[1]),
    .lane_tbl_write   (lane_tbl_write[1]),
    .lane_tbl_sel     (lane_tbl_sel[1]),
    .lane_tbl_addr    (lane_tbl_addr[1]),
    .lane_tbl_wdata   (lane_tbl_wdata[1]),
    .work_valid       (band_work_valid[1]),
    .work_ctx         (band_work_ctx[1]),
    .save_valid       (band_save_valid[1]),
    .save_ctx         (band_save_ctx[1]),
    .save_state       (band_save_state[1]),
    .guard_event      (band_guard_event[1]),
    .fetch_valid      (band_fetch_valid[1]),
    .fetch_ctx        (band_fetch_ctx[1]),
    .fetch_addr       (band_fetch_addr[1]),
    .span_valid       (band_span_valid[1]),
    .span_data        (band_span_data[1]),
    .tbl_rvalid       (band_tbl_rvalid[1]),
    .tbl_rdata        (band_tbl_rdata[1]),
    .load_valid       (load_valid[1]),
    .load_ctx         (load_ctx),
    .load_tag         (load_tag),
    .load_start       (load_start),
    .load_bytes       (load_bytes),
    .load_state       (load_state),
    .load_changed     (load_changed),
    .feed_valid       (feed_valid[1]),
    .feed_ctx         (feed_ctx),
    .feed_data        (feed_data),
    .span_credit      (span_credit[1]),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata)
  );

  pme_top_band u_band2 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_work_valid  (lane_work_valid[2]),
    .lane_work_ctx    (lane_work_ctx[2]),
    .lane_save_valid  (lane_save_valid[2]),
    .lane_save_ctx    (lane_save_ctx[2]),
    .lane_save_state  (lane_save_state[2]),
    .lane_guard_event (lane_guard_event[2]),
    .lane_fetch_valid (lane_fetch_valid[2]),
    .lane_fetch_ctx   (lane_fetch_ctx[2]),
    .lane_fetch_addr  (lane_fetch_addr[2]),
    .lane_span_valid  (lane_span_valid[2]),
    .lane_span_data   (lane_span_data[2]),
    .lane_tbl_rvalid  (lane_tbl_rvalid[2]),
    .lane_tbl_rdata   (lane_tbl_rdata[2]),
    .lane_load_valid  (lane_load_valid[2]),
    .lane_load_ctx    (lane_load_ctx[2]),
    .lane_load_tag    (lane_load_tag[2]),
    .lane_load_start  (lane_load_start[2]),
    .lane_load_bytes  (lane_load_bytes[2]),
    .lane_load_state  (lane_load_state[2]),
    .lane_feed_valid  (lane_feed_valid[2]),
    .lane_feed_ctx    (lane_feed_ctx[2]),
    .lane_feed_data   (lane_feed_data[2]),
    .lane_span_credit (lane_span_credit[2]),
    .lane_tbl_valid   (lane_tbl_valid[2]),
    .lane_tbl_write   (lane_tbl_write[2]),
    .lane_tbl_sel     (lane_tbl_sel[2]),
    .lane_tbl_addr    (lane_tbl_addr[2]),
    .lane_tbl_wdata   (lane_tbl_wdata[2]),
    .work_valid       (band_work_valid[2]),
    .work_ctx         (band_work_ctx[2]),
    .save_valid       (band_save_valid[2]),
    .save_ctx         (band_save_ctx[2]),
    .save_state       (band_save_state[2]),
    .guard_event      (band_guard_event[2]),
    .fetch_valid      (band_fetch_valid[2]),
    .fetch_ctx        (band_fetch_ctx[2]),
    .fetch_addr       (band_fetch_addr[2]),
    .span_valid       (band_span_valid[2]),
    .span_data        (band_span_data[2]),
    .tbl_rvalid       (band_tbl_rvalid[2]),
    .tbl_rdata        (band_tbl_rdata[2]),
    .load_valid       (load_valid[2]),
    .load_ctx         (load_ctx),
    .load_tag         (load_tag),
    .load_start       (load_start),
    .load_bytes       (load_bytes),
    .load_state       (load_state),
    .load_changed     (load_changed),
    .feed_valid       (feed_valid[2]),
    .feed_ctx         (feed_ctx),
    .feed_data        (feed_data),
    .span_credit      (span_credit[2]),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata)
  );

  pme_top_band u_band3 (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane_work_valid  (lane_work_valid[3]),
    .lane_work_ctx    (lane_work_ctx[3]),
    .lane_save_valid  (lane_save_valid[3]),
    .lane_save_ctx    (lane_save_ctx[3]),
    .lane_save_state  (lane_save_state[3]),
    .lane_guard_event (lane_guard_event[3]),
    .lane_fetch_valid (lane_fetch_valid[3]),
    .lane_fetch_ctx   (lane_fetch_ctx[3]),
    .lane_fetch_addr  (lane_fetch_addr[3]),
    .lane_span_valid  (lane_span_valid[3]),
    .lane_span_data   (lane_span_data[3]),
    .lane_tbl_rvalid  (lane_tbl_rvalid[3]),
    .lane_tbl_rdata   (lane_tbl_rdata[3]),
    .lane_load_valid  (lane_load_valid[3]),
    .lane_load_ctx    (lane_load_ctx[3]),
    .lane_load_tag    (lane_load_tag[3]),
    .lane_load_start  (lane_load_start[3]),
    .lane_load_bytes  (lane_load_bytes[3]),
    .lane_load_state  (lane_load_state[3]),
    .lane_feed_valid  (lane_feed_valid[3]),
    .lane_feed_ctx    (lane_feed_ctx[3]),
    .lane_feed_data   (lane_feed_data[3]),
    .lane_span_credit (lane_span_credit[3]),
    .lane_tbl_valid   (lane_tbl_valid[3]),
    .lane_tbl_write   (lane_tbl_write[3]),
    .lane_tbl_sel     (lane_tbl_sel[3]),
    .lane_tbl_addr    (lane_tbl_addr[3]),
    .lane_tbl_wdata   (lane_tbl_wdata[3]),
    .work_valid       (band_work_valid[3]),
    .work_ctx         (band_work_ctx[3]),
    .save_valid       (band_save_valid[3]),
    .save_ctx         (band_save_ctx[3]),
    .save_state       (band_save_state[3]),
    .guard_event      (band_guard_event[3]),
    .fetch_valid      (band_fetch_valid[3]),
    .fetch_ctx        (band_fetch_ctx[3]),
    .fetch_addr       (band_fetch_addr[3]),
    .span_valid       (band_span_valid[3]),
    .span_data        (band_span_data[3]),
    .tbl_rvalid       (band_tbl_rvalid[3]),
    .tbl_rdata        (band_tbl_rdata[3]),
    .load_valid       (load_valid[3]),
    .load_ctx         (load_ctx),
    .load_tag         (load_tag),
    .load_start       (load_start),
    .load_bytes       (load_bytes),
    .load_state       (load_state),
    .load_changed     (load_changed),
    .feed_valid       (feed_valid[3]),
    .feed_ctx         (feed_ctx),
    .feed_data        (feed_data),
    .span_credit      (span_credit[3]),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata)
  );
  // Mask partition
  pme_mask u_mask (
    .clk            (clk),
    .rst_n          (mask_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:24]),
    .scan_out       (scan_out[29:24]),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_bytes      (ing_bytes),
    .ing_flow       (ing_flow),
    .ing_credit     (ing_credit),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_sop        (egr_sop),
    .egr_eop        (egr_eop),
    .egr_bytes      (egr_bytes),
    .egr_flow       (egr_flow),
    .egr_credit     (egr_credit),
    .desc_valid     (desc_valid),
    .desc_tag       (desc_tag),
    .desc_start     (desc_start),
    .desc_bytes     (desc_bytes),
    .desc_flow      (desc_flow),
    .desc_credit    (desc_credit),
    .fetch0_valid (band_fetch_valid[0]),
    .fetch0_ctx   (band_fetch_ctx[0]),
    .fetch0_addr  (band_fetch_addr[0]),
    .fetch1_valid (band_fetch_valid[1]),
    .fetch1_ctx   (band_fetch_ctx[1]),
    .fetch1_addr  (band_fetch_addr[1]),
    .fetch2_valid (band_fetch_valid[2]),
    .fetch2_ctx   (band_fetch_ctx[2]),
    .fetch2_addr  (band_fetch_addr[2]),
    .fetch3_valid (band_fetch_valid[3]),
    .fetch3_ctx   (band_fetch_ctx[3]),
    .fetch3_addr  (band_fetch_addr[3]),
    .span0_valid  (band_span_valid[0]),
    .span0_data   (band_span_data[0]),
    .span0_credit (span_credit[0]),
    .span1_valid  (band_span_valid[1]),
    .span1_data   (band_span_data[1]),
    .span1_credit (span_credit[1]),
    .span2_valid  (band_span_valid[2]),
    .span2_data   (band_span_data[2]),
    .span2_credit (span_credit[2]),
    .span3_valid  (band_span_valid[3]),
    .span3_data   (band_span_data[3]),
    .span3_credit (span_credit[3]),
    .feed_valid     (feed_valid),
    .feed_ctx       (feed_ctx),
    .feed_data      (feed_data),
    .reg_empty      (reg_empty),
    .reg_drop       (reg_drop),
    .reg_cut        (reg_cut)
  );

  assign scan_out[35:30] = '0;

  // Ingress and egress registers
  pme_top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .enable       (enable),
    .clear_done   (!clearing),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_bytes     (in_bytes),
    .in_flow      (in_flow),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_sop      (ing_sop),
    .ing_eop      (ing_eop),
    .ing_bytes    (ing_bytes),
    .ing_flow     (ing_flow),
    .ing_credit   (ing_credit),
    .packet_taken (packet_taken),
    .idle         (ingress_idle)
  );

  pme_top_egress u_egress (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .egr_sop     (egr_sop),
    .egr_eop     (egr_eop),
    .egr_bytes   (egr_bytes),
    .egr_flow    (egr_flow),
    .egr_credit  (egr_credit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_flow    (out_flow),
    .packet_sent (packet_sent)
  );

  // Dispatcher
  assign dispatch_hold = load_mode || clearing;

  pme_top_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .hold            (dispatch_hold),
    .work_valid      (band_work_valid),
    .work_ctx        (band_work_ctx),
    .save_valid      (band_save_valid),
    .save_ctx        (band_save_ctx),
    .save_state      (band_save_state),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_start      (desc_start),
    .desc_bytes      (desc_bytes),
    .desc_flow       (desc_flow),
    .desc_credit     (desc_credit),
    .restore_valid   (restore_valid),
    .restore_flow    (restore_flow),
    .restore_grant   (restore_grant),
    .restore_state   (restore_state),
    .writeback_valid (writeback_valid),
    .writeback_flow  (writeback_flow),
    .writeback_state (writeback_state),
    .writeback_grant (writeback_grant),
    .load_valid      (load_valid),
    .load_ctx        (load_ctx),
    .load_tag        (load_tag),
    .load_start      (load_start),
    .load_bytes      (load_bytes),
    .load_state      (load_state),
    .load_changed    (load_changed),
    .flows_idle      (flows_idle)
  );

  // Flow table
  pme_top_flow_table u_flow_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (core_reset_n),
    .clear_start     (clear_start),
    .clearing        (clearing),
    .writeback_valid (writeback_valid),
    .writeback_flow  (writeback_flow),
    .writeback_state (writeback_state),
    .writeback_grant (writeback_grant),
    .restore_valid   (restore_valid),
    .restore_flow    (restore_flow),
    .restore_grant   (restore_grant),
    .restore_state   (restore_state),
    .ring_valid      (flow_valid),
    .ring_write      (flow_write),
    .ring_flow       (flow_index),
    .ring_write_data (flow_write_data),
    .ring_grant      (flow_grant),
    .ring_read_data  (flow_read_data)
  );

  // Register file
  pme_top_regs u_regs (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_busy       (access_busy),
    .mask_empty        (reg_empty),
    .ingress_idle      (ingress_idle),
    .flows_idle        (flows_idle),
    .clearing          (clearing),
    .packet_in         (packet_taken),
    .packet_out        (packet_sent),
    .beat_drop         (reg_drop),
    .packet_cut        (reg_cut),
    .guard_event       (band_guard_event),
    .enable            (enable),
    .load_mode         (load_mode),
    .clear_start       (clear_start),
    .flow_valid        (flow_valid),
    .flow_write        (flow_write),
    .flow_index        (flow_index),
    .flow_write_data   (flow_write_data),
    .flow_grant        (flow_grant),
    .flow_read_data    (flow_read_data),
    .tbl_valid         (tbl_valid),
    .tbl_write         (tbl_write),
    .tbl_sel           (tbl_sel),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_rvalid        (band_tbl_rvalid),
    .tbl_rdata         (band_tbl_rdata)
  );

  // Register ring and crossing
  pme_top_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_reset_n),
    .cross_rst_n        (cross_ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cross_ring_held    (cross_ring_held),
    .cross_request      (cross_request),
    .cross_write        (cross_write),
    .cross_address      (cross_address),
    .cross_write_data   (cross_write_data),
    .cross_acknowledge  (cross_acknowledge),
    .cross_read_data    (cross_read_data),
    .cross_core_waiting (cross_core_waiting)
  );

  pme_top_cross_core u_cross_core (
    .clk                (clk),
    .rst_n              (cross_core_rst_n),
    .cross_ring_held    (cross_ring_held),
    .cross_request      (cross_request),
    .cross_write        (cross_write),
    .cross_address      (cross_address),
    .cross_write_data   (cross_write_data),
    .cross_acknowledge  (cross_acknowledge),
    .cross_read_data    (cross_read_data),
    .cross_core_waiting (cross_core_waiting),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_busy        (access_busy)
  );

  // Restore latency
  // A request is uncontended when, in the cycle in which work_valid leaves its
  // lane, no other lane raises work_valid or save_valid, no request waits in
  // the band or the dispatcher, no save, write-back, restore or load is in
  // flight, no ring access to the flow table waits, dispatch is not held, and
  // the window holds a descriptor whose flow is idle.  Its context must then
  // see load_valid at the lane's port within 9 cycles.  The reset is sampled
  // every other cycle only, since the synchronized reset lasts at least three
  // cycles.
  let dispatch_quiet = (band_work_valid == '0) && (lane_save_valid == '0) && (band_save_valid == '0) &&
    (u_dispatch.request_pending == '0) && (u_dispatch.save_head_valid == '0) && !writeback_valid &&
    !restore_valid && !u_dispatch.read_valid && (load_valid == '0) && !flow_valid && !dispatch_hold &&
    u_dispatch.select_valid;

  property restore_in_time(logic request, logic loaded);
    @(posedge clk) disable iff (core_reset_n !== 1'b1)
    $past(request, 9) && $past(core_reset_n, 8) && $past(core_reset_n, 6) && $past(core_reset_n, 4) && $past(core_reset_n, 2)
    |->
    loaded || $past(loaded, 1) || $past(loaded, 2) || $past(loaded, 3) || $past(loaded, 4) ||
    $past(loaded, 5) || $past(loaded, 6) || $past(loaded, 7) || $past(loaded, 8);
  endproperty

  for (genvar lane = 0; lane < 4; lane++) begin : gen_restore_check
    for (genvar ctx = 0; ctx < 4; ctx++) begin : gen_context
      assert property (restore_in_time(
        dispatch_quiet && lane_work_valid[lane] && (lane_work_ctx[lane] == 2'(ctx)) && ((lane_work_valid & ~(4'b1 << lane)) == '0),
        lane_load_valid[lane] && (lane_load_ctx[lane] == 2'(ctx))));
    end
  end

endmodule
