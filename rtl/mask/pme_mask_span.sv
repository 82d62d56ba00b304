// Span return queues

module pme_mask_span (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,

  // Registered span returns: record, tag, first, last
  input  logic [3:0]       span_valid,
  input  logic [3:0][37:0] span_record,
  output logic [3:0]       span_credit,

  // Row operation of the current record
  output logic             operation_valid,
  output logic             operation_span,
  output logic             operation_done,
  output logic [5:0]       operation_tag,
  output logic [7:0]       operation_row,
  output logic [6:0]       operation_low,
  output logic [6:0]       operation_high,
  input  logic             operation_accept
);

  logic [3:0][31:0] queue_head;
  logic [3:0][31:0] queue_entry;
  logic [3:0]       queue_empty;
  logic [3:0]       queue_pop;

  logic [1:0]       last_lane;
  logic             pick_valid;
  logic [1:0]       pick_lane;
  logic [31:0]      pick_record;
  logic             load;
  logic             at_last;
  logic             finish;

  logic             current_valid;
  logic             current_span;
  logic             current_done;
  logic [5:0]       current_tag;
  logic [7:0]       current_row;
  logic [7:0]       last_row;
  logic [6:0]       first_offset;
  logic [6:0]       last_offset;
  logic             at_first;

  // Return queues, one entry per credit
  //
  // A span needs only its byte range and a packet-done record only its tag,
  // so an entry holds the record type and one of the two.
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    assign queue_entry[lane][31:30] = span_record[lane][37:36];
    assign queue_entry[lane][29:0] = (span_record[lane][37:36] == 2'd1) ? {24'd0, span_record[lane][35:30]}
                                                                        : span_record[lane][29:0];

    pme_mask_fifo #(
      .WIDTH     (32),
      .DEPTH     (8),
      .ROW_GATES (1'b0)
    ) u_queue (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .push      (span_valid[lane]),
      .push_data (queue_entry[lane]),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane])
    );
  end

  // Rotate over the returns
  always_comb begin
    pick_valid = 1'b0;
    pick_lane = last_lane;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_valid && !queue_empty[last_lane + 2'(step)]) begin
        pick_valid = 1'b1;
        pick_lane = last_lane + 2'(step);
      end
    end
  end

  assign pick_record = queue_head[pick_lane];

  // Current record, one row at a time
  assign at_last = (current_row == last_row);
  assign finish = operation_accept && (!current_span || at_last);
  assign load = !current_valid || finish;

  always_comb begin
    queue_pop = '0;
    queue_pop[pick_lane] = load && pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      last_lane <= '0;
      span_credit <= '0;
    end else begin
      span_credit <= queue_pop;
      if (load) begin
        current_valid <= pick_valid;
      end
      if (load && pick_valid) begin
        last_lane <= pick_lane;
      end
    end
  end

  // Record types 2 and 3 are undefined and pass as no-ops
  always_ff @(posedge clk) begin
    if (load) begin
      current_span <= (pick_record[31:30] == 2'd0);
      current_done <= (pick_record[31:30] == 2'd1);
      current_tag <= pick_record[5:0];
      current_row <= pick_record[29:22];
      first_offset <= pick_record[21:15];
      last_row <= pick_record[14:7];
      last_offset <= pick_record[6:0];
      at_first <= 1'b1;
    end else if (operation_accept) begin
      current_row <= current_row + 8'd1;
      at_first <= 1'b0;
    end
  end

  // Byte range within the row
  assign operation_valid = current_valid;
  assign operation_span = current_span;
  assign operation_done = current_done;
  assign operation_tag = current_tag;
  assign operation_row = current_row;
  assign operation_low = at_first ? first_offset : 7'd0;
  assign operation_high = at_last ? last_offset : 7'd127;

  // Undefined record types
  record_type: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(load && pick_valid && pick_record[31]));

endmodule
