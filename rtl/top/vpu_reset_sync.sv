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

  // Scan capture takes the reset straight from the pin. The pin's share is a kept net of its own, so
  // that test_mode held at 0 makes it a constant and cuts the pin's path in functional mode; merged
  // into the logic behind it, the path stays in the netlist though no value can pass it.
  (* keep *) logic bypass;

  assign bypass       = test_mode & reset_n;
  assign sync_reset_n = bypass | (!test_mode & released);

endmodule
