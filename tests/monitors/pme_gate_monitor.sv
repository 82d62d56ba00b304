// Clock gate monitor

module pme_gate_monitor
  import pme_monitor_pkg::*;
(
  input logic clk,
  input logic gated_clk
);

  string  path;
  bit     holds_reset;
  bit     ring_access;
  bit     seen_idle  = 1'b0;
  bit     seen_reset = 1'b0;
  int     edges      = 0;
  int     edges_seen = 0;
  int     reports    = 0;

  // Gates whose registers have a reset value: the lane's slot, guard and
  // span output gates, the mask partition's descriptor gate and every
  // register gate of the top
  function automatic bit reset_in_enable(string gate);
    if (starts_with(gate, "u_lane"))
      return contains(gate, ".u_track.g_stage[") || contains(gate, ".u_span_fifo.u_output_clock_gate");
    if (starts_with(gate, "u_mask"))
      return contains(gate, ".u_descriptor.u_clock_gate");
    return !starts_with(gate, "u_flow_table.");
  endfunction

  // Gates that a register access over the ring opens in an idle block: the
  // register file's sequencer and the flow-state memories
  function automatic bit opened_by_ring(string gate);
    return gate == "u_regs.u_access_gate" || starts_with(gate, "u_flow_table.");
  endfunction

  task automatic report(string message);
    reports++;
    if (reports <= REPORT_LIMIT)
      $display("MONITOR FAIL gate %s: %s", path, message);
  endtask

  initial begin
    path        = design_path($sformatf("%m"));
    holds_reset = reset_in_enable(path);
    ring_access = opened_by_ring(path);
    gates_watched++;
    if (holds_reset)
      gates_held_reset++;
    if (ring_access)
      gates_ring_access++;
  end

  always @(posedge gated_clk)
    edges++;

  // Judge the edge of this cycle at the falling edge, after every gate has passed it or not
  always @(negedge clk) begin
    bit passed;
    passed     = edges != edges_seen;
    edges_seen = edges;

    if (idle_window && !ring_access) begin
      if (!seen_idle)
        gates_seen_idle++;
      seen_idle = 1'b1;
      if (passed) begin
        idle_faults++;
        report($sformatf("passed the clk edge of cycle %0d while the block was idle", cycle));
      end
    end

    if (reset_settled && holds_reset) begin
      if (!seen_reset)
        gates_seen_reset++;
      seen_reset = 1'b1;
      if (!passed) begin
        reset_faults++;
        report($sformatf("held back the clk edge of cycle %0d in a settled core reset", cycle));
      end
    end
  end

endmodule

bind pme_clock_gate pme_gate_monitor u_gate_monitor (
  .clk       (clk),
  .gated_clk (gated_clk)
);
