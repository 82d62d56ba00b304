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

  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [INDEX:0]   count;
  logic             full;

  assign head = storage[read_index];
  assign empty = (count == '0);
  assign full = (count == (INDEX + 1)'(DEPTH));

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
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
    if (push) begin
      storage[write_index] <= push_data;
    end
  end

  // Credit discipline
  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !full);
  underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> !empty);

endmodule
