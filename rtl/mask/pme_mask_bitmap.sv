// Mask bitmap

module pme_mask_bitmap (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,

  // Registered span returns
  input  logic [3:0]       span_valid,
  input  logic [3:0][37:0] span_record,
  output logic [3:0]       span_credit,

  // Region clear, with the region's first beat
  input  logic             clear_valid,
  input  logic [7:0]       clear_row,
  output logic             write_next,

  // Egress read
  input  logic             egress_request,
  input  logic [7:0]       egress_row,
  output logic             egress_grant,
  output logic [127:0]     read_data,

  // Packet done, after the writes ahead of it
  output logic             scanned_valid,
  output logic [5:0]       scanned_tag
);

  logic         operation_write;
  logic         operation_done;
  logic [7:0]   operation_row;
  logic [1:0]   operation_window;
  logic         operation_full;
  logic [31:0]  operation_mask;
  logic [5:0]   operation_tag;
  logic         slot_free;

  logic         read_row_valid;
  logic         read_done;
  logic [5:0]   read_tag;
  logic [7:0]   read_row;
  logic [1:0]   read_window;
  logic         read_full;
  logic [31:0]  read_window_mask;
  logic [127:0] read_mask;

  logic         write_row_valid;
  logic         write_done;
  logic [5:0]   write_tag;
  logic [7:0]   write_row;
  logic [127:0] write_mask;
  logic [127:0] write_old;
  logic         write_forward;
  logic [127:0] forward_data;
  logic [127:0] write_word;
  logic         write_clk;
  logic         forward_clk;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;

  pme_mask_span u_span (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .span_valid       (span_valid),
    .span_record      (span_record),
    .span_credit      (span_credit),
    .slot_free        (slot_free),
    .operation_write  (operation_write),
    .operation_done   (operation_done),
    .operation_row    (operation_row),
    .operation_window (operation_window),
    .operation_full   (operation_full),
    .operation_mask   (operation_mask),
    .operation_tag    (operation_tag)
  );

  // Port slots
  //
  // A write comes two cycles after its read and cannot move, so it goes
  // first. Ingress never sends a region clear into a write slot, and the
  // clear goes before the egress read, which goes before a write-back read.
  assign slot_free = !write_row_valid && !clear_valid && !egress_request;
  assign egress_grant = egress_request && !write_row_valid && !clear_valid;
  assign write_next = read_row_valid;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_write_data = '0;
    if (write_row_valid) begin
      ram_address = write_row;
      ram_write_data = write_word;
    end else if (clear_valid) begin
      ram_address = clear_row;
    end else if (egress_request) begin
      ram_write = 1'b0;
      ram_address = egress_row;
    end else begin
      ram_enable = operation_write;
      ram_write = 1'b0;
      ram_address = operation_row;
    end
  end

  // One bit per buffer byte
  pme_sram_256x128 u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_row_valid <= operation_write;
      read_done <= operation_done;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= operation_tag;
    read_row <= operation_row;
    read_window <= operation_window;
    read_full <= operation_full;
    read_window_mask <= operation_mask;
  end

  // Place the window's bytes in the row, or set the whole row
  always_comb begin
    for (int window = 0; window < 4; window++) begin
      read_mask[32 * window +: 32] = read_full ? '1 : (read_window == 2'(window)) ? read_window_mask : '0;
    end
  end

  // Write stage
  //
  // The write of the previous cycle is not yet in the word that this
  // read, so it is forwarded when both rows match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row_valid <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_row_valid <= read_row_valid;
      write_done <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= read_tag;
    write_forward <= write_row_valid && (write_row == read_row);
  end

  // Clock the row words only after a write-back read
  pme_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (read_row_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= read_row;
    write_mask <= read_mask;
    write_old <= read_data;
  end

  // Keep the written word only for a read right behind it
  pme_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (write_row_valid),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= write_word;
  end

  assign write_word = write_old | write_mask | (write_forward ? forward_data : '0);

  assign scanned_valid = write_done;
  assign scanned_tag = write_tag;

  clear_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(clear_valid && write_row_valid));

endmodule
