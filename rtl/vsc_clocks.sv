// Root clock select and the CK_LNK divider.
module vsc_clocks (
  input  logic ck_cmd,
  input  logic sck,
  input  logic scan_mode,
  input  logic divider_reset_n,  // the rst_cmd_n copy sent to the vault pins
  output logic clk_cmd,
  output logic clk_lnk,
  output logic link_end_early    // high in the cycle two before a CK_LNK rising edge
);

  logic reset_seen;
  logic reset_seen_last;
  logic restart;
  logic link_high;               // high in cycles 0 and 1 of the CK_LNK period
  logic link_half;               // high in cycles 1 and 3
  logic link_high_next;
  logic link_half_next;
  logic link_rise_next;

  // ROOT SELECT
  vsc_clk_mux u_root_mux (
    .clk_a(ck_cmd),
    .clk_b(sck),
    .select(scan_mode),
    .clk_out(clk_cmd)
  );

  // RESTART
  // The vault registers its rst_cmd_n pin once before its divider, so the top does the same.
  always_ff @(posedge clk_cmd) begin
    reset_seen <= ~divider_reset_n;
    reset_seen_last <= reset_seen;
  end

  // Both edges of the reset restart the phase. A reset held from power-up may show no start at all,
  // and its release still brings all five dividers into step.
  assign restart = reset_seen ^ reset_seen_last;

  // PHASE
  // The phase runs through reset. After a restart in cycle r every vault's CK_DAT rises at
  // edges r + 2 and r + 4. At the start of a reset CK_LNK keeps an edge that falls on r + 2 and
  // moves one due at r + 1 to r + 2, so the link port registers get an edge soon after the reset,
  // and other phases next rise at r + 4. At the release CK_LNK always next rises at r + 4, since
  // a reset held from power-up leaves the old phase unknown in a four-state simulation. No period
  // is shorter than four cycles.
  always_comb begin
    if (!restart) begin
      link_half_next = ~link_half;
      link_high_next = link_high ^ link_half;
    end else if (reset_seen && !link_high) begin
      link_half_next = 1'b1;
      link_high_next = 1'b0;
    end else begin
      link_half_next = 1'b1;
      link_high_next = 1'b1;
    end
  end

  assign link_rise_next = link_high_next & ~link_half_next;

  always_ff @(posedge clk_cmd) begin
    link_half <= link_half_next;
    link_high <= link_high_next;
    link_end_early <= ~link_high_next & ~link_half_next;
  end

  // CLOCK GATE
  // CK_LNK is CK_CMD gated to one edge in four, the same cell scheme as CK_DAT in the vaults.
  // A gate in place of a divider flop keeps CK_LNK one cell behind CK_CMD in both modes, and a
  // zero-delay netlist simulation then samples the CK_CMD registers before they change, as
  // silicon does. In scan shift the gate is held open.
  vsc_clk_gate u_link_gate (
    .clk(clk_cmd),
    .enable(link_rise_next),
    .test_enable(scan_mode),
    .clk_gated(clk_lnk)
  );

endmodule
