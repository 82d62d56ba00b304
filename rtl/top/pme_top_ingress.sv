// Ingress registers

module pme_top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         clear_done,

  // MAC stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_bytes,
  input  logic [10:0]  in_flow,

  // Mask partition, one credit a beat
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic         ing_sop,
  output logic         ing_eop,
  output logic [4:0]   ing_bytes,
  output logic [10:0]  ing_flow,
  input  logic         ing_credit,

  output logic         packet_taken,
  output logic         idle
);

  localparam int CREDITS = 8;

  logic       ready;
  logic       take;
  logic [3:0] credit_count;
  logic [3:0] credit_count_next;
  logic       packet_open;
  logic       packet_open_next;
  logic       admit_next;

  // Gate ready with the reset, which is asserted asynchronously, so that no
  // beat is taken at a clk edge at which the core reset is low. The register
  // alone would fall only at the edge after the assertion.
  assign in_ready = ready && rst_n;
  assign take = in_valid && in_ready;
  assign credit_count_next = credit_count + {3'b0, ing_credit} - {3'b0, take};

  // Track packet boundaries as the mask partition does
  always_comb begin
    packet_open_next = packet_open;
    if (take) begin
      if (packet_open)
        packet_open_next = !in_eop;
      else
        packet_open_next = in_sop && !in_eop;
    end
  end

  // A packet in progress is taken to its end after ENABLE clears
  assign admit_next = clear_done && (enable || packet_open_next);

  // Ready is registered and promised only with a credit left, so every beat
  // taken goes on to the mask partition in the next cycle without a skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      credit_count <= 4'(CREDITS);
      packet_open <= 1'b0;
      packet_taken <= 1'b0;
      ing_valid <= 1'b0;
    end else begin
      ready <= admit_next && (credit_count_next != 4'd0);
      credit_count <= credit_count_next;
      packet_open <= packet_open_next;
      packet_taken <= take && !packet_open && in_sop;
      ing_valid <= take;
    end
  end

  // Beat registers at the south edge
  always_ff @(posedge clk) begin
    ing_data <= in_data;
    ing_sop <= in_sop;
    ing_eop <= in_eop;
    ing_bytes <= in_bytes;
    ing_flow <= in_flow;
  end

  assign idle = !ing_valid;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count <= 4'(CREDITS));

endmodule
