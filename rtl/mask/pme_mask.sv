// Mask partition

module pme_mask (
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   scan_out,

  // Ingress
  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [4:0]   ing_bytes,
  input  logic [10:0]  ing_flow,
  output logic         ing_credit,

  // Egress
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [4:0]   egr_bytes,
  output logic [10:0]  egr_flow,
  input  logic         egr_credit,

  // Descriptors
  output logic         desc_valid,
  output logic [5:0]   desc_tag,
  output logic [10:0]  desc_start,
  output logic [13:0]  desc_bytes,
  output logic [10:0]  desc_flow,
  input  logic         desc_credit,

  // Fetch requests
  input  logic         fetch0_valid,
  input  logic [1:0]   fetch0_ctx,
  input  logic [10:0]  fetch0_addr,
  input  logic         fetch1_valid,
  input  logic [1:0]   fetch1_ctx,
  input  logic [10:0]  fetch1_addr,
  input  logic         fetch2_valid,
  input  logic [1:0]   fetch2_ctx,
  input  logic [10:0]  fetch2_addr,
  input  logic         fetch3_valid,
  input  logic [1:0]   fetch3_ctx,
  input  logic [10:0]  fetch3_addr,

  // Feed bus
  output logic [3:0]   feed_valid,
  output logic [1:0]   feed_ctx,
  output logic [127:0] feed_data,

  // Span returns, kind not used here
  // verilator lint_off UNUSEDSIGNAL
  input  logic         span0_valid,
  input  logic [39:0]  span0_data,
  input  logic         span1_valid,
  input  logic [39:0]  span1_data,
  input  logic         span2_valid,
  input  logic [39:0]  span2_data,
  input  logic         span3_valid,
  input  logic [39:0]  span3_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         span0_credit,
  output logic         span1_credit,
  output logic         span2_credit,
  output logic         span3_credit,

  // Status
  output logic         reg_empty,
  output logic         reg_drop,
  output logic         reg_cut
);

  logic             reset_n;

  // Input port registers
  logic             ing_valid_q;
  logic [127:0]     ing_data_q;
  logic             ing_sop_q;
  logic             ing_eop_q;
  logic [4:0]       ing_bytes_q;
  logic [10:0]      ing_flow_q;
  logic             egr_credit_q;
  logic             desc_credit_q;
  logic [3:0]       fetch_valid_q;
  logic [3:0][1:0]  fetch_ctx_q;
  logic [3:0][10:0] fetch_addr_q;
  logic [3:0]       span_valid_q;
  logic [3:0][37:0] span_record_q;
  logic [3:0]       span_credit;

  // Ingress
  logic             ingress_write_valid;
  logic [10:0]      ingress_write_address;
  logic [127:0]     ingress_write_data;
  logic             close_valid;
  logic [5:0]       close_tag;
  logic [13:0]      close_bytes;
  logic [10:0]      close_flow;
  logic [6:0]       held_count;
  logic             ingress_idle;
  logic             bitmap_write_next;

  // Tag table
  logic             egress_scanned;
  logic             descriptor_lookup;
  logic [5:0]       descriptor_tag;
  logic             descriptor_grant;
  logic             result_egress;
  logic             result_descriptor;
  logic [5:0]       result_tag;
  logic [13:0]      result_bytes;
  logic [10:0]      result_flow;
  logic             scanned_valid;
  logic [5:0]       scanned_tag;

  // Egress
  logic [5:0]       egress_tag;
  logic             egress_lookup;
  logic             egress_bitmap_request;
  logic [7:0]       egress_bitmap_row;
  logic             egress_bitmap_grant;
  logic [127:0]     bitmap_read_data;
  logic             egress_read_request;
  logic [10:0]      egress_read_address;
  logic             egress_read_grant;
  logic [127:0]     egress_read_data;
  logic             release_valid;
  logic [7:0]       release_region;
  logic             egress_idle;

  // Feed
  logic             feed_read_request;
  logic [10:0]      feed_read_address;
  logic             feed_read_grant;

  assign scan_out = '0;

  // Partition reset
  //
  // The reset is registered once here, so its tree gets a whole cycle. The
  // input port registers take rst_n directly, so a transfer in the first cycle
  // after reset is still taken.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid_q <= 1'b0;
      egr_credit_q <= 1'b0;
      desc_credit_q <= 1'b0;
      fetch_valid_q <= '0;
      span_valid_q <= '0;
    end else begin
      ing_valid_q <= ing_valid;
      egr_credit_q <= egr_credit;
      desc_credit_q <= desc_credit;
      fetch_valid_q <= {fetch3_valid, fetch2_valid, fetch1_valid, fetch0_valid};
      span_valid_q <= {span3_valid, span2_valid, span1_valid, span0_valid};
    end
  end

  always_ff @(posedge clk) begin
    ing_data_q <= ing_data;
    ing_sop_q <= ing_sop;
    ing_eop_q <= ing_eop;
    ing_bytes_q <= ing_bytes;
    ing_flow_q <= ing_flow;
    fetch_ctx_q <= {fetch3_ctx, fetch2_ctx, fetch1_ctx, fetch0_ctx};
    fetch_addr_q <= {fetch3_addr, fetch2_addr, fetch1_addr, fetch0_addr};
    span_record_q[0] <= {span0_data[39:38], span0_data[35:0]};
    span_record_q[1] <= {span1_data[39:38], span1_data[35:0]};
    span_record_q[2] <= {span2_data[39:38], span2_data[35:0]};
    span_record_q[3] <= {span3_data[39:38], span3_data[35:0]};
  end

  pme_mask_ingress u_ingress (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (reset_n),
    .beat_valid        (ing_valid_q),
    .beat_data         (ing_data_q),
    .beat_sop          (ing_sop_q),
    .beat_eop          (ing_eop_q),
    .beat_bytes        (ing_bytes_q),
    .beat_flow         (ing_flow_q),
    .credit            (ing_credit),
    .drop              (reg_drop),
    .cut               (reg_cut),
    .release_region    (release_region),
    .release_valid     (release_valid),
    .bitmap_write_next (bitmap_write_next),
    .held_count        (held_count),
    .write_valid       (ingress_write_valid),
    .write_address     (ingress_write_address),
    .write_data        (ingress_write_data),
    .close_valid       (close_valid),
    .close_tag         (close_tag),
    .close_bytes       (close_bytes),
    .close_flow        (close_flow),
    .idle              (ingress_idle)
  );

  pme_mask_tag_table u_tag_table (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (reset_n),
    .close_valid       (close_valid),
    .close_tag         (close_tag),
    .close_bytes       (close_bytes),
    .close_flow        (close_flow),
    .scanned_valid     (scanned_valid),
    .scanned_tag       (scanned_tag),
    .egress_tag        (egress_tag),
    .release_valid     (release_valid),
    .egress_scanned    (egress_scanned),
    .egress_lookup     (egress_lookup),
    .descriptor_lookup (descriptor_lookup),
    .descriptor_tag    (descriptor_tag),
    .descriptor_grant  (descriptor_grant),
    .result_egress     (result_egress),
    .result_descriptor (result_descriptor),
    .result_tag        (result_tag),
    .result_bytes      (result_bytes),
    .result_flow       (result_flow),
    .held_count        (held_count)
  );

  pme_mask_descriptor u_descriptor (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (reset_n),
    .close_valid    (close_valid),
    .credit         (desc_credit_q),
    .lookup_request (descriptor_lookup),
    .lookup_tag     (descriptor_tag),
    .lookup_grant   (descriptor_grant),
    .result_valid   (result_descriptor),
    .result_tag     (result_tag),
    .result_bytes   (result_bytes),
    .result_flow    (result_flow),
    .desc_valid     (desc_valid),
    .desc_tag       (desc_tag),
    .desc_start     (desc_start),
    .desc_bytes     (desc_bytes),
    .desc_flow      (desc_flow)
  );

  pme_mask_egress u_egress (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (reset_n),
    .credit         (egr_credit_q),
    .tag            (egress_tag),
    .scanned        (egress_scanned),
    .lookup_request (egress_lookup),
    .result_valid   (result_egress),
    .result_bytes   (result_bytes),
    .result_flow    (result_flow),
    .bitmap_request (egress_bitmap_request),
    .bitmap_row     (egress_bitmap_row),
    .bitmap_grant   (egress_bitmap_grant),
    .bitmap_data    (bitmap_read_data),
    .read_request   (egress_read_request),
    .read_address   (egress_read_address),
    .read_grant     (egress_read_grant),
    .read_data      (egress_read_data),
    .release_valid  (release_valid),
    .release_region (release_region),
    .idle           (egress_idle),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_sop        (egr_sop),
    .egr_eop        (egr_eop),
    .egr_bytes      (egr_bytes),
    .egr_flow       (egr_flow)
  );

  pme_mask_feed u_feed (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (reset_n),
    .fetch_valid  (fetch_valid_q),
    .fetch_ctx    (fetch_ctx_q),
    .fetch_addr   (fetch_addr_q),
    .read_request (feed_read_request),
    .read_address (feed_read_address),
    .read_grant   (feed_read_grant),
    .feed_valid   (feed_valid),
    .feed_ctx     (feed_ctx)
  );

  pme_mask_buffer u_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (reset_n),
    .write_valid    (ingress_write_valid),
    .write_address  (ingress_write_address),
    .write_data     (ingress_write_data),
    .feed_request   (feed_read_request),
    .feed_address   (feed_read_address),
    .feed_grant     (feed_read_grant),
    .feed_data      (feed_data),
    .egress_request (egress_read_request),
    .egress_address (egress_read_address),
    .egress_grant   (egress_read_grant),
    .egress_data    (egress_read_data)
  );

  pme_mask_bitmap u_bitmap (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (reset_n),
    .span_valid     (span_valid_q),
    .span_record    (span_record_q),
    .span_credit    (span_credit),
    .clear_valid    (ingress_write_valid && ingress_write_address[2:0] == 3'b000),
    .clear_row      (ingress_write_address[10:3]),
    .write_next     (bitmap_write_next),
    .egress_request (egress_bitmap_request),
    .egress_row     (egress_bitmap_row),
    .egress_grant   (egress_bitmap_grant),
    .read_data      (bitmap_read_data),
    .scanned_valid  (scanned_valid),
    .scanned_tag    (scanned_tag)
  );

  assign span0_credit = span_credit[0];
  assign span1_credit = span_credit[1];
  assign span2_credit = span_credit[2];
  assign span3_credit = span_credit[3];

  // Empty flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_empty <= 1'b1;
    end else begin
      reg_empty <= (held_count == 7'd0) && ingress_idle && egress_idle;
    end
  end

endmodule
