// Mask ingress

module pme_mask_ingress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Registered ingress port
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [4:0]   beat_bytes,
  input  logic [10:0]  beat_flow,
  output logic         credit,
  output logic         drop,
  output logic         cut,

  // Buffer occupancy
  input  logic [7:0]   release_region,
  input  logic         release_valid,
  input  logic         bitmap_write_next,
  output logic [6:0]   held_count,

  // Buffer write, one cycle after the decision
  output logic         write_valid,
  output logic [10:0]  write_address,
  output logic [127:0] write_data,

  // Closed packet
  output logic         close_valid,
  output logic [5:0]   close_tag,
  output logic [13:0]  close_bytes,
  output logic [10:0]  close_flow,

  output logic         idle
);

  localparam logic [9:0] CUT_BEAT = 10'd575;

  logic [3:0]   beat_last;
  logic [144:0] fifo_head;
  logic         fifo_empty;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [3:0]   head_last;
  logic [10:0]  head_flow;

  logic         open;
  logic         discard;
  logic [9:0]   beat_count;
  logic [10:0]  write_pointer;
  logic [5:0]   tag;
  logic [10:0]  open_flow;

  logic         head_valid;
  logic         stray;
  logic         start;
  logic         body;
  logic         tail;
  logic         buffer_full;
  logic         tags_full;
  logic         clear_blocked;
  logic         room;
  logic         store;
  logic         admit;
  logic         pop;
  logic [9:0]   stored_before;
  logic         at_cut;
  logic         close;
  logic         cut_now;
  logic         stage_clk;

  // Short or oversized byte counts read as a full beat, held as 0
  always_comb begin
    if (beat_eop && beat_bytes != 5'd0 && beat_bytes < 5'd16) begin
      beat_last = beat_bytes[3:0];
    end else begin
      beat_last = 4'd0;
    end
  end

  // Input FIFO, one entry per credit
  pme_mask_fifo #(
    .WIDTH (145),
    .DEPTH (8)
  ) u_fifo (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (beat_valid),
    .push_data ({beat_data, beat_sop, beat_eop, beat_last, beat_flow}),
    .pop       (pop),
    .head      (fifo_head),
    .empty     (fifo_empty)
  );

  assign head_data = fifo_head[144:17];
  assign head_sop = fifo_head[16];
  assign head_eop = fifo_head[15];
  assign head_last = fifo_head[14:11];
  assign head_flow = fifo_head[10:0];

  // Beat classes
  assign head_valid = !fifo_empty;
  assign stray = head_valid && !open && !discard && !head_sop;
  assign start = head_valid && !open && !discard && head_sop;
  assign body = head_valid && open;
  assign tail = head_valid && discard;

  // Room for the beat
  //
  // A region's first beat waits while a span write holds the next bitmap slot,
  // because the region clear must go out in the same cycle as the beat.
  assign buffer_full = (held_count != 7'd0) && (write_pointer == {release_region, 3'b000});
  assign tags_full = held_count[6];
  assign clear_blocked = (write_pointer[2:0] == 3'b000) && bitmap_write_next;
  assign room = !buffer_full && !clear_blocked;

  assign admit = start && !tags_full && room;
  assign store = admit || (body && room);
  assign pop = store || stray || tail;

  // Packet end or cut
  assign stored_before = start ? 10'd0 : beat_count;
  assign at_cut = (stored_before == CUT_BEAT);
  assign close = store && (head_eop || at_cut);
  assign cut_now = store && !head_eop && at_cut;

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      discard <= 1'b0;
      beat_count <= '0;
      write_pointer <= '0;
      tag <= '0;
      held_count <= '0;
    end else begin
      if (store) begin
        open <= !close;
      end
      if (store && close) begin
        beat_count <= '0;
        write_pointer <= {write_pointer[10:3] + 8'd1, 3'b000};
      end else if (store) begin
        beat_count <= stored_before + 10'd1;
        write_pointer <= write_pointer + 11'd1;
      end
      if (cut_now) begin
        discard <= 1'b1;
      end else if (tail && head_eop) begin
        discard <= 1'b0;
      end
      if (close) begin
        tag <= tag + 6'd1;
      end
      held_count <= held_count + {6'd0, admit} - {6'd0, release_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      open_flow <= head_flow;
    end
  end

  // Write and close stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      close_valid <= 1'b0;
      credit <= 1'b0;
      drop <= 1'b0;
      cut <= 1'b0;
    end else begin
      write_valid <= store;
      close_valid <= close;
      credit <= pop;
      drop <= stray || (pop && head_sop && (open || discard));
      cut <= cut_now;
    end
  end

  // Clock the stage only while a beat waits
  //
  // The stage is read only after a stored beat, and a beat is stored only from
  // a FIFO that is not empty.
  pme_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (!fifo_empty),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_address <= write_pointer;
    write_data <= head_data;
    close_tag <= tag;
    close_bytes <= {stored_before + 10'(head_last == 4'd0), head_last};
    close_flow <= start ? head_flow : open_flow;
  end

  assign idle = fifo_empty && !beat_valid && !write_valid && !close_valid;

  // Held count underflow
  release_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(release_valid && held_count == 7'd0));

endmodule
