// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_setup::*;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  REPORT_LIMIT   = 5;
  localparam int  PROGRESS_EVERY = 256;

  logic             clk     = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit pattern     [CHAINS][CYCLES];
  int first_known [CHAINS];
  int right       [CHAINS];
  int reversed    [CHAINS];
  int wrong       [CHAINS];

  // Fill one xorshift stream a chain
  function automatic void fill_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'(INDEX[chain]) * 32'h0100_0193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  // Compare scan_out after `shifts` rising edges
  task automatic sample(int shifts);
    logic value;
    logic wanted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = scan_out[INDEX[chain]];
      if (first_known[chain] < 0 && !$isunknown(value))
        first_known[chain] = shifts;
      if (shifts < LENGTH[chain])
        continue;
      wanted = pattern[chain][shifts - LENGTH[chain]] ^ INVERT[chain];
      if (value === wanted) begin
        right[chain]++;
      end else begin
        if (value === !wanted)
          reversed[chain]++;
        wrong[chain]++;
        if (wrong[chain] <= REPORT_LIMIT)
          $display("chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                   INDEX[chain], shifts - LENGTH[chain], value, shifts, wanted);
      end
    end
  endtask

  initial begin
    int failed;
    string polarity;
    fill_patterns();
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      right[chain]       = 0;
      reversed[chain]    = 0;
      wrong[chain]       = 0;
    end
    $display("scan shift: %0d chains, %0d shifts with scan_en high", CHAINS, CYCLES);

    // Shift: drive at the low phase, sample before each rising edge
    for (int shifts = 0; shifts < CYCLES; shifts++) begin
      sample(shifts);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[INDEX[chain]] = pattern[chain][shifts];
      #(HALF_PERIOD_NS) clk = 1'b1;
      #(HALF_PERIOD_NS) clk = 1'b0;
      if ((shifts + 1) % PROGRESS_EVERY == 0)
        $display("shift %0d of %0d", shifts + 1, CYCLES);
    end
    sample(CYCLES);

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = INVERT[chain] ? "inverted" : "true";
      if (first_known[chain] != LENGTH[chain] || wrong[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, first known bit after %s shifts, %0d of %0d bits %s, %0d reversed: FAIL",
                 INDEX[chain], LENGTH[chain], first_known[chain] < 0 ? "no" : $sformatf("%0d", first_known[chain]),
                 right[chain], right[chain] + wrong[chain], polarity, reversed[chain]);
      end else begin
        $display("chain %0d: %0d flops, first bit out after %0d shifts, %0d bits %s: PASS",
                 INDEX[chain], LENGTH[chain], first_known[chain], right[chain], polarity);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
