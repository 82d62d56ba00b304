// Feed unit

module pme_mask_feed (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,

  // Registered fetch ports
  input  logic [3:0]       fetch_valid,
  input  logic [3:0][1:0]  fetch_ctx,
  input  logic [3:0][10:0] fetch_addr,

  // Buffer read
  output logic             read_request,
  output logic [10:0]      read_address,
  input  logic             read_grant,

  // Feed bus, aligned with the buffer's read data register
  output logic [3:0]       feed_valid,
  output logic [1:0]       feed_ctx
);

  logic [3:0][12:0] queue_head;
  logic [3:0]       queue_empty;
  logic [3:0]       queue_pop;

  logic [1:0]       last_lane;
  logic             pick_valid;
  logic [1:0]       pick_lane;
  logic             load;

  logic [1:0]       issue_lane;
  logic [1:0]       issue_ctx;
  logic             read_valid;
  logic [1:0]       read_lane;
  logic [1:0]       read_ctx;

  // Request queues, one per lane
  //
  // A lane has at most one request outstanding per context, so four entries
  // never overflow and the fetch ports need no back-pressure.
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    pme_mask_fifo #(
      .WIDTH     (13),
      .DEPTH     (4),
      .ROW_GATES (1'b0)
    ) u_queue (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .push      (fetch_valid[lane]),
      .push_data ({fetch_ctx[lane], fetch_addr[lane]}),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane])
    );
  end

  // Rotate over the lanes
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

  assign load = !read_request || read_grant;

  always_comb begin
    queue_pop = '0;
    queue_pop[pick_lane] = load && pick_valid;
  end

  // Issue register, held until its bank is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      last_lane <= '0;
    end else if (load) begin
      read_request <= pick_valid;
      if (pick_valid) begin
        last_lane <= pick_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      issue_lane <= pick_lane;
      issue_ctx <= queue_head[pick_lane][12:11];
      read_address <= queue_head[pick_lane][10:0];
    end
  end

  // Read and feed stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      feed_valid <= '0;
      feed_ctx <= '0;
    end else begin
      read_valid <= read_request && read_grant;
      feed_valid <= '0;
      if (read_valid) begin
        feed_valid[read_lane] <= 1'b1;
        feed_ctx <= read_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= issue_lane;
    read_ctx <= issue_ctx;
  end

endmodule
