// Matched delay for the undivided input of a divider's clock select.
module vsc_clk_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic middle;

  // HB4xp67 and BUFx2 follow the clock-to-QN of DFFHQNx1 within a few ps at SS and FF.
  // The flow must keep both cells, or buffer removal takes the delay out.
  HB4xp67_ASAP7_75t_L u_delay (
    .A(clk_in),
    .Y(middle)
  );

  BUFx2_ASAP7_75t_L u_drive (
    .A(middle),
    .Y(clk_out)
  );

endmodule
