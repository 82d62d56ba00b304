// Ring half of the register crossing

module pme_top_cross_ring (
  input  logic        ring_clk,
  input  logic        rst_n,

  // Node side
  input  logic        start,
  input  logic        start_write,
  input  logic [15:0] start_address,
  input  logic [31:0] start_write_data,
  output logic        busy,
  output logic        complete,
  output logic        complete_read,
  output logic [31:0] complete_data,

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

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } cross_state_t;

  cross_state_t state;

  logic acknowledge_seen;
  logic core_waiting_seen;
  logic launch;

  // Free-running, so that the core half is also seen during this half's reset
  pme_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cross_acknowledge),
    .q     (acknowledge_seen)
  );

  pme_sync u_waiting_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cross_core_waiting),
    .q     (core_waiting_seen)
  );

  // Stay held until the core half is seen reset and waiting with its acknowledge low
  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      cross_ring_held <= 1'b1;
    else if (core_waiting_seen && !acknowledge_seen)
      cross_ring_held <= 1'b0;
  end

  // Run a four-phase request and acknowledge
  assign launch = start && !cross_ring_held && (state == IDLE);
  assign busy = (state != IDLE);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_request <= 1'b0;
      complete <= 1'b0;
    end else begin
      complete <= 1'b0;
      case (state)
        IDLE: begin
          if (launch) begin
            cross_request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            cross_request <= 1'b0;
            complete <= 1'b1;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_seen)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the fields stable while the request is up
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      cross_write <= start_write;
      cross_address <= start_address;
      cross_write_data <= start_write_data;
    end
  end

  // Capture read data, stable while the acknowledge is up
  always_ff @(posedge ring_clk) begin
    if ((state == REQUEST) && acknowledge_seen)
      complete_data <= cross_read_data;
  end

  assign complete_read = !cross_write;

endmodule
