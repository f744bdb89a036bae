// State, open row and timing counters of one DRAM bank.
module vsc_bank_fsm
  import vsc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic [7:0] t_rcd,
  input  logic [7:0] t_rp,
  input  logic [7:0] t_ras,
  input  logic [7:0] t_rc,
  input  logic [7:0] t_rtp,
  input  logic [7:0] t_wtp,
  input  logic [7:0] t_rfc,
  input  logic [BANK_BITS-1:0] pick_bank,   // command picked in this cycle
  input  logic pick_act,
  input  logic pick_pre,
  input  logic pick_rd,
  input  logic pick_wr,
  input  logic pick_ref,
  input  logic issue_act,                   // the same command a cycle later, with its row
  input  logic [BANK_BITS-1:0] issue_bank,
  input  logic [ROW_BITS-1:0] issue_row,
  output logic open,
  output logic [ROW_BITS-1:0] open_row,
  output logic act_ahead,                   // ACT or REF allowed in the next cycle
  output logic pre_ahead,
  output logic col_ahead,
  output logic fresh                        // opened, and no column has used the row yet
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // A counter holds the cycles left before its command is allowed, plus one, so a
  // command is allowed while the counter is at most 1. The ahead outputs look one
  // cycle further, assuming that no command reaches this bank in the current cycle.

  logic mine;
  logic [7:0] act_count;
  logic [7:0] col_count;
  logic [7:0] pre_count;
  logic [7:0] act_left;
  logic [7:0] col_left;
  logic [7:0] pre_left;
  logic rp_extends;          // a PRE now would push ACT further out than tRC does
  logic rtp_extends;
  logic wtp_extends;

  // REGISTER-ONLY TERMS
  // Everything that does not depend on the pick is settled here, so that the pick,
  // which arrives late in the cycle, only steers the last multiplexers.
  assign mine = pick_bank == BANK_BITS'(BANK);
  assign act_left = act_count - 8'(act_count != '0);
  assign col_left = col_count - 8'(col_count != '0);
  assign pre_left = pre_count - 8'(pre_count != '0);
  assign rp_extends = t_rp >= act_count;
  assign rtp_extends = t_rtp >= pre_count;
  assign wtp_extends = t_wtp >= pre_count;

  // SELECTS
  // The pick types are exclusive, so each next value is an AND-OR of ready terms.
  logic act_here;
  logic pre_here;
  logic ref_here;
  logic rd_here;
  logic wr_here;
  logic act_reload;
  logic pre_reload;
  logic col_here;

  assign act_here = mine && pick_act;
  assign pre_here = mine && pick_pre;
  assign ref_here = mine && pick_ref;
  assign rd_here = mine && pick_rd;
  assign wr_here = mine && pick_wr;
  assign col_here = rd_here || wr_here;
  assign act_reload = act_here || ref_here || (pre_here && rp_extends);
  assign pre_reload = act_here || (rd_here && rtp_extends) || (wr_here && wtp_extends);

  // COUNTERS AND LOOK-AHEAD
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      open <= 1'b0;
      fresh <= 1'b0;
      act_count <= '0;
      col_count <= '0;
      pre_count <= '0;
      act_ahead <= 1'b0;
      pre_ahead <= 1'b0;
      col_ahead <= 1'b0;
    end else begin
      open <= act_here || (open && !pre_here);
      fresh <= act_here || (fresh && !pre_here && !col_here);
      act_count <= ({8{act_here}} & t_rc)
                 | ({8{ref_here}} & t_rfc)
                 | ({8{pre_here && rp_extends}} & t_rp)
                 | ({8{!act_reload}} & act_left);
      col_count <= ({8{act_here}} & t_rcd)
                 | ({8{!act_here}} & col_left);
      pre_count <= ({8{act_here}} & t_ras)
                 | ({8{rd_here && rtp_extends}} & t_rtp)
                 | ({8{wr_here && wtp_extends}} & t_wtp)
                 | ({8{!pre_reload}} & pre_left);
      act_ahead <= (ref_here && t_rfc <= 8'd2)
                 || (pre_here && (rp_extends ? (t_rp <= 8'd2) : (act_count <= 8'd3)))
                 || (!act_here && !ref_here && !pre_here && !open && act_count <= 8'd3);
      pre_ahead <= (act_here && t_ras <= 8'd2)
                 || (rd_here && (rtp_extends ? (t_rtp <= 8'd2) : (pre_count <= 8'd3)))
                 || (wr_here && (wtp_extends ? (t_wtp <= 8'd2) : (pre_count <= 8'd3)))
                 || (!act_here && !pre_here && !col_here && open && pre_count <= 8'd3);
      col_ahead <= (act_here && t_rcd <= 8'd2)
                 || (!act_here && !pre_here && open && col_count <= 8'd3);
    end
  end

  // OPEN ROW
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      open_row <= '0;
    end else if (issue_act && issue_bank == BANK_BITS'(BANK)) begin
      open_row <= issue_row;
    end
  end

  // PROTOCOL CHECKS
  act_closed: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    mine && (pick_act || pick_ref) |-> !open && act_count <= 8'd1);
  pre_open: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    mine && pick_pre |-> open && pre_count <= 8'd1);
  col_open: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    mine && (pick_rd || pick_wr) |-> open && col_count <= 8'd1);
  one_command: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    $onehot0({pick_act, pick_pre, pick_rd, pick_wr, pick_ref}));

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
