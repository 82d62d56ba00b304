// 64-bit by 256 single-port memory

module pme_sram_256x64 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // Stop the clock in cycles without an access
  pme_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Read data is valid in the cycle after an enabled access only
  fakeram_256x64 u_ram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
