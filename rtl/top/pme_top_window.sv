// Descriptor window

module pme_top_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // New descriptor
  input  logic        insert_valid,
  input  logic [5:0]  insert_tag,
  input  logic [10:0] insert_start,
  input  logic [13:0] insert_bytes,
  input  logic [10:0] insert_flow,
  input  logic        insert_blocked,

  // Oldest descriptor whose flow is idle
  output logic        select_valid,
  output logic [5:0]  select_tag,
  output logic [10:0] select_start,
  output logic [13:0] select_bytes,
  output logic [10:0] select_flow,
  input  logic        take,

  // Flow written back
  input  logic        release_valid,
  input  logic [10:0] release_flow,

  output logic        full
);

  localparam int SLOTS = 8;

  logic [SLOTS-1:0] entry_valid;
  logic [SLOTS-1:0] entry_blocked;
  logic [5:0]       entry_tag   [SLOTS];
  logic [10:0]      entry_start [SLOTS];
  logic [13:0]      entry_bytes [SLOTS];
  logic [10:0]      entry_flow  [SLOTS];

  // Bit j of older_than[i] is set when entry j arrived before entry i
  logic [SLOTS-1:0] older_than  [SLOTS];

  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] insert_slot;
  logic [SLOTS-1:0] same_as_select;
  logic [SLOTS-1:0] same_as_release;
  logic             store_enable;
  logic             store_clk;

  // Pick the oldest eligible entry
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      eligible[i] = entry_valid[i] && !entry_blocked[i];
    end
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = eligible[i] && !(|(eligible & older_than[i]));
    end
  end

  assign select_valid = |eligible;

  always_comb begin
    select_tag = '0;
    select_start = '0;
    select_bytes = '0;
    select_flow = '0;
    for (int i = 0; i < SLOTS; i++) begin
      select_tag = select_tag | ({6{pick[i]}} & entry_tag[i]);
      select_start = select_start | ({11{pick[i]}} & entry_start[i]);
      select_bytes = select_bytes | ({14{pick[i]}} & entry_bytes[i]);
      select_flow = select_flow | ({11{pick[i]}} & entry_flow[i]);
    end
  end

  // Find the lowest free slot
  always_comb begin
    logic free_below;
    free_below = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      insert_slot[i] = insert_valid && !entry_valid[i] && !free_below;
      free_below = free_below || !entry_valid[i];
    end
  end

  // Match the dispatched and the released flow
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      same_as_select[i] = (entry_flow[i] == select_flow);
      same_as_release[i] = (entry_flow[i] == release_flow);
    end
  end

  // Update slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_blocked <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (insert_slot[i]) begin
          entry_valid[i] <= 1'b1;
          entry_blocked[i] <= insert_blocked;
        end else if (take && pick[i]) begin
          entry_valid[i] <= 1'b0;
        end else if (take && same_as_select[i]) begin
          entry_blocked[i] <= 1'b1;
        end else if (release_valid && same_as_release[i]) begin
          entry_blocked[i] <= 1'b0;
        end
      end
    end
  end

  // Clock contents and age only for an insert
  assign store_enable = insert_valid || !rst_n;

  pme_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (store_enable),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  // Store contents and age
  always_ff @(posedge store_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (insert_slot[i]) begin
        entry_tag[i] <= insert_tag;
        entry_start[i] <= insert_start;
        entry_bytes[i] <= insert_bytes;
        entry_flow[i] <= insert_flow;
        older_than[i] <= ~insert_slot;
      end else begin
        older_than[i] <= older_than[i] & ~insert_slot;
      end
    end
  end

  assign full = &entry_valid;

endmodule
