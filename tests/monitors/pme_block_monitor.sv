// Block state monitor

module pme_block_monitor
  import pme_monitor_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       out_valid,
  input logic [4:0] status
);

  // STATUS bits
  localparam int LOAD_MODE    = 1;
  localparam int CLEAR_DONE   = 2;
  localparam int BUFFER_EMPTY = 3;
  localparam int FLOWS_IDLE   = 4;

  // A window opens only after the block has been idle this long. The counters
  // trail out_valid by a cycle and the status bits trail the partitions by a
  // few register stages, so this leaves a wide margin.
  localparam int QUIET_CYCLES = 32;

  // A core reset counts as settled from this many edges on, once the
  // registered partition resets have reached every gate's enable
  localparam int RESET_SETTLE_EDGES = 8;

  int     calm_cycles  = 0;
  int     reset_edges  = 0;
  int     windows      = 0;
  longint idle_cycles  = 0;
  int     resets       = 0;
  longint reset_cycles = 0;
  longint window_start = 0;

  // Judge the block at each edge from the values that the edge samples
  always @(posedge clk) begin
    cycle++;

    // Count settled reset edges
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges == RESET_SETTLE_EDGES)
        resets++;
    end else begin
      reset_edges = 0;
    end
    reset_settled = reset_edges >= RESET_SETTLE_EDGES;
    if (reset_settled)
      reset_cycles++;

    // Open and close idle windows
    if (rst_n === 1'b1 && in_valid === 1'b0 && out_valid === 1'b0
        && status[CLEAR_DONE] === 1'b1 && status[BUFFER_EMPTY] === 1'b1
        && status[FLOWS_IDLE] === 1'b1 && status[LOAD_MODE] === 1'b0)
      calm_cycles++;
    else
      calm_cycles = 0;
    if (calm_cycles == QUIET_CYCLES + 1) begin
      windows++;
      window_start = cycle;
    end
    if (idle_window && calm_cycles <= QUIET_CYCLES)
      $display("MONITOR note: idle window of %0d cycles from cycle %0d", cycle - window_start, window_start);
    idle_window = calm_cycles > QUIET_CYCLES;
    if (idle_window)
      idle_cycles++;
  end

  final begin
    $display("MONITOR gate idle: %0d of %0d gates judged in %0d idle cycles (%0d windows), %0d left to ring accesses, %0d faults",
             gates_seen_idle, gates_watched, idle_cycles, windows, gates_ring_access, idle_faults);
    $display("MONITOR gate reset: %0d of %0d gates with reset values judged in %0d settled reset cycles (%0d resets), %0d faults",
             gates_seen_reset, gates_held_reset, reset_cycles, resets, reset_faults);
  end

endmodule

bind flathead_pme pme_block_monitor u_block_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (in_valid),
  .out_valid (out_valid),
  .status    (u_regs.status[4:0])
);
