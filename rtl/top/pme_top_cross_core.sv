// Core half of the register crossing

module pme_top_cross_core (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the ring half
  input  logic        cross_ring_held,
  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [15:0] cross_address,
  input  logic [31:0] cross_write_data,
  output logic        cross_acknowledge,
  output logic [31:0] cross_read_data,
  output logic        cross_core_waiting,

  // Register file
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_busy
);

  typedef enum logic [1:0] {
    SEEK,
    ARMED,
    RUN
  } cross_state_t;

  cross_state_t state;

  logic request_seen;
  logic ring_held_seen;
  logic issued;
  logic take_request;

  pme_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_request),
    .q     (request_seen)
  );

  // Free-running, so that the ring half is also seen during this half's reset
  pme_sync u_held_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_ring_held),
    .q     (ring_held_seen)
  );

  // Reset handshake
  // This half raises cross_core_waiting, with its acknowledge low, from its
  // reset until it runs.  It runs only after it has seen the ring half held,
  // which withdraws a request that the reset cancelled, and then seen it
  // leave.  The ring half leaves as soon as it sees cross_core_waiting, so
  // neither half waits for the other to run and resets that come together
  // cannot deadlock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ring_held_seen ? ARMED : SEEK;
      cross_core_waiting <= 1'b1;
    end else if ((state == SEEK) && ring_held_seen) begin
      state <= ARMED;
    end else if ((state == ARMED) && !ring_held_seen) begin
      cross_core_waiting <= 1'b0;
      state <= RUN;
    end
  end

  // Serve one request
  assign take_request = (state == RUN) && request_seen && !cross_acknowledge && !issued && !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      access_valid <= 1'b0;
      cross_acknowledge <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      if (take_request) begin
        issued <= 1'b1;
        access_valid <= 1'b1;
      end
      if (issued && access_done) begin
        issued <= 1'b0;
        cross_acknowledge <= 1'b1;
      end
      if (!request_seen && cross_acknowledge)
        cross_acknowledge <= 1'b0;
    end
  end

  // Sample the request fields once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (take_request) begin
      access_write <= cross_write;
      access_address <= cross_address;
      access_write_data <= cross_write_data;
    end
  end

  // Hold read data while the acknowledge is up
  always_ff @(posedge clk) begin
    if (issued && access_done)
      cross_read_data <= access_read_data;
  end

endmodule
