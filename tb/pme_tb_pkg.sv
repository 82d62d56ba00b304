// Testbench definitions

package pme_tb_pkg;

  // Register map
  localparam logic [15:0] REG_CTRL        = 16'h000;
  localparam logic [15:0] REG_STATUS      = 16'h001;
  localparam logic [15:0] REG_ERROR       = 16'h002;
  localparam logic [15:0] REG_UNLISTED    = 16'h003;
  localparam logic [15:0] REG_PKT_IN      = 16'h004;
  localparam logic [15:0] REG_PKT_OUT     = 16'h005;
  localparam logic [15:0] REG_BEAT_DROP   = 16'h006;
  localparam logic [15:0] REG_PKT_CUT     = 16'h007;
  localparam logic [15:0] REG_GUARD       = 16'h008;
  localparam logic [15:0] REG_FLOW_INDEX  = 16'h010;
  localparam logic [15:0] REG_FLOW_LO     = 16'h011;
  localparam logic [15:0] REG_FLOW_HI     = 16'h012;
  localparam logic [15:0] REG_TABLE_INDEX = 16'h020;
  localparam logic [15:0] REG_TABLE_DATA  = 16'h021;

  // CTRL and STATUS bits
  localparam int CTRL_ENABLE         = 0;
  localparam int CTRL_LOAD_MODE      = 1;
  localparam int STATUS_CLEAR_DONE   = 2;
  localparam int STATUS_BUFFER_EMPTY = 3;
  localparam int STATUS_FLOWS_IDLE   = 4;

  // ERROR bits
  localparam logic [31:0] ERROR_TABLE_REFUSED  = 32'h01;
  localparam logic [31:0] ERROR_FLOW_REFUSED   = 32'h02;
  localparam logic [31:0] ERROR_ENABLE_REFUSED = 32'h04;
  localparam logic [31:0] ERROR_LOAD_REFUSED   = 32'h08;
  localparam logic [31:0] ERROR_BAD_ADDRESS    = 32'h10;

  // Frame header fields
  localparam logic [3:0] COMMAND_STATUS = 4'd0;
  localparam logic [3:0] COMMAND_WRITE  = 4'd1;
  localparam logic [3:0] COMMAND_READ   = 4'd2;
  localparam int HEADER_DONE       = 19;
  localparam int HEADER_ERROR      = 18;
  localparam int HEADER_READ_VALID = 17;

  // Beat record in the vector files
  localparam int BEAT_FLOW_LSB  = 128;
  localparam int BEAT_BYTES_LSB = 139;
  localparam int BEAT_SOP       = 144;
  localparam int BEAT_EOP       = 145;

  // Bit 159 is zero on every line of a vector file, so arrays are filled with it set
  // before a read, and the first entry that still has it set ends the stream.
  localparam int BEAT_UNFILLED  = 159;

  // Vector array sizes
  localparam int MAX_BEATS   = 65536;
  localparam int MAX_PACKETS = 8192;
  localparam int MAX_WRITES  = 8192;

  localparam int PACKET_LIMIT = 9216;

  function automatic logic [31:0] header(logic [7:0] hops, logic [3:0] command,
                                         logic [15:0] address);
    return {hops, command, 4'b0000, address};
  endfunction

  function automatic logic [31:0] table_index(int lane, int table_select, int word);
    logic [31:0] value;
    value = '0;
    value[9:0] = word[9:0];
    value[13:12] = table_select[1:0];
    value[17:16] = lane[1:0];
    return value;
  endfunction

  // Valid bytes of a beat, as the stream counts them
  function automatic int beat_bytes(logic [159:0] beat);
    int count;
    count = int'(beat[BEAT_BYTES_LSB +: 5]);
    if (!beat[BEAT_EOP] || count == 0 || count > 16)
      return 16;
    return count;
  endfunction

  // Beat of a packet given as text: bytes first to first + 15, or up to its end
  function automatic logic [159:0] text_beat(string text, int first, int flow);
    logic [159:0] beat;
    int count;
    count = text.len() - first < 16 ? text.len() - first : 16;
    beat = '0;
    for (int i = 0; i < count; i++)
      beat[8*i +: 8] = text[first + i];
    beat[BEAT_FLOW_LSB +: 11] = 11'(flow);
    beat[BEAT_BYTES_LSB +: 5] = 5'(count);
    beat[BEAT_SOP] = first == 0;
    beat[BEAT_EOP] = first + count == text.len();
    return beat;
  endfunction

  function automatic string printable(logic [7:0] value);
    if (value >= 8'h20 && value < 8'h7f)
      return $sformatf("%c", value);
    return ".";
  endfunction

  function automatic string beat_text(logic [127:0] data, int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++)
      text = {text, printable(data[8*i +: 8])};
    return text;
  endfunction

endpackage
