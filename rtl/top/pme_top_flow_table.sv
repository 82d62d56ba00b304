// Flow state table

module pme_top_flow_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // Clear to the root state
  input  logic        clear_start,
  output logic        clearing,

  // Write-back of a saved state
  input  logic        writeback_valid,
  input  logic [10:0] writeback_flow,
  input  logic [33:0] writeback_state,
  output logic        writeback_grant,

  // Restore read, data in the cycle after the grant
  input  logic        restore_valid,
  input  logic [10:0] restore_flow,
  output logic        restore_grant,
  output logic [33:0] restore_state,

  // Ring access, read data in the cycle after the grant
  input  logic        ring_valid,
  input  logic        ring_write,
  input  logic [10:0] ring_flow,
  input  logic [33:0] ring_write_data,
  output logic        ring_grant,
  output logic [33:0] ring_read_data
);

  // Flow bits 2:0 select the macro and bits 10:3 the row
  localparam int MACROS = 8;

  logic [7:0]        clear_row;
  logic [MACROS-1:0] writeback_hit;
  logic [MACROS-1:0] restore_hit;
  logic [MACROS-1:0] ring_hit;
  logic [MACROS-1:0] ram_enable;
  logic [MACROS-1:0] ram_write;
  logic [7:0]        ram_address   [MACROS];
  logic [33:0]       ram_read_data [MACROS];
  logic [33:0]       ram_write_data;
  logic [2:0]        read_macro;
  logic [33:0]       read_data;

  // Sweep all rows after reset and on load-done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255)
        clearing <= 1'b0;
    end
  end

  // Write-backs first, then restores, then ring accesses
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      writeback_hit[macro] = !clearing && writeback_valid && (writeback_flow[2:0] == 3'(macro));
      restore_hit[macro] = !clearing && restore_valid && (restore_flow[2:0] == 3'(macro)) && !writeback_hit[macro];
    end
  end

  assign writeback_grant = |writeback_hit;
  assign restore_grant = |restore_hit;

  // A ring access waits for a cycle without write-back or restore in any
  // macro, so that the write data and the read data select can be shared
  assign ring_grant = !clearing && ring_valid && !writeback_valid && !restore_valid;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      ring_hit[macro] = ring_grant && (ring_flow[2:0] == 3'(macro));
    end
  end

  always_comb begin
    if (clearing)
      ram_write_data = '0;
    else if (writeback_valid)
      ram_write_data = writeback_state;
    else
      ram_write_data = ring_write_data;
  end

  // Drive the macro ports
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      ram_enable[macro] = clearing || writeback_hit[macro] || restore_hit[macro] || ring_hit[macro];
      ram_write[macro] = clearing || writeback_hit[macro] || (ring_hit[macro] && ring_write);
      if (clearing)
        ram_address[macro] = clear_row;
      else if (writeback_hit[macro])
        ram_address[macro] = writeback_flow[10:3];
      else if (restore_hit[macro])
        ram_address[macro] = restore_flow[10:3];
      else
        ram_address[macro] = ring_flow[10:3];
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    pme_sram_256x34 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_enable[macro]),
      .write      (ram_write[macro]),
      .address    (ram_address[macro]),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[macro])
    );
  end

  // Select the read macro, as restores and ring reads never share a cycle
  always_ff @(posedge clk) begin
    if (restore_grant)
      read_macro <= restore_flow[2:0];
    else if (ring_grant)
      read_macro <= ring_flow[2:0];
  end

  assign read_data = ram_read_data[read_macro];
  assign restore_state = read_data;
  assign ring_read_data = read_data;

endmodule
