// Span return queues and combine units

module pme_mask_span (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,

  // Registered span returns: record, tag, first, last
  input  logic [3:0]       span_valid,
  input  logic [3:0][37:0] span_record,
  output logic [3:0]       span_credit,

  // Write-back or packet-done record granted in this cycle
  input  logic             slot_free,
  output logic             operation_write,
  output logic             operation_done,
  output logic [7:0]       operation_row,
  output logic [1:0]       operation_window,
  output logic             operation_full,
  output logic [31:0]      operation_mask,
  output logic [5:0]       operation_tag
);

  logic [3:0][37:0] queue_head;
  logic [3:0]       queue_empty;
  logic [3:0]       queue_pop;

  logic [3:0]       request_write;
  logic [3:0]       request_done;
  logic [3:0][7:0]  write_row;
  logic [3:0][1:0]  write_window;
  logic [3:0]       write_full;
  logic [3:0][31:0] write_mask;
  logic [3:0][5:0]  done_tag;
  logic [3:0]       eligible;
  logic [3:0]       grant;

  logic [1:0]       last_lane;
  logic             pick_valid;
  logic [1:0]       pick_lane;

  // Return queues, one entry per credit, and a combine unit behind each
  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    pme_mask_fifo #(
      .WIDTH     (38),
      .DEPTH     (8),
      .ROW_GATES (1'b0)
    ) u_queue (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .push      (span_valid[lane]),
      .push_data (span_record[lane]),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane])
    );

    pme_mask_combine u_combine (
      .clk           (clk),
      .scan_en       (scan_en),
      .rst_n         (rst_n),
      .record_valid  (!queue_empty[lane]),
      .record        (queue_head[lane]),
      .record_pop    (queue_pop[lane]),
      .request_write (request_write[lane]),
      .request_done  (request_done[lane]),
      .write_row     (write_row[lane]),
      .write_window  (write_window[lane]),
      .write_full    (write_full[lane]),
      .write_mask    (write_mask[lane]),
      .done_tag      (done_tag[lane]),
      .grant         (grant[lane])
    );

    // A write-back needs a free port slot, a packet-done record none
    assign eligible[lane] = (request_write[lane] && slot_free) || request_done[lane];
  end

  // Rotate over the returns
  always_comb begin
    pick_valid = 1'b0;
    pick_lane = last_lane;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_valid && eligible[last_lane + 2'(step)]) begin
        pick_valid = 1'b1;
        pick_lane = last_lane + 2'(step);
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[pick_lane] = pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= '0;
      span_credit <= '0;
    end else begin
      span_credit <= queue_pop;
      if (pick_valid) begin
        last_lane <= pick_lane;
      end
    end
  end

  assign operation_write = pick_valid && request_write[pick_lane];
  assign operation_done = pick_valid && request_done[pick_lane];
  assign operation_row = write_row[pick_lane];
  assign operation_window = write_window[pick_lane];
  assign operation_full = write_full[pick_lane];
  assign operation_mask = write_mask[pick_lane];
  assign operation_tag = done_tag[pick_lane];

endmodule
