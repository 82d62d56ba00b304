// Scan lane port monitor

module pme_lane_monitor
  import pme_monitor_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        work_valid,
  input logic [1:0]  work_ctx,
  input logic        load_valid,
  input logic [1:0]  load_ctx,
  input logic [10:0] load_start,
  input logic [13:0] load_bytes,
  input logic        save_valid,
  input logic [1:0]  save_ctx,
  input logic        fetch_valid,
  input logic [1:0]  fetch_ctx,
  input logic [10:0] fetch_addr
);

  localparam int CONTEXTS = 4;

  string       path;
  bit          reset_seen = 1'b0;
  bit          asked   [CONTEXTS];
  bit          loaded  [CONTEXTS];
  logic [10:0] start   [CONTEXTS];
  int          beats   [CONTEXTS];
  int          fetched [CONTEXTS];
  int          requests = 0;
  int          packets  = 0;
  int          fetches  = 0;
  int          faults   = 0;

  function automatic int packet_beats(logic [13:0] bytes);
    return (int'(bytes) + 15) / 16;
  endfunction

  task automatic report(string message);
    faults++;
    if (faults <= REPORT_LIMIT)
      $display("MONITOR FAIL lane %s: %s", path, message);
  endtask

  initial
    path = design_path($sformatf("%m"));

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      for (int k = 0; k < CONTEXTS; k++) begin
        asked[k]   = 1'b0;
        loaded[k]  = 1'b0;
        fetched[k] = 0;
      end
    end else if (reset_seen) begin
      // Close the packet after exactly its beats
      if (save_valid) begin
        if (!loaded[save_ctx])
          report($sformatf("save of context %0d, which holds no packet", save_ctx));
        else if (fetched[save_ctx] != beats[save_ctx])
          report($sformatf("context %0d saved after %0d fetches for a packet of %0d beats",
                           save_ctx, fetched[save_ctx], beats[save_ctx]));
        else
          packets++;
        loaded[save_ctx] = 1'b0;
      end

      // Fetch the packet's beats in order
      if (fetch_valid) begin
        if (!loaded[fetch_ctx])
          report($sformatf("fetch of beat %0d by context %0d, which holds no packet", fetch_addr, fetch_ctx));
        else if (fetched[fetch_ctx] >= beats[fetch_ctx])
          report($sformatf("fetch of beat %0d by context %0d past the end of its packet of %0d beats from beat %0d",
                           fetch_addr, fetch_ctx, beats[fetch_ctx], start[fetch_ctx]));
        else if (fetch_addr != 11'(start[fetch_ctx] + 11'(fetched[fetch_ctx])))
          report($sformatf("context %0d fetched beat %0d as beat %0d of its packet from beat %0d",
                           fetch_ctx, fetch_addr, fetched[fetch_ctx], start[fetch_ctx]));
        fetched[fetch_ctx]++;
        fetches++;
      end

      // Ask once, then wait for the load
      if (work_valid) begin
        if (asked[work_ctx])
          report($sformatf("context %0d asked for work again before its load", work_ctx));
        if (loaded[work_ctx])
          report($sformatf("context %0d asked for work while it holds a packet", work_ctx));
        asked[work_ctx] = 1'b1;
        requests++;
      end

      if (load_valid) begin
        if (!asked[load_ctx])
          report($sformatf("load of context %0d, which did not ask for work", load_ctx));
        asked[load_ctx]   = 1'b0;
        loaded[load_ctx]  = 1'b1;
        start[load_ctx]   = load_start;
        beats[load_ctx]   = packet_beats(load_bytes);
        fetched[load_ctx] = 0;
      end
    end
  end

  final
    $display("MONITOR lane %s: %0d packets closed, %0d beats fetched, %0d work requests, %0d faults",
             path, packets, fetches, requests, faults);

endmodule

bind pme_lane pme_lane_monitor u_lane_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .work_valid  (work_valid),
  .work_ctx    (work_ctx),
  .load_valid  (load_valid),
  .load_ctx    (load_ctx),
  .load_start  (load_start),
  .load_bytes  (load_bytes),
  .save_valid  (save_valid),
  .save_ctx    (save_ctx),
  .fetch_valid (fetch_valid),
  .fetch_ctx   (fetch_ctx),
  .fetch_addr  (fetch_addr)
);
