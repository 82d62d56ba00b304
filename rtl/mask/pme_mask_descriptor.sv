// Packet descriptors

module pme_mask_descriptor (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        close_valid,
  input  logic        credit,

  // Tag table lookup
  output logic        lookup_request,
  output logic [5:0]  lookup_tag,
  input  logic        lookup_grant,
  input  logic        result_valid,
  input  logic [5:0]  result_tag,
  input  logic [13:0] result_bytes,
  input  logic [10:0] result_flow,

  // Descriptor port
  output logic        desc_valid,
  output logic [5:0]  desc_tag,
  output logic [10:0] desc_start,
  output logic [13:0] desc_bytes,
  output logic [10:0] desc_flow
);

  logic [6:0] pending;
  logic [3:0] credits;
  logic [7:0] region;
  logic [7:0] regions;
  logic       port_clk;

  // Closed packets wait in the tag table, in arrival order
  assign lookup_request = (pending != 7'd0) && (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      credits <= 4'd8;
      lookup_tag <= '0;
    end else begin
      pending <= pending + {6'd0, close_valid} - {6'd0, lookup_grant};
      credits <= credits + {3'd0, credit} - {3'd0, lookup_grant};
      if (lookup_grant) begin
        lookup_tag <= lookup_tag + 6'd1;
      end
    end
  end

  // Packets follow each other in the buffer, each from a region boundary
  assign regions = {1'b0, result_bytes[13:7]} + {7'd0, result_bytes[6:0] != 7'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region <= '0;
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= result_valid;
      if (result_valid) begin
        region <= region + regions;
      end
    end
  end

  // Descriptor registers, clocked at a result or in reset
  pme_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (result_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      desc_tag <= '0;
      desc_start <= '0;
      desc_bytes <= '0;
      desc_flow <= '0;
    end else begin
      desc_tag <= result_tag;
      desc_start <= {region, 3'b000};
      desc_bytes <= result_bytes;
      desc_flow <= result_flow;
    end
  end

  // Credit and queue limits
  credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(credit && credits == 4'd8 && !lookup_grant));
  pending_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(close_valid && pending == 7'd64 && !lookup_grant));

endmodule
