// Response flit registers and the crossing into CK_LNK.
module vsc_link_tx (
  input  logic clk_cmd,
  input  logic clk_lnk,
  input  logic cmd_reset,
  input  logic link_reset,
  input  logic link_end_early,

  // FLIT FROM THE ARBITER
  input  logic flit_load,
  input  logic [11:0] flit_header,
  input  logic [511:0] flit_data,
  output logic flit_free,

  // LINK PORT
  output logic lnk_rsp_valid,
  input  logic lnk_rsp_ready,
  output logic [11:0] lnk_rsp_header,
  output logic [511:0] lnk_rsp_data,
  output logic lnk_phase
);

  // CK_CMD STATE
  logic reset;
  logic phase_reset;
  logic link_end;                        // the CK_CMD cycle that ends at a CK_LNK rising edge
  logic [1:0][11:0] held_header;
  logic [1:0][511:0] held_data;
  logic [1:0] sent;                      // toggles when a flit is put into the entry
  logic write_pointer;
  logic checking = 1'b0;              // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // CK_LNK STATE
  logic [1:0] taken;                     // toggles when the entry is taken into the port registers
  logic read_pointer;

  logic [1:0] pending;
  logic take;

  // UNIT RESET AND PHASE
  // The phase copy has no reset of its own. The divider restarts it.
  always_ff @(posedge clk_cmd) begin
    reset <= link_reset;
    phase_reset <= cmd_reset;
    link_end <= link_end_early;
  end

  // LAUNCH REGISTERS
  // Outside reset, held_*, sent and write_pointer change only at edges that coincide with
  // CK_LNK rising edges. This gives the multicycle path of setup 4 and hold 3 (-start) into
  // the CK_LNK port registers. The reset clear does not wait for the phase, which is unknown
  // in a four-state simulation of a reset held from power-up.
  assign pending = sent ^ taken;
  assign flit_free = ~pending[write_pointer];

  always_ff @(posedge clk_cmd) begin
    if (reset) begin                     // off phase only in reset, when the port registers are in reset too
      sent <= '0;
      write_pointer <= 1'b0;
    end else if (link_end & flit_load) begin
      sent[write_pointer] <= ~sent[write_pointer];
      write_pointer <= ~write_pointer;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk_cmd) begin
      if (reset) begin                   // off phase only in reset, when the port registers are in reset too
        held_header[i] <= '0;
        held_data[i] <= '0;
      end else if (link_end & flit_load & (write_pointer == i)) begin
        held_header[i] <= flit_header;
        held_data[i] <= flit_data;
      end
    end

    launch_phase: assert property (@(posedge clk_cmd) disable iff (reset || !checking)
      $past(link_end) || ((held_header[i] == $past(held_header[i])) && (held_data[i] == $past(held_data[i])) && (sent[i] == $past(sent[i]))));
  end

  // PORT REGISTERS
  // reset clears sent at the next CK_CMD edge. The port registers and taken take link_reset a
  // cycle earlier and are held from the first CK_LNK edge that sees either copy, so no flit is
  // taken while only one side is clear. Header and data are zero while valid is low.
  assign take = pending[read_pointer] & (~lnk_rsp_valid | lnk_rsp_ready);

  always_ff @(posedge clk_lnk) begin
    if (reset || link_reset) begin
      taken <= '0;
      read_pointer <= 1'b0;
      lnk_rsp_valid <= 1'b0;
      lnk_rsp_header <= '0;
      lnk_rsp_data <= '0;
    end else if (take) begin
      taken[read_pointer] <= ~taken[read_pointer];
      read_pointer <= ~read_pointer;
      lnk_rsp_valid <= 1'b1;
      lnk_rsp_header <= held_header[read_pointer];
      lnk_rsp_data <= held_data[read_pointer];
    end else if (lnk_rsp_ready) begin
      lnk_rsp_valid <= 1'b0;
      lnk_rsp_header <= '0;
      lnk_rsp_data <= '0;
    end
  end

  // The phase port rests at zero while the dividers realign, as the vaults' DFI phase does,
  // and toggles at every CK_LNK rising edge otherwise. A link reset leaves it running.
  always_ff @(posedge clk_lnk) begin
    lnk_phase <= ~phase_reset & ~lnk_phase;
  end

  // CHECKS
  // They start after eight cycles of reset in a row, because the divider's registers agree with
  // each other only after its first restart. The divider restarts again at the release,
  // two cycles after this unit, so the phase check rests for four cycles after it.
  logic [3:0] phase_settling;

  always_ff @(posedge clk_cmd) begin
    reset_cycles <= reset ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checking <= checking | (reset_cycles == 3'd7);
    phase_settling <= {phase_settling[2:0], phase_reset};
  end

  // lnk_phase is a CK_LNK register, so its changes show where the CK_LNK edges really
  // are, independent of the phase that this unit derives from the divider.
  link_phase_aligned: assert property (@(posedge clk_cmd) disable iff (phase_reset || (|phase_settling) || !checking)
    (lnk_phase != $past(lnk_phase)) == $past(link_end));

  load_when_free: assert property (@(posedge clk_cmd) disable iff (reset || !checking)
    !flit_load || (link_end && flit_free));

  response_quiet: assert property (@(posedge clk_lnk) disable iff (!checking)
    lnk_rsp_valid || ((lnk_rsp_header == '0) && (lnk_rsp_data == '0)));

endmodule
