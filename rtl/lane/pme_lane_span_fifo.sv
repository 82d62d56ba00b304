// Span queue and return

module pme_lane_span_fifo
  import pme_lane_pkg::*;
#(
  parameter int DEPTH   = 8,
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        push,
  input  logic [1:0]  push_ctx,
  input  logic [39:0] push_record,
  output logic        room,

  // Packet-done record leaving
  output logic        pop_done,
  output logic [1:0]  pop_ctx,

  // Span return port
  input  logic        credit,
  output logic        span_valid,
  output logic [39:0] span_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);

  logic [41:0]             entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;
  logic [COUNT_BITS-1:0]   next_count;
  logic [CREDIT_BITS-1:0]  next_credits;
  logic                    waiting;
  logic                    credit_left;
  logic                    pop;

  // Room for one more record besides the one being pushed
  assign room     = count < COUNT_BITS'(DEPTH - 1) || (count == COUNT_BITS'(DEPTH - 1) && !push);
  assign pop      = waiting && credit_left;
  assign pop_done = pop && entries[read_pointer][39:38] == RECORD_DONE;
  assign pop_ctx  = entries[read_pointer][41:40];

  // Queue, each entry clocked only by its own push
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [41:0] entry;
    logic        entry_clock;

    pme_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {push_ctx, push_record};
    end

    assign entries[k] = entry;
  end

  always_comb begin
    next_count = count;
    if (push && !pop) begin
      next_count = count + 1'b1;
    end else if (pop && !push) begin
      next_count = count - 1'b1;
    end
  end

  // Return, one credit a record
  always_comb begin
    next_credits = credits;
    if (pop && !credit) begin
      next_credits = credits - 1'b1;
    end else if (credit && !pop) begin
      next_credits = credits + 1'b1;
    end
  end

  // Keep the pop conditions in registers, since pop has a wide fanout
  always_ff @(posedge clk) begin
    if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
    if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
    count       <= next_count;
    credits     <= next_credits;
    waiting     <= next_count != '0;
    credit_left <= next_credits != '0;
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= CREDIT_BITS'(CREDITS);
      waiting       <= 1'b0;
      credit_left   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    span_valid <= pop;
    if (!rst_n) begin
      span_valid <= 1'b0;
    end
  end

  // Load the return word only on a pop or in reset
  logic output_clock;

  pme_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    span_data <= entries[read_pointer][39:0];
    if (!rst_n) begin
      span_data <= '0;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count != COUNT_BITS'(DEPTH))
    else $error("span queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit && !pop |-> credits != CREDIT_BITS'(CREDITS))
    else $error("more credits returned than spent");

endmodule
