// Behavioural model of the kit's integrated clock gate for the proofs.
module vsc_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  logic open_latch;

  always_latch begin
    if (!clk)
      open_latch = enable || test_enable;
  end

  assign clk_gated = clk && open_latch;

endmodule
