// Age-ordered command picker: refresh, urgent scrub, row hits, other demand, scrub.
module vsc_picker
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic [ENTRIES-1:0] eligible,               // registered
  input  logic [ENTRIES-1:0] hit,                    // next command is RD or WR
  input  logic [ENTRIES-1:0] act,                    // next command is ACT
  input  logic [ENTRIES-1:0] write,
  input  logic [ENTRIES-1:0][BANK_BITS-1:0] bank,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older,   // [i][j]: entry j is older than entry i
  input  logic scrub_urgent,
  input  logic refresh_go,
  input  logic refresh_ref,
  input  logic [BANK_BITS-1:0] refresh_bank,
  output logic [ENTRIES-1:0] pick,                   // one-hot, this cycle
  output logic pick_valid,
  output logic [BANK_BITS-1:0] pick_bank,
  output logic pick_act,
  output logic pick_pre,
  output logic pick_rd,
  output logic pick_wr,
  output logic pick_ref,
  output logic [ENTRIES-1:0] issue,                  // the pick of the previous cycle
  output logic [BANK_BITS-1:0] issue_bank,
  output logic issue_act,
  output logic issue_pre,
  output logic issue_rd,
  output logic issue_wr,
  output logic issue_ref
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // This is the loop that sets the clock: the pick feeds the bank counters and the
  // eligibility registers of the next cycle, so it stays in one cycle. Each demand
  // entry checks its own group against older entries with two reductions in parallel,
  // which saves the group select that would otherwise sit in front of the age tree.

  localparam int DEMAND = QUEUE_DEPTH;
  localparam int SCRUB = SCRUB_ENTRY;

  logic [DEMAND-1:0] demand;
  logic [DEMAND-1:0] demand_hit;
  logic any_demand;
  logic any_hit;
  logic scrub_first;
  logic [ENTRIES-1:0] entry_pre;

  assign demand = eligible[DEMAND-1:0];
  assign demand_hit = eligible[DEMAND-1:0] & hit[DEMAND-1:0];
  assign any_demand = |demand;
  assign any_hit = |demand_hit;
  assign scrub_first = eligible[SCRUB] && scrub_urgent;

  // DEMAND ENTRIES, THEN THE SCRUB ENTRY
  always_comb begin
    for (int entry = 0; entry < DEMAND; entry++) begin
      logic older_hit;
      logic older_any;
      older_hit = |(demand_hit & older[entry]);
      older_any = |(demand & older[entry]);
      pick[entry] = demand[entry] && !scrub_first && !refresh_go
                    && (hit[entry] ? !older_hit : (!any_hit && !older_any));
    end
    pick[SCRUB] = eligible[SCRUB] && !refresh_go && (scrub_urgent || !any_demand);
  end

  // PICKED COMMAND
  assign entry_pre = ~hit & ~act;
  assign pick_valid = refresh_go || any_demand || eligible[SCRUB];

  always_comb begin
    pick_bank = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_bank = pick_bank | (bank[entry] & {BANK_BITS{pick[entry]}});
    end
    if (refresh_go) begin
      pick_bank = refresh_bank;
    end
  end

  assign pick_act = |(pick & act);
  assign pick_pre = (refresh_go && !refresh_ref) || |(pick & entry_pre);
  assign pick_rd = |(pick & hit & ~write);
  assign pick_wr = |(pick & hit & write);
  assign pick_ref = refresh_go && refresh_ref;

  // ISSUE STAGE
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      issue <= '0;
      issue_bank <= '0;
      issue_act <= 1'b0;
      issue_pre <= 1'b0;
      issue_rd <= 1'b0;
      issue_wr <= 1'b0;
      issue_ref <= 1'b0;
    end else begin
      issue <= pick;
      issue_bank <= pick_bank;
      issue_act <= pick_act;
      issue_pre <= pick_pre;
      issue_rd <= pick_rd;
      issue_wr <= pick_wr;
      issue_ref <= pick_ref;
    end
  end

  // INVARIANTS
  one_pick: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    $onehot0({pick, refresh_go}));
  pick_when_valid: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    pick_valid == (|pick || refresh_go));

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
