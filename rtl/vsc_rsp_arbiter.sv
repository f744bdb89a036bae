// Completion order, read-return buffer reads and response flits.
module vsc_rsp_arbiter
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic cmd_reset,
  input  logic link_reset,
  input  logic link_end_early,

  // VAULT COMPLETIONS
  input  logic [VAULTS-1:0] cpl_valid,
  output logic [VAULTS-1:0] cpl_ready,
  input  logic [VAULTS-1:0][TAG_BITS-1:0] cpl_tag,
  input  logic [VAULTS-1:0] cpl_opcode,
  input  logic [VAULTS-1:0][1:0] cpl_status,
  input  logic [VAULTS-1:0][SLOT_BITS-1:0] cpl_slot,
  input  logic [VAULTS-1:0] cpl_epoch,

  // LOCAL COMPLETIONS
  input  logic local_valid,
  output logic local_ready,
  input  logic [TAG_BITS-1:0] local_tag,
  input  logic [1:0] local_opcode,
  input  logic [1:0] local_status,
  input  logic local_epoch,

  // READ BUFFER DRAIN
  output logic [VAULTS-1:0] drain_request,
  output logic [5:0] drain_address,
  input  logic [VAULTS-1:0] drain_grant,
  input  logic [VAULTS-1:0][WORD_BITS-1:0] drain_data,

  // LINES, EPOCH
  output logic release_valid,
  output logic [1:0] release_vault,
  output logic [SLOT_BITS-1:0] release_slot,
  output logic retire_valid,
  output logic retire_epoch,
  output logic epoch,
  output logic draining,
  input  logic [1:0] epoch_idle,

  // RESPONSE FLIT
  output logic flit_load,
  output logic [11:0] flit_header,
  output logic [LINE_BITS-1:0] flit_data,
  input  logic flit_free
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  localparam int SOURCES = VAULTS + 1;         // the vaults, then the router's own completions
  localparam int COMPLETIONS = 2 * SOURCES;     // two held per source
  localparam int INDEX_BITS = $clog2(COMPLETIONS);

  logic reset;
  logic link_reset_q;
  logic link_end;                          // cycle 3, the one that ends at a CK_LNK edge
  logic period_first;                      // cycle 0
  logic period_second;                     // cycle 1

  // UNIT RESETS AND PHASE
  // The phase copies follow the divider, which its restart sets.
  always_ff @(posedge clk) begin
    reset <= cmd_reset;
    link_reset_q <= link_reset;
    link_end <= link_end_early;
    period_first <= link_end;
    period_second <= period_first;
  end

  // LINK EPOCH
  // The epoch toggles once the link reset has ended and nothing of the new value is still
  // outstanding. Until then every completion is dropped and the router admits nothing.
  logic epoch_next;
  logic draining_next;
  logic toggle;

  assign toggle = draining & ~link_reset_q & epoch_idle[~epoch];
  assign epoch_next = ~reset & (epoch ^ toggle);
  assign draining_next = ~reset & (link_reset_q | (draining & ~toggle));

  always_ff @(posedge clk) begin
    epoch <= epoch_next;
    draining <= draining_next;
  end

  // COMPLETION ENTRIES
  // Entry 2s and 2s+1 belong to source s. Each entry records which entries were already
  // waiting when it arrived, so the oldest can be found without a global queue.
  logic [COMPLETIONS-1:0] valid;
  logic [COMPLETIONS-1:0][TAG_BITS-1:0] entry_tag;
  logic [COMPLETIONS-1:0][1:0] entry_opcode;
  logic [COMPLETIONS-1:0][1:0] entry_status;
  logic [COMPLETIONS-1:0][SLOT_BITS-1:0] entry_slot;
  logic [COMPLETIONS-1:0] entry_epoch;
  logic [COMPLETIONS-1:0][COMPLETIONS-1:0] older;

  logic [SOURCES-1:0] push;
  logic [SOURCES-1:0][TAG_BITS-1:0] push_tag;
  logic [SOURCES-1:0][1:0] push_opcode;
  logic [SOURCES-1:0][1:0] push_status;
  logic [SOURCES-1:0][SLOT_BITS-1:0] push_slot;
  logic [SOURCES-1:0] push_epoch;
  logic [SOURCES-1:0] source_ready;
  logic [COMPLETIONS-1:0] pop;
  logic [COMPLETIONS-1:0] valid_next;
  logic [COMPLETIONS-1:0] stale;              // another epoch, or the link is resetting
  logic [COMPLETIONS-1:0] needs_data;

  always_comb begin
    for (int s = 0; s < VAULTS; s++) begin
      push[s] = cpl_valid[s] & cpl_ready[s];
      push_tag[s] = cpl_tag[s];
      push_opcode[s] = {1'b0, cpl_opcode[s]};
      push_status[s] = cpl_status[s];
      push_slot[s] = cpl_slot[s];
      push_epoch[s] = cpl_epoch[s];
    end
    push[VAULTS] = local_valid & local_ready;
    push_tag[VAULTS] = local_tag;
    push_opcode[VAULTS] = local_opcode;
    push_status[VAULTS] = local_status;
    push_slot[VAULTS] = '0;
    push_epoch[VAULTS] = local_epoch;
  end

  for (genvar e = 0; e < COMPLETIONS; e++) begin : g_entry
    localparam int SOURCE = e / 2;
    logic arrive;

    // The first entry of a source takes a completion when free, the second otherwise.
    if (e % 2 == 0) begin : g_first
      assign arrive = push[SOURCE] & ~valid[e];
    end else begin : g_second
      assign arrive = push[SOURCE] & valid[e - 1];
    end

    assign valid_next[e] = arrive | (valid[e] & ~pop[e]);
    assign needs_data[e] = (SOURCE < VAULTS) & (entry_opcode[e] == OP_READ) & (entry_status[e] != ST_ABORTED);

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[e] <= 1'b0;
        entry_tag[e] <= '0;
        entry_opcode[e] <= '0;
        entry_status[e] <= '0;
        entry_slot[e] <= '0;
        entry_epoch[e] <= 1'b0;
        older[e] <= '0;
        stale[e] <= 1'b0;
      end else begin
        valid[e] <= valid_next[e];
        stale[e] <= ((arrive ? push_epoch[SOURCE] : entry_epoch[e]) != epoch_next) | draining_next;
        if (arrive) begin
          entry_tag[e] <= push_tag[SOURCE];
          entry_opcode[e] <= push_opcode[SOURCE];
          entry_status[e] <= push_status[SOURCE];
          entry_slot[e] <= push_slot[SOURCE];
          entry_epoch[e] <= push_epoch[SOURCE];
          older[e] <= valid & ~pop;
        end else begin
          older[e] <= older[e] & ~pop;
        end
      end
    end
  end

  // A source is ready while one of its entries will be free after this edge.
  for (genvar s = 0; s < SOURCES; s++) begin : g_ready
    always_ff @(posedge clk) begin
      source_ready[s] <= ~reset & ~(valid_next[2 * s] & valid_next[2 * s + 1]);
    end
  end

  assign cpl_ready = source_ready[VAULTS-1:0];
  assign local_ready = source_ready[VAULTS];

  // SENDING
  // A response is read from its buffer in one CK_LNK period (the reading stage) and is put
  // into a flit at the end of the next one (the deciding stage). The two words land in
  // word_low and word_high during the deciding period, after that period's own decision
  // has used them, so one response leaves every period.
  logic read_valid;                          // reading stage
  logic [INDEX_BITS-1:0] read_entry;
  logic read_data;
  logic read_low_done;
  logic read_high_done;
  logic read_request;
  logic [1:0] read_vault;
  logic read_granted;
  logic decide_valid;                        // deciding stage
  logic [INDEX_BITS-1:0] decide_entry;
  logic [COMPLETIONS-1:0] in_flight;
  logic [COMPLETIONS-1:0] decide_mask;            // the deciding entry, one-hot
  logic [COMPLETIONS-1:0] read_mask;              // the reading entry, one-hot
  logic [COMPLETIONS-1:0] after_both;
  logic [COMPLETIONS-1:0] after_decide;
  logic [COMPLETIONS-1:0] droppable;
  logic [COMPLETIONS-1:0] pick_after_both;
  logic [COMPLETIONS-1:0] pick_after_decide;
  logic [COMPLETIONS-1:0] pick;
  logic [COMPLETIONS-1:0] drop_pick;
  logic select_any;
  logic [INDEX_BITS-1:0] select_entry;
  logic drop_any;
  logic [INDEX_BITS-1:0] drop_entry;
  logic decide_stale;
  logic decide_pop;
  logic decide_load;
  logic read_complete;
  logic read_moves;
  logic read_abort;
  logic select_now;

  assign in_flight = decide_mask | read_mask;

  // DECISION, IN CYCLE 3
  assign decide_stale = stale[decide_entry];
  assign decide_pop = link_end & decide_valid & (decide_stale | flit_free);
  assign decide_load = link_end & decide_valid & ~decide_stale & flit_free;
  assign read_complete = read_valid & (~read_data | (read_low_done & (read_high_done | read_granted)));
  assign read_moves = link_end & read_complete & (~decide_valid | decide_pop);
  assign read_abort = link_end & read_valid & ~read_moves;

  // SELECTION
  // The entry after the deciding one may be chosen whether that one leaves or stays, the
  // entry after the reading one only if it moves on. Both choices are made from registers
  // and the decision picks one. An aborted reading entry is chosen again. In cycles 0 and 1
  // an empty reading stage can still start and finish within the period.
  always_comb begin
    for (int e = 0; e < COMPLETIONS; e++) begin
      after_both[e] = valid[e] & ~stale[e] & ~in_flight[e] & ((older[e] & ~in_flight) == '0);
      after_decide[e] = valid[e] & ~stale[e] & ~decide_mask[e] & ((older[e] & ~decide_mask) == '0);
      droppable[e] = valid[e] & stale[e] & ~in_flight[e];
    end
  end

  assign pick_after_both = first_of(after_both);
  assign pick_after_decide = first_of(after_decide);
  assign drop_pick = first_of(droppable);
  assign pick = read_moves ? pick_after_both : pick_after_decide;
  assign select_any = |pick;
  assign select_entry = encode(pick);
  assign drop_any = |drop_pick;
  assign drop_entry = encode(drop_pick);
  assign select_now = link_end | ((period_first | period_second) & ~read_valid);

  // POPS
  // The decision pops in cycle 3 and stale entries are dropped in the other cycles, so
  // one line and one outstanding count are released per cycle at most.
  logic pop_any;
  logic [INDEX_BITS-1:0] pop_entry;

  assign pop_any = decide_pop | (~link_end & drop_any);
  assign pop_entry = link_end ? decide_entry : drop_entry;
  assign pop = pop_any ? one_hot(pop_entry) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_vault <= '0;
      release_slot <= '0;
      retire_valid <= 1'b0;
      retire_epoch <= 1'b0;
    end else begin
      release_valid <= pop_any & (32'(pop_entry) < 2 * VAULTS) & (entry_opcode[pop_entry] == OP_READ);
      release_vault <= 2'(pop_entry >> 1);
      release_slot <= entry_slot[pop_entry];
      retire_valid <= pop_any;
      retire_epoch <= entry_epoch[pop_entry];
    end
  end

  // STAGES
  assign read_vault = 2'(read_entry >> 1);
  assign read_request = read_valid & read_data & ~(read_low_done & read_high_done);
  assign read_granted = read_request & drain_grant[read_vault];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_entry <= '0;
      read_mask <= '0;
      read_data <= 1'b0;
      read_low_done <= 1'b0;
      read_high_done <= 1'b0;
      decide_valid <= 1'b0;
      decide_entry <= '0;
      decide_mask <= '0;
    end else begin
      if (select_now & select_any) begin
        read_valid <= 1'b1;
        read_entry <= select_entry;
        read_mask <= pick;
        read_data <= |(pick & needs_data);
        read_low_done <= 1'b0;
        read_high_done <= 1'b0;
      end else if (link_end) begin
        read_valid <= 1'b0;
        read_mask <= '0;
      end else if (read_granted) begin
        read_low_done <= 1'b1;
        read_high_done <= read_low_done;
      end
      if (link_end) begin
        decide_valid <= (decide_valid & ~decide_pop) | read_moves;
        decide_entry <= read_moves ? read_entry : decide_entry;
        decide_mask <= read_moves ? read_mask : (decide_pop ? '0 : decide_mask);
      end
    end
  end

  // BUFFER READS
  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      drain_request[v] = read_request & (read_vault == v[1:0]);
    end
  end

  assign drain_address = {entry_slot[read_entry], read_low_done};

  // A word reaches the port's data register three cycles after its grant and is taken into
  // word_low or word_high one cycle later. Reads of an aborted reading stage are forgotten,
  // so they cannot overwrite a deciding entry that waits for a free flit register.
  logic [2:0] word_arriving;
  logic [2:0] word_high;
  logic [WORD_BITS-1:0] word_any;
  logic [WORD_BITS-1:0] word_low_q;
  logic [WORD_BITS-1:0] word_high_q;
  logic take_low;
  logic take_high;
  logic clear_words;

  always_ff @(posedge clk) begin
    if (reset | read_abort) begin
      word_arriving <= '0;
      word_high <= '0;
    end else begin
      word_arriving <= {word_arriving[1:0], read_granted};
      word_high <= {word_high[1:0], read_low_done};
    end
  end

  always_comb begin
    word_any = '0;
    for (int v = 0; v < VAULTS; v++) begin
      word_any = word_any | drain_data[v];
    end
  end

  assign take_low = word_arriving[2] & ~word_high[2] & ~read_abort;
  assign take_high = word_arriving[2] & word_high[2] & ~read_abort;
  assign clear_words = reset | (read_moves & ~read_data);

  always_ff @(posedge clk) begin
    if (take_low) begin
      word_low_q <= word_any;
    end else if (clear_words) begin
      word_low_q <= '0;
    end
    if (take_high) begin
      word_high_q <= word_any;
    end else if (clear_words) begin
      word_high_q <= '0;
    end
  end

  // FLIT
  assign flit_load = decide_load;
  assign flit_header = {entry_status[decide_entry], entry_opcode[decide_entry], entry_tag[decide_entry]};
  assign flit_data = {word_high_q, word_low_q};

  // CHECKS
  load_phase: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !flit_load || (link_end && flit_free));

  arrival_room: assert property (@(posedge clk) disable iff (reset || !checks_on)
    (push & ~source_ready) == '0);

  function automatic logic [COMPLETIONS-1:0] one_hot(input logic [INDEX_BITS-1:0] index);
    logic [COMPLETIONS-1:0] result;
    for (int i = 0; i < COMPLETIONS; i++) begin
      result[i] = index == INDEX_BITS'(i);
    end
    return result;
  endfunction

  // Lowest set bit, each one checked against all below it in parallel.
  function automatic logic [COMPLETIONS-1:0] first_of(input logic [COMPLETIONS-1:0] set);
    logic [COMPLETIONS-1:0] result;
    for (int i = 0; i < COMPLETIONS; i++) begin
      result[i] = set[i] & ((set & ((COMPLETIONS'(1) << i) - 1'b1)) == '0);
    end
    return result;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [COMPLETIONS-1:0] selected);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < COMPLETIONS; i++) begin
      index = index | (selected[i] ? INDEX_BITS'(i) : '0);
    end
    return index;
  endfunction

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
