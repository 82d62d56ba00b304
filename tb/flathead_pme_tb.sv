// Flathead-PME testbench

module flathead_pme_tb;

  import pme_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_PHASE_NS  = 2.3;
  localparam real RING_FAST_NS   = 2.0;
  localparam int  STATUS_POLLS   = 64;
  localparam int  ERROR_LIMIT    = 50;
  localparam int  FLOW_MACROS    = 8;

  // Sixteen contexts peak at 4.0 payload bytes per cycle and fifteen at 3.75
  localparam real RESET_RATE_MIN = 3.8;

  // Throughput target of the specification
  localparam real TARGET_RATE = 3.6;

  // Clocks and resets
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns  = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cycles since the core reset was last released
  longint cycle = 0;
  longint release_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      release_cycle = cycle;
  end

  // Ring clock edges never meet clk edges. A new period is taken only at a falling
  // edge of the 8 ns grid, so the ring keeps its phase to clk after a fast stretch.
  real    ring_period_ns  = RING_PERIOD_NS;
  real    ring_running_ns = RING_PERIOD_NS;
  longint ring_time_ps    = 0;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      if (ring_time_ps % longint'(RING_PERIOD_NS * 1000.0) == 0)
        ring_running_ns = ring_period_ns;
      #(ring_running_ns / 2.0);
      ring_clk = 1'b1;
      #(ring_running_ns / 2.0);
      ring_clk = 1'b0;
      ring_time_ps += longint'(ring_running_ns * 1000.0);
    end
  end

  // Design ports
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [4:0]   in_bytes;
  logic [10:0]  in_flow;
  logic         out_valid;
  logic         out_ready;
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

  pme_mac_source source (
    .clk      (clk),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_sop   (in_sop),
    .in_eop   (in_eop),
    .in_bytes (in_bytes),
    .in_flow  (in_flow),
    .in_ready (in_ready)
  );

  pme_egress_sink sink (
    .clk       (clk),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_sop   (out_sop),
    .out_eop   (out_eop),
    .out_bytes (out_bytes),
    .out_flow  (out_flow)
  );

  // Run settings
  string test_name   = "";
  string case_name   = "";
  string cases_dir   = "tests/cases";
  string tables_name = "shipped";
  int    seed        = 1;
  real   watchdog_us = 600.0;
  real   fast_ring_ns = RING_FAST_NS;
  real   stall_us    = 100.0;
  string follow_ons  = "";
  string run_label   = "";
  int    errors      = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR [%0.3f ns] %s: %s", $realtime, run_label, message);
  endtask

  task automatic note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    int total;
    total = errors + ring.errors + sink.errors;
    note($sformatf("egress gaps: %0d beats inside regions with out_ready high, largest gap %0d cycles, limit %0d",
                   sink.gap_beats, sink.gap_max, sink.GAP_LIMIT));
    $display("SUMMARY %s%s: %0d ingress beats, %0d egress beats, %0d ring frames (%0d busy, %0d with a gap), %0d mismatched beats, %0d errors",
             test_name, follow_ons == "" ? "" : {" then ", follow_ons}, source.beats_taken, sink.beats_received, ring.frames, ring.busy_frames, ring.gap_frames,
             sink.mismatched_beats, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog and progress
  initial begin
    int      last_progress;
    int      progress;
    realtime last_change;
    realtime last_report;
    last_progress = -1;
    last_change   = 0.0;
    last_report   = 0.0;
    forever begin
      #(1000.0);
      progress = source.beats_taken + sink.beats_received + ring.frames;
      if (progress != last_progress) begin
        last_progress = progress;
        last_change   = $realtime;
      end else if ($realtime - last_change > stall_us * 1000.0) begin
        fail($sformatf("watchdog: no beat and no ring frame for %0.0f us", stall_us));
        finish_run();
      end
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run longer than %0.0f us", watchdog_us));
        finish_run();
      end
      if (errors + ring.errors + sink.errors > ERROR_LIMIT) begin
        fail($sformatf("stopped after more than %0d errors", ERROR_LIMIT));
        finish_run();
      end
      if ($realtime - last_report >= 25000.0) begin
        last_report = $realtime;
        note($sformatf("progress: %0d ingress beats, egress beat %0d of %0d, %0d ring frames",
                       source.beats_taken, sink.position, sink.expected_count, ring.frames));
      end
    end
  end

  // Register access
  task automatic expect_register(string name, logic [15:0] address, logic [31:0] wanted,
                                 logic [31:0] mask = '1);
    logic [31:0] value;
    ring.read(address, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, wanted, mask));
  endtask

  task automatic wait_status(string what, logic [31:0] bits);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ring.read(REG_STATUS, value);
      if ((value & bits) == bits)
        return;
    end
    fail($sformatf("STATUS %08h: %s not set after %0d reads", value, what, STATUS_POLLS));
  endtask

  task automatic set_enable();
    ring.write(REG_CTRL, 32'd1 << CTRL_ENABLE);
    expect_register("STATUS after ENABLE", REG_STATUS, 32'h5, 32'h7);
    expect_register("ERROR after ENABLE", REG_ERROR, 32'd0);
  endtask

  // Tables, with a copy of every word written. A line holds 48 bits, so bit 48 marks
  // the entries that the file did not fill.
  logic [48:0] table_writes [MAX_WRITES];
  logic [31:0] shadow [3][1024];
  bit          shadow_written [3][1024];
  logic [31:0] shadow_index = '0;

  // Change the ring clock between frames and wait until it runs at the new period
  task automatic set_ring_period(real period);
    ring_period_ns = period;
    wait (ring_running_ns == period);
    @(negedge ring_clk);
  endtask

  // Table loads and flow-table sweeps run on a fast ring clock, except in the
  // workload run, which keeps 8 ns throughout. The ring master learns a wider
  // frame spacing there, so its own spacing is put back afterwards.
  int nominal_idle_cycles = 1;

  task automatic fast_ring_begin();
    if (fast_ring_ns == RING_PERIOD_NS)
      return;
    nominal_idle_cycles = ring.idle_cycles;
    set_ring_period(fast_ring_ns);
  endtask

  task automatic fast_ring_end();
    if (fast_ring_ns == RING_PERIOD_NS)
      return;
    set_ring_period(RING_PERIOD_NS);
    ring.idle_cycles = nominal_idle_cycles;
  endtask

  task automatic play_tables(string name);
    string path;
    int    handle;
    int    count;
    int    words [3];
    logic [15:0] address;
    logic [31:0] value;
    int    table_select;
    path = {cases_dir, "/tables_", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("table file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_WRITES; i++)
      table_writes[i] = 49'd1 << 48;
    $readmemh(path, table_writes);
    count = 0;
    while (count < MAX_WRITES && !table_writes[count][48])
      count++;
    foreach (shadow_written[t, w])
      shadow_written[t][w] = 1'b0;
    words = '{0, 0, 0};
    note($sformatf("loading tables_%s: %0d ring writes, ring_clk %0.1f ns", name, count, fast_ring_ns));
    fast_ring_begin();
    for (int i = 0; i < count; i++) begin
      address = table_writes[i][47:32];
      value   = table_writes[i][31:0];
      if (address == REG_TABLE_INDEX) begin
        shadow_index = value;
      end else if (address == REG_TABLE_DATA) begin
        table_select = int'(shadow_index[13:12]);
        if (table_select < 3) begin
          shadow[table_select][shadow_index[9:0]] = value;
          shadow_written[table_select][shadow_index[9:0]] = 1'b1;
          words[table_select]++;
        end
        shadow_index[9:0] = shadow_index[9:0] + 10'd1;
      end
      ring.write(address, value);
      if (i % 512 == 511)
        note($sformatf("tables_%s: %0d of %0d writes", name, i + 1, count));
    end
    note($sformatf("tables_%s loaded: %0d transition, %0d associated, %0d root words; %0d ring frames so far, %0d busy, frames %0d cycles apart",
                   name, words[0], words[1], words[2], ring.frames, ring.busy_frames, 4 + ring.idle_cycles));
    fast_ring_end();
  endtask

  task automatic load_tables(string name);
    ring.write(REG_CTRL, 32'd1 << CTRL_LOAD_MODE);
    expect_register("STATUS in load mode", REG_STATUS, 32'h2, 32'h3);
    play_tables(name);
    ring.write(REG_CTRL, 32'd0);
    wait_status("CLEAR_DONE after load-done", 32'd1 << STATUS_CLEAR_DONE);
  endtask

  // Both resets at power-up
  task automatic power_up();
    // Keep the design's assertions off until its reset has acted, since
    // gate-level runs start from random and all-ones states
    $assertoff;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(50.0);
    $asserton;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
    ring.check_enable = 1'b1;
    sink.checking     = 1'b1;
    note("resets released");

    // Ring stays quiet while its reset release is synchronized
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic bring_up(string tables, bit enable);
    ring.pass_checks();
    wait_status("CLEAR_DONE after power-up", 32'd1 << STATUS_CLEAR_DONE);
    expect_register("STATUS after reset", REG_STATUS, 32'h1c, 32'h1f);
    expect_register("ERROR after reset", REG_ERROR, 32'd0);
    expect_register("PKT_IN after reset", REG_PKT_IN, 32'd0);
    load_tables(tables);
    if (enable) begin
      set_enable();
      note($sformatf("bring-up done with tables_%s, ENABLE set", tables));
    end else begin
      note($sformatf("bring-up done with tables_%s", tables));
    end
  endtask

  // Vector streams
  function automatic string vector_path(int phase, string direction);
    return $sformatf("%s/%s.p%0d.%s.hex", cases_dir, case_name, phase, direction);
  endfunction

  task automatic load_phase(int phase, output bit present);
    int in_count;
    int out_count;
    sink.load(vector_path(phase, "out"), out_count);
    source.load(vector_path(phase, "in"), in_count);
    present = in_count > 0 && out_count > 0;
    if (in_count > 0 && out_count == 0)
      fail($sformatf("%s is missing", vector_path(phase, "out")));
    if (out_count > 0 && in_count == 0)
      fail($sformatf("%s is missing", vector_path(phase, "in")));
    if (present)
      note($sformatf("%s.p%0d: %0d ingress beats, %0d egress beats in %0d packets",
                     case_name, phase, in_count, out_count, sink.expected_packets));
  endtask

  task automatic wait_phase(int phase);
    while (!source.finished() || !sink.finished())
      repeat (16) @(posedge clk);
    note($sformatf("%s.p%0d done: %0d egress beats, %0d mismatched in this run so far", case_name, phase,
                   sink.expected_count, sink.mismatched_beats));
  endtask

  // A third of the egress stream sent, inside an egress packet and, while ingress runs, inside an ingress packet
  task automatic wait_mid_traffic();
    int target;
    target = sink.expected_count / 3 > 1 ? sink.expected_count / 3 : 1;
    while (!(sink.position >= target && sink.inside_packet() && (source.finished() || source.inside_packet()))) begin
      if (sink.finished()) begin
        fail("traffic ended before a point inside a packet was reached");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic final_checks(logic [31:0] error_expected);
    logic [31:0] value;
    wait_status("BUFFER_EMPTY and FLOWS_IDLE", (32'd1 << STATUS_BUFFER_EMPTY) | (32'd1 << STATUS_FLOWS_IDLE));
    expect_register("PKT_IN", REG_PKT_IN, source.packets_taken);
    expect_register("PKT_OUT", REG_PKT_OUT, sink.packets_received);
    expect_register("BEAT_DROP", REG_BEAT_DROP, source.expected_drops);
    expect_register("PKT_CUT", REG_PKT_CUT, source.expected_cuts);
    expect_register("ERROR", REG_ERROR, error_expected);
    ring.read(REG_GUARD, value);
    note($sformatf("counters: PKT_IN %0d, PKT_OUT %0d, BEAT_DROP %0d, PKT_CUT %0d, GUARD %0d",
                   source.packets_taken, sink.packets_received, source.expected_drops, source.expected_cuts, value));
  endtask

  // Payload throughput over whole rounds of the steady window
  task automatic report_throughput(string figure, bit whole_rounds);
    int  packets;
    int  first;
    int  count;
    real value;
    packets = sink.expected_packets;
    if (packets < 8) begin
      fail($sformatf("%0d packets are too few to measure %s", packets, figure));
      return;
    end
    first = packets >= 48 ? 16 : packets / 4;
    count = packets >= 48 ? packets - 16 - first : packets / 2;
    if (whole_rounds && count >= 16)
      count = count / 16 * 16;
    void'($value$plusargs("measure_from=%d", first));
    void'($value$plusargs("measure_count=%d", count));
    measure_throughput(figure, first, count, value);
  endtask

  task automatic measure_throughput(string figure, int first, int count, output real value);
    int      packets;
    longint  bytes;
    realtime start;
    realtime stop;
    real     cycles;
    packets = sink.expected_packets;
    if (first + count >= packets)
      count = packets - 1 - first;
    bytes = 0;
    for (int packet = first; packet < first + count; packet++)
      bytes += sink.packet_length[packet];
    start  = sink.packet_start[first];
    stop   = sink.packet_start[first + count];
    cycles = (stop - start) / period_ns;
    value  = cycles > 0.0 ? real'(bytes) / cycles : 0.0;
    note($sformatf("%s: packets %0d to %0d, %0d bytes in %0.0f cycles (%0.1f to %0.1f ns)",
                   figure, first, first + count - 1, bytes, cycles, start, stop));
    note($sformatf("%s: %0.3f from the first to the last beat of those packets, for comparison", figure,
                   real'(bytes) / ((sink.packet_end[first + count - 1] - start) / period_ns + 1.0)));
    $display("FIGURE %s %0.3f", figure, value);
    $display("FIGURE %s_from_ns %0.1f", figure, start);
    $display("FIGURE %s_to_ns %0.1f", figure, stop);
  endtask

  // Span records of each packet of a phase, as the model counts them. Bit 16
  // marks the entries that the file did not fill.
  logic [16:0] packet_spans [MAX_PACKETS];

  task automatic load_spans(int phase, output int count);
    string path;
    int    handle;
    path = vector_path(phase, "spans");
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    $fclose(handle);
    for (int i = 0; i < MAX_PACKETS; i++)
      packet_spans[i] = 17'd1 << 16;
    $readmemh(path, packet_spans);
    while (count < MAX_PACKETS && !packet_spans[count][16])
      count++;
  endtask

  // Payload bytes and spans per cycle over the second round of sixteen packets
  // of a dense phase. Every context is busy then, and ingress still waits on
  // the block.
  task automatic report_dense_rate(string name, int phase, string payload);
    int     first;
    int     count;
    int     listed;
    longint spans;
    real    rate;
    real    cycles;
    first = 16;
    count = 16;
    if (sink.expected_packets < 3 * count) begin
      fail($sformatf("%0d packets are too few for three rounds over sixteen flows", sink.expected_packets));
      return;
    end
    load_spans(phase, listed);
    if (listed != sink.expected_packets) begin
      fail($sformatf("%s lists spans for %0d packets, the phase has %0d", vector_path(phase, "spans"), listed,
                     sink.expected_packets));
      return;
    end
    measure_throughput({name, "_bytes_per_cycle"}, first, count, rate);
    spans = 0;
    for (int packet = first; packet < first + count; packet++)
      spans += packet_spans[packet][15:0];
    cycles = (sink.packet_start[first + count] - sink.packet_start[first]) / period_ns;
    note($sformatf("%s_spans_per_cycle: %0d spans in packets %0d to %0d over the same %0.0f cycles",
                   name, spans, first, first + count - 1, cycles));
    $display("FIGURE %s_spans_per_cycle %0.3f", name, cycles > 0.0 ? real'(spans) / cycles : 0.0);
    if (spans == 0)
      fail($sformatf("the model lists no span in the %s packets", payload));

    // The block must still be taking packets when the window closes
    note($sformatf("%s window from %0.1f to %0.1f ns, last ingress beat taken at %0.1f ns",
                   payload, sink.packet_start[first], sink.packet_start[first + count], source.last_taken));
    if (source.last_taken < sink.packet_start[first + count])
      fail($sformatf("ingress ended inside the %s window, so the block was not loaded throughout it", payload));
    if (rate < TARGET_RATE)
      fail($sformatf("%0.3f payload bytes per cycle on %s packets, below the target of %0.1f",
                     rate, payload, TARGET_RATE));
  endtask

  // Flow table back to the root between phases, through load mode
  task automatic clear_flows();
    ring.write(REG_CTRL, 32'd0);
    wait_status("BUFFER_EMPTY and FLOWS_IDLE", (32'd1 << STATUS_BUFFER_EMPTY) | (32'd1 << STATUS_FLOWS_IDLE));
    ring.write(REG_CTRL, 32'd1 << CTRL_LOAD_MODE);
    ring.write(REG_CTRL, 32'd0);
    wait_status("CLEAR_DONE after load-done", 32'd1 << STATUS_CLEAR_DONE);
    set_enable();
  endtask

  // Read the flow entries one index bit away from every flow of the run. No
  // packet used them, so each must still read 0. A flow index bit that is stuck
  // or crossed on its way to the flow table saves a flow's state in one of them.
  task automatic check_neighbour_flows();
    logic [31:0] low;
    logic [31:0] high;
    int          neighbour;
    int          holding;
    int          checked;
    holding = 0;
    checked = 0;
    fast_ring_begin();
    for (int flow = 0; flow < 2048; flow++) begin
      if (!source.flow_offered[flow])
        continue;
      ring.write(REG_FLOW_INDEX, flow);
      ring.read(REG_FLOW_LO, low);
      ring.read(REG_FLOW_HI, high);
      if (low != 0 || high[1:0] != 0)
        holding++;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        neighbour = flow ^ (1 << bit_index);
        if (source.flow_offered[neighbour])
          continue;
        ring.write(REG_FLOW_INDEX, neighbour);
        expect_register($sformatf("FLOW_LO of unused flow %0d", neighbour), REG_FLOW_LO, 32'd0);
        expect_register($sformatf("FLOW_HI of unused flow %0d", neighbour), REG_FLOW_HI, 32'd0, 32'h3);
        checked++;
      end
    end
    fast_ring_end();
    note($sformatf("flow table: %0d flows of the run hold a saved state, %0d unused flows one index bit away read 0",
                   holding, checked));
    if (holding == 0)
      fail("no flow of the run holds a saved state, so the neighbour check shows nothing");
  endtask

  // Phases 1 to 3 of the adjacent run, and the figure of each
  function automatic string dense_payload(int phase);
    case (phase)
      1:       return "span-dense";
      2:       return "card-dense";
      default: return "densest";
    endcase
  endfunction

  function automatic string dense_figure(int phase);
    case (phase)
      1:       return "span_dense";
      2:       return "card_dense";
      default: return "densest";
    endcase
  endfunction

  task automatic full_rate(string payload);
    source.gap        = 0;
    sink.backpressure = 0;
    note($sformatf("%s phase at full rate: no idle ingress cycles, no back-pressure", payload));
  endtask

  // Every phase of the case, one after the other, each from cleared flows
  task automatic run_phases();
    bit present;
    int phase;
    phase = 0;
    forever begin
      load_phase(phase, present);
      if (!present)
        break;
      if (phase > 0)
        clear_flows();

      // The dense phases run at full rate whatever the run's settings
      if (phase > 0 && test_name == "adjacent")
        full_rate(dense_payload(phase));
      source.start();
      wait_phase(phase);
      if (phase == 0 && test_name == "workload")
        report_throughput("payload_bytes_per_cycle", 1'b1);
      if (phase == 0 && test_name == "random_flows")
        report_throughput("random_flow_bytes_per_cycle", 1'b0);
      if (phase > 0 && test_name == "adjacent")
        report_dense_rate(dense_figure(phase), phase, dense_payload(phase));
      phase++;
    end
    if (phase == 0) begin
      fail($sformatf("no vectors %s", vector_path(0, "in")));
      return;
    end
    if (test_name == "adjacent" && phase < 4)
      fail($sformatf("no vectors %s for the %s phase", vector_path(phase, "in"), dense_payload(phase)));
    final_checks(32'd0);
    if (test_name == "random_flows")
      check_neighbour_flows();
  endtask

  // Runs
  task automatic run_overflow();
    bit          present;
    logic [31:0] guard_dense;
    logic [31:0] guard_fill;

    // Guard on the dense tables
    load_phase(0, present);
    if (!present) begin
      fail($sformatf("no vectors %s", vector_path(0, "in")));
      return;
    end
    source.start();
    wait_phase(0);
    ring.read(REG_GUARD, guard_dense);
    note($sformatf("GUARD %0d after the dense tables", guard_dense));
    if (guard_dense == 0)
      fail("GUARD is 0 after the overflow vectors");

    // Full span return queues, on the same tables
    load_phase(1, present);
    if (!present) begin
      fail($sformatf("no vectors %s for the queue-fill phase", vector_path(1, "in")));
      return;
    end
    clear_flows();
    full_rate("queue-fill");
    source.start();
    wait_phase(1);
    ring.read(REG_GUARD, guard_dense);
    note($sformatf("GUARD %0d after the queue-fill phase", guard_dense));

    // Cards in slot 8 on the fill tables, whose load-done also clears the flows
    load_phase(2, present);
    if (!present) begin
      fail($sformatf("no vectors %s for the fill tables", vector_path(2, "in")));
      return;
    end
    ring.write(REG_CTRL, 32'd0);
    wait_status("BUFFER_EMPTY and FLOWS_IDLE", (32'd1 << STATUS_BUFFER_EMPTY) | (32'd1 << STATUS_FLOWS_IDLE));
    load_tables("fill");
    set_enable();
    source.start();
    wait_phase(2);

    // No candidate may find the slots full on the fill tables
    ring.read(REG_GUARD, guard_fill);
    if (guard_fill != guard_dense)
      fail($sformatf("GUARD went from %0d to %0d on the fill tables", guard_dense, guard_fill));
    final_checks(32'd0);
  endtask

  task automatic run_malformed();
    run_phases();
    if (source.expected_drops == 0 || source.expected_cuts == 0)
      fail($sformatf("the vectors hold %0d dropped beats and %0d cut packets; both must occur",
                     source.expected_drops, source.expected_cuts));
  endtask

  // Flow entries at row 0 and at every single row bit of every macro, so that a
  // stuck row bit makes two entries share a row
  function automatic logic [31:0] flow_low_value(int flow);
    return {5'h15, 11'(flow), 5'h0a, ~11'(flow)};
  endfunction

  function automatic logic [31:0] flow_high_value(int flow);
    return {30'd0, 2'(flow) ^ 2'(flow >> 3)};
  endfunction

  function automatic int sweep_flow(int index);
    int row;
    row = index % 9 == 0 ? 0 : 1 << (index % 9 - 1);
    return index / 9 + FLOW_MACROS * row;
  endfunction

  task automatic sweep_flow_table();
    int flow;
    int entries;
    int errors_at_start;
    errors_at_start = errors;
    entries = 9 * FLOW_MACROS;
    fast_ring_begin();

    // Write them all, then read them all
    for (int index = 0; index < entries; index++) begin
      flow = sweep_flow(index);
      ring.write(REG_FLOW_INDEX, flow);
      ring.write(REG_FLOW_LO, flow_low_value(flow));
      ring.write(REG_FLOW_HI, flow_high_value(flow));
    end
    for (int index = 0; index < entries; index++) begin
      flow = sweep_flow(index);
      ring.write(REG_FLOW_INDEX, flow);
      expect_register($sformatf("FLOW_LO of flow %0d", flow), REG_FLOW_LO, flow_low_value(flow));
      expect_register($sformatf("FLOW_HI of flow %0d", flow), REG_FLOW_HI, flow_high_value(flow));
    end
    fast_ring_end();
    note($sformatf("flow table: %0d entries over %0d macros written and read back, %0d errors",
                   entries, FLOW_MACROS, errors - errors_at_start));
  endtask

  // Check one swept entry in each macro after the flow-table clear
  task automatic check_swept_flows_clear();
    int flow;
    for (int macro = 0; macro < FLOW_MACROS; macro++) begin
      flow = macro + FLOW_MACROS * (1 << macro);
      ring.write(REG_FLOW_INDEX, flow);
      expect_register($sformatf("FLOW_LO of flow %0d after the clear", flow), REG_FLOW_LO, 32'd0);
      expect_register($sformatf("FLOW_HI of flow %0d after the clear", flow), REG_FLOW_HI, 32'd0);
    end
  endtask

  // Read consecutive words of one table from one lane
  task automatic read_back_words(int lane, int table_select, int first, int count);
    ring.write(REG_TABLE_INDEX, table_index(lane, table_select, first));
    for (int word = first; word < first + count; word++)
      expect_register($sformatf("TABLE_DATA of lane %0d table %0d word %0d", lane, table_select, word),
                      REG_TABLE_DATA, shadow[table_select][word]);
  endtask

  // Every lane reads back whole transition rows, both words of associated entries
  // and root words. Rows are taken from those whose four words all differ.
  task automatic read_back_tables();
    int rows [$];
    int entries [$];
    int distinct;
    int errors_at_start;
    int words;
    errors_at_start = errors;
    words = 0;
    for (int row = 0; row < 256; row++) begin
      distinct = 1;
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          if (shadow[0][4 * row + i] == shadow[0][4 * row + j])
            distinct = 0;
      if (distinct && shadow_written[0][4 * row] && shadow_written[0][4 * row + 3])
        rows.push_back(row);
    end
    for (int entry = 0; entry < 512; entry++)
      if (shadow_written[1][2 * entry] && shadow[1][2 * entry] != 0)
        entries.push_back(entry);
    if (rows.size() < 12 || entries.size() < 8) begin
      fail($sformatf("the tables hold %0d rows with four different words and %0d associated entries in use, too few to read back",
                     rows.size(), entries.size()));
      return;
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int pick = 0; pick < 3; pick++) begin
        read_back_words(lane, 0, 4 * rows[rows.size() * (3 * lane + pick) / 12], 4);
        words += 4;
      end
      for (int pick = 0; pick < 2; pick++) begin
        read_back_words(lane, 1, 2 * entries[entries.size() * (2 * lane + pick) / 8], 2);
        words += 2;
      end
      read_back_words(lane, 2, 'h30 + 2 * lane, 2);
      words += 2;
      expect_register($sformatf("TABLE_INDEX after lane %0d read-back", lane), REG_TABLE_INDEX,
                      table_index(lane, 2, 'h32 + 2 * lane), 32'h3_33ff);
    end
    note($sformatf("table read-back: %0d words from each of 4 lanes, %0d errors", words / 4, errors - errors_at_start));
  endtask

  // A read between the words of a row must leave the row as written. The read
  // frame carries a zero data word, and word 0 of the chosen row is not zero.
  task automatic check_row_across_read();
    int row;
    int errors_at_start;
    errors_at_start = errors;
    row = -1;
    for (int candidate = 0; candidate < 256 && row < 0; candidate++)
      if (shadow_written[0][4 * candidate] && shadow[0][4 * candidate] != 0
          && shadow[0][4 * candidate] != shadow[0][4 * candidate + 1])
        row = candidate;
    if (row < 0) begin
      fail("no transition row with a non-zero first word to rewrite");
      return;
    end

    // Rewrite the row with its own words and a root read after word 1
    ring.write(REG_TABLE_INDEX, table_index(0, 0, 4 * row));
    ring.write(REG_TABLE_DATA, shadow[0][4 * row]);
    ring.write(REG_TABLE_DATA, shadow[0][4 * row + 1]);
    ring.write(REG_TABLE_INDEX, table_index(0, 2, 'h30));
    expect_register("root word read between the words of a row", REG_TABLE_DATA, shadow[2]['h30]);
    ring.write(REG_TABLE_INDEX, table_index(0, 0, 4 * row + 2));
    ring.write(REG_TABLE_DATA, shadow[0][4 * row + 2]);
    ring.write(REG_TABLE_DATA, shadow[0][4 * row + 3]);

    for (int lane = 0; lane < 4; lane++)
      read_back_words(lane, 0, 4 * row, 4);
    note($sformatf("transition row %0d rewritten around a root read and read back from 4 lanes, %0d errors",
                   row, errors - errors_at_start));
  endtask

  // Reload: refusals, load mode rules, new tables, exact traffic on them
  task automatic run_reload();
    bit          present;
    int          spare_flow;
    load_phase(0, present);
    if (!present) begin
      fail($sformatf("no vectors %s", vector_path(0, "in")));
      return;
    end
    spare_flow = 2047;
    while (spare_flow > 0 && source.flow_offered[spare_flow])
      spare_flow--;
    source.start();

    // Table and flow writes outside load mode, while p0 runs
    ring.write(REG_TABLE_INDEX, table_index(0, 2, 'h30));
    ring.write(REG_TABLE_DATA, shadow[2]['h30]);
    if (sink.finished())
      fail("p0 traffic ended before the TABLE_DATA write was done");
    else
      note($sformatf("TABLE_DATA written while p0 runs, at egress beat %0d of %0d",
                     sink.position, sink.expected_count));
    expect_register("ERROR after TABLE_DATA outside load mode", REG_ERROR, ERROR_TABLE_REFUSED);
    ring.write(REG_FLOW_INDEX, spare_flow);
    ring.write(REG_FLOW_LO, 32'h1234_5678);
    expect_register("ERROR after FLOW_LO outside load mode", REG_ERROR, ERROR_TABLE_REFUSED | ERROR_FLOW_REFUSED);
    ring.write(REG_ERROR, ERROR_TABLE_REFUSED);
    expect_register("ERROR after clearing TABLE_REFUSED", REG_ERROR, ERROR_FLOW_REFUSED);
    ring.write(REG_ERROR, ERROR_FLOW_REFUSED);
    expect_register("ERROR after clearing FLOW_REFUSED", REG_ERROR, 32'd0);
    ring.write(REG_FLOW_HI, 32'd0);
    expect_register("ERROR after FLOW_HI outside load mode", REG_ERROR, ERROR_FLOW_REFUSED);
    expect_register("FLOW_LO of an unused flow", REG_FLOW_LO, 32'd0);
    expect_register("FLOW_HI of an unused flow", REG_FLOW_HI, 32'd0);
    ring.write(REG_ERROR, 32'h1f);
    expect_register("TABLE_DATA read outside load mode", REG_TABLE_DATA, 32'd0);
    expect_register("ERROR after a TABLE_DATA read outside load mode", REG_ERROR, ERROR_TABLE_REFUSED);
    ring.write(REG_ERROR, 32'h1f);

    wait_phase(0);
    wait_status("BUFFER_EMPTY and FLOWS_IDLE", (32'd1 << STATUS_BUFFER_EMPTY) | (32'd1 << STATUS_FLOWS_IDLE));

    // Load mode entry rules
    ring.write(REG_CTRL, 32'h3);
    expect_register("ERROR after LOAD_MODE with ENABLE kept", REG_ERROR, ERROR_LOAD_REFUSED);
    expect_register("STATUS after LOAD_MODE with ENABLE kept", REG_STATUS, 32'h1, 32'h3);
    ring.write(REG_ERROR, 32'h1f);
    ring.write(REG_CTRL, 32'd1 << CTRL_LOAD_MODE);
    expect_register("ERROR after LOAD_MODE while ENABLE was set", REG_ERROR, ERROR_LOAD_REFUSED);
    expect_register("STATUS after LOAD_MODE while ENABLE was set", REG_STATUS, 32'h0, 32'h3);
    ring.write(REG_ERROR, 32'h1f);
    ring.write(REG_CTRL, 32'd1 << CTRL_LOAD_MODE);
    expect_register("STATUS in load mode", REG_STATUS, 32'h2, 32'h3);
    ring.write(REG_CTRL, 32'h3);
    expect_register("ERROR after ENABLE in load mode", REG_ERROR, ERROR_ENABLE_REFUSED);
    expect_register("CTRL after ENABLE in load mode", REG_CTRL, 32'h2, 32'h3);
    ring.write(REG_ERROR, 32'h1f);

    // Unlisted address
    ring.write(REG_UNLISTED, 32'hffff_ffff);
    expect_register("ERROR after a write to an unlisted address", REG_ERROR, ERROR_BAD_ADDRESS);
    expect_register("unlisted address", REG_UNLISTED, 32'd0);
    ring.write(REG_ERROR, 32'h1f);
    expect_register("ERROR cleared in load mode", REG_ERROR, 32'd0);

    // Flow entry in load mode
    ring.write(REG_FLOW_INDEX, spare_flow);
    ring.write(REG_FLOW_LO, 32'h9abc_def0);
    ring.write(REG_FLOW_HI, 32'h2);
    expect_register("FLOW_INDEX", REG_FLOW_INDEX, spare_flow, 32'h7ff);
    expect_register("FLOW_LO written in load mode", REG_FLOW_LO, 32'h9abc_def0);
    expect_register("FLOW_HI written in load mode", REG_FLOW_HI, 32'h2, 32'h3);

    // Flow table across every macro and row bit
    sweep_flow_table();
    ring.write(REG_FLOW_INDEX, spare_flow);
    expect_register("FLOW_LO after the flow-table sweep", REG_FLOW_LO, 32'h9abc_def0);

    // New tables and a read-back from every lane
    play_tables("alt");
    read_back_tables();
    check_row_across_read();
    expect_register("ERROR after table reads in load mode", REG_ERROR, 32'd0);

    // Load-done, then ENABLE before CLEAR_DONE
    ring.write(REG_CTRL, 32'd0);
    ring.write(REG_CTRL, 32'd1 << CTRL_ENABLE);
    expect_register("ERROR after ENABLE during the flow-table clear", REG_ERROR, ERROR_ENABLE_REFUSED);
    expect_register("STATUS after ENABLE during the flow-table clear", REG_STATUS, 32'h0, 32'h3);
    wait_status("CLEAR_DONE after load-done", 32'd1 << STATUS_CLEAR_DONE);
    ring.write(REG_FLOW_INDEX, spare_flow);
    expect_register("FLOW_LO after the clear", REG_FLOW_LO, 32'd0);
    expect_register("FLOW_HI after the clear", REG_FLOW_HI, 32'd0, 32'h3);
    check_swept_flows_clear();
    ring.write(REG_ERROR, 32'h1f);
    set_enable();

    // Traffic on the new tables
    load_phase(1, present);
    if (!present) begin
      fail($sformatf("no vectors %s", vector_path(1, "in")));
      return;
    end
    source.start();
    wait_phase(1);
    final_checks(32'd0);
  endtask

  // Four rounds over sixteen flows close the stream after a core reset. Measure
  // the first three, which twelve contexts would take in four bursts.
  task automatic check_rate_after_reset();
    real value;
    if (sink.expected_packets < 64) begin
      fail($sformatf("%0d packets after the reset are too few for four rounds", sink.expected_packets));
      return;
    end
    measure_throughput("after_reset_bytes_per_cycle", sink.expected_packets - 64, 48, value);
    if (value < RESET_RATE_MIN)
      fail($sformatf("%0.3f payload bytes per cycle after the core reset, below %0.1f, so some contexts no longer serve",
                     value, RESET_RATE_MIN));
  endtask

  // Core reset alone, in mid-traffic
  bit quiet_check = 0;
  bit quiet_in_reported = 0;
  bit quiet_out_reported = 0;

  always @(posedge clk) begin
    if (quiet_check && in_ready && !quiet_in_reported) begin
      quiet_in_reported = 1'b1;
      fail("in_ready high during the core reset or before ENABLE was written after it");
    end
    if (quiet_check && out_valid && !quiet_out_reported) begin
      quiet_out_reported = 1'b1;
      fail("out_valid high during the core reset or before ENABLE was written after it");
    end
  end

  task automatic run_core_reset();
    bit          present;
    logic [31:0] head_back;
    logic [31:0] data_back;
    int          attempts;
    int          prefix;
    load_phase(0, present);
    if (!present) begin
      fail($sformatf("no vectors %s", vector_path(0, "in")));
      return;
    end
    source.start();
    wait_mid_traffic();

    // Assert between clk edges
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    source.abort();
    sink.hold_check = 1'b0;
    if (source.inside_packet())
      note($sformatf("core reset asserted at egress beat %0d of %0d, inside ingress packet %0d",
                     sink.position, sink.expected_count, source.packets_taken));
    else
      note($sformatf("core reset asserted at egress beat %0d of %0d, between ingress packets",
                     sink.position, sink.expected_count));
    @(posedge clk);
    #(period_ns / 4.0);
    quiet_check = 1'b1;

    // Ring while the core is in reset
    repeat (3) @(posedge ring_clk);
    ring.frame(header(8'd0, COMMAND_READ, REG_STATUS), 32'd0, head_back, data_back);
    if (!head_back[HEADER_DONE] || !head_back[HEADER_ERROR])
      fail($sformatf("read during the core reset came back %08h, expected done and error", head_back));
    ring.frame(header(8'd2, COMMAND_WRITE, REG_CTRL), 32'd1, head_back, data_back);
    if (head_back !== header(8'd1, COMMAND_WRITE, REG_CTRL) || data_back !== 32'd1)
      fail($sformatf("frame for another block during the core reset came back %08h/%08h", head_back, data_back));
    prefix = sink.position;

    // Next stream, offered from the first cycle after the reset
    load_phase(1, present);
    sink.clear_counts();
    source.clear_counts();
    if (!present)
      fail($sformatf("no vectors %s", vector_path(1, "in")));
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    source.start();
    note($sformatf("core reset released; %0d egress beats before it matched the expected stream", prefix));

    // ENABLE in the first ring cycle after the reset
    attempts = 0;
    do begin
      ring.frame(header(8'd0, COMMAND_WRITE, REG_CTRL), 32'd1 << CTRL_ENABLE, head_back, data_back);
      attempts++;
    end while (head_back[HEADER_ERROR] && attempts < 8);
    if (head_back[HEADER_ERROR])
      fail("ENABLE write after the core reset came back with error 8 times");
    else
      note($sformatf("ENABLE write after the core reset answered at frame %0d", attempts));
    expect_register("ERROR after ENABLE before CLEAR_DONE", REG_ERROR, ERROR_ENABLE_REFUSED);
    expect_register("STATUS after ENABLE before CLEAR_DONE", REG_STATUS, 32'h0, 32'h3);
    wait_status("CLEAR_DONE after the core reset", 32'd1 << STATUS_CLEAR_DONE);
    expect_register("CTRL after the core reset", REG_CTRL, 32'h0, 32'h3);
    expect_register("PKT_IN after the core reset", REG_PKT_IN, 32'd0);
    expect_register("PKT_OUT after the core reset", REG_PKT_OUT, 32'd0);
    ring.write(REG_ERROR, 32'h1f);
    quiet_check = 1'b0;
    sink.hold_check = 1'b1;
    set_enable();
    wait_phase(1);
    check_rate_after_reset();
    final_checks(32'd0);
    run_reset_sweep();
    final_checks(32'd0);
    run_release_check();
  endtask

  // Core resets swept across the first beats of one-beat packets, one packet for
  // each context, so that some reset lands while a context holds a fetched beat
  // that it has not started to read. After each reset every context scans a
  // packet whose mask changes if its beats are taken in the wrong order.
  int sweep_from  = 37;
  int sweep_count = 8;

  task automatic run_reset_sweep();
    bit present;
    int offset;
    int taken;
    int bait_beats;
    void'($value$plusargs("sweep_from=%d", sweep_from));
    void'($value$plusargs("sweep_count=%d", sweep_count));

    // Offer back to back, so that every reset finds the same state at its offset
    source.gap = 0;
    note($sformatf("reset sweep: %0d core resets, %0d to %0d cycles after the first one-beat packet is offered",
                   sweep_count, sweep_from, sweep_from + sweep_count - 1));
    for (int step = 0; step < sweep_count; step++) begin
      offset = sweep_from + step;
      load_phase(2, present);
      if (!present) begin
        fail($sformatf("no vectors %s", vector_path(2, "in")));
        return;
      end

      // Offer on the same cycle of the four-cycle context rotation every time,
      // and hold egress so that no packet leaves before the reset
      sink.stop = 1'b1;
      @(posedge clk);
      while ((cycle - release_cycle) % 4 != 0)
        @(posedge clk);
      source.start();

      // Assert between clk edges and release four cycles later
      repeat (offset) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      source.abort();
      sink.hold_check = 1'b0;
      taken = source.position;
      bait_beats = source.beat_count;
      @(posedge clk);
      #(period_ns / 4.0);
      quiet_check = 1'b1;
      repeat (3) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      note($sformatf("swept reset %0d of %0d, %0d cycles after the first beat was offered, %0d of %0d beats taken before it",
                     step + 1, sweep_count, offset, taken, bait_beats));
      if (sink.position != 0)
        fail($sformatf("%0d egress beats left while egress was held", sink.position));

      // Every context must scan its next packet right
      load_phase(3, present);
      sink.clear_counts();
      source.clear_counts();
      if (!present) begin
        fail($sformatf("no vectors %s", vector_path(3, "in")));
        return;
      end
      sink.stop = 1'b0;
      wait_status("CLEAR_DONE after a swept reset", 32'd1 << STATUS_CLEAR_DONE);
      quiet_check = 1'b0;
      sink.hold_check = 1'b1;
      set_enable();
      source.start();
      wait_phase(3);
      wait_status("BUFFER_EMPTY and FLOWS_IDLE", (32'd1 << STATUS_BUFFER_EMPTY) | (32'd1 << STATUS_FLOWS_IDLE));
    end
  endtask

  // Core release against a taken beat. A STATUS read returns the register as it
  // stood in one fixed clk cycle after its frame starts, and the specification
  // does not say which. Two searches place that cycle after the rst_n release
  // (CLEAR_DONE) and after a beat's take (BUFFER_EMPTY), and their sum is free of
  // the read's own latency.
  localparam int RESET_HOLD_CYCLES = 2;
  localparam int CLEAR_CYCLES      = 256;
  localparam int EMPTY_CYCLES_MIN  = 1;
  localparam int EMPTY_CYCLES_MAX  = 2;
  localparam int RELEASE_LEAD_MIN  = 130;
  localparam int RELEASE_LEAD_MAX  = 260;
  localparam int BEAT_DELAY_MAX    = 63;

  // clk rising edges up to and including time t
  function automatic longint clk_edges(realtime t);
    return longint'($floor(t / period_ns + 0.5 + 0.001));
  endfunction

  // Release rst_n so that the first clk edge after it comes lead edges before a
  // ring edge, and read STATUS in a frame that starts at that ring edge
  task automatic probe_release(int lead, output bit done, output int measured);
    logic [31:0] value;
    realtime     frame_start;
    realtime     release_time;
    longint      release_edge;
    int          periods;
    int          busy;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    quiet_check = 1'b1;
    @(posedge ring_clk);
    periods = int'($ceil(real'(lead + 8) * period_ns / RING_PERIOD_NS));
    frame_start = $realtime + periods * RING_PERIOD_NS;
    release_edge = clk_edges(frame_start) - lead - 1;
    release_time = (real'(release_edge) - 0.5) * period_ns + period_ns / 4.0;
    #(release_time - $realtime);
    rst_n = 1'b1;
    while ($realtime < frame_start - 0.001)
      @(posedge ring_clk);
    busy = ring.busy_frames;
    ring.read(REG_STATUS, value);
    if (ring.busy_frames != busy)
      fail("STATUS read of a release probe came back busy, so it sampled late");
    done = value[STATUS_CLEAR_DONE];
    measured = int'(clk_edges(frame_start) - clk_edges(release_time) - 1);
  endtask

  // Offer one beat delay cycles after a ring edge and read STATUS in a frame that
  // starts at that edge, with egress held
  task automatic probe_beat(int delay, output bit clear, output int measured);
    logic [31:0] value;
    realtime     frame_start;
    int          taken;
    taken = source.position;
    sink.stop = 1'b1;
    @(posedge ring_clk);
    frame_start = $realtime;
    fork
      ring.read(REG_STATUS, value);
      begin
        repeat (delay) @(posedge clk);
        source.limit = taken + 1;
      end
    join
    for (int wait_cycle = 0; wait_cycle < 1000 && source.position == taken; wait_cycle++)
      @(posedge clk);
    if (source.position == taken)
      fail($sformatf("probe beat offered %0d cycles after the ring edge was not taken", delay));
    clear = !value[STATUS_BUFFER_EMPTY];
    measured = int'(clk_edges(source.last_taken) - clk_edges(frame_start));
    sink.stop = 1'b0;
    wait_status("BUFFER_EMPTY after a probe beat", 32'd1 << STATUS_BUFFER_EMPTY);
  endtask

  task automatic run_release_check();
    bit present;
    bit seen;
    int middle;
    int low;
    int high;
    int low_edges;
    int high_edges;
    int release_lead;
    int beat_lag;
    int total;

    // Fewest edges from release to frame start at which CLEAR_DONE reads set
    note($sformatf("release check: core resets released %0d to %0d cycles before a STATUS read",
                   RELEASE_LEAD_MIN, RELEASE_LEAD_MAX));
    sink.hold_check = 1'b0;
    low = RELEASE_LEAD_MIN;
    high = RELEASE_LEAD_MAX;
    probe_release(low, seen, low_edges);
    if (seen) begin
      fail($sformatf("CLEAR_DONE read set with rst_n released only %0d cycles before the read", low_edges));
      return;
    end
    probe_release(high, seen, high_edges);
    if (!seen) begin
      fail($sformatf("CLEAR_DONE read clear with rst_n released %0d cycles before the read", high_edges));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe_release(middle, seen, release_lead);
      if (release_lead != middle)
        fail($sformatf("release probe placed %0d cycles before the read, not %0d", release_lead, middle));
      if (seen)
        high = middle;
      else
        low = middle;
    end
    release_lead = high;
    note($sformatf("release check: CLEAR_DONE reads set with the first clk edge after rst_n rising %0d cycles before the read, clear at %0d",
                   high, low));

    // Counters and flows are clear after the last probe
    wait_status("CLEAR_DONE after the release probes", 32'd1 << STATUS_CLEAR_DONE);
    sink.clear_counts();
    source.clear_counts();
    quiet_check = 1'b0;
    sink.hold_check = 1'b1;
    set_enable();

    // Latest take after the frame start at which BUFFER_EMPTY still reads clear
    load_phase(2, present);
    if (!present) begin
      fail($sformatf("no vectors %s for the release check", vector_path(2, "in")));
      return;
    end
    source.limit = 0;
    source.start();
    low = 0;
    high = BEAT_DELAY_MAX;
    probe_beat(low, seen, low_edges);
    if (!seen) begin
      fail($sformatf("BUFFER_EMPTY read set with a beat taken %0d cycles after the read started", low_edges));
      return;
    end
    probe_beat(high, seen, high_edges);
    if (seen) begin
      fail($sformatf("BUFFER_EMPTY read clear with a beat taken %0d cycles after the read started", high_edges));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe_beat(middle, seen, beat_lag);
      if (seen) begin
        low = middle;
        low_edges = beat_lag;
      end else begin
        high = middle;
        high_edges = beat_lag;
      end
    end
    if (high_edges != low_edges + 1)
      fail($sformatf("probe beats taken %0d and %0d cycles after the read started leave the boundary open",
                     low_edges, high_edges));
    beat_lag = low_edges;
    note($sformatf("release check: BUFFER_EMPTY reads clear for a beat taken %0d cycles after the read started, set at %0d",
                   low_edges, high_edges));
    source.limit = MAX_BEATS;
    wait_phase(2);

    // Two held cycles and 256 clearing cycles, less BUFFER_EMPTY's one or two
    total = release_lead + beat_lag;
    note($sformatf("release check: %0d + %0d = %0d cycles, %0d or %0d expected; with BUFFER_EMPTY clear in the second cycle after a take, the core left reset at clk edge %0d after rst_n rose",
                   release_lead, beat_lag, total, RESET_HOLD_CYCLES + CLEAR_CYCLES - EMPTY_CYCLES_MAX,
                   RESET_HOLD_CYCLES + CLEAR_CYCLES - EMPTY_CYCLES_MIN, total + EMPTY_CYCLES_MAX - CLEAR_CYCLES));
    if (total < RESET_HOLD_CYCLES + CLEAR_CYCLES - EMPTY_CYCLES_MAX)
      fail($sformatf("core reset released early: STATUS reads see CLEAR_DONE from %0d cycles after rst_n rises and BUFFER_EMPTY clear up to a take %0d cycles after the read starts, %0d cycles in all, below the %0d of two held cycles, %0d clearing cycles and BUFFER_EMPTY by the second cycle",
                     release_lead, beat_lag, total, RESET_HOLD_CYCLES + CLEAR_CYCLES - EMPTY_CYCLES_MAX, CLEAR_CYCLES));
    if (total > RESET_HOLD_CYCLES + CLEAR_CYCLES - EMPTY_CYCLES_MIN)
      fail($sformatf("core reset released late: STATUS reads see CLEAR_DONE from %0d cycles after rst_n rises and BUFFER_EMPTY clear up to a take %0d cycles after the read starts, %0d cycles in all, above the %0d of two held cycles, %0d clearing cycles and BUFFER_EMPTY in the first cycle",
                     release_lead, beat_lag, total, RESET_HOLD_CYCLES + CLEAR_CYCLES - EMPTY_CYCLES_MIN, CLEAR_CYCLES));
    final_checks(32'd0);
  endtask

  // Ring reset alone, in mid-traffic
  task automatic run_ring_reset();
    bit          present;
    logic [31:0] head;
    logic [31:0] head_back;
    logic [31:0] data_back;
    logic [31:0] value;
    load_phase(0, present);
    if (!present) begin
      fail($sformatf("no vectors %s", vector_path(0, "in")));
      return;
    end
    source.start();
    wait_mid_traffic();

    // Cut a frame after its header
    ring.header_only(header(8'd0, COMMAND_READ, REG_STATUS));
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    note($sformatf("ring reset asserted at egress beat %0d of %0d", sink.position, sink.expected_count));
    repeat (3) @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
    note("ring reset released");

    // Read in the third cycle after the release
    repeat (3) @(negedge ring_clk);
    head = header(8'd0, COMMAND_READ, REG_STATUS);
    ring.frame(head, 32'd0, head_back, data_back);
    if (!ring.acted_on(head, head_back) || head_back[HEADER_ERROR]) begin
      fail($sformatf("STATUS read sent in the third ring_clk cycle after the ring reset came back %08h, expected done without error",
                     head_back));
      for (int attempt = 1; attempt <= 8 && head_back[HEADER_ERROR]; attempt++) begin
        ring.frame(head, 32'd0, head_back, data_back);
        if (!head_back[HEADER_ERROR])
          note($sformatf("the same read was first answered without error at retry %0d, frames %0d ring_clk cycles apart",
                         attempt, 4 + ring.idle_cycles));
      end
      ring.poll_read(REG_STATUS, value);
    end else begin
      ring.poll_read(REG_STATUS, value);
    end
    if (value[2:0] !== 3'b101)
      fail($sformatf("STATUS after the ring reset reads %08h, expected ENABLE and CLEAR_DONE set", value));
    wait_phase(0);
    final_checks(32'd0);
  endtask

  // Core reset of 3 ns while a LOAD_MODE write is pending
  task automatic run_short_reset();
    bit          present;
    logic [31:0] head_back;
    logic [31:0] data_back;
    fork
      ring.frame(header(8'd0, COMMAND_WRITE, REG_CTRL), 32'd1 << CTRL_LOAD_MODE, head_back, data_back);
      begin
        repeat (2) @(negedge ring_clk);
        @(posedge ring_clk);
        #(1.3);
        rst_n = 1'b0;
        #(3.0);
        rst_n = 1'b1;
      end
    join
    note($sformatf("3 ns core reset during a LOAD_MODE write; its header came back %08h", head_back));
    wait_status("CLEAR_DONE after the short reset", 32'd1 << STATUS_CLEAR_DONE);
    expect_register("STATUS after the short reset", REG_STATUS, 32'h1c, 32'h1f);
    expect_register("ERROR after the short reset", REG_ERROR, 32'd0);
    set_enable();

    // Every context asked for work before the reset, and must ask again after it
    load_phase(0, present);
    if (!present) begin
      fail($sformatf("no vectors %s", vector_path(0, "in")));
      return;
    end
    source.start();
    wait_phase(0);
    check_rate_after_reset();
    final_checks(32'd0);
  endtask

  // BUFFER_EMPTY around a lone beat. A STATUS read samples the register in a
  // fixed clk cycle after its frame starts, so offering the beat one cycle later
  // each time moves that sample back along the packet's stay in the block.
  localparam int SWEEP_OFFSETS = 40;

  task automatic run_buffer_empty();
    bit          present;
    logic [31:0] value;
    realtime     start;
    bit          clear [SWEEP_OFFSETS];
    int          taken [SWEEP_OFFSETS];
    int          runs;
    int          cleared;
    string       readings;
    load_phase(0, present);
    if (!present) begin
      fail($sformatf("no vectors %s", vector_path(0, "in")));
      return;
    end
    if (sink.expected_packets < SWEEP_OFFSETS || sink.expected_count != sink.expected_packets) begin
      fail($sformatf("%s.p0 must hold %0d one-beat packets", case_name, SWEEP_OFFSETS));
      return;
    end
    source.limit = 0;
    source.start();

    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      // Hold egress so that the packet stays for the whole read
      sink.stop = 1'b1;
      @(posedge ring_clk);
      start = $realtime;
      fork
        ring.read(REG_STATUS, value);
        begin
          repeat (offset) @(posedge clk);
          source.limit = offset + 1;
        end
      join
      for (int cycle = 0; cycle < 1000 && source.position <= offset; cycle++)
        @(posedge clk);
      if (source.position <= offset) begin
        fail($sformatf("lone beat %0d not taken", offset));
        return;
      end
      clear[offset] = !value[STATUS_BUFFER_EMPTY];
      taken[offset] = int'((source.last_taken - start) / period_ns);

      // Let the packet leave and the block settle
      sink.stop = 1'b0;
      while (sink.position <= offset && !sink.finished())
        @(posedge clk);
      wait_status("BUFFER_EMPTY after a lone beat", 32'd1 << STATUS_BUFFER_EMPTY);
    end

    // Readings with BUFFER_EMPTY clear must form one unbroken run of offsets
    runs = 0;
    cleared = 0;
    readings = "";
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      note($sformatf("offset %0d: beat taken %0d clk cycles after the ring edge, STATUS.BUFFER_EMPTY %0d",
                     offset, taken[offset], !clear[offset]));
      readings = {readings, clear[offset] ? "0" : "1"};
      cleared += clear[offset];
      if (clear[offset] && (offset == 0 || !clear[offset - 1]))
        runs++;
    end
    note($sformatf("BUFFER_EMPTY at offsets 0 to %0d: %s", SWEEP_OFFSETS - 1, readings));
    if (cleared == 0 || cleared == SWEEP_OFFSETS)
      fail($sformatf("BUFFER_EMPTY read %0d at every offset, so the sweep missed the beat's arrival",
                     cleared == 0));
    else if (runs != 1)
      fail($sformatf("BUFFER_EMPTY read clear in %0d separate runs of offsets (%s), so it was set while a packet was in the block",
                     runs, readings));
    final_checks(32'd0);
  endtask

  // Packets that a run writes itself, with their egress as the masking rules give it
  function automatic string filler(int length);
    string text;
    text = "";
    while (text.len() < length)
      text = {text, "payload text without any numbers in it, "};
    return text.substr(0, length - 1);
  endfunction

  task automatic add_packet(int flow, string text, string egress);
    if (text.len() != egress.len())
      fail($sformatf("packet for flow %0d has %0d bytes and its egress %0d", flow, text.len(), egress.len()));
    source.add_packet(flow, text);
    sink.add_packet(flow, egress);
  endtask

  task automatic clear_streams();
    source.clear_stream();
    sink.clear_stream();
  endtask

  // Highest flow at or below start that no packet of the run has used
  function automatic int unused_flow(int start);
    for (int flow = start; flow >= 0; flow--)
      if (!source.flow_offered[flow])
        return flow;
    return -1;
  endfunction

  task automatic wait_stream(string what);
    while (!source.finished() || !sink.finished())
      repeat (16) @(posedge clk);
    note($sformatf("%s done: %0d egress beats, %0d mismatched in this run so far", what, sink.expected_count,
                   sink.mismatched_beats));
  endtask

  // Identifiers whose own reading breaks before a packet end. Only the
  // identifier and the card that begin at the last group are open there, so
  // both began at one digit and are carried exactly into the next packet.
  task automatic run_identifier_break();
    int first_flow;
    int second_flow;
    first_flow = unused_flow(1500);
    second_flow = unused_flow(first_flow - 9);
    if (second_flow < 0) begin
      fail("no unused flow left for the identifier packets");
      return;
    end
    source.gap = 0;
    clear_streams();
    add_packet(first_flow, "x 052-309", "x 052-***");
    add_packet(second_flow, "x 123 456", "x 123 ***");
    add_packet(first_flow, "-45-6789 x", "-**-6789 x");
    add_packet(second_flow, " 78-9012 x", " **-9012 x");
    note($sformatf("identifier break: 052-309|-45-6789 on flow %0d and 123 456| 78-9012 on flow %0d, both unused so far",
                   first_flow, second_flow));
    source.start();
    wait_stream("identifier break");
    final_checks(32'd0);
  endtask

  // Ports around a core reset. From the first clk edge after rst_n falls until
  // ENABLE is written again, in_ready and out_valid must be low.
  localparam int PORT_REPORTS = 4;

  bit      port_check  = 0;
  string   port_case   = "";
  realtime reset_fall  = 0.0;
  int      port_faults = 0;

  always @(posedge clk) begin
    string level;
    string moved;
    if (port_check && (in_ready || out_valid)) begin
      port_faults++;
      level = "low";
      if (rst_n)
        level = "high again";
      moved = "";
      if (in_valid && in_ready)
        moved = {moved, ", so an ingress beat was taken"};
      if (out_valid && out_ready)
        moved = {moved, ", so an egress beat left"};
      if (port_faults <= PORT_REPORTS)
        fail($sformatf("%s: at the clk edge %0.0f ps after rst_n fell, with rst_n %s, in_ready %b (in_valid %b) and out_valid %b (out_ready %b)%s",
                       port_case, 1000.0 * ($realtime - reset_fall), level, in_ready, in_valid, out_valid, out_ready,
                       moved));
    end
  end

  task automatic fall_core_reset(string what);
    rst_n = 1'b0;
    reset_fall = $realtime;
    port_case = what;
    port_faults = 0;
    port_check = 1'b1;
    sink.closed = 1'b1;
    sink.hold_check = 1'b0;
  endtask

  // Checked traffic after a core reset, from cleared flows, offered at once
  task automatic start_check_traffic(int flow);
    source.abort();
    source.clear_counts();
    sink.clear_counts();
    clear_streams();
    add_packet(flow, "card 4111 1111 1111 1111 ok", "card 4111 11** **** 1111 ok");
    add_packet(flow + 1, {filler(150), " id 123-45-6789 ok ", filler(150)},
               {filler(150), " id ***-**-6789 ok ", filler(150)});
    add_packet(flow + 2, "4222222222222 ok", "422222***2222 ok");
    add_packet(flow, "id 123 45-6789, ok", "id *** **-6789, ok");
    source.start();
  endtask

  // Wait for CLEAR_DONE, set ENABLE and check the traffic
  task automatic recover_from_reset();
    wait (rst_n);
    wait_status("CLEAR_DONE after the core reset", 32'd1 << STATUS_CLEAR_DONE);
    port_check = 1'b0;
    sink.closed = 1'b0;
    if (port_faults > 0)
      fail($sformatf("%s: %0d clk edges with in_ready or out_valid high between the core reset and the ENABLE write, %0d egress beats left in that time",
                     port_case, port_faults, sink.closed_beats));
    sink.closed_beats = 0;
    sink.hold_check = 1'b1;
    set_enable();
    wait_stream(port_case);
    final_checks(32'd0);
  endtask

  // Core reset pulses between two rising clk edges: rst_n falls 50 ps after
  // the edge and rises again before the next one
  localparam real PULSE_DELAY_NS = 0.050;
  localparam real PULSE_WIDTHS_NS [3] = '{0.100, 0.300, 0.500};
  localparam int  PULSE_LAGS [3] = '{0, 1, 0};
  localparam int  PULSE_PACKET_BYTES = 1500;
  localparam int  OPEN_PACKET_BEATS = 12;

  task automatic pulse_core_reset(real width_ns, string what);
    #(PULSE_DELAY_NS);
    fall_core_reset(what);
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // Case a: a 1,500-byte packet half sent at egress
  task automatic pulse_at_egress(real width_ns);
    string what;
    int    flow;
    int    prefix;
    what = $sformatf("pulse of %0.0f ps at egress", 1000.0 * width_ns);
    flow = 40;
    source.clear_counts();
    sink.clear_counts();
    clear_streams();
    add_packet(flow, filler(PULSE_PACKET_BYTES), filler(PULSE_PACKET_BYTES));
    source.start();
    wait (sink.position >= sink.expected_count / 2);
    @(posedge clk);
    pulse_core_reset(width_ns, what);
    prefix = sink.position;
    note($sformatf("%s: rst_n fell 50 ps after the clk edge of egress beat %0d of %0d and rose %0.0f ps later",
                   what, prefix, sink.expected_count, 1000.0 * width_ns));
    if (prefix >= sink.expected_count)
      fail($sformatf("%s: the packet had left before the pulse", what));

    start_check_traffic(flow);
    recover_from_reset();
  endtask

  // Case b: a packet open at ingress, lag cycles after its last beat was taken
  task automatic pulse_at_ingress(real width_ns, int lag);
    string what;
    int    flow;
    what = $sformatf("pulse of %0.0f ps at ingress, %0d cycles after a beat", 1000.0 * width_ns, lag);
    flow = 48;
    source.clear_counts();
    sink.clear_counts();
    clear_streams();
    source.add_packet(flow, filler(PULSE_PACKET_BYTES));
    source.limit = OPEN_PACKET_BEATS;
    source.start();
    wait (source.position == OPEN_PACKET_BEATS);
    repeat (lag) @(posedge clk);
    pulse_core_reset(width_ns, what);
    source.limit = MAX_BEATS;
    note($sformatf("%s: %0d beats of a packet taken, rst_n fell 50 ps after the clk edge %0d cycles after the last and rose %0d ps later",
                   what, source.position, lag, int'(1000.0 * width_ns)));
    start_check_traffic(flow);
    recover_from_reset();
  endtask

  task automatic run_reset_pulse();
    int errors_at_start;
    source.gap = 0;
    sink.backpressure = 0;
    for (int width = 0; width < $size(PULSE_WIDTHS_NS); width++) begin
      if (PULSE_DELAY_NS + PULSE_WIDTHS_NS[width] >= period_ns) begin
        fail($sformatf("a pulse of %0.0f ps does not fit between two clk edges %0.3f ns apart",
                       1000.0 * PULSE_WIDTHS_NS[width], period_ns));
        return;
      end
    end
    for (int width = 0; width < $size(PULSE_WIDTHS_NS); width++) begin
      errors_at_start = errors + sink.errors;
      pulse_at_egress(PULSE_WIDTHS_NS[width]);
      note($sformatf("reset pulse at egress, %0.0f ps: %0d errors", 1000.0 * PULSE_WIDTHS_NS[width],
                     errors + sink.errors - errors_at_start));
    end
    for (int width = 0; width < $size(PULSE_WIDTHS_NS); width++) begin
      errors_at_start = errors + sink.errors;
      pulse_at_ingress(PULSE_WIDTHS_NS[width], PULSE_LAGS[width]);
      note($sformatf("reset pulse at ingress, %0.0f ps, %0d cycles after a beat: %0d errors",
                     1000.0 * PULSE_WIDTHS_NS[width], PULSE_LAGS[width], errors + sink.errors - errors_at_start));
    end
  endtask

  // Core reset asserted shortly before a clk edge at which a beat would move
  localparam real ASSERT_LEADS_NS [3] = '{0.030, 0.250, 0.480};
  localparam real SETTLE_NS = 0.010;
  localparam int  ASSERT_HOLD_EDGES = 3;

  task automatic assert_before_edge(real lead_ns, string what);
    #(period_ns - SETTLE_NS - lead_ns);
    fall_core_reset(what);
    repeat (ASSERT_HOLD_EDGES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // A beat offered and ready at ingress
  task automatic assert_at_ingress(real lead_ns);
    string what;
    int    flow;
    what = $sformatf("rst_n falling %0.0f ps before a clk edge with an ingress beat offered", 1000.0 * lead_ns);
    flow = 56;
    source.clear_counts();
    sink.clear_counts();
    clear_streams();
    source.add_packet(flow, filler(PULSE_PACKET_BYTES));
    source.start();
    wait (source.position >= OPEN_PACKET_BEATS);
    do begin
      @(posedge clk);
      #(SETTLE_NS);
    end while (!(in_valid && in_ready));
    fork
      assert_before_edge(lead_ns, what);
      begin
        @(posedge clk);
        #(SETTLE_NS);
        note($sformatf("%s: %0d beats taken up to the edge", what, source.position));
        start_check_traffic(flow);
      end
    join
    recover_from_reset();
  endtask

  // A beat leaving at egress with out_ready high
  task automatic assert_at_egress(real lead_ns);
    string what;
    int    flow;
    what = $sformatf("rst_n falling %0.0f ps before a clk edge with an egress beat leaving", 1000.0 * lead_ns);
    flow = 64;
    source.clear_counts();
    sink.clear_counts();
    clear_streams();
    add_packet(flow, filler(256), filler(256));
    source.start();
    wait (sink.position >= 4);
    do begin
      @(posedge clk);
      #(SETTLE_NS);
    end while (!(out_valid && out_ready));
    note($sformatf("%s: egress beat %0d of %0d offered", what, sink.position, sink.expected_count));

    fork
      assert_before_edge(lead_ns, what);
      begin
        @(posedge clk);
        #(SETTLE_NS);
        start_check_traffic(flow);
      end
    join
    recover_from_reset();
  endtask

  task automatic run_reset_assertion();
    int errors_at_start;
    source.gap = 0;
    sink.backpressure = 0;
    for (int lead = 0; lead < $size(ASSERT_LEADS_NS); lead++) begin
      errors_at_start = errors + sink.errors;
      assert_at_ingress(ASSERT_LEADS_NS[lead]);
      note($sformatf("reset assertion at ingress, %0.0f ps before the edge: %0d errors",
                     1000.0 * ASSERT_LEADS_NS[lead], errors + sink.errors - errors_at_start));
    end
    for (int lead = 0; lead < $size(ASSERT_LEADS_NS); lead++) begin
      errors_at_start = errors + sink.errors;
      assert_at_egress(ASSERT_LEADS_NS[lead]);
      note($sformatf("reset assertion at egress, %0.0f ps before the edge: %0d errors",
                     1000.0 * ASSERT_LEADS_NS[lead], errors + sink.errors - errors_at_start));
    end
  endtask

  // Runs that can follow another run's checks, named by +then
  task automatic run_follow_ons();
    string name;
    string rest;
    int    comma;
    rest = follow_ons;
    while (rest.len() > 0) begin
      comma = 0;
      while (comma < rest.len() && rest[comma] != ",")
        comma++;
      name = rest.substr(0, comma - 1);
      rest = comma < rest.len() ? rest.substr(comma + 1, rest.len() - 1) : "";
      run_label = name;
      note($sformatf("follow-on run %s", name));
      case (name)
        "identifier_break": run_identifier_break();
        "reset_pulse":      run_reset_pulse();
        "reset_assertion":  run_reset_assertion();
        default:            fail($sformatf("+then=%s: only identifier_break, reset_pulse and reset_assertion can follow a run", name));
      endcase
    end
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      errors++;
      finish_run();
    end
    case_name = test_name;
    run_label = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if (test_name == "overflow")
      tables_name = "dense";
    void'($value$plusargs("tables=%s", tables_name));
    void'($value$plusargs("gap=%d", source.gap));
    void'($value$plusargs("backpressure=%d", sink.backpressure));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("stall_us=%f", stall_us));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_gap=%d", ring.gap));
    void'($value$plusargs("then=%s", follow_ons));
    if (test_name == "workload")
      fast_ring_ns = RING_PERIOD_NS;
    void'($value$plusargs("fast_ring_ns=%f", fast_ring_ns));
    if (fast_ring_ns <= 0.0 || longint'(RING_PERIOD_NS * 1000.0) % longint'(fast_ring_ns * 1000.0) != 0) begin
      fail($sformatf("+fast_ring_ns=%0.3f must divide the ring period of %0.1f ns", fast_ring_ns, RING_PERIOD_NS));
      finish_run();
    end
    source.random_state = 2 * seed + 1;
    sink.random_state   = 2 * seed + 2;
    ring.random_state   = 2 * seed + 3;
    note($sformatf("test %s, case %s, tables_%s, clk %0.3f ns, gap %0d, back-pressure %0d%%, ring gap %0d, fast ring_clk %0.1f ns",
                   test_name, case_name, tables_name, period_ns, source.gap, sink.backpressure, ring.gap, fast_ring_ns));

    power_up();
    bring_up(tables_name, test_name != "short_reset");
    case (test_name)
      "reload":       run_reload();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "short_reset":  run_short_reset();
      "overflow":     run_overflow();
      "malformed":    run_malformed();
      "buffer_empty": run_buffer_empty();
      "identifier_break": run_identifier_break();
      "reset_pulse":      run_reset_pulse();
      "reset_assertion":  run_reset_assertion();
      default:        run_phases();
    endcase
    run_follow_ons();
    if (ring.gap > 0 && ring.gap_frames == 0)
      fail("no ring frame had a gap between header and data word");
    finish_run();
  end

endmodule
