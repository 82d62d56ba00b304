// DFA loop

module pme_lane_loop
  import pme_lane_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Issue, one context a cycle
  input  logic         issue_byte,
  input  logic         issue_end,
  input  logic [1:0]   issue_ctx,
  input  logic [7:0]   issue_data,
  input  logic [14:0]  issue_address,
  input  logic         issue_first,

  // DFA state of every context
  input  logic [11:0]  context_state  [CONTEXTS],
  input  logic [7:0]   context_attach [CONTEXTS],

  // Next state, written in cycle 3
  output logic         select_valid,
  output logic [1:0]   select_ctx,
  output logic [11:0]  select_state,
  output logic [7:0]   select_attach,

  // Selected word for the match tracking
  output logic         event_valid,
  output logic         event_end,
  output logic         event_first,
  output logic         event_is_digit,
  output logic [3:0]   event_digit,
  output logic [3:0]   event_doubled,
  output logic [14:0]  event_address,
  output logic [1:0]   event_card_part,
  output logic [1:0]   event_ident_part,
  output logic         event_card_live,
  output logic         event_ident_live,

  // Table access
  input  logic         table_copy_enable,
  input  logic         table_associated_enable,
  input  logic         table_root_enable,
  input  logic         table_write,
  input  logic [7:0]   table_row,
  input  logic [127:0] table_data,
  output logic [127:0] copy0_row,
  output logic [63:0]  associated_entry,
  output logic [31:0]  root_entry
);

  // Sum a table address as a parallel prefix, because synthesis tends to
  // build a small ripple adder here, and the sum feeds the macros' address
  // pins. Each level works downwards, so it reads the previous level's terms.
  function automatic logic [9:0] address_sum(input logic [9:0] base, input logic [9:0] offset);
    logic [9:0] generate_bits;
    logic [9:0] propagate_bits;
    generate_bits  = base & offset;
    propagate_bits = base ^ offset;
    for (int distance = 1; distance < 10; distance = distance * 2) begin
      for (int i = 9; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return base ^ offset ^ {generate_bits[8:0], 1'b0};
  endfunction

  logic         table_access;
  logic [127:0] copy0_data;
  logic [127:0] copy1_data;
  logic [63:0]  associated_data;
  logic [31:0]  root_data;

  assign table_access = table_copy_enable || table_associated_enable || table_root_enable;

  // Cycle 0 addresses copy 0 at S + c, the associated entry at a and the root at c

  logic         stage0_valid;
  logic         stage0_end;
  logic [1:0]   stage0_ctx;
  logic [9:0]   stage0_state;
  logic [7:0]   stage0_byte;
  logic [14:0]  stage0_address;
  logic         stage0_first;
  logic [7:0]   stage0_attach;
  logic [9:0]   copy0_address;

  always_ff @(posedge clk) begin
    stage0_valid   <= issue_byte;
    stage0_end     <= issue_end;
    stage0_ctx     <= issue_ctx;
    stage0_byte    <= issue_data;
    stage0_address <= issue_address;
    stage0_first   <= issue_first;
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_end   <= 1'b0;
    end
  end

  assign copy0_address = address_sum(stage0_state, {2'b00, stage0_byte});

  pme_sram_256x128 u_copy0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stage0_valid || table_copy_enable),
    .write      (table_write),
    .address    (table_access ? table_row : copy0_address[9:2]),
    .write_data (table_data),
    .read_data  (copy0_data)
  );

  pme_sram_256x64 u_associated (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stage0_valid || table_associated_enable),
    .write      (table_write),
    .address    (table_access ? table_row : stage0_attach),
    .write_data (table_data[63:0]),
    .read_data  (associated_data)
  );

  pme_sram_256x32 u_root (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stage0_valid || table_root_enable),
    .write      (table_write),
    .address    (table_access ? table_row : stage0_byte),
    .write_data (table_data[31:0]),
    .read_data  (root_data)
  );

  // Cycle 1 addresses copy 1 at D1 + c

  logic         stage1_valid;
  logic         stage1_end;
  logic [1:0]   stage1_ctx;
  logic [7:0]   stage1_byte;
  logic [14:0]  stage1_address;
  logic         stage1_first;
  logic [1:0]   stage1_word;
  logic [9:0]   default_base;
  logic [9:0]   copy1_offset;
  logic [9:0]   copy1_address;

  always_ff @(posedge clk) begin
    stage1_valid   <= stage0_valid;
    stage1_end     <= stage0_end;
    stage1_ctx     <= stage0_ctx;
    stage1_byte    <= stage0_byte;
    stage1_address <= stage0_address;
    stage1_first   <= stage0_first;
    stage1_word    <= copy0_address[1:0];
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_end   <= 1'b0;
    end
  end

  // This is the lane's one memory-to-memory path, so keep it to the AND and
  // the adder. The AND clears D1 in table cycles, where the associated macro
  // is idle and copy 1 takes the table row through the other operand.
  assign default_base = associated_data[9:0] & {10{stage1_valid}};
  assign copy1_offset = stage1_valid ? {2'b00, stage1_byte} : {table_row, 2'b00};

  assign copy1_address = address_sum(default_base, copy1_offset);

  pme_sram_256x128 u_copy1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stage1_valid || table_copy_enable),
    .write      (table_write),
    .address    (copy1_address[9:2]),
    .write_data (table_data),
    .read_data  (copy1_data)
  );

  // Cycle 2 compares copy 0

  logic         stage2_valid;
  logic         stage2_end;
  logic [1:0]   stage2_ctx;
  logic [7:0]   stage2_byte;
  logic [14:0]  stage2_address;
  logic         stage2_first;
  logic [1:0]   stage2_word;
  logic [1:0]   stage2_default_word;
  edge_t        copy0_word;
  logic         copy0_hit;

  // Register every macro output as it leaves the macro
  always_ff @(posedge clk) begin
    copy0_row        <= copy0_data;
    associated_entry <= associated_data;
    root_entry       <= root_data;
  end

  always_ff @(posedge clk) begin
    stage2_valid        <= stage1_valid;
    stage2_end          <= stage1_end;
    stage2_ctx          <= stage1_ctx;
    stage2_byte         <= stage1_byte;
    stage2_address      <= stage1_address;
    stage2_first        <= stage1_first;
    stage2_word         <= stage1_word;
    stage2_default_word <= copy1_address[1:0];
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_end   <= 1'b0;
    end
  end

  assign copy0_word = copy0_row[32 * stage2_word +: 32];
  assign copy0_hit  = copy0_word.type_code != 4'd0 && copy0_word.label == stage2_byte;

  // Cycle 3 compares copy 1 and selects

  logic         stage3_valid;
  logic         stage3_end;
  logic [1:0]   stage3_ctx;
  logic [7:0]   stage3_byte;
  logic [14:0]  stage3_address;
  logic         stage3_first;
  logic [1:0]   stage3_default_word;
  logic         stage3_copy0_hit;
  logic [23:0]  stage3_copy0_edge;
  logic [23:0]  stage3_root_edge;
  logic         stage3_has_default;
  logic         stage3_card_live;
  logic         stage3_ident_live;
  logic [127:0] copy1_row;
  edge_t        copy1_word;
  logic         copy1_hit;
  logic [23:0]  selected;

  always_ff @(posedge clk) begin
    copy1_row <= copy1_data;
  end

  always_ff @(posedge clk) begin
    stage3_valid        <= stage2_valid;
    stage3_end          <= stage2_end;
    stage3_ctx          <= stage2_ctx;
    stage3_byte         <= stage2_byte;
    stage3_address      <= stage2_address;
    stage3_first        <= stage2_first;
    stage3_default_word <= stage2_default_word;
    stage3_copy0_hit    <= copy0_hit;
    stage3_copy0_edge   <= copy0_word[23:0];
    stage3_root_edge    <= root_entry[23:0];
    stage3_has_default  <= associated_entry[12];
    stage3_card_live    <= associated_entry[13];
    stage3_ident_live   <= associated_entry[14];
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_end   <= 1'b0;
    end
  end

  assign copy1_word = copy1_row[32 * stage3_default_word +: 32];
  assign copy1_hit  = stage3_has_default && copy1_word.type_code != 4'd0 && copy1_word.label == stage3_byte;

  always_comb begin
    if (stage3_copy0_hit) begin
      selected = stage3_copy0_edge;
    end else if (copy1_hit) begin
      selected = copy1_word[23:0];
    end else begin
      selected = stage3_root_edge;
    end
  end

  // A context's state is written as its next turn issues, so take it from
  // the select then, to keep the state mux out of the copy 0 address path
  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage0_state  <= selected[21:12];
      stage0_attach <= selected[7:0];
    end else begin
      stage0_state  <= context_state[issue_ctx][9:0];
      stage0_attach <= context_attach[issue_ctx];
    end
  end

  assign select_valid  = stage3_valid;
  assign select_ctx    = stage3_ctx;
  assign select_state  = selected[23:12];
  assign select_attach = selected[7:0];

  // Pass the selected word to the match tracking

  logic [3:0] type_index;
  logic [1:0] card_part;
  logic [1:0] ident_part;
  logic       is_digit;
  logic [3:0] doubled;

  // Split the type, reading empty and reserved codes as quiet
  assign type_index = selected[11:8] - 4'd1;

  always_comb begin
    card_part  = 2'd0;
    ident_part = 2'd0;
    if (selected[11:8] >= 4'd2 && selected[11:8] <= 4'd12) begin
      card_part  = type_index[3:2];
      ident_part = type_index[1:0];
    end
  end

  // Decode the digit and its doubled Luhn term
  assign is_digit = stage3_byte >= 8'h30 && stage3_byte <= 8'h39;

  always_comb begin
    if (stage3_byte[3:0] < 4'd5) begin
      doubled = {stage3_byte[2:0], 1'b0};
    end else begin
      doubled = {stage3_byte[2:0], 1'b0} + 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    event_valid      <= stage3_valid || stage3_end;
    event_end        <= stage3_end;
    event_first      <= stage3_first;
    event_is_digit   <= is_digit;
    event_digit      <= stage3_byte[3:0];
    event_doubled    <= doubled;
    event_address    <= stage3_address;
    event_card_part  <= card_part;
    event_ident_part <= ident_part;
    event_card_live  <= stage3_card_live;
    event_ident_live <= stage3_ident_live;
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_end   <= 1'b0;
    end
  end

endmodule
