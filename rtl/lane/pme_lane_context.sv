// Scan context

module pme_lane_context
  import pme_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Turns of this context
  input  logic         request_slot,
  input  logic         issue_slot,

  // Load
  input  logic         load,
  input  logic [5:0]   load_tag,
  input  logic [10:0]  load_start,
  input  logic [13:0]  load_bytes,
  input  logic [33:0]  load_state,

  // Work request
  output logic         work_request,

  // Fetch and feed
  output logic         fetch_request,
  output logic [10:0]  fetch_address,
  input  logic         feed,
  input  logic [127:0] feed_data,

  // Issue
  output logic         byte_ready,
  output logic         end_ready,
  input  logic         issue_byte,
  input  logic         issue_end,
  output logic [7:0]   next_byte,
  output logic [14:0]  next_address,
  output logic         next_first,

  // DFA state
  input  logic         select,
  input  logic [11:0]  select_state,
  input  logic [7:0]   select_attach,
  output logic [11:0]  state,
  output logic [7:0]   attach,

  // Packet
  output logic [5:0]   tag,
  output carry_t       restore,
  input  logic         done,
  output logic         idle
);

  typedef enum logic [2:0] {
    ASK,
    WAIT,
    SCAN,
    FLUSH,
    FINISH,
    CLOSE
  } status_t;

  status_t      status;
  logic [14:0]  byte_address;
  logic [13:0]  bytes_left;
  logic         first;
  logic [10:0]  beats_left;
  logic         more_beats;
  logic         fetch_pending;
  logic [1:0]   buffer_valid;
  logic         read_slot;
  logic         write_slot;
  logic [127:0] buffer [2];
  logic [10:0]  beat_total;
  logic         last_byte;
  logic         beat_done;
  logic         beat_arrives;

  assign beat_done    = byte_address[3:0] == 4'hf || last_byte;
  assign beat_arrives = feed && fetch_pending;
  assign beat_total   = {1'b0, load_bytes[13:4]} + {10'd0, load_bytes[3:0] != 4'd0};

  // Raise requests
  assign work_request  = request_slot && status == ASK;
  assign fetch_request = request_slot && status == SCAN && more_beats && !fetch_pending && !(&buffer_valid);
  assign byte_ready    = status == SCAN && buffer_valid[read_slot];
  assign end_ready     = status == FINISH;
  assign idle          = status == ASK || status == WAIT;

  // Offer the next byte
  assign next_byte    = buffer[read_slot][8 * byte_address[3:0] +: 8];
  assign next_address = byte_address;
  assign next_first   = first;

  // Step through the packet
  always_ff @(posedge clk) begin
    case (status)
      ASK: begin
        if (request_slot) begin
          status <= WAIT;
        end
      end
      WAIT: begin
        if (load) begin
          status <= SCAN;
        end
      end
      SCAN: begin
        if (issue_byte && last_byte) begin
          status <= FLUSH;
        end
      end
      // Wait one turn, so that the last byte's spans are seen before the end pass
      FLUSH: begin
        if (issue_slot) begin
          status <= FINISH;
        end
      end
      FINISH: begin
        if (issue_end) begin
          status <= CLOSE;
        end
      end
      CLOSE: begin
        if (done) begin
          status <= ASK;
        end
      end
      default: begin
        status <= ASK;
      end
    endcase
    if (!rst_n) begin
      status <= ASK;
    end
  end

  // Take the packet
  always_ff @(posedge clk) begin
    if (load && status == WAIT) begin
      tag     <= load_tag;
      restore <= load_state[13:0];
    end
  end

  // Advance the byte pointer, flagging the packet's last byte a byte ahead
  always_ff @(posedge clk) begin
    if (load && status == WAIT) begin
      byte_address <= {load_start, 4'h0};
      bytes_left   <= load_bytes;
      last_byte    <= load_bytes == 14'd1;
      first        <= 1'b1;
    end else if (issue_byte) begin
      byte_address <= byte_address + 15'd1;
      bytes_left   <= bytes_left - 14'd1;
      last_byte    <= bytes_left == 14'd2;
      first        <= 1'b0;
    end
  end

  // Advance the beat pointer
  always_ff @(posedge clk) begin
    if (load && status == WAIT) begin
      fetch_address <= load_start;
      beats_left    <= beat_total;
      more_beats    <= 1'b1;
    end else if (fetch_request) begin
      fetch_address <= fetch_address + 11'd1;
      beats_left    <= beats_left - 11'd1;
      more_beats    <= beats_left != 11'd1;
    end
  end

  // Fill and drain the line buffer
  always_ff @(posedge clk) begin
    if (load && status == WAIT) begin
      fetch_pending <= 1'b0;
      buffer_valid  <= 2'b00;
      read_slot     <= 1'b0;
      write_slot    <= 1'b0;
    end else begin
      if (fetch_request) begin
        fetch_pending <= 1'b1;
      end
      if (beat_arrives) begin
        fetch_pending            <= 1'b0;
        buffer_valid[write_slot] <= 1'b1;
        write_slot               <= !write_slot;
      end
      if (issue_byte && beat_done) begin
        buffer_valid[read_slot] <= 1'b0;
        read_slot               <= !read_slot;
      end
    end
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      buffer_valid  <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_arrives) begin
      buffer[write_slot] <= feed_data;
    end
  end

  // Update the DFA state
  always_ff @(posedge clk) begin
    if (load && status == WAIT) begin
      state  <= load_state[33:22];
      attach <= load_state[21:14];
    end else if (select) begin
      state  <= select_state;
      attach <= select_attach;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetch_request |-> !fetch_pending)
    else $error("second fetch outstanding");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) feed |-> fetch_pending)
    else $error("beat without a request");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> status == WAIT && load_bytes != 14'd0)
    else $error("load of a context that did not ask, or of an empty packet");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_byte |-> byte_ready && issue_slot)
    else $error("byte issued out of turn");

endmodule
