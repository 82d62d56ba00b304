// Span combine unit of one return

module pme_mask_combine (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // Head of the return's queue: type, tag, start, end
  input  logic        record_valid,
  input  logic [37:0] record,
  output logic        record_pop,

  // Write-back or packet-done request, one grant a cycle
  output logic        request_write,
  output logic        request_done,
  output logic [7:0]  write_row,
  output logic [1:0]  write_window,
  output logic        write_full,
  output logic [31:0] write_mask,
  output logic [5:0]  done_tag,
  input  logic        grant
);

  localparam int ENTRIES = 4;

  logic                    current_valid;
  logic                    current_span;
  logic                    current_done;
  logic [5:0]              current_tag;
  logic [9:0]              current_window;
  logic [9:0]              last_window;
  logic [4:0]              first_offset;
  logic [4:0]              last_offset;
  logic                    at_first;
  logic                    at_last;
  logic                    at_last_row;
  logic                    full_row;
  logic                    load;
  logic                    finish;
  logic                    advance;
  logic                    advance_row;

  logic [4:0]              piece_low;
  logic [4:0]              piece_high;
  logic [31:0]             piece_mask;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][9:0]  entry_window;
  logic [ENTRIES-1:0][5:0]  entry_tag;
  logic [ENTRIES-1:0][31:0] entry_mask;
  logic [ENTRIES-1:0]      hit;
  logic [ENTRIES-1:0]      owned;
  logic [1:0]              pointer;
  logic [1:0]              flush_index;
  logic [1:0]              empty_index;
  logic                    any_empty;
  logic [1:0]              take_index;
  logic [1:0]              victim;
  logic                    place;
  logic [ENTRIES-1:0]      entry_load;
  logic [ENTRIES-1:0]      entry_merge;

  // Current record, one window at a time
  assign at_last = current_window == last_window;
  assign at_last_row = current_window[9:2] == last_window[9:2];
  assign load = !current_valid || finish;
  assign record_pop = load && record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= record_valid;
    end
  end

  // Record types 2 and 3 are undefined and pass as no-ops
  always_ff @(posedge clk) begin
    if (load) begin
      current_span <= record[37:36] == 2'd0;
      current_done <= record[37:36] == 2'd1;
      current_tag <= record[35:30];
      current_window <= record[29:20];
      first_offset <= record[19:15];
      last_window <= record[14:5];
      last_offset <= record[4:0];
      at_first <= 1'b1;
    end else if (advance) begin
      current_window <= current_window + 10'd1;
      at_first <= 1'b0;
    end else if (advance_row) begin
      current_window <= current_window + 10'd4;
      at_first <= 1'b0;
    end
  end

  // Byte range of the piece within its window
  assign piece_low = at_first ? first_offset : 5'd0;
  assign piece_high = at_last ? last_offset : 5'd31;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      piece_mask[index] = 5'(index) >= piece_low && 5'(index) <= piece_high;
    end
  end

  // Entries holding the piece's window, and those of the packet being closed
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = entry_valid[entry] && entry_window[entry] == current_window;
      owned[entry] = entry_valid[entry] && entry_tag[entry] == current_tag;
    end
  end

  always_comb begin
    flush_index = '0;
    empty_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (owned[entry]) begin
        flush_index = 2'(entry);
      end
      if (!entry_valid[entry]) begin
        empty_index = 2'(entry);
      end
    end
  end

  // A piece that misses takes an empty entry, else one of its own packet's,
  // else the pointer's. Taking another context's live window would only
  // make that context miss in turn.
  assign any_empty = !(&entry_valid);
  assign take_index = any_empty ? empty_index : |owned ? flush_index : pointer;

  // A span that covers a whole row sets the row by itself. Entries that
  // hold windows of the row stay, since ORing them in later changes nothing.
  assign full_row = current_valid && current_span && current_window[1:0] == 2'd0 && piece_low == 5'd0
                    && (!at_last_row || (last_window[1:0] == 2'd3 && last_offset == 5'd31));
  assign advance_row = full_row && grant;

  // Piece: merge on a hit, else take an entry, after its write-back when it
  // holds a window
  assign place = current_valid && current_span && !full_row && !(|hit)
                 && (any_empty || grant);
  assign advance = current_valid && current_span && !full_row && (|hit || place);
  assign finish = current_valid && (current_span ? (advance && at_last) || (advance_row && at_last_row)
                                    : current_done ? request_done && grant
                                    : 1'b1);

  assign victim = current_span ? take_index : flush_index;
  assign request_write = current_valid && (current_span ? full_row || (!(|hit) && !any_empty)
                                                        : current_done && |owned);
  assign request_done = current_valid && current_done && !(|owned);
  assign write_full = full_row;
  assign write_row = full_row ? current_window[9:2] : entry_window[victim][9:2];
  assign write_window = entry_window[victim][1:0];
  assign write_mask = entry_mask[victim];
  assign done_tag = current_tag;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_load[entry] = place && take_index == 2'(entry);
      entry_merge[entry] = current_valid && current_span && !full_row && hit[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      pointer <= '0;
    end else begin
      if (place && !any_empty && !(|owned)) begin
        pointer <= pointer + 2'd1;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_load[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (current_done && request_write && grant && flush_index == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Entry contents, clocked only when a piece lands in them
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;

    pme_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_load[entry] || entry_merge[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_load[entry]) begin
        entry_window[entry] <= current_window;
        entry_tag[entry] <= current_tag;
        entry_mask[entry] <= piece_mask;
      end else begin
        entry_mask[entry] <= entry_mask[entry] | piece_mask;
      end
    end
  end

  // The lanes send no undefined record type
  record_type: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(record_pop && record[37]));

  // A window belongs to one packet, so a hit is always the record's own
  hit_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    current_valid && current_span && |hit |-> |(hit & owned));

  one_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(hit));

endmodule
