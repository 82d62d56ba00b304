// Span path probes

package pme_span_probe_pkg;

  // Window state, set by the window probe at each clk edge and read by the
  // other probes at the falling edge that follows it
  bit     in_window     = 1'b0;
  bit     window_closed = 1'b0;
  longint window_cycles = 0;

  // Path of a bound probe below the design, without the probe's own name
  function automatic string design_path(string full);
    int first;
    int last;
    first = 0;
    for (int i = 0; i + 4 <= full.len(); i++)
      if (full.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    last = full.len() - 1;
    for (int i = full.len() - 1; i >= first; i--)
      if (full.getc(i) == ".") begin
        last = i - 1;
        break;
      end
    return full.substr(first, last);
  endfunction

  function automatic string histogram(longint counts [9]);
    string text;
    text = $sformatf("%0d", counts[0]);
    for (int bin = 1; bin < 9; bin++)
      text = {text, $sformatf(",%0d", counts[bin])};
    return text;
  endfunction

endpackage

// Measurement window from the egress starts of packets

module pme_span_window_probe
  import pme_span_probe_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic out_valid,
  input logic out_ready,
  input logic out_sop
);

  int      first    = -1;
  int      count    = -1;
  int      packets  = 0;
  realtime start    = 0;
  realtime stop     = 0;

  initial begin
    if (!$value$plusargs("measure_from=%d", first) || !$value$plusargs("measure_count=%d", count)) begin
      $display("PROBE FAIL window: no +measure_from or +measure_count given");
      first = -1;
    end
  end

  // Count egress starts; the packet of a cycle is the last one started
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      packets = 0;
    end else if (first >= 0 && !window_closed) begin
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_sop === 1'b1) begin
        if (packets == first) begin
          in_window = 1'b1;
          start     = $realtime;
        end
        if (packets == first + count) begin
          in_window     = 1'b0;
          window_closed = 1'b1;
          stop          = $realtime;
          $display("PROBE window first=%0d last=%0d from_ns=%0.1f to_ns=%0.1f cycles=%0d",
                   first, first + count - 1, start, stop, window_cycles);
        end
        packets++;
      end
      if (in_window)
        window_cycles++;
    end
  end

endmodule

// Bitmap port use

module pme_span_port_probe
  import pme_span_probe_pkg::*;
