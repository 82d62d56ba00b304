// Egress sink and checker

module pme_egress_sink
  import pme_tb_pkg::*;
(
  input  logic         clk,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic         out_sop,
  input  logic         out_eop,
  input  logic [4:0]   out_bytes,
  input  logic [10:0]  out_flow
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  logic [159:0] expected [MAX_BEATS];
  int  expected_packet [MAX_BEATS];
  int  expected_beat   [MAX_BEATS];
  int  expected_count   = 0;
  int  expected_packets = 0;
  int  position         = 0;

  int  errors           = 0;
  int  mismatched_beats = 0;
  int  extra_beats      = 0;
  int  beats_received   = 0;
  int  packets_received = 0;
  int  backpressure     = 0;
  int  random_state     = 2;
  bit  checking         = 0;
  bit  hold_check       = 1;
  bit  stop             = 0;

  // Beats that leave while a run expects none, around a core reset, are
  // counted here and not taken from the expected stream. The run reports them.
  bit  closed           = 0;
  int  closed_beats     = 0;

  // Per packet of the current stream
  realtime packet_start  [MAX_PACKETS];
  realtime packet_end    [MAX_PACKETS];
  int      packet_length [MAX_PACKETS];

  initial
    out_ready = 1'b1;

  task automatic fail(string message);
    errors++;
    $display("ERROR [%0.3f ns] egress: %s", $realtime, message);
  endtask

  // Read an expected stream; returns the beat count, or 0 when the file is absent
  task automatic load(input string path, output int count);
    int handle;
    int packet;
    int beat;
    handle = $fopen(path, "r");
    count = 0;
    if (handle == 0)
      return;
    $fclose(handle);
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = 160'd1 << BEAT_UNFILLED;
    $readmemh(path, expected);
    while (count < MAX_BEATS && !expected[count][BEAT_UNFILLED])
      count++;

    // Number packets and their beats
    packet = -1;
    beat = 0;
    for (int i = 0; i < count; i++) begin
      if (expected[i][BEAT_SOP] || packet < 0) begin
        packet++;
        beat = 0;
      end
      expected_packet[i] = packet;
      expected_beat[i]   = beat;
      beat++;
    end
    expected_packets = packet + 1;
    expected_count   = count;
    position         = 0;
  endtask

  // Empty the expected stream, for packets that a run adds itself
  task automatic clear_stream();
    expected_count   = 0;
    expected_packets = 0;
    position         = 0;
  endtask

  task automatic add_packet(int flow, string text);
    int beat;
    beat = 0;
    for (int first = 0; first < text.len(); first += 16) begin
      expected[expected_count]        = text_beat(text, first, flow);
      expected_packet[expected_count] = expected_packets;
      expected_beat[expected_count]   = beat;
      expected_count++;
      beat++;
    end
    expected_packets++;
  endtask

  function automatic bit finished();
    return position >= expected_count;
  endfunction

  function automatic bit inside_packet();
    return position > 0 && position < expected_count && !expected[position - 1][BEAT_EOP];
  endfunction

  task automatic clear_counts();
    packets_received = 0;
  endtask

  // Fields that differ, as expected/seen
  function automatic string differences(logic [159:0] wanted, int count);
    string text;
    text = "";
    if (out_sop != wanted[BEAT_SOP] || out_eop != wanted[BEAT_EOP])
      text = {text, $sformatf(" sop/eop %b%b/%b%b", wanted[BEAT_SOP], wanted[BEAT_EOP], out_sop, out_eop)};
    if (out_flow != wanted[BEAT_FLOW_LSB +: 11])
      text = {text, $sformatf(" flow %0d/%0d", wanted[BEAT_FLOW_LSB +: 11], out_flow)};
    if (out_bytes != wanted[BEAT_BYTES_LSB +: 5])
      text = {text, $sformatf(" bytes %0d/%0d", wanted[BEAT_BYTES_LSB +: 5], out_bytes)};
    if (!bytes_equal(out_data, wanted[127:0], count))
      text = {text, $sformatf(" data |%s|/|%s|", beat_text(wanted[127:0], count), beat_text(out_data, count))};
    return text;
  endfunction

  task automatic report_mismatch(logic [159:0] wanted);
    int count;
    int packet;
    int beat;
    count  = beat_bytes(wanted);
    packet = expected_packet[position];
    beat   = expected_beat[position];
    mismatched_beats++;
    if (mismatched_beats > REPORT_LIMIT)
      return;
    if (mismatched_beats > 1) begin
      fail($sformatf("beat %0d (packet %0d beat %0d) differs:%s", position, packet, beat, differences(wanted, count)));
      return;
    end
    fail($sformatf("first mismatch at beat %0d of the stream: packet %0d (flow %0d), beat %0d, payload bytes %0d to %0d",
                   position, packet, wanted[BEAT_FLOW_LSB +: 11], beat, 16 * beat, 16 * beat + count - 1));
    if (out_sop != wanted[BEAT_SOP] || out_eop != wanted[BEAT_EOP])
      $display("  sop/eop: expected %b/%b seen %b/%b", wanted[BEAT_SOP], wanted[BEAT_EOP], out_sop, out_eop);
    if (out_flow != wanted[BEAT_FLOW_LSB +: 11])
      $display("  flow: expected %0d seen %0d", wanted[BEAT_FLOW_LSB +: 11], out_flow);
    if (out_bytes != wanted[BEAT_BYTES_LSB +: 5])
      $display("  bytes: expected %0d seen %0d", wanted[BEAT_BYTES_LSB +: 5], out_bytes);
    for (int i = 0; i < count; i++)
      if (out_data[8*i +: 8] != wanted[8*i +: 8])
        $display("  byte %0d (beat byte %0d): expected %02h '%s' seen %02h '%s'", 16 * beat + i, i,
                 wanted[8*i +: 8], printable(wanted[8*i +: 8]), out_data[8*i +: 8], printable(out_data[8*i +: 8]));
    $display("  expected |%s|", beat_text(wanted[127:0], count));
    $display("  seen     |%s|", beat_text(out_data, count));
  endtask

  task automatic take();
    logic [159:0] wanted;
    int count;
    int packet;
    beats_received++;
    if (out_eop)
      packets_received++;
    if (position >= expected_count) begin
      extra_beats++;
      if (extra_beats <= REPORT_LIMIT)
        fail($sformatf("beat beyond the expected stream (%0d beats): sop %b eop %b flow %0d bytes %0d |%s|",
                       expected_count, out_sop, out_eop, out_flow, out_bytes, beat_text(out_data, 16)));
      return;
    end
    wanted = expected[position];
    count  = beat_bytes(wanted);
    packet = expected_packet[position];
    if (out_sop != wanted[BEAT_SOP] || out_eop != wanted[BEAT_EOP] || out_flow != wanted[BEAT_FLOW_LSB +: 11]
        || out_bytes != wanted[BEAT_BYTES_LSB +: 5] || !bytes_equal(out_data, wanted[127:0], count))
      report_mismatch(wanted);
    if (packet < MAX_PACKETS) begin
      if (expected_beat[position] == 0) begin
        packet_start[packet]  = $realtime;
        packet_length[packet] = 0;
      end
      packet_length[packet] += count;
      if (wanted[BEAT_EOP])
        packet_end[packet] = $realtime;
    end
    position++;
  endtask

  function automatic bit bytes_equal(logic [127:0] seen, logic [127:0] wanted, int count);
    for (int i = 0; i < count; i++)
      if (seen[8*i +: 8] != wanted[8*i +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // Egress gaps inside a region. Ingress never writes one of banks 1 to 7 of
  // the buffer in two cycles in a row, and the feed and egress reads take a
  // bank in turn, so a beat that is not the first of its region waits at most
  // one cycle for the feed with a write in the cycle before and after it.
  // Credits never run short while out_ready stays high.
  localparam int GAP_LIMIT  = 3;
  localparam int READY_LEAD = 16;

  longint cycle           = 0;
  longint last_beat_cycle = 0;
  longint last_not_ready  = 0;
  int     gap_beats       = 0;
  int     gap_max         = 0;
  int     gap_errors      = 0;

  task automatic check_gap();
    longint gap;
    if (position == 0 || position >= expected_count || expected[position - 1][BEAT_EOP])
      return;
    if (expected_beat[position] % 8 == 0 || last_not_ready >= last_beat_cycle - READY_LEAD)
      return;
    gap = cycle - last_beat_cycle - 1;
    gap_beats++;
    if (gap > gap_max)
      gap_max = int'(gap);
    if (gap > GAP_LIMIT) begin
      gap_errors++;
      if (gap_errors <= REPORT_LIMIT)
        fail($sformatf("beat %0d of packet %0d left %0d idle cycles after the beat before it, with out_ready high, above %0d",
                       expected_beat[position], expected_packet[position], gap, GAP_LIMIT));
    end
  endtask

  // Beat held under back-pressure
  bit           held = 0;
  logic [145:0] held_beat;
  int           hold_errors = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (held && hold_check && (!out_valid || {out_sop, out_eop, out_bytes, out_flow, out_data} != held_beat)) begin
        hold_errors++;
        if (hold_errors <= REPORT_LIMIT)
          fail($sformatf("egress beat %0d withdrew or changed before out_ready took it: valid %b, |%s| was |%s|",
                         position, out_valid, beat_text(out_data, 16), beat_text(held_beat[127:0], 16)));
      end
      if (out_valid && out_ready && closed) begin
        closed_beats++;
      end else if (out_valid && out_ready) begin
        check_gap();
        last_beat_cycle = cycle;
        take();
      end
      if (!out_ready)
        last_not_ready = cycle;
      held      = out_valid && !out_ready;
      held_beat = {out_sop, out_eop, out_bytes, out_flow, out_data};
    end
    out_ready <= !stop && (backpressure == 0 || $unsigned($random(random_state)) % 100 >= backpressure);
    cycle++;
  end

endmodule
