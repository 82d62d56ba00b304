// Table access port

module pme_lane_table (
  input  logic         clk,
  input  logic         rst_n,

  // Registered table access
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [1:0]   access_select,
  input  logic [9:0]   access_index,
  input  logic [31:0]  access_data,

  // Memory command
  output logic         copy_enable,
  output logic         associated_enable,
  output logic         root_enable,
  output logic         write,
  output logic [7:0]   row,
  output logic [127:0] row_data,

  // Registered memory outputs
  input  logic [127:0] copy0_row,
  input  logic [63:0]  associated_entry,
  input  logic [31:0]  root_entry,

  // Read-back
  output logic         read_valid,
  output logic [31:0]  read_data
);

  localparam logic [1:0] TABLE_TRANSITION = 2'd0;
  localparam logic [1:0] TABLE_ASSOCIATED      = 2'd1;
  localparam logic [1:0] TABLE_ROOT       = 2'd2;

  logic [1:0] position;
  logic [7:0] access_row;
  logic       row_complete;

  // Find the word position and row
  always_comb begin
    position     = 2'd0;
    access_row   = access_index[7:0];
    row_complete = 1'b0;
    case (access_select)
      TABLE_TRANSITION: begin
        position     = access_index[1:0];
        access_row   = access_index[9:2];
        row_complete = access_index[1:0] == 2'd3;
      end
      TABLE_ASSOCIATED: begin
        position     = {1'b0, access_index[0]};
        access_row   = access_index[8:1];
        row_complete = access_index[0];
      end
      TABLE_ROOT: begin
        row_complete = 1'b1;
      end
      default: begin
        row_complete = 1'b0;
      end
    endcase
  end

  // Assemble rows, since the macros have no write mask. Each word has its
  // own case arm because a variable part-select on the left-hand side of a
  // register was read differently by the simulator and by synthesis.
  always_ff @(posedge clk) begin
    if (access_valid && access_write) begin
      case (position)
        2'd0: row_data[31:0] <= access_data;
        2'd1: row_data[63:32] <= access_data;
        2'd2: row_data[95:64] <= access_data;
        default: row_data[127:96] <= access_data;
      endcase
    end
  end

  // Issue a completed row or a read
  logic command_go;

  assign command_go = access_valid && (!access_write || row_complete);

  always_ff @(posedge clk) begin
    copy_enable  <= command_go && access_select == TABLE_TRANSITION;
    associated_enable <= command_go && access_select == TABLE_ASSOCIATED;
    root_enable  <= command_go && access_select == TABLE_ROOT;
    write        <= command_go && access_write;
    row          <= access_row;
    if (!rst_n) begin
      copy_enable  <= 1'b0;
      associated_enable <= 1'b0;
      root_enable  <= 1'b0;
      write        <= 1'b0;
    end
  end

  // Follow a read past the macro and its output register
  logic [2:0] read_stage;
  logic [1:0] read_select [3];
  logic [1:0] read_word   [3];

  always_ff @(posedge clk) begin
    read_stage[0]  <= access_valid && !access_write;
    read_select[0] <= access_select;
    read_word[0]   <= position;
    for (int i = 1; i < 3; i++) begin
      read_stage[i]  <= read_stage[i-1];
      read_select[i] <= read_select[i-1];
      read_word[i]   <= read_word[i-1];
    end
    if (!rst_n) begin
      read_stage <= '0;
    end
  end

  logic [31:0] read_word_data;

  always_comb begin
    case (read_select[2])
      TABLE_TRANSITION: read_word_data = copy0_row[32 * read_word[2] +: 32];
      TABLE_ASSOCIATED:      read_word_data = read_word[2][0] ? associated_entry[63:32] : associated_entry[31:0];
      TABLE_ROOT:       read_word_data = root_entry;
      default:          read_word_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_valid <= read_stage[2];
    if (read_stage[2]) begin
      read_data <= read_word_data;
    end
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data  <= 32'd0;
    end
  end

endmodule