(
  input logic       clk,
  input logic       write,
  input logic       region_clear,
  input logic       egress_read,
  input logic       read,
  input logic       read_full,
  input logic       done_pass,
  input logic [3:0] request_write
);

  // Samples of the last clk edge
  bit sampled = 1'b0;
  bit use_write;
  bit use_clear;
  bit use_egress;
  bit use_writeback;
  bit use_row;
  bit passing;
  bit waiting;

  // Window totals
  longint cycles          = 0;
  longint writes          = 0;
  longint clears          = 0;
  longint egress_reads    = 0;
  longint writeback_reads = 0;
  longint row_reads       = 0;
  longint idle            = 0;
  longint idle_empty      = 0;
  longint idle_done       = 0;
  longint wait_write      = 0;
  longint wait_clear      = 0;
  longint wait_egress     = 0;
  longint faults          = 0;
  bit     reported        = 1'b0;

  task automatic fault(string message);
    faults++;
    if (faults <= 10)
      $display("PROBE FAIL port: %s at %0.1f ns", message, $realtime);
  endtask

  // Sample the port in the priority of its slots
  always @(posedge clk) begin
    use_write     = write === 1'b1;
    use_clear     = region_clear === 1'b1;
    use_egress    = !use_write && !use_clear && egress_read === 1'b1;
    use_writeback = read === 1'b1 && read_full !== 1'b1;
    use_row       = read === 1'b1 && read_full === 1'b1;
    passing       = done_pass === 1'b1;
    waiting       = |request_write === 1'b1 && read !== 1'b1;
    sampled       = 1'b1;
  end

  // Add the sample to the window's totals
  always @(negedge clk) begin
    if (sampled && in_window) begin
      cycles++;
      if (int'(use_write) + int'(use_clear) + int'(use_egress) + int'(use_writeback) + int'(use_row) > 1)
        fault("two uses in one slot");
      if (waiting && !use_write && !use_clear && !use_egress)
        fault("write-back request left in a free slot");
      writes          += use_write;
      clears          += use_clear;
      egress_reads    += use_egress;
      writeback_reads += use_writeback;
      row_reads       += use_row;
      if (!use_write && !use_clear && !use_egress && !use_writeback && !use_row) begin
        idle++;
        if (passing)
          idle_done++;
        else
          idle_empty++;
      end
      if (waiting && use_write)
        wait_write++;
      else if (waiting && use_clear)
        wait_clear++;
      else if (waiting && use_egress)
        wait_egress++;
    end
    if (window_closed && !reported) begin
      reported = 1'b1;
      $display("PROBE port cycles=%0d writeback_read=%0d row_read=%0d write=%0d clear=%0d egress=%0d idle=%0d idle_empty=%0d idle_done=%0d wait_write=%0d wait_clear=%0d wait_egress=%0d faults=%0d",
               cycles, writeback_reads, row_reads, writes, clears, egress_reads, idle, idle_empty, idle_done,
               wait_write, wait_clear, wait_egress, faults);
    end
  end

endmodule

// Return queues and combine units of the four returns

module pme_span_combine_probe
  import pme_span_probe_pkg::*;
(
  input logic            clk,
  input logic [3:0]      return_valid,
  input logic [3:0][1:0] return_type,
  input logic [3:0][3:0] queue_count,
  input logic            slot_free,
  input logic [3:0]      current_valid,
  input logic [3:0]      current_span,
  input logic [3:0]      current_done,
  input logic [3:0]      full_row,
  input logic [3:0][3:0] hit,
  input logic [3:0][3:0] owned,
  input logic [3:0][3:0] entry_valid,
  input logic [3:0]      grant,
  input logic [3:0]      place,
  input logic [3:0]      advance_row
);

  localparam logic [1:0] TYPE_SPAN = 2'd0;
  localparam logic [1:0] TYPE_DONE = 2'd1;

  typedef enum int {IDLE, HIT, TAKE_EMPTY, TAKE_OWN, TAKE_POINTER, ROW, FLUSH, DONE, WAIT_SLOT, WAIT_TURN,
                    ACTIONS} action_t;

  // Samples of the last clk edge
  bit         sampled = 1'b0;
  action_t    action   [4];
  bit         arrived_span [4];
  bit         arrived_done [4];
  logic [3:0] count    [4];
  string      mismatch [4];

  // Window totals
  longint cycles = 0;
  longint totals       [4][ACTIONS];
  longint spans_in     [4];
  longint done_in      [4];
  longint queue_sum    [4];
  longint queue_counts [4][9];
  longint faults = 0;
  bit     reported = 1'b0;

  initial
    for (int lane = 0; lane < 4; lane++) begin
      spans_in[lane] = 0;
      done_in[lane] = 0;
      queue_sum[lane] = 0;
      for (int kind = 0; kind < ACTIONS; kind++)
        totals[lane][kind] = 0;
      for (int bin = 0; bin < 9; bin++)
        queue_counts[lane][bin] = 0;
    end

  task automatic fault(int lane, string message);
    faults++;
    if (faults <= 10)
      $display("PROBE FAIL combine %0d: %s at %0.1f ns", lane, message, $realtime);
  endtask

  // Classify what each unit did with its current record
  function automatic action_t classify(int lane, bit granted, bit free, output string problem);
    bit any_hit;
    bit any_owned;
    bit any_empty;
    any_hit   = |hit[lane] === 1'b1;
    any_owned = |owned[lane] === 1'b1;
    any_empty = &entry_valid[lane] !== 1'b1;
    problem   = "";
    if (current_valid[lane] !== 1'b1)
      return IDLE;
    if (current_span[lane] === 1'b1) begin
      if (full_row[lane] === 1'b1)
        return granted ? ROW : free ? WAIT_TURN : WAIT_SLOT;
      if (any_hit)
        return HIT;
      if (any_empty)
        return TAKE_EMPTY;
      if (granted)
        return any_owned ? TAKE_OWN : TAKE_POINTER;
      return free ? WAIT_TURN : WAIT_SLOT;
    end
    if (current_done[lane] === 1'b1) begin
      if (any_owned)
        return granted ? FLUSH : free ? WAIT_TURN : WAIT_SLOT;
      return granted ? DONE : WAIT_TURN;
    end
    problem = "record of an undefined type";
    return IDLE;
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      action[lane] = classify(lane, grant[lane] === 1'b1, slot_free === 1'b1, mismatch[lane]);
      if (mismatch[lane] == "" && (place[lane] === 1'b1) != (action[lane] inside {TAKE_EMPTY, TAKE_OWN, TAKE_POINTER}))
        mismatch[lane] = "entry take differs from the unit's own";
      if (mismatch[lane] == "" && (advance_row[lane] === 1'b1) != (action[lane] == ROW))
        mismatch[lane] = "whole row differs from the unit's own";
      if (mismatch[lane] == "" && grant[lane] === 1'b1 && !(action[lane] inside {TAKE_OWN, TAKE_POINTER, ROW, FLUSH, DONE}))
        mismatch[lane] = "grant without a request";
      arrived_span[lane] = return_valid[lane] === 1'b1 && return_type[lane] === TYPE_SPAN;
      arrived_done[lane] = return_valid[lane] === 1'b1 && return_type[lane] === TYPE_DONE;
      count[lane] = queue_count[lane];
    end
    sampled = 1'b1;
  end

  // Add the sample to the window's totals
  always @(negedge clk) begin
    if (sampled && in_window) begin
      cycles++;
      for (int lane = 0; lane < 4; lane++) begin
        if (mismatch[lane] != "")
          fault(lane, mismatch[lane]);
        totals[lane][action[lane]]++;
        spans_in[lane] += arrived_span[lane];
        done_in[lane] += arrived_done[lane];
        if ($isunknown(count[lane]) || count[lane] > 8) begin
          fault(lane, $sformatf("return queue holds %0d", count[lane]));
        end else begin
          queue_sum[lane] += count[lane];
          queue_counts[lane][count[lane]]++;
        end
      end
    end
    if (window_closed && !reported) begin
      reported = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        $display("PROBE combine lane=%0d cycles=%0d idle=%0d hit=%0d take_empty=%0d take_own=%0d take_pointer=%0d row=%0d flush=%0d done=%0d wait_slot=%0d wait_turn=%0d spans_in=%0d done_in=%0d faults=%0d",
                 lane, cycles, totals[lane][IDLE], totals[lane][HIT], totals[lane][TAKE_EMPTY],
                 totals[lane][TAKE_OWN], totals[lane][TAKE_POINTER], totals[lane][ROW], totals[lane][FLUSH],
                 totals[lane][DONE], totals[lane][WAIT_SLOT], totals[lane][WAIT_TURN], spans_in[lane],
                 done_in[lane], faults);
        $display("PROBE return lane=%0d cycles=%0d sum=%0d hist=%s", lane, cycles, queue_sum[lane],
                 histogram(queue_counts[lane]));
      end
    end
  end

endmodule

// Issue slots and the span queue of one lane

module pme_span_lane_probe
  import pme_span_probe_pkg::*;
(
  input logic       clk,
  input logic [3:0] issue_slot,
  input logic [3:0] byte_ready,
  input logic [3:0] issue_byte,
  input logic [3:0] issue_end,
  input logic       next_pending,
  input logic       span_room,
  input logic [3:0] span_count,
  input logic       span_waiting,
  input logic       credit_left
);

  string  path;

  // Samples of the last clk edge
  bit         sampled = 1'b0;
  bit         issued;
  bit         ended;
  bit         ready;
  bit         room;
  bit         pending;
  bit         no_credit;
  logic [3:0] count;

  // Window totals
  longint cycles       = 0;
  longint issues       = 0;
  longint ends         = 0;
  longint span_wait    = 0;
  longint pending_wait = 0;
  longint no_byte      = 0;
  longint credit_wait  = 0;
  longint queue_sum    = 0;
  longint queue_counts [9];
  longint faults       = 0;
  bit     reported     = 1'b0;

  initial begin
    path = design_path($sformatf("%m"));
    for (int bin = 0; bin < 9; bin++)
      queue_counts[bin] = 0;
  end

  task automatic fault(string message);
    faults++;
    if (faults <= 10)
      $display("PROBE FAIL lane %s: %s at %0.1f ns", path, message, $realtime);
  endtask

  // Sample the context whose issue slot this is
  always @(posedge clk) begin
    issued    = |issue_byte === 1'b1;
    ended     = |issue_end === 1'b1;
    ready     = |(issue_slot & byte_ready) === 1'b1;
    room      = span_room === 1'b1;
    pending   = next_pending === 1'b1;
    no_credit = span_waiting === 1'b1 && credit_left !== 1'b1;
    count     = span_count;
    sampled   = 1'b1;
  end

  // Add the sample to the window's totals
  always @(negedge clk) begin
    if (sampled && in_window) begin
      cycles++;
      if (issued != (ready && room && !pending))
        fault("issue differs from a ready byte with room and nothing pending");
      if (ended && ready)
        fault("end and byte issue in one slot");
      if (issued)
        issues++;
      else if (ended)
        ends++;
      else if (ready && !room)
        span_wait++;
      else if (ready && pending)
        pending_wait++;
      else
        no_byte++;
      if (no_credit)
        credit_wait++;
      if ($isunknown(count) || count > 8) begin
        fault($sformatf("span queue count %0d", count));
      end else begin
        queue_sum += count;
        queue_counts[count]++;
      end
    end
    if (window_closed && !reported) begin
      reported = 1'b1;
      $display("PROBE lane name=%s cycles=%0d issue=%0d end=%0d span_wait=%0d pending_wait=%0d no_byte=%0d credit_wait=%0d sum=%0d hist=%s faults=%0d",
               path, cycles, issues, ends, span_wait, pending_wait, no_byte, credit_wait, queue_sum,
               histogram(queue_counts), faults);
    end
  end

endmodule

// Probe points
//
// Every name inside the design that the probes read is here, so that the
// probes can follow a change of the internals by editing only these lines.

bind flathead_pme pme_span_window_probe u_span_window_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .out_valid (out_valid),
  .out_ready (out_ready),
  .out_sop   (out_sop)
);

bind pme_mask_bitmap pme_span_port_probe u_span_port_probe (
  .clk           (clk),
  .write         (write_row_valid),
  .region_clear  (clear_valid),
  .egress_read   (egress_request),
  .read          (operation_write),
  .read_full     (operation_full),
  .done_pass     (operation_done),
  .request_write (u_span.request_write)
);

bind pme_mask_span pme_span_combine_probe u_span_combine_probe (
  .clk           (clk),
  .return_valid  (span_valid),
  .return_type   ({span_record[3][37:36], span_record[2][37:36], span_record[1][37:36], span_record[0][37:36]}),
  .queue_count   ({g_return[3].u_queue.count, g_return[2].u_queue.count,
                   g_return[1].u_queue.count, g_return[0].u_queue.count}),
  .slot_free     (slot_free),
  .current_valid ({g_return[3].u_combine.current_valid, g_return[2].u_combine.current_valid,
                   g_return[1].u_combine.current_valid, g_return[0].u_combine.current_valid}),
  .current_span  ({g_return[3].u_combine.current_span, g_return[2].u_combine.current_span,
                   g_return[1].u_combine.current_span, g_return[0].u_combine.current_span}),
  .current_done  ({g_return[3].u_combine.current_done, g_return[2].u_combine.current_done,
                   g_return[1].u_combine.current_done, g_return[0].u_combine.current_done}),
  .full_row      ({g_return[3].u_combine.full_row, g_return[2].u_combine.full_row,
                   g_return[1].u_combine.full_row, g_return[0].u_combine.full_row}),
  .hit           ({g_return[3].u_combine.hit, g_return[2].u_combine.hit,
                   g_return[1].u_combine.hit, g_return[0].u_combine.hit}),
  .owned         ({g_return[3].u_combine.owned, g_return[2].u_combine.owned,
                   g_return[1].u_combine.owned, g_return[0].u_combine.owned}),
  .entry_valid   ({g_return[3].u_combine.entry_valid, g_return[2].u_combine.entry_valid,
                   g_return[1].u_combine.entry_valid, g_return[0].u_combine.entry_valid}),
  .grant         (grant),
  .place         ({g_return[3].u_combine.place, g_return[2].u_combine.place,
                   g_return[1].u_combine.place, g_return[0].u_combine.place}),
  .advance_row   ({g_return[3].u_combine.advance_row, g_return[2].u_combine.advance_row,
                   g_return[1].u_combine.advance_row, g_return[0].u_combine.advance_row})
);

bind pme_lane pme_span_lane_probe u_span_lane_probe (
  .clk          (clk),
  .issue_slot   (issue_slot),
  .byte_ready   (byte_ready),
  .issue_byte   (issue_byte),
  .issue_end    (issue_end),
  .next_pending (next_pending),
  .span_room    (span_room),
  .span_count   (u_span_fifo.count),
  .span_waiting (u_span_fifo.waiting),
  .credit_left  (u_span_fifo.credit_left)
);
