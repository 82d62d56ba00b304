// Packet tag table

module pme_mask_tag_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // Closed packet
  input  logic        close_valid,
  input  logic [5:0]  close_tag,
  input  logic [13:0] close_bytes,
  input  logic [10:0] close_flow,

  // Scan complete
  input  logic        scanned_valid,
  input  logic [5:0]  scanned_tag,

  // Oldest packet
  input  logic [5:0]  egress_tag,
  input  logic        release_valid,
  output logic        egress_scanned,

  // Lookup requests, egress first
  input  logic        egress_lookup,
  input  logic        descriptor_lookup,
  input  logic [5:0]  descriptor_tag,
  output logic        descriptor_grant,

  // Lookup result, one cycle after the grant
  output logic        result_egress,
  output logic        result_descriptor,
  output logic [5:0]  result_tag,
  output logic [13:0] result_bytes,
  output logic [10:0] result_flow,

  input  logic [6:0]  held_count
);

  logic [63:0][24:0] entries;
  logic [7:0]        group_clk;
  logic [63:0]       scanned;
  logic [5:0]        lookup_tag;
  logic [63:0]       result_select;
  logic [24:0]       result_entry;
  logic [5:0]        scanned_distance;

  // Length and flow of each closed packet, eight entries to a gate
  for (genvar group = 0; group < 8; group++) begin : g_group
    pme_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (close_valid && close_tag[5:3] == 3'(group)),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );

    for (genvar index = 0; index < 8; index++) begin : g_entry
      logic [24:0] entry;

      always_ff @(posedge group_clk[group]) begin
        if (close_tag[2:0] == 3'(index)) begin
          entry <= {close_bytes, close_flow};
        end
      end

      assign entries[8 * group + index] = entry;
    end
  end

  // Scanned flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanned <= '0;
    end else begin
      if (scanned_valid) begin
        scanned[scanned_tag] <= 1'b1;
      end
      if (release_valid) begin
        scanned[egress_tag] <= 1'b0;
      end
    end
  end

  assign egress_scanned = scanned[egress_tag];

  // Shared lookup port
  assign descriptor_grant = descriptor_lookup && !egress_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_egress <= 1'b0;
      result_descriptor <= 1'b0;
    end else begin
      result_egress <= egress_lookup;
      result_descriptor <= descriptor_grant;
    end
  end

  assign lookup_tag = egress_lookup ? egress_tag : descriptor_tag;

  always_ff @(posedge clk) begin
    result_tag <= lookup_tag;
    result_select <= 64'd1 << lookup_tag;
  end

  always_comb begin
    result_entry = '0;
    for (int entry = 0; entry < 64; entry++) begin
      result_entry = result_entry | (entries[entry] & {25{result_select[entry]}});
    end
  end

  assign result_bytes = result_entry[24:11];
  assign result_flow = result_entry[10:0];

  // Packet-done records name a held packet that is not yet scanned
  assign scanned_distance = scanned_tag - egress_tag;

  done_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !scanned_valid || {1'b0, scanned_distance} < held_count);
  done_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(scanned_valid && scanned[scanned_tag]));
  tag_reuse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(close_valid && scanned[close_tag]));
  release_scanned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !release_valid || scanned[egress_tag]);

endmodule
