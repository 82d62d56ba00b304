// Band registers of one lane

module pme_top_band (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // From the lane
  input  logic         lane_work_valid,
  input  logic [1:0]   lane_work_ctx,
  input  logic         lane_save_valid,
  input  logic [1:0]   lane_save_ctx,
  input  logic [33:0]  lane_save_state,
  input  logic         lane_guard_event,
  input  logic         lane_fetch_valid,
  input  logic [1:0]   lane_fetch_ctx,
  input  logic [10:0]  lane_fetch_addr,
  input  logic         lane_span_valid,
  input  logic [39:0]  lane_span_data,
  input  logic         lane_tbl_rvalid,
  input  logic [31:0]  lane_tbl_rdata,

  // To the lane
  output logic         lane_load_valid,
  output logic [1:0]   lane_load_ctx,
  output logic [5:0]   lane_load_tag,
  output logic [10:0]  lane_load_start,
  output logic [13:0]  lane_load_bytes,
  output logic [33:0]  lane_load_state,
  output logic         lane_feed_valid,
  output logic [1:0]   lane_feed_ctx,
  output logic [127:0] lane_feed_data,
  output logic         lane_span_credit,
  output logic         lane_tbl_valid,
  output logic         lane_tbl_write,
  output logic [1:0]   lane_tbl_sel,
  output logic [9:0]   lane_tbl_addr,
  output logic [31:0]  lane_tbl_wdata,

  // Toward the dispatcher, the mask partition and the register file
  output logic         work_valid,
  output logic [1:0]   work_ctx,
  output logic         save_valid,
  output logic [1:0]   save_ctx,
  output logic [33:0]  save_state,
  output logic         guard_event,
  output logic         fetch_valid,
  output logic [1:0]   fetch_ctx,
  output logic [10:0]  fetch_addr,
  output logic         span_valid,
  output logic [39:0]  span_data,
  output logic         tbl_rvalid,
  output logic [31:0]  tbl_rdata,

  // From the dispatcher, the mask partition and the register file
  input  logic         load_valid,
  input  logic [1:0]   load_ctx,
  input  logic [5:0]   load_tag,
  input  logic [10:0]  load_start,
  input  logic [13:0]  load_bytes,
  input  logic [33:0]  load_state,
  input  logic         load_changed,
  input  logic         feed_valid,
  input  logic [1:0]   feed_ctx,
  input  logic [127:0] feed_data,
  input  logic         span_credit,
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_sel,
  input  logic [9:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata
);

  logic held_enable;
  logic held_clk;

  // Register strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      save_valid <= 1'b0;
      guard_event <= 1'b0;
      fetch_valid <= 1'b0;
      span_valid <= 1'b0;
      tbl_rvalid <= 1'b0;
      lane_load_valid <= 1'b0;
      lane_feed_valid <= 1'b0;
      lane_span_credit <= 1'b0;
      lane_tbl_valid <= 1'b0;
    end else begin
      work_valid <= lane_work_valid;
      save_valid <= lane_save_valid;
      guard_event <= lane_guard_event;
      fetch_valid <= lane_fetch_valid;
      span_valid <= lane_span_valid;
      tbl_rvalid <= lane_tbl_rvalid;
      lane_load_valid <= load_valid;
      lane_feed_valid <= feed_valid;
      lane_span_credit <= span_credit;
      lane_tbl_valid <= tbl_valid;
    end
  end

  // Register fields
  always_ff @(posedge clk) begin
    work_ctx <= lane_work_ctx;
    save_ctx <= lane_save_ctx;
    save_state <= lane_save_state;
    fetch_ctx <= lane_fetch_ctx;
    fetch_addr <= lane_fetch_addr;
    span_data <= lane_span_data;
    tbl_rdata <= lane_tbl_rdata;
    lane_load_state <= load_state;
    lane_feed_ctx <= feed_ctx;
    lane_feed_data <= feed_data;
  end

  // Clock the load and table fields only after their sources change
  assign held_enable = tbl_valid || load_changed || !rst_n;

  pme_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (held_enable),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    lane_load_ctx <= load_ctx;
    lane_load_tag <= load_tag;
    lane_load_start <= load_start;
    lane_load_bytes <= load_bytes;
    lane_tbl_write <= tbl_write;
    lane_tbl_sel <= tbl_sel;
    lane_tbl_addr <= tbl_addr;
    lane_tbl_wdata <= tbl_wdata;
  end

endmodule
