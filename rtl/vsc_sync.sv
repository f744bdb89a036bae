// Two-flop synchronizer.
module vsc_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_n;

  // Both stages are QN flops, so the second one restores the polarity.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_L u_first (
      .CLK(clk),
      .D(d[i]),
      .QN(first_n[i])
    );

    DFFHQNx1_ASAP7_75t_L u_second (
      .CLK(clk),
      .D(first_n[i]),
      .QN(q[i])
    );
  end

endmodule
