// Save queue of one lane

module pme_top_save_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_ctx,
  input  logic [33:0] push_state,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_ctx,
  output logic [33:0] head_state,
  output logic        full
);

  // One entry per context, since a context is not loaded again before its write-back
  localparam int DEPTH = 4;

  logic [1:0]  entry_ctx   [DEPTH];
  logic [33:0] entry_state [DEPTH];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  count;
  logic        entry_enable;
  logic        entry_clk;

  assign head_valid = (count != 3'd0);
  assign head_ctx = entry_ctx[read_slot];
  assign head_state = entry_state[read_slot];
  assign full = (count == 3'd4);

  // Advance pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (push)
        write_slot <= write_slot + 2'd1;
      if (pop)
        read_slot <= read_slot + 2'd1;
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // Clock the entries only for a push
  assign entry_enable = push || !rst_n;

  pme_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  // Write entries
  always_ff @(posedge entry_clk) begin
    if (push) begin
      entry_ctx[write_slot] <= push_ctx;
      entry_state[write_slot] <= push_state;
    end
  end

endmodule
