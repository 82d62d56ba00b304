// Mask egress

module pme_mask_egress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         credit,

  // Oldest packet
  output logic [5:0]   tag,
  input  logic         scanned,
  output logic         lookup_request,
  input  logic         result_valid,
  input  logic [13:0]  result_bytes,
  input  logic [10:0]  result_flow,

  // Bitmap row of the current region
  output logic         bitmap_request,
  output logic [7:0]   bitmap_row,
  input  logic         bitmap_grant,
  input  logic [127:0] bitmap_data,

  // Buffer read, data two cycles after the grant
  output logic         read_request,
  output logic [10:0]  read_address,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  // Freed space
  output logic         release_valid,
  output logic [7:0]   release_region,
  output logic         idle,

  // Egress port
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [4:0]   egr_bytes,
  output logic [10:0]  egr_flow
);

  typedef enum logic [1:0] {
    WAIT,
    LOOKUP,
    SEND
  } state_t;

  state_t       state;
  logic [7:0]   region;
  logic [10:0]  address;
  logic [9:0]   beats_left;
  logic [4:0]   last_bytes;
  logic [6:0]   regions;
  logic [10:0]  flow;
  logic         first;
  logic         need_bitmap;
  logic [3:0]   credits;
  logic         bitmap_pending;
  logic [127:0] mask_row;
  logic         send;
  logic         last;

  logic         read_valid;
  logic         read_sop;
  logic         read_eop;
  logic [4:0]   read_bytes;
  logic [10:0]  read_flow;
  logic [2:0]   read_offset;

  logic         mask_valid;
  logic         mask_sop;
  logic         mask_eop;
  logic [4:0]   mask_bytes;
  logic [10:0]  mask_flow;
  logic [15:0]  mask_bits;
  logic [127:0] masked_data;

  logic         row_clk;
  logic         mask_clk;
  logic         port_clk;

  // Requests
  assign lookup_request = (state == WAIT) && scanned;
  assign bitmap_request = (state == SEND) && need_bitmap;
  assign bitmap_row = address[10:3];
  assign read_request = (state == SEND) && !need_bitmap && (credits != 4'd0);
  assign read_address = address;
  assign last = (beats_left == 10'd1);
  assign send = read_request && read_grant;
  assign release_valid = send && last;
  assign release_region = region;

  // Packet walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      tag <= '0;
      region <= '0;
      need_bitmap <= 1'b0;
      credits <= 4'd8;
    end else begin
      credits <= credits + {3'd0, credit} - {3'd0, send};
      case (state)
        WAIT: begin
          if (scanned) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (result_valid) begin
            state <= SEND;
            need_bitmap <= 1'b1;
          end
        end
        SEND: begin
          if (bitmap_request && bitmap_grant) begin
            need_bitmap <= 1'b0;
          end
          if (send) begin
            need_bitmap <= (address[2:0] == 3'd7);
          end
          if (send && last) begin
            state <= WAIT;
            tag <= tag + 6'd1;
            region <= region + {1'b0, regions};
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      address <= {region, 3'b000};
      beats_left <= result_bytes[13:4] + {9'd0, result_bytes[3:0] != 4'd0};
      regions <= result_bytes[13:7] + {6'd0, result_bytes[6:0] != 7'd0};
      flow <= result_flow;
      first <= 1'b1;
    end else if (send) begin
      address <= address + 11'd1;
      beats_left <= beats_left - 10'd1;
      first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      if (result_bytes[3:0] == 4'd0) begin
        last_bytes <= 5'd16;
      end else begin
        last_bytes <= {1'b0, result_bytes[3:0]};
      end
    end
  end

  // Bitmap row capture
  //
  // The next row is read only after every beat of this region has been read,
  // and each beat takes its 16 bits one cycle after its read, so one row
  // register is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_pending <= 1'b0;
    end else begin
      bitmap_pending <= bitmap_request && bitmap_grant;
    end
  end

  pme_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (bitmap_pending),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    mask_row <= bitmap_data;
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      read_sop <= first;
      read_eop <= last;
      read_bytes <= last ? last_bytes : 5'd16;
      read_flow <= flow;
      read_offset <= address[2:0];
    end
  end

  // Mask stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= read_valid;
    end
  end

  pme_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_sop <= read_sop;
    mask_eop <= read_eop;
    mask_bytes <= read_bytes;
    mask_flow <= read_flow;
    mask_bits <= mask_row[{read_offset, 4'b0000} +: 16];
  end

  // Replace masked digits
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (mask_bits[index] && read_data[8*index +: 8] >= 8'h30 && read_data[8*index +: 8] <= 8'h39) begin
        masked_data[8*index +: 8] = 8'h2A;
      end else begin
        masked_data[8*index +: 8] = read_data[8*index +: 8];
      end
    end
  end

  // Egress port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      egr_bytes <= '0;
      egr_flow <= '0;
    end else begin
      egr_valid <= mask_valid;
      if (mask_valid) begin
        egr_sop <= mask_sop;
        egr_eop <= mask_eop;
        egr_bytes <= mask_bytes;
        egr_flow <= mask_flow;
      end
    end
  end

  pme_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (mask_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    egr_data <= masked_data;
  end

  assign idle = (state == WAIT) && !read_valid && !mask_valid && !egr_valid;

  // Credit limit and lookup timing
  credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(credit && credits == 4'd8 && !send));
  lookup_result: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state != LOOKUP || result_valid);

endmodule
