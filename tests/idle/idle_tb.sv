// Idle clock gate testbench

// Count the cycles in which a gate's enable is set, while the testbench counts
module idle_gate_probe (
  input logic clk,
  input logic enable
);

  longint open_cycles = 0;
  longint cycles      = 0;

  always @(posedge clk) begin
    if (idle_tb.counting) begin
      cycles++;
      if (enable === 1'b1)
        open_cycles++;
    end
  end

  always @(idle_tb.report) begin
    $display("IDLE GATE %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind pme_clock_gate idle_gate_probe u_idle_probe (.clk(clk), .enable(enable));

module idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pme_tb_pkg::*;

  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_PHASE_NS  = 2.3;
  localparam int  RESET_CYCLES   = 50;
  localparam int  SETTLE_CYCLES  = 2000;
  localparam int  WINDOW_CYCLES  = 4096;

  // Clocks and resets
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Design ports, with no packet offered
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [4:0]   out_bytes;
  logic [10:0]  out_flow;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  flathead_pme dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (128'd0),
    .in_sop         (1'b0),
    .in_eop         (1'b0),
    .in_bytes       (5'd0),
    .in_flow        (11'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_bytes      (out_bytes),
    .out_flow       (out_flow),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  pme_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  bit   counting = 1'b0;
  event report;
  int   valid_cycles = 0;

  // Count cycles with a valid output in the window, which must stay at zero
  always @(posedge clk) begin
    if (counting && (out_valid !== 1'b0 || ring_out_valid !== 1'b0))
      valid_cycles++;
  end

  task automatic note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic wait_status(string what, int bit_index);
    logic [31:0] value;
    for (int poll = 0; poll < 64; poll++) begin
      ring.read(REG_STATUS, value);
      if (value[bit_index] === 1'b1)
        return;
    end
    $error("STATUS %08h: %s not set", value, what);
  endtask

  // Smallest legal table set: every root word quiet and back to the root
  task automatic load_empty_tables();
    ring.write(REG_CTRL, 32'd1 << CTRL_LOAD_MODE);
    ring.write(REG_TABLE_INDEX, 32'h0000);
    for (int word = 0; word < 1024; word++)
      ring.write(REG_TABLE_DATA, 32'h0000_0000);
    ring.write(REG_TABLE_INDEX, 32'h1000);
    for (int word = 0; word < 512; word++)
      ring.write(REG_TABLE_DATA, 32'h0000_0000);
    ring.write(REG_TABLE_INDEX, 32'h2000);
    for (int word = 0; word < 256; word++)
      ring.write(REG_TABLE_DATA, 32'h0000_0100);
    ring.write(REG_CTRL, 32'd0);
    wait_status("CLEAR_DONE after load-done", STATUS_CLEAR_DONE);
  endtask

  initial begin
    logic [31:0] status;

    // Release the resets
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    @(posedge ring_clk);
    #3.0 ring_rst_n = 1'b1;
    ring.check_enable = 1'b1;
    repeat (3) @(negedge ring_clk);
    $asserton(0, dut);
    note("resets released");

    // Load the tables and set ENABLE
    load_empty_tables();
    note("tables loaded");
    ring.write(REG_CTRL, 32'd1 << CTRL_ENABLE);
    note("ENABLE set");

    // Let the block settle, then count over the idle window
    repeat (SETTLE_CYCLES) @(posedge clk);
    ring.read(REG_STATUS, status);
    note($sformatf("STATUS %08h before the window", status));
    @(negedge clk);
    $dumpfile("idle_window.vcd");
    $dumpvars(0, dut);
    counting = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge clk);
    counting = 1'b0;
    $dumpoff;
    note($sformatf("%0d idle cycles counted", WINDOW_CYCLES));

    // One line per gate
    -> report;
    #1;
    $display("IDLE WINDOW %0d cycles, %0d with a valid output, %0d ring errors",
             WINDOW_CYCLES, valid_cycles, ring.errors);
    if (valid_cycles == 0 && ring.errors == 0 && status[STATUS_CLEAR_DONE] === 1'b1)
      $display("IDLE RUN DONE");
    else
      $display("IDLE RUN FAILED");
    $finish;
  end

endmodule
