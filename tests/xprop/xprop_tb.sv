// Four-state output testbench

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pme_tb_pkg::*;

  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_PHASE_NS  = 2.3;
  localparam int  RESET_CYCLES   = 50;
  localparam int  SETTLE_CYCLES  = 16;
  localparam int  RING_SETTLE    = 4;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  PACKETS        = 12;
  localparam int  REPORT_LIMIT   = 20;
  localparam int  WATCHED        = 28;
  localparam real DRAIN_LIMIT_NS = 20000.0;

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

  // Design ports
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data  = '0;
  logic         in_sop   = 1'b0;
  logic         in_eop   = 1'b0;
  logic [4:0]   in_bytes = '0;
  logic [10:0]  in_flow  = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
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
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_bytes       (in_bytes),
    .in_flow        (in_flow),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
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

  // MAC side: queued beats, each held until taken
  logic [145:0] queue [$];
  int           beats_taken  = 0;
  int           packets_sent = 0;
  int           packets_out  = 0;
  bit           back_pressure = 1'b0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beats_taken++;
      void'(queue.pop_front());
    end
    if (queue.size() > 0) begin
      {in_eop, in_sop, in_bytes, in_flow, in_data} <= queue[0];
      in_valid <= 1'b1;
    end else begin
      in_valid <= 1'b0;
    end
    if (out_valid && out_ready && out_eop)
      packets_out++;
    out_ready <= !back_pressure || ($urandom % 4 != 0);
  end

  task automatic queue_packet(int flow, int beats);
    logic [4:0] last_bytes;
    last_bytes = 5'(1 + $urandom % 16);
    for (int beat = 0; beat < beats; beat++)
      queue.push_back({beat == beats - 1, beat == 0, beat == beats - 1 ? last_bytes : 5'd16,
                       11'(flow), {$urandom, $urandom, $urandom, $urandom}});
    packets_sent++;
  endtask

  // X watch on the control outputs and the partitions' handshakes
  bit          core_watch = 1'b0;
  bit          ring_watch = 1'b0;
  int          unknown_cycles [string];
  int          reports = 0;
  longint      watched_cycles = 0;

  task automatic watch(string name, logic [3:0] value);
    if (!unknown_cycles.exists(name))
      unknown_cycles[name] = 0;
    if ($isunknown(value)) begin
      unknown_cycles[name]++;
      reports++;
      if (reports <= REPORT_LIMIT)
        $display("[%0.3f ns] X on %s (%b)", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      watched_cycles++;
      watch("in_ready", in_ready);
      watch("out_valid", out_valid);
      watch("out_sop", out_sop);
      watch("out_eop", out_eop);
      watch("lane work_valid", dut.lane_work_valid);
      watch("lane load_valid", dut.lane_load_valid);
      watch("lane save_valid", dut.lane_save_valid);
      watch("lane guard_event", dut.lane_guard_event);
      watch("lane fetch_valid", dut.lane_fetch_valid);
      watch("lane feed_valid", dut.lane_feed_valid);
      watch("lane span_valid", dut.lane_span_valid);
      watch("lane span_credit", dut.lane_span_credit);
      watch("lane tbl_valid", dut.lane_tbl_valid);
      watch("lane tbl_rvalid", dut.lane_tbl_rvalid);
      watch("mask ing_valid", dut.ing_valid);
      watch("mask ing_credit", dut.ing_credit);
      watch("mask egr_valid", dut.egr_valid);
      watch("mask egr_credit", dut.egr_credit);
      watch("mask desc_valid", dut.desc_valid);
      watch("mask desc_credit", dut.desc_credit);
      watch("mask fetch_valid", dut.band_fetch_valid);
      watch("mask span_valid", dut.band_span_valid);
      watch("mask span_credit", dut.span_credit);
      watch("mask feed_valid", dut.feed_valid);
      watch("mask reg_empty", dut.reg_empty);
      watch("mask reg_drop", dut.reg_drop);
      watch("mask reg_cut", dut.reg_cut);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch)
      watch("ring_out_valid", ring_out_valid);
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

  // Empty pattern set: no labelled edges, every root word quiet and back to the root
  task automatic load_empty_tables();
    ring.write(REG_CTRL, 32'd1 << CTRL_LOAD_MODE);
    ring.write(REG_TABLE_INDEX, 32'h0000);
    for (int word = 0; word < 1024; word++)
      ring.write(REG_TABLE_DATA, 32'h0000_0000);
    note("transition table written");
    ring.write(REG_TABLE_INDEX, 32'h1000);
    for (int word = 0; word < 512; word++)
      ring.write(REG_TABLE_DATA, 32'h0000_0000);
    ring.write(REG_TABLE_INDEX, 32'h2000);
    for (int word = 0; word < 256; word++)
      ring.write(REG_TABLE_DATA, 32'h0000_0100);
    note("associated and root tables written");
    ring.write(REG_CTRL, 32'd0);
    wait_status("CLEAR_DONE after load-done", STATUS_CLEAR_DONE);
  endtask

  initial begin
    int failures;
    realtime drain_start;

    // Resets, with the watch armed once they have acted. The design's own
    // assertions are held off until then too, since their disable conditions
    // are still X at the first edges.
    $assertoff(0, dut);
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_watch = 1'b1;
        $asserton(0, dut);
      end
      begin
        repeat (RING_SETTLE) @(posedge ring_clk);
        ring_watch = 1'b1;
      end
    join_none
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    @(posedge ring_clk);
    #3.0 ring_rst_n = 1'b1;
    ring.check_enable = 1'b1;
    repeat (3) @(negedge ring_clk);
    note("resets released");

    // Idle, tables not loaded
    repeat (IDLE_CYCLES) @(posedge clk);
    note($sformatf("%0d idle cycles without tables", IDLE_CYCLES));

    // Minimal load, then a few packets
    load_empty_tables();
    ring.write(REG_CTRL, 32'd1 << CTRL_ENABLE);
    note("empty tables loaded, ENABLE set");
    back_pressure = 1'b1;
    for (int packet = 0; packet < PACKETS; packet++)
      queue_packet(1 + packet % 5, 1 + $urandom % 6);
    drain_start = $realtime;
    while (packets_out < packets_sent && $realtime - drain_start < DRAIN_LIMIT_NS)
      @(posedge clk);
    note($sformatf("%0d of %0d packets out, %0d beats taken", packets_out, packets_sent, beats_taken));
    back_pressure = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Verdict
    failures = 0;
    foreach (unknown_cycles[name])
      if (unknown_cycles[name] > 0) begin
        failures++;
        $display("%s: X in %0d cycles", name, unknown_cycles[name]);
      end
    $display("SUMMARY %0d signals watched over %0d clk cycles, %0d with X; %0d of %0d packets out; %0d ring errors",
             unknown_cycles.num(), watched_cycles, failures, packets_out, packets_sent, ring.errors);
    if (failures == 0 && packets_sent == PACKETS && packets_out == PACKETS && ring.errors == 0
        && unknown_cycles.num() == WATCHED) begin
      $display("XPROP PASS");
    end else begin
      $error("unknown control outputs, lost packets or ring errors");
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
