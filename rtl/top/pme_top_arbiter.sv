// Round-robin arbiter

module pme_top_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             grant_valid
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] grant_below;

  // Bit i is the OR of the bits below i, in log2(WIDTH) levels
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] vector);
    logic [WIDTH-1:0] result;
    result = vector << 1;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // Grant the lowest request above the previous grant, else the lowest
  assign masked_request = request & priority_mask;
  assign masked_below = any_below(masked_request);
  assign request_below = any_below(request);

  always_comb begin
    if (|masked_request)
      grant = masked_request & ~masked_below;
    else
      grant = request & ~request_below;
  end

  assign grant_valid = |request;

  // Move priority past the granted request
  assign grant_below = any_below(grant);

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '0;
    else if (advance && grant_valid)
      priority_mask <= ~(grant_below | grant);
  end

endmodule
