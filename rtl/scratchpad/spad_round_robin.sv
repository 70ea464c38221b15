// -----------------------------------------------------------------------------
// spad_round_robin.sv : round-robin lane arbiter of one bank
// -----------------------------------------------------------------------------
module spad_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // ---------------------------------------------------------------- prefix or
  // Bit i of the result is the OR of bits below i, built in log2(WIDTH) levels.
  function automatic logic [WIDTH-1:0] lower_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- selection
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_lower;
  logic [WIDTH-1:0] plain_lower;
  logic             use_masked;

  assign masked       = request & above;
  assign masked_lower = lower_or(masked);
  assign plain_lower  = lower_or(request);
  assign use_masked   = (masked != '0);
  assign grant        = use_masked ? (masked & ~masked_lower) : (request & ~plain_lower);

  // ---------------------------------------------------------------- pointer
  // The bits above the granted requester are the prefix of the chosen
  // request vector itself, so the pointer does not wait for the grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
    end else if (advance) begin
      above <= use_masked ? masked_lower : plain_lower;
    end
  end

endmodule
