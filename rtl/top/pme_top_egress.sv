// Egress registers

module pme_top_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Mask partition, one credit a beat
  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic         egr_sop,
  input  logic         egr_eop,
  input  logic [4:0]   egr_bytes,
  input  logic [10:0]  egr_flow,
  output logic         egr_credit,

  // Traffic-manager stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [4:0]   out_bytes,
  output logic [10:0]  out_flow,

  output logic         packet_sent
);

  // Seven entries and the output register hold the partition's eight credits
  localparam int BEAT_BITS = 146;
  localparam int DEPTH = 7;

  logic [BEAT_BITS-1:0] fifo_entry [DEPTH];
  logic [BEAT_BITS-1:0] head;
  logic [DEPTH-1:0]     write_slot;
  logic [DEPTH-1:0]     read_slot;
  logic [2:0]           fifo_count;
  logic                 beat_valid;
  logic                 push;
  logic                 load;
  logic                 send;
  logic                 output_enable;
  logic                 output_clk;

  // Gate valid with the reset, which is asserted asynchronously, so that no
  // beat is sent at a clk edge at which the core reset is low. The register
  // alone would fall only at the edge after the assertion.
  assign out_valid = beat_valid && rst_n;

  assign push = egr_valid;
  assign send = out_valid && out_ready;
  assign load = (fifo_count != 3'd0) && (!beat_valid || out_ready);

  // Advance one-hot slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (push)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (load)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      fifo_count <= fifo_count + {2'b0, push} - {2'b0, load};
    end
  end

  // Clock each entry only for a push into its slot
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                 entry_enable;
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    assign entry_enable = (push && write_slot[i]) || !rst_n;

    pme_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && write_slot[i])
        entry <= {egr_flow, egr_bytes, egr_eop, egr_sop, egr_data};
    end

    assign fifo_entry[i] = entry;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({BEAT_BITS{read_slot[i]}} & fifo_entry[i]);
    end
  end

  // Fill the output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (load)
      beat_valid <= 1'b1;
    else if (send)
      beat_valid <= 1'b0;
  end

  // Clock the output fields only while the store holds a beat
  assign output_enable = (fifo_count != 3'd0) || !rst_n;

  pme_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Sideband fields are reset so that no control output is unknown
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bytes <= '0;
      out_flow <= '0;
    end else if (load) begin
      out_sop <= head[128];
      out_eop <= head[129];
      out_bytes <= head[134:130];
      out_flow <= head[145:135];
    end
  end

  always_ff @(posedge output_clk) begin
    if (load)
      out_data <= head[127:0];
  end

  // Return a credit for every beat sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_credit <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      egr_credit <= send;
      packet_sent <= send && out_sop;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && (fifo_count == 3'(DEPTH)) && !load));

endmodule
