// Static two-input clock select built from kit cells.
module vsc_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  // The select only changes between modes, so a plain AND-OR needs no glitch guard.
  AO22x2_ASAP7_75t_L u_gate (
    .A1(clk_a),
    .A2(select_n),
    .B1(clk_b),
    .B2(select),
    .Y(clk_out)
  );

endmodule
