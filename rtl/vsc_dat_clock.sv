// Divide-by-2 that makes CK_DAT from CK_CMD with a clock gate, open in scan shift.
module vsc_dat_clock (
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic scan_mode,
  output logic ck_dat,
  output logic dat_even
);

  logic reset_seen;     // rst_cmd one cycle late
  logic restart;
  logic dat_even_next;

  // PHASE
  // Every divider of the block restarts on the same edges, those that end the first cycle of rst_cmd and
  // the first cycle after it. CK_DAT rises there, so the cycle that starts at that edge is even. The
  // release counts too because a reset held from power-up may show no start at all. The restart sits in
  // the else branch, so that an unknown restart still loads phase zero in a four-state simulation.
  assign restart = rst_cmd ^ reset_seen;

  always_ff @(posedge ck_cmd) begin
    reset_seen <= rst_cmd;
  end

  always_comb begin
    if (!restart)
      dat_even_next = !dat_even;
    else
      dat_even_next = 1'b1;
  end

  always_ff @(posedge ck_cmd) begin
    dat_even <= dat_even_next;
  end

  // CLOCK GATE
  // The gate passes exactly the CK_CMD edges that start an even cycle. A gate in place of a divider flop
  // keeps CK_DAT one cell behind CK_CMD in both modes, and a zero-delay netlist simulation then
  // samples the CK_CMD registers before they change, as silicon does.
  vsc_clk_gate u_gate (
    .clk(ck_cmd),
    .enable(dat_even_next),
    .test_enable(scan_mode),
    .clk_gated(ck_dat)
  );

endmodule
