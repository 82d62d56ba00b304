// MAC ingress source

module pme_mac_source
  import pme_tb_pkg::*;
(
  input  logic         clk,
  output logic         in_valid,
  output logic [127:0] in_data,
  output logic         in_sop,
  output logic         in_eop,
  output logic [4:0]   in_bytes,
  output logic [10:0]  in_flow,
  input  logic         in_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [159:0] beats [MAX_BEATS];
  int  beat_count = 0;
  int  position   = 0;
  bit  running    = 0;
  int  gap        = 0;
  int  idle       = 0;
  int  random_state = 1;

  // Beats that may be offered so far, for runs that release them one at a time
  int  limit      = MAX_BEATS;

  // Ingress as the interface rules count it
  bit  packet_open    = 0;
  int  packet_length  = 0;
  int  beats_taken    = 0;
  int  packets_taken  = 0;
  int  expected_drops = 0;
  int  expected_cuts  = 0;
  bit  flow_offered [2048];
  realtime last_taken = 0.0;

  initial begin
    in_valid = 1'b0;
    in_data  = '0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
    in_bytes = '0;
    in_flow  = '0;
    foreach (flow_offered[flow])
      flow_offered[flow] = 1'b0;
  end

  // Read a beat file and stop offering; returns the beat count, or 0 when the file is absent
  task automatic load(input string path, output int count);
    int handle;
    handle = $fopen(path, "r");
    count = 0;
    if (handle == 0)
      return;
    $fclose(handle);
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = 160'd1 << BEAT_UNFILLED;
    $readmemh(path, beats);
    while (count < MAX_BEATS && !beats[count][BEAT_UNFILLED])
      count++;
    for (int i = 0; i < count; i++)
      if (beats[i][BEAT_SOP])
        flow_offered[beats[i][BEAT_FLOW_LSB +: 11]] = 1'b1;
    beat_count = count;
    position   = 0;
    running    = 1'b0;
  endtask

  // Empty the stream, for packets that a run adds itself
  task automatic clear_stream();
    beat_count = 0;
    position   = 0;
    running    = 1'b0;
  endtask

  task automatic add_packet(int flow, string text);
    for (int first = 0; first < text.len(); first += 16) begin
      beats[beat_count] = text_beat(text, first, flow);
      beat_count++;
    end
    flow_offered[flow] = 1'b1;
  endtask

  task automatic start();
    running = 1'b1;
  endtask

  // Stop offering, as on a core reset
  task automatic abort();
    running = 1'b0;
  endtask

  function automatic bit finished();
    return position >= beat_count;
  endfunction

  function automatic bit inside_packet();
    return packet_open;
  endfunction

  // Counters clear with the core
  task automatic clear_counts();
    packet_open    = 1'b0;
    packet_length  = 0;
    packets_taken  = 0;
    expected_drops = 0;
    expected_cuts  = 0;
  endtask

  task automatic account(logic [159:0] beat);
    beats_taken++;
    if (!packet_open) begin
      if (!beat[BEAT_SOP]) begin
        expected_drops++;
        return;
      end
      packet_open   = 1'b1;
      packet_length = 0;
      packets_taken++;
    end else if (beat[BEAT_SOP]) begin
      expected_drops++;
    end
    packet_length += beat_bytes(beat);
    if (beat[BEAT_EOP]) begin
      packet_open = 1'b0;
      if (packet_length > PACKET_LIMIT)
        expected_cuts++;
    end
  endtask

  // Drive beats; one is held until taken
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      account(beats[position]);
      last_taken = $realtime;
      position++;
      idle = gap > 0 ? int'($unsigned($random(random_state)) % (gap + 1)) : 0;
    end
    if (running && position < beat_count && position < limit && idle == 0) begin
      in_valid <= 1'b1;
      in_data  <= beats[position][127:0];
      in_flow  <= beats[position][BEAT_FLOW_LSB +: 11];
      in_bytes <= beats[position][BEAT_BYTES_LSB +: 5];
      in_sop   <= beats[position][BEAT_SOP];
      in_eop   <= beats[position][BEAT_EOP];
    end else begin
      in_valid <= 1'b0;
      in_data  <= {$urandom, $urandom, $urandom, $urandom};
      in_flow  <= 11'($urandom);
      in_bytes <= 5'($urandom);
      in_sop   <= 1'($urandom);
      in_eop   <= 1'($urandom);
      if (idle > 0)
        idle--;
    end
  end

endmodule
