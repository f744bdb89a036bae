// Divide-by-2 that makes CK_DAT from CK_CMD with a clock gate, open in scan shift.
module vsc_dat_clock (
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic scan_mode,
  output logic ck_dat,
  output logic dat_even,
  output logic dat_rise_next,   // the cycle ends at a CK_DAT rising edge
  output logic dat_restart      // the divider restarts in this cycle
);

  logic reset_seen;     // rst_cmd one cycle late
  logic restart;

  // PHASE
  // Every divider of the block restarts on the same edges, at the start of rst_cmd and at its release,
  // because a reset held from power-up may show no start at all. After a restart in cycle r, CK_DAT
  // next rises at edge r + 2 and CK_LNK at edge r + 2 or r + 4, so no clock gets a period shorter than
  // its own and every CK_LNK edge stays on a CK_DAT edge.
  assign restart = rst_cmd ^ reset_seen;
  assign dat_restart = restart;

  always_ff @(posedge ck_cmd) begin
    reset_seen <= rst_cmd;
  end

  always_comb begin
    if (!restart)
      dat_rise_next = !dat_even;
    else
      dat_rise_next = 1'b0;
  end

  always_ff @(posedge ck_cmd) begin
    dat_even <= dat_rise_next;
  end

  // CLOCK GATE
  // The gate passes exactly the CK_CMD edges that start an even cycle. A gate in place of a divider flop
  // keeps CK_DAT one cell behind CK_CMD in both modes, and a zero-delay netlist simulation then
  // samples the CK_CMD registers before they change, as silicon does.
  vsc_clk_gate u_gate (
    .clk(ck_cmd),
    .enable(dat_rise_next),
    .test_enable(scan_mode),
    .clk_gated(ck_dat)
  );

endmodule
