// -----------------------------------------------------------------------------
// vpu_reset_sync.sv : reset synchronizer with test bypass
// -----------------------------------------------------------------------------
module vpu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic released;

  vpu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (1'b1),
    .q       (released)
  );

  // Scan capture takes the reset straight from the pin
  assign sync_reset_n = test_mode ? reset_n : released;

endmodule
