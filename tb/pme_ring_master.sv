// Register ring master

module pme_ring_master
  import pme_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RETRY_LIMIT = 16;
  localparam int POLL_LIMIT  = 64;
  localparam int IDLE_LIMIT  = 8;

  int errors = 0;
  int frames = 0;
  int busy_frames = 0;
  int idle_cycles = 1;
  int gap = 0;
  int random_state = 3;
  int gap_frames = 0;
  bit check_enable = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR [%0.3f ns] ring: %s", $realtime, message);
  endtask

  // One frame, out and back. Words change and are read at the falling edge, half a
  // cycle away from the rising edge at which the block samples them. With a gap,
  // 0 to gap idle cycles stand between the header and the data word.
  task automatic send_frame(input  logic [31:0] head,
                            input  logic [31:0] data,
                            output logic [31:0] head_back,
                            output logic [31:0] data_back);
    int pause;
    pause = gap > 0 ? int'($unsigned($random(random_state)) % (gap + 1)) : 0;
    if (pause > 0)
      gap_frames++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = head;
    for (int step = 1; step <= pause + 3; step++) begin
      @(negedge ring_clk);

      // Each word is back two cycles after it went in
      if (step == 2) begin
        head_back = ring_out_data;
        if (!ring_out_valid)
          fail($sformatf("header %08h did not come back after two cycles", head));
      end
      if (step == pause + 3) begin
        data_back = ring_out_data;
        if (!ring_out_valid)
          fail($sformatf("data word %08h did not come back after two cycles", data));
      end

      ring_in_valid = step == pause + 1;
      ring_in_data  = step == pause + 1 ? data : $urandom;
    end
    frames++;
    if (head_back[HEADER_ERROR])
      busy_frames++;
    repeat (idle_cycles) @(negedge ring_clk);
  endtask

  function automatic bit acted_on(logic [31:0] head, logic [31:0] head_back);
    return head_back[HEADER_DONE] && head_back[31:24] == 8'd0
        && head_back[23:20] == head[23:20] && head_back[15:0] == head[15:0];
  endfunction

  // Register write, repeated while the block is busy
  task automatic serve_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] head;
    logic [31:0] head_back;
    logic [31:0] data_back;
    head = header(8'd0, COMMAND_WRITE, address);
    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      send_frame(head, value, head_back, data_back);
      if (!acted_on(head, head_back)) begin
        fail($sformatf("write %03h <= %08h returned header %08h, not done", address, value, head_back));
        return;
      end
      if (!head_back[HEADER_ERROR])
        return;
      if (idle_cycles < IDLE_LIMIT)
        idle_cycles++;
    end
    fail($sformatf("write %03h <= %08h refused as busy %0d times", address, value, RETRY_LIMIT));
  endtask

  // Status frames until the read result is back
  task automatic serve_poll(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] head;
    logic [31:0] head_back;
    logic [31:0] data_back;
    head = header(8'd0, COMMAND_STATUS, address);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      send_frame(head, 32'd0, head_back, data_back);
      if (!acted_on(head, head_back))
        fail($sformatf("status frame returned header %08h, not done", head_back));
      if (head_back[HEADER_READ_VALID]) begin
        value = data_back;
        return;
      end
    end
    fail($sformatf("read %03h: no read_valid after %0d status frames", address, POLL_LIMIT));
    value = 'x;
  endtask

  // Register read: a read frame, repeated while the block is busy, then status frames
  task automatic serve_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] head;
    logic [31:0] head_back;
    logic [31:0] data_back;
    head = header(8'd0, COMMAND_READ, address);
    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      send_frame(head, 32'd0, head_back, data_back);
      if (!acted_on(head, head_back))
        fail($sformatf("read %03h returned header %08h, not done", address, head_back));
      if (!head_back[HEADER_ERROR]) begin
        serve_poll(address, value);
        return;
      end
      if (idle_cycles < IDLE_LIMIT)
        idle_cycles++;
    end
    fail($sformatf("read %03h refused as busy %0d times", address, RETRY_LIMIT));
    value = 'x;
  endtask

  // Frames for other blocks, and frames already done
  task automatic serve_pass_checks();
    logic [31:0] head;
    logic [31:0] head_back;
    logic [31:0] data_back;
    logic [31:0] cases [5];
    logic [31:0] wanted;
    cases[0] = header(8'd1, COMMAND_WRITE, REG_UNLISTED);
    cases[1] = header(8'hff, COMMAND_READ, REG_STATUS);
    cases[2] = header(8'd0, COMMAND_WRITE, REG_UNLISTED) | (32'd1 << HEADER_DONE);
    cases[3] = header(8'd3, COMMAND_WRITE, REG_CTRL) | (32'd1 << HEADER_DONE) | (32'd1 << HEADER_ERROR);
    cases[4] = header(8'd2, 4'd7, REG_UNLISTED);
    foreach (cases[index]) begin
      head = cases[index];
      wanted = head;
      if (!head[HEADER_DONE])
        wanted[31:24] = head[31:24] - 8'd1;
      send_frame(head, 32'h5a00_0000 + index, head_back, data_back);
      if (head_back !== wanted || data_back !== 32'h5a00_0000 + index)
        fail($sformatf("frame %08h/%08h for another block came back as %08h/%08h, expected %08h/%08h",
                       head, 32'h5a00_0000 + index, head_back, data_back, wanted, 32'h5a00_0000 + index));
    end

    // Unknown command acts as status
    head = header(8'd0, 4'd7, REG_UNLISTED);
    send_frame(head, 32'd0, head_back, data_back);
    if (!acted_on(head, head_back))
      fail($sformatf("frame with command 7 came back as %08h, expected done", head_back));
  endtask

  // Every access runs in the one process below, so that its long body is compiled once.
  // Tasks are inlined at each call, and with direct calls the bench took minutes to build.
  typedef enum int {DO_FRAME, DO_HEADER, DO_WRITE, DO_READ, DO_POLL, DO_PASS_CHECKS} request_t;

  request_t    request_kind;
  logic [31:0] request_word;
  logic [31:0] request_data;
  logic [31:0] reply_head;
  logic [31:0] reply_data;
  int          requested = 0;
  int          served    = 0;

  initial begin
    forever begin
      wait (requested != served);
      case (request_kind)
        DO_FRAME:       send_frame(request_word, request_data, reply_head, reply_data);
        DO_WRITE:       serve_write(request_word[15:0], request_data);
        DO_READ:        serve_read(request_word[15:0], reply_data);
        DO_POLL:        serve_poll(request_word[15:0], reply_data);
        DO_PASS_CHECKS: serve_pass_checks();
        DO_HEADER: begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data  = request_word;
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data  = $urandom;
        end
      endcase
      served++;
    end
  end

  task automatic request(request_t kind, logic [31:0] word, logic [31:0] data);
    request_kind = kind;
    request_word = word;
    request_data = data;
    requested++;
    wait (served == requested);
  endtask

  task automatic frame(input  logic [31:0] head,
                       input  logic [31:0] data,
                       output logic [31:0] head_back,
                       output logic [31:0] data_back);
    request(DO_FRAME, head, data);
    head_back = reply_head;
    data_back = reply_data;
  endtask

  // Header alone, for a frame cut by a ring reset
  task automatic header_only(input logic [31:0] head);
    request(DO_HEADER, head, 32'd0);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    request(DO_WRITE, {16'd0, address}, value);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    request(DO_READ, {16'd0, address}, 32'd0);
    value = reply_data;
  endtask

  task automatic poll_read(input logic [15:0] address, output logic [31:0] value);
    request(DO_POLL, {16'd0, address}, 32'd0);
    value = reply_data;
  endtask

  task automatic pass_checks();
    request(DO_PASS_CHECKS, 32'd0, 32'd0);
  endtask

  // Pass-through model: every word leaves two ring_clk cycles after it came in
  logic        history_valid  [2];
  logic [31:0] history_word   [2];
  logic        history_header [2];
  logic        history_acted  [2];
  logic        next_is_header = 1'b1;
  logic        frame_acted    = 1'b0;
  int          pass_errors    = 0;

  initial begin
    history_valid[0] = 1'b0;
    history_valid[1] = 1'b0;
  end

  task automatic pass_error(string message);
    pass_errors++;
    if (pass_errors <= 10)
      fail(message);
  endtask

  task automatic check_passed_word(logic valid, logic [31:0] word, logic is_header, logic acted);
    logic [31:0] wanted;
    if (!valid) begin
      if (ring_out_valid)
        pass_error($sformatf("ring_out_valid with word %08h, but no word came in two cycles earlier", ring_out_data));
      return;
    end
    if (!ring_out_valid) begin
      pass_error($sformatf("%s %08h did not leave two cycles after it came in", is_header ? "header" : "data word", word));
      return;
    end
    if (!is_header) begin
      if (!acted && ring_out_data !== word)
        pass_error($sformatf("data word %08h of a passed frame left as %08h", word, ring_out_data));
      return;
    end
    if (word[HEADER_DONE] || word[31:24] != 8'd0) begin
      wanted = word;
      if (!word[HEADER_DONE])
        wanted[31:24] = word[31:24] - 8'd1;
      if (ring_out_data !== wanted)
        pass_error($sformatf("passed header %08h left as %08h, expected %08h", word, ring_out_data, wanted));
    end else if (!acted_on(word, ring_out_data)) begin
      pass_error($sformatf("header %08h for this block left as %08h, expected hops 0, same command and address, done set",
                           word, ring_out_data));
    end
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      history_valid[0] = 1'b0;
      history_valid[1] = 1'b0;
      next_is_header   = 1'b1;
    end else begin
      if (check_enable)
        check_passed_word(history_valid[1], history_word[1], history_header[1], history_acted[1]);
      history_valid[1]  = history_valid[0];
      history_word[1]   = history_word[0];
      history_header[1] = history_header[0];
      history_acted[1]  = history_acted[0];
      history_valid[0]  = ring_in_valid;
      history_word[0]   = ring_in_data;
      history_header[0] = next_is_header;
      if (ring_in_valid) begin
        if (next_is_header)
          frame_acted = !ring_in_data[HEADER_DONE] && ring_in_data[31:24] == 8'd0;
        next_is_header = !next_is_header;
      end
      history_acted[0] = frame_acted;
    end
  end

  // Ring reset hold-off: low ring_rst_n and the two cycles after its release
  int unsigned edges_since_release = 0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 3)
      edges_since_release <= edges_since_release + 1;
  end

  assert property (@(posedge ring_clk) edges_since_release >= 3 || !ring_in_valid)
    else fail("ring_in_valid driven during the ring reset or the two cycles after it");

  always @(ring_rst_n or ring_in_valid) begin
    assert (ring_rst_n || !ring_in_valid)
      else fail("ring_in_valid driven while ring_rst_n is low");
  end

endmodule
