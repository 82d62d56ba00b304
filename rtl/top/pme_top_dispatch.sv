// Dispatcher

module pme_top_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,

  // Lane requests and saves, after the band
  input  logic [3:0]       work_valid,
  input  logic [3:0][1:0]  work_ctx,
  input  logic [3:0]       save_valid,
  input  logic [3:0][1:0]  save_ctx,
  input  logic [3:0][33:0] save_state,

  // Descriptors
  input  logic             desc_valid,
  input  logic [5:0]       desc_tag,
  input  logic [10:0]      desc_start,
  input  logic [13:0]      desc_bytes,
  input  logic [10:0]      desc_flow,
  output logic             desc_credit,

  // Flow table
  output logic             restore_valid,
  output logic [10:0]      restore_flow,
  input  logic             restore_grant,
  input  logic [33:0]      restore_state,
  output logic             writeback_valid,
  output logic [10:0]      writeback_flow,
  output logic [33:0]      writeback_state,
  input  logic             writeback_grant,

  // Context loads, before the band
  output logic [3:0]       load_valid,
  output logic [1:0]       load_ctx,
  output logic [5:0]       load_tag,
  output logic [10:0]      load_start,
  output logic [13:0]      load_bytes,
  output logic [33:0]      load_state,
  output logic             load_changed,

  output logic             flows_idle
);

  // Context k is lane k[1:0], context k[3:2], so that rotation alternates lanes
  localparam int LANES = 4;
  localparam int CONTEXTS = 16;

  logic        arrival_valid;
  logic [5:0]  arrival_tag;
  logic [10:0] arrival_start;
  logic [13:0] arrival_bytes;
  logic [10:0] arrival_flow;
  logic        arrival_blocked;

  logic [CONTEXTS-1:0] request_pending;
  logic [CONTEXTS-1:0] request_new;
  logic [CONTEXTS-1:0] request_ready;
  logic [CONTEXTS-1:0] request_grant;
  logic                request_any;
  logic [CONTEXTS-1:0] context_active;
  logic [10:0]         context_flow [CONTEXTS];
  logic [CONTEXTS-1:0] arrival_match;

  logic        select_valid;
  logic [5:0]  select_tag;
  logic [10:0] select_start;
  logic [13:0] select_bytes;
  logic [10:0] select_flow;
  logic        window_full;

  logic        fire;
  logic        restore_free;
  logic [1:0]  grant_lane;
  logic [1:0]  grant_ctx;

  logic [1:0]  restore_lane;
  logic [1:0]  restore_ctx;
  logic [5:0]  restore_tag;
  logic [10:0] restore_start;
  logic [13:0] restore_bytes;

  logic        read_valid;
  logic [1:0]  read_lane;
  logic [1:0]  read_ctx;
  logic [5:0]  read_tag;
  logic [10:0] read_start;
  logic [13:0] read_bytes;

  logic [LANES-1:0]  save_head_valid;
  logic [1:0]        save_head_ctx   [LANES];
  logic [33:0]       save_head_state [LANES];
  logic [10:0]       save_head_flow  [LANES];
  logic [LANES-1:0]  save_full;
  logic [LANES-1:0]  lane_grant;
  logic              lane_grant_valid;
  logic              writeback_load;
  logic              writeback_done;
  logic [3:0]        writeback_context;
  logic [3:0]        merge_context;
  logic [10:0]       merge_flow;
  logic [33:0]       merge_state;

  logic              dispatch_enable;
  logic              dispatch_clk;
  logic              restore_changed;
  logic              read_changed;
  logic              pipe_enable;
  logic              pipe_clk;
  logic              writeback_enable;
  logic              writeback_clk;

  // Register descriptors at the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    arrival_tag <= desc_tag;
    arrival_start <= desc_start;
    arrival_bytes <= desc_bytes;
    arrival_flow <= desc_flow;
  end

  // Block a new descriptor whose flow is busy or dispatched now
  assign writeback_done = writeback_valid && writeback_grant;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      arrival_match[k] = context_active[k] && (context_flow[k] == arrival_flow) && !(writeback_done && (writeback_context == 4'(k)));
    end
  end

  assign arrival_blocked = (|arrival_match) || (fire && (select_flow == arrival_flow));

  // Keep waiting descriptors
  pme_top_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .insert_valid   (arrival_valid),
    .insert_tag     (arrival_tag),
    .insert_start   (arrival_start),
    .insert_bytes   (arrival_bytes),
    .insert_flow    (arrival_flow),
    .insert_blocked (arrival_blocked),
    .select_valid   (select_valid),
    .select_tag     (select_tag),
    .select_start   (select_start),
    .select_bytes   (select_bytes),
    .select_flow    (select_flow),
    .take           (fire),
    .release_valid  (writeback_done),
    .release_flow   (writeback_flow),
    .full           (window_full)
  );

  // Collect requests
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        request_new[4*ctx+lane] = work_valid[lane] && (work_ctx[lane] == 2'(ctx));
      end
    end
  end

  // A context waits for its own write-back before it is loaded again
  assign request_ready = request_pending & ~context_active;

  pme_top_arbiter #(
    .WIDTH (CONTEXTS)
  ) u_request_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request_ready),
    .advance     (fire),
    .grant       (request_grant),
    .grant_valid (request_any)
  );

  always_comb begin
    grant_lane = '0;
    grant_ctx = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      grant_lane = grant_lane | ({2{request_grant[k]}} & 2'(k));
      grant_ctx = grant_ctx | ({2{request_grant[k]}} & 2'(k >> 2));
    end
  end

  // Dispatch one packet a cycle
  assign restore_free = !restore_valid || restore_grant;
  assign fire = request_any && select_valid && !hold && restore_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= '0;
      context_active <= '0;
    end else begin
      request_pending <= (request_pending & ~(request_grant & {CONTEXTS{fire}})) | request_new;
      for (int k = 0; k < CONTEXTS; k++) begin
        if (fire && request_grant[k])
          context_active[k] <= 1'b1;
        else if (writeback_done && (writeback_context == 4'(k)))
          context_active[k] <= 1'b0;
      end
    end
  end

  // Clock the context flows and restore fields only when a dispatch can fire
  assign dispatch_enable = (request_any && select_valid && !hold) || !rst_n;

  pme_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (dispatch_enable),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (fire && request_grant[k])
        context_flow[k] <= select_flow;
    end
  end

  // Hold the restore request until granted
  always_ff @(posedge clk) begin
    if (!rst_n)
      restore_valid <= 1'b0;
    else if (fire)
      restore_valid <= 1'b1;
    else if (restore_grant)
      restore_valid <= 1'b0;
  end

  always_ff @(posedge dispatch_clk) begin
    if (fire) begin
      restore_lane <= grant_lane;
      restore_ctx <= grant_ctx;
      restore_tag <= select_tag;
      restore_start <= select_start;
      restore_bytes <= select_bytes;
      restore_flow <= select_flow;
    end
  end

  // Follow the flow table read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= restore_grant;
  end

  // Mark the edges at which each stage takes new fields. They have no reset,
  // because a dispatch in the first cycle of a reset still loads the restore
  // fields, and the stages behind must follow it.
  always_ff @(posedge clk) begin
    restore_changed <= fire;
    read_changed <= restore_changed;
    load_changed <= read_changed;
  end

  // Clock the read and load fields only after the stage before changed
  assign pipe_enable = restore_changed || read_changed || !rst_n;

  pme_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    read_lane <= restore_lane;
    read_ctx <= restore_ctx;
    read_tag <= restore_tag;
    read_start <= restore_start;
    read_bytes <= restore_bytes;
  end

  // Load the context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        load_valid[lane] <= read_valid && (read_lane == 2'(lane));
      end
    end
  end

  // Fields are qualified by load_valid
  always_ff @(posedge pipe_clk) begin
    load_ctx <= read_ctx;
    load_tag <= read_tag;
    load_start <= read_start;
    load_bytes <= read_bytes;
  end

  always_ff @(posedge clk) begin
    load_state <= restore_state;
  end

  // Queue saves per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_save
    pme_top_save_queue u_save_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (save_valid[lane]),
      .push_ctx   (save_ctx[lane]),
      .push_state (save_state[lane]),
      .pop        (writeback_load && lane_grant[lane]),
      .head_valid (save_head_valid[lane]),
      .head_ctx   (save_head_ctx[lane]),
      .head_state (save_head_state[lane]),
      .full       (save_full[lane])
    );

    assign save_head_flow[lane] = context_flow[{save_head_ctx[lane], 2'(lane)}];
  end

  // One write-back a cycle, lanes in rotation
  assign writeback_load = !writeback_valid || writeback_grant;

  pme_top_arbiter #(
    .WIDTH (LANES)
  ) u_lane_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (save_head_valid),
    .advance     (writeback_load),
    .grant       (lane_grant),
    .grant_valid (lane_grant_valid)
  );

  always_comb begin
    merge_context = '0;
    merge_flow = '0;
    merge_state = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merge_context = merge_context | ({4{lane_grant[lane]}} & {save_head_ctx[lane], 2'(lane)});
      merge_flow = merge_flow | ({11{lane_grant[lane]}} & save_head_flow[lane]);
      merge_state = merge_state | ({34{lane_grant[lane]}} & save_head_state[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_valid <= 1'b0;
    else if (writeback_load)
      writeback_valid <= lane_grant_valid;
  end

  // Clock the write-back fields only while a save waits
  assign writeback_enable = (|save_head_valid) || !rst_n;

  pme_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_enable),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (writeback_load && lane_grant_valid) begin
      writeback_context <= merge_context;
      writeback_flow <= merge_flow;
      writeback_state <= merge_state;
    end
  end

  // Return credits and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_credit <= 1'b0;
      flows_idle <= 1'b1;
    end else begin
      desc_credit <= fire;
      flows_idle <= !(|context_active);
    end
  end

  // Check queue limits
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_save_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(save_valid[lane] && save_full[lane]));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(arrival_valid && window_full));

endmodule
