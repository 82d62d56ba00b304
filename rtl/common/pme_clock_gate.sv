// Integrated clock gate

module pme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The enable is latched while clk is low, so it must settle before the rising edge
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
