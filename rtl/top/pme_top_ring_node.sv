// Register ring node

module pme_top_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Crossing to the core half
  output logic        cross_ring_held,
  output logic        cross_request,
  output logic        cross_write,
  output logic [15:0] cross_address,
  output logic [31:0] cross_write_data,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_read_data,
  input  logic        cross_core_waiting
);

  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_READ  = 4'd2;

  logic        word_valid;
  logic        word_is_data;
  logic [31:0] word;
  logic        expect_data;

  logic        header;
  logic        data_word;
  logic [7:0]  hops;
  logic [3:0]  command;
  logic        act;
  logic        forward;
  logic        refuse;
  logic        launch_header;
  logic        read_valid_flag;
  logic [31:0] out_word;
  logic        out_valid;

  logic        frame_acted;
  logic        frame_launch;
  logic        frame_write;
  logic [15:0] frame_address;

  logic        start;
  logic        busy;
  logic        complete;
  logic        complete_read;
  logic [31:0] complete_data;
  logic [31:0] read_buffer;
  logic        read_ok;

  // Register input words, header and data in turn
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_is_data <= 1'b0;
      expect_data <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
      word_is_data <= expect_data;
      if (ring_in_valid)
        expect_data <= !expect_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= ring_in_data;
  end

  // Decode the header
  assign header = word_valid && !word_is_data;
  assign data_word = word_valid && word_is_data;
  assign hops = word[31:24];
  assign command = word[23:20];
  assign act = header && !word[19] && (hops == 8'd0);
  assign forward = header && !word[19] && (hops != 8'd0);

  // Refuse every frame while the crossing is held or busy
  assign refuse = cross_ring_held || busy;
  assign launch_header = act && !refuse && ((command == COMMAND_WRITE) || (command == COMMAND_READ));
  assign read_valid_flag = read_ok && !busy && !launch_header;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      frame_acted <= 1'b0;
      frame_launch <= 1'b0;
    end else if (header) begin
      frame_acted <= act;
      frame_launch <= launch_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_write <= (command == COMMAND_WRITE);
      frame_address <= word[15:0];
    end
  end

  // Send every word two cycles after it arrives
  always_comb begin
    if (act)
      out_word = {word[31:20], 1'b1, refuse, read_valid_flag, word[16:0]};
    else if (forward)
      out_word = {hops - 8'd1, word[23:0]};
    else if (data_word && frame_acted)
      out_word = read_buffer;
    else
      out_word = word;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= word_valid;
  end

  // Gate valid with the reset, which is asserted asynchronously, so that no
  // word leaves at a ring_clk edge at which the ring reset is low. The
  // register alone would fall only at the edge after the assertion.
  assign ring_out_valid = out_valid && rst_n;

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_word;
  end

  // Start the access with the data word
  assign start = data_word && frame_launch;

  pme_top_cross_ring u_cross_ring (
    .ring_clk           (ring_clk),
    .rst_n              (cross_rst_n),
    .start              (start),
    .start_write        (frame_write),
    .start_address      (frame_address),
    .start_write_data   (word),
    .busy               (busy),
    .complete           (complete),
    .complete_read      (complete_read),
    .complete_data      (complete_data),
    .cross_ring_held    (cross_ring_held),
    .cross_request      (cross_request),
    .cross_write        (cross_write),
    .cross_address      (cross_address),
    .cross_write_data   (cross_write_data),
    .cross_acknowledge  (cross_acknowledge),
    .cross_read_data    (cross_read_data),
    .cross_core_waiting (cross_core_waiting)
  );

  // Keep the read buffer
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      read_buffer <= '0;
      read_ok <= 1'b0;
    end else if (complete && complete_read) begin
      read_buffer <= complete_data;
      read_ok <= 1'b1;
    end else if (start && !frame_write) begin
      read_ok <= 1'b0;
    end
  end

  // The sender holds ring_in_valid low until the ring reset is synchronized
  assert property (@(posedge ring_clk) !rst_n |-> !ring_in_valid);

endmodule
