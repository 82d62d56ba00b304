// Mask partition FIFO

module pme_mask_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [$clog2(DEPTH):0] count;
  logic                   full;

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

  // Entry storage
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_select[entry]) begin
        storage[entry] <= push_data;
      end
    end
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
