// Mask partition FIFO

module pme_mask_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit ROW_GATES = 1'b1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]            row_clk;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [$clog2(DEPTH):0]      count;
  logic                        full;

  assign empty = (count == '0);
  assign full = (count == ($clog2(DEPTH) + 1)'(DEPTH));

  // One-hot pointers and fill level
  //
  // One-hot pointers let the read side be an AND-OR tree, which is less than
  // half the size of a binary-coded multiplexer at these widths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage clocks, one gate per entry or one for the queue
  if (ROW_GATES) begin : g_row_gates
    for (genvar row = 0; row < DEPTH; row++) begin : g_row
      pme_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (push && write_select[row]),
        .scan_en   (scan_en),
        .gated_clk (row_clk[row])
      );
    end
  end else begin : g_queue_gate
    logic queue_clk;

    pme_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    assign row_clk = {DEPTH{queue_clk}};
  end

  // Entry storage
  //
  // A gate of its own passes only the entry's writes, so the write select is
  // needed only behind a shared gate.
  for (genvar row = 0; row < DEPTH; row++) begin : g_entry
    logic [WIDTH-1:0] entry;

    always_ff @(posedge row_clk[row]) begin
      if (ROW_GATES || write_select[row]) begin
        entry <= push_data;
      end
    end

    assign storage[row] = entry;
  end

  // Head of queue
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // Credit discipline
  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full));
  underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty));

endmodule
