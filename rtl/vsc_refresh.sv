// Per-bank refresh, one bank per interval in bank order, with a bounded postponement.
module vsc_refresh
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic init_busy,
  input  logic [11:0] refresh_interval,
  input  logic [BANKS-1:0] bank_open,
  input  logic [BANKS-1:0] act_ahead,
  input  logic [BANKS-1:0] pre_ahead,
  input  logic vault_act_ahead,
  input  logic bank_pending,               // demand entries wait for the target bank
  input  logic pick_valid,                 // command picked in this cycle
  input  logic [BANK_BITS-1:0] pick_bank,
  input  logic pick_act_or_ref,
  output logic [BANK_BITS-1:0] target,     // next bank to refresh
  output logic [BANKS-1:0] claim,          // demand commands to this bank are held
  output logic go,                         // the picker takes the refresh command
  output logic go_ref                      // REF, else the PRE that closes the bank
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // Every interval makes one more bank refresh due, in bank order. Refreshes are also
  // done in bank order, so the number owed tells how long the target bank has waited.
  // The target may wait while demand requests use its bank, and once it has waited
  // REFRESH_POSTPONE intervals it claims the bank. Bank b is first due one interval
  // after initialisation ends plus b intervals, so with a postponement of 2 every bank
  // is refreshed within 16 + 2 intervals of the previous refresh, plus the few tens of
  // cycles needed to close the bank. The window allowed is 16 + 2 x REFRESH_POSTPONE,
  // 20 intervals, so the closing has a margin of two intervals.

  localparam int OWED_BITS = 5;

  logic [11:0] interval_count;
  logic tick;
  logic [OWED_BITS-1:0] owed;
  logic claimed;
  logic urgent;
  logic start;
  logic picked_ref;
  logic target_open;
  logic conflict;
  logic go_next;

  assign tick = !init_busy && (interval_count + 12'd1 >= refresh_interval);
  assign urgent = owed > OWED_BITS'(REFRESH_POSTPONE);
  assign start = owed != '0 && (urgent || !bank_pending);
  assign picked_ref = go && go_ref;
  assign target_open = bank_open[target];

  // INTERVALS AND OWED REFRESHES
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd || init_busy) begin
      interval_count <= '0;
      owed <= '0;
      target <= '0;
    end else begin
      interval_count <= tick ? '0 : interval_count + 12'd1;
      if (tick && !picked_ref && owed != '1) begin
        owed <= owed + OWED_BITS'(1);
      end else if (!tick && picked_ref) begin
        owed <= owed - OWED_BITS'(1);
      end
      if (picked_ref) begin
        target <= target + BANK_BITS'(1);
      end
    end
  end

  // BANK CLAIM
  // Once taken, the claim holds until the REF is picked, so that demand traffic cannot
  // reopen the bank between the refresh's PRE and its REF.
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd || init_busy) begin
      claimed <= 1'b0;
    end else if (picked_ref) begin
      claimed <= 1'b0;
    end else if (start) begin
      claimed <= 1'b1;
    end
  end

  always_comb begin
    claim = '0;
    claim[target] = claimed;
  end

  // COMMAND READY
  // A pick in this cycle to the target bank, or any ACT or REF before a REF, has not yet
  // reached the bank counters, so it blocks the refresh for one cycle.
  assign conflict = (pick_valid && pick_bank == target) || (pick_act_or_ref && !target_open);
  assign go_next = claimed && !picked_ref && !conflict
                   && (target_open ? pre_ahead[target] : (act_ahead[target] && vault_act_ahead));

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      go <= 1'b0;
      go_ref <= 1'b0;
    end else begin
      go <= go_next;
      go_ref <= !target_open;
    end
  end

  // INVARIANTS
  go_claimed: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    go |-> claimed);

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
