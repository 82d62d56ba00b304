// Ring half release probe

module pme_crossing_probe (
  input logic ring_clk,
  input logic rst_n,
  input logic cross_ring_held,
  input logic core_waiting_seen,
  input logic acknowledge_seen
);

  int held_edges  = 0;
  int releases    = 0;
  int both_seen   = 0;

  // Count held edges, releases and edges that see waiting with the acknowledge up
  always @(posedge ring_clk) begin
    if (rst_n === 1'b1 && cross_ring_held === 1'b1) begin
      held_edges++;
      if (core_waiting_seen === 1'b1 && acknowledge_seen === 1'b0)
        releases++;
      if (core_waiting_seen === 1'b1 && acknowledge_seen !== 1'b0)
        both_seen++;
    end
  end

  final
    $display("PROBE crossing %m: %0d held edges out of reset, %0d releases, %0d edges with waiting and the acknowledge seen together",
             held_edges, releases, both_seen);

endmodule

bind pme_top_cross_ring pme_crossing_probe u_crossing_probe (
  .ring_clk          (ring_clk),
  .rst_n             (rst_n),
  .cross_ring_held   (cross_ring_held),
  .core_waiting_seen (core_waiting_seen),
  .acknowledge_seen  (acknowledge_seen)
);
