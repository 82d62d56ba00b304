// Packet buffer banks

module pme_mask_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Ingress write, never refused
  input  logic         write_valid,
  input  logic [10:0]  write_address,
  input  logic [127:0] write_data,

  // Feed read
  input  logic         feed_request,
  input  logic [10:0]  feed_address,
  output logic         feed_grant,
  output logic [127:0] feed_data,

  // Egress read
  input  logic         egress_request,
  input  logic [10:0]  egress_address,
  output logic         egress_grant,
  output logic [127:0] egress_data
);

  logic [2:0]   write_bank;
  logic [2:0]   feed_bank;
  logic [2:0]   egress_bank;
  logic         feed_blocked;
  logic         egress_blocked;
  logic         collision;
  logic         egress_turn;

  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [7:0]   bank_row [8];
  logic [127:0] bank_data [8];

  logic         feed_read;
  logic [7:0]   feed_select;
  logic [7:0]   egress_select;
  logic [127:0] feed_word;
  logic [127:0] egress_word;
  logic         feed_clk;
  logic         egress_clk;

  assign write_bank = write_address[2:0];
  assign feed_bank = feed_address[2:0];
  assign egress_bank = egress_address[2:0];

  // Bank arbitration
  //
  // The ingress write always takes its bank, so a decided beat is never held
  // back. Ingress walks the banks in order and only returns to a bank at once
  // when a packet starts, which 64 tags bound. The feed and egress reads take
  // turns when they meet on a bank, so neither waits on the other twice in a
  // row.
  assign feed_blocked = write_valid && (write_bank == feed_bank);
  assign egress_blocked = write_valid && (write_bank == egress_bank);
  assign collision = feed_request && egress_request && (feed_bank == egress_bank) && !feed_blocked;
  assign feed_grant = feed_request && !feed_blocked && !(collision && egress_turn);
  assign egress_grant = egress_request && !egress_blocked && !(collision && !egress_turn);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank] = write_valid && (write_bank == 3'(bank));
      bank_enable[bank] = bank_write[bank]
                          || (feed_grant && feed_bank == 3'(bank))
                          || (egress_grant && egress_bank == 3'(bank));
      if (bank_write[bank]) begin
        bank_row[bank] = write_address[10:3];
      end else if (feed_grant && feed_bank == 3'(bank)) begin
        bank_row[bank] = feed_address[10:3];
      end else begin
        bank_row[bank] = egress_address[10:3];
      end
    end
  end

  // Banks, interleaved by beat address bits 2:0
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    pme_sram_256x128 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_row[bank]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_turn <= 1'b0;
      feed_read <= 1'b0;
    end else begin
      if (collision) begin
        egress_turn <= !egress_turn;
      end
      feed_read <= feed_grant;
    end
  end

  always_ff @(posedge clk) begin
    feed_select <= feed_grant ? 8'd1 << feed_bank : 8'd0;
    egress_select <= egress_grant ? 8'd1 << egress_bank : 8'd0;
  end

  // Bank outputs, selected one-hot
  always_comb begin
    feed_word = '0;
    egress_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      feed_word = feed_word | (bank_data[bank] & {128{feed_select[bank]}});
      egress_word = egress_word | (bank_data[bank] & {128{egress_select[bank]}});
    end
  end

  // Read data registers
  //
  // The feed register holds its beat to keep the bus quiet. The egress
  // register is taken only after its own read, so it holds at other edges.
  pme_clock_gate u_feed_gate (
    .clk       (clk),
    .enable    (feed_read),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_data <= feed_word;
  end

  pme_clock_gate u_egress_gate (
    .clk       (clk),
    .enable    (egress_select != 8'd0),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_data <= egress_word;
  end

endmodule
