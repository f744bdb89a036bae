// Request queue with age order, same-line dependencies, bank flags, completions and credits.
module vsc_req_queue
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic init_busy,

  // requests and credits
  input  logic req_valid,
  input  logic req_write,
  input  logic [LINE_ADDR_BITS-1:0] req_address,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic req_epoch,
  output logic req_credit,

  // completions
  output logic cpl_valid,
  input  logic cpl_ready,                               // registered at the port
  output logic [TAG_BITS-1:0] cpl_tag,
  output logic cpl_opcode,
  output logic [1:0] cpl_status,
  output logic [SLOT_BITS-1:0] cpl_slot,
  output logic cpl_epoch,

  // scrubber
  input  logic scrub_insert,
  input  logic [LINE_ADDR_BITS-1:0] scrub_address,
  input  logic scrub_active,
  input  logic scrub_pending,
  input  logic scrub_rewrite,
  input  logic scrub_block,
  input  logic scrub_rearm,
  input  logic scrub_urgent,
  output logic scrub_hit,                               // a demand write to the scrub line
  output logic scrub_taken,
  output logic scrub_sent,
  output logic scrub_rd_done,
  output logic scrub_wr_done,

  // bank state and permissions for the next cycle
  input  logic [BANKS-1:0] bank_open,
  input  logic [BANKS-1:0][ROW_BITS-1:0] open_row,
  input  logic [BANKS-1:0] act_ahead,
  input  logic [BANKS-1:0] pre_ahead,
  input  logic [BANKS-1:0] col_ahead,
  input  logic [BANKS-1:0] fresh,
  input  logic miss_turn,
  input  logic vault_act_ahead,
  input  logic rd_ahead,
  input  logic wr_ahead,
  output logic read_waiting,                            // a column waits only for its direction
  output logic write_waiting,
  output logic miss_waiting,                            // a bank owner needs ACT or PRE
  input  logic [BANKS-1:0] claim,
  input  logic [BANK_BITS-1:0] refresh_target,
  output logic refresh_pending,

  // picker
  output logic [ENTRIES-1:0] eligible,
  output logic [ENTRIES-1:0] hit,
  output logic [ENTRIES-1:0] act,
  output logic [ENTRIES-1:0] write,
  output logic [ENTRIES-1:0][BANK_BITS-1:0] bank,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older,   // [i][j]: entry j is older than entry i
  input  logic [ENTRIES-1:0] pick,
  input  logic pick_valid,
  input  logic [BANK_BITS-1:0] pick_bank,
  input  logic pick_act_or_ref,

  // issue stage
  input  logic [ENTRIES-1:0] issue,
  input  logic [BANK_BITS-1:0] issue_bank,
  input  logic issue_act,
  input  logic issue_pre,
  input  logic issue_rd,
  input  logic column_sent,
  input  logic column_squashed,
  output logic [ROW_BITS-1:0] issue_row,
  output logic [COLUMN_BITS-1:0] issue_column,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic issue_scrub,

  // outcomes from the data path, in issue order
  input  logic rd_done,
  input  logic [1:0] rd_status,
  input  logic wr_done,
  input  logic wr_aborted,
  output logic read_space,
  output logic write_space
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  localparam int DEMAND = QUEUE_DEPTH;
  localparam int SCRUB = SCRUB_ENTRY;

  // ENTRY STATE
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] issued;                           // column picked
  logic [ENTRIES-1:0] dep_wait;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] dep_index;
  logic [ENTRIES-1:0] open;                             // its bank has a row open
  logic [ENTRIES-1:0][LINE_ADDR_BITS-1:0] line;
  logic [DEMAND-1:0] demand_valid;
  logic [DEMAND-1:0] demand_write;
  logic [DEMAND-1:0] done;
  logic [DEMAND-1:0] scrub_line;                        // same line as the scrub entry
  logic [DEMAND-1:0][TAG_BITS-1:0] tag;
  logic [DEMAND-1:0][SLOT_BITS-1:0] slot;
  logic [DEMAND-1:0] epoch;
  logic [DEMAND-1:0][1:0] status;

  assign valid = {scrub_active, demand_valid};
  assign write = {scrub_rewrite, demand_write};
  assign act = ~open;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bank[entry] = line[entry][BANK_BITS-1:0];
    end
  end

  // INSERTION
  // A read waits for the youngest older write to its line, a write for the youngest
  // older access of either kind. Demand reads to one line share that dependency and
  // leave oldest first, so waiting for the youngest read covers them all. The scrub
  // entry is never a dependency, because its read may pass older demand reads. A demand
  // write that overtakes it cancels the rewrite, and scrub_block orders the rewrite.
  logic [DEMAND-1:0] free;                              // lowest free demand entry
  logic [ENTRIES-1:0] insert;
  logic [LINE_ADDR_BITS-1:0] new_line;
  logic new_write;
  logic [BANK_BITS-1:0] new_bank;
  logic [ROW_BITS-1:0] new_row;
  logic [ENTRIES-1:0] match;
  logic [DEMAND-1:0] conflict;
  logic [DEMAND-1:0] youngest;
  logic [ENTRY_BITS-1:0] new_dep_index;
  logic new_dep_wait;
  logic [DEMAND-1:0] sent_now;
  logic event_here;
  logic new_open;
  logic new_hit;

  assign insert = req_valid ? {1'b0, free} : {scrub_insert, {DEMAND{1'b0}}};
  assign new_line = req_valid ? req_address : scrub_address;
  assign new_write = req_valid && req_write;
  assign new_bank = new_line[BANK_BITS-1:0];
  assign new_row = new_line[LINE_ADDR_BITS-1 -: ROW_BITS];
  // A picked column is sent unless the issue stage drops it, which clears issued.
  assign sent_now = issued[DEMAND-1:0] & (~issue[DEMAND-1:0] | {DEMAND{column_sent}});

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = valid[entry] && line[entry] == new_line;
    end
    conflict = match[DEMAND-1:0] & ({DEMAND{new_write}} | demand_write);
    for (int entry = 0; entry < DEMAND; entry++) begin
      logic younger;
      younger = 1'b0;
      for (int other = 0; other < DEMAND; other++) begin
        younger = younger | (conflict[other] & older[other][entry]);
      end
      youngest[entry] = conflict[entry] && !younger;
    end
    new_dep_index = '0;
    for (int entry = 0; entry < DEMAND; entry++) begin
      new_dep_index = new_dep_index | (ENTRY_BITS'(entry) & {ENTRY_BITS{youngest[entry]}});
    end
    new_dep_wait = |(youngest & ~sent_now);
  end

  assign scrub_hit = req_valid && req_write && match[SCRUB];

  // An ACT or PRE in the issue stage has not reached the bank machine's row yet, so
  // the new entry takes its flags from that command.
  assign event_here = issue_bank == new_bank;

  always_comb begin
    if (issue_act && event_here) begin
      new_open = 1'b1;
      new_hit = issue_row == new_row;
    end else if (issue_pre && event_here) begin
      new_open = 1'b0;
      new_hit = 1'b0;
    end else begin
      new_open = bank_open[new_bank];
      new_hit = bank_open[new_bank] && open_row[new_bank] == new_row;
    end
  end

  // AGE ORDER
  // One bit per pair of demand entries, set when the higher-numbered entry is inserted.
  // The scrub entry takes no part, since nothing waits for it by age.
  for (genvar row = 1; row < DEMAND; row++) begin : g_age_row
    for (genvar column = 0; column < row; column++) begin : g_age_column
      logic column_older;
      always_ff @(posedge ck_cmd) begin
        if (rst_cmd) begin
          column_older <= 1'b0;
        end else if (insert[row]) begin
          column_older <= 1'b1;
        end else if (insert[column]) begin
          column_older <= 1'b0;
        end
      end
      assign older[row][column] = column_older;
      assign older[column][row] = !column_older;
    end
  end

  for (genvar entry = 0; entry < DEMAND; entry++) begin : g_age_self
    assign older[entry][entry] = 1'b0;
  end

  // ISSUE FIELDS
  logic [ENTRY_BITS-1:0] issue_index;

  always_comb begin
    issue_row = '0;
    issue_column = '0;
    issue_slot = '0;
    issue_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      issue_row = issue_row | (line[entry][LINE_ADDR_BITS-1 -: ROW_BITS] & {ROW_BITS{issue[entry]}});
      issue_column = issue_column | (line[entry][BANK_BITS +: COLUMN_BITS] & {COLUMN_BITS{issue[entry]}});
      issue_index = issue_index | (ENTRY_BITS'(entry) & {ENTRY_BITS{issue[entry]}});
    end
    for (int entry = 0; entry < DEMAND; entry++) begin
      issue_slot = issue_slot | (slot[entry] & {SLOT_BITS{issue[entry]}});
    end
  end

  assign issue_scrub = issue[SCRUB];
  assign scrub_sent = issue[SCRUB] && column_sent;
  assign scrub_taken = issued[SCRUB] || (pick[SCRUB] && hit[SCRUB]);

  // OUTCOME FIFOS
  // Reads and writes report their outcomes in issue order, each kind on its own,
  // so the entry numbers of sent columns wait here for them.
  logic [ISSUE_FIFO_DEPTH-1:0][ENTRY_BITS-1:0] read_fifo;
  logic [ISSUE_FIFO_DEPTH-1:0][ENTRY_BITS-1:0] write_fifo;
  logic [ISSUE_FIFO_BITS-1:0] read_head;
  logic [ISSUE_FIFO_BITS-1:0] read_tail;
  logic [ISSUE_FIFO_BITS:0] read_count;
  logic [ISSUE_FIFO_BITS-1:0] write_head;
  logic [ISSUE_FIFO_BITS-1:0] write_tail;
  logic [ISSUE_FIFO_BITS:0] write_count;
  logic read_push;
  logic write_push;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRY_BITS-1:0] write_entry;

  assign read_push = column_sent && issue_rd;
  assign write_push = column_sent && !issue_rd;
  assign read_entry = read_fifo[read_head];
  assign write_entry = write_fifo[write_head];

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      read_fifo <= '0;
      write_fifo <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (read_push) begin
        read_fifo[read_tail] <= issue_index;
        read_tail <= read_tail + ISSUE_FIFO_BITS'(1);
      end
      if (rd_done) begin
        read_head <= read_head + ISSUE_FIFO_BITS'(1);
      end
      read_count <= read_count + (ISSUE_FIFO_BITS+1)'(read_push) - (ISSUE_FIFO_BITS+1)'(rd_done);
      if (write_push) begin
        write_fifo[write_tail] <= issue_index;
        write_tail <= write_tail + ISSUE_FIFO_BITS'(1);
      end
      if (wr_done) begin
        write_head <= write_head + ISSUE_FIFO_BITS'(1);
      end
      write_count <= write_count + (ISSUE_FIFO_BITS+1)'(write_push) - (ISSUE_FIFO_BITS+1)'(wr_done);
    end
  end

  // One column may sit in the issue stage when the permission is used.
  assign read_space = read_count <= (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH - 2);
  assign write_space = write_count <= (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH - 2);

  assign scrub_rd_done = rd_done && read_entry == ENTRY_BITS'(SCRUB);
  assign scrub_wr_done = wr_done && write_entry == ENTRY_BITS'(SCRUB);

  // COMPLETIONS
  // Both sides register the handshake, so the vault learns whether a completion was
  // taken one cycle after it was shown. It shows one, then idles for that cycle, and
  // shows the same or another completion after it. Done entries are served round
  // robin, starting after the last one shown.
  logic [DEMAND-1:0] shown;                            // the last completion shown
  logic shown_before;                                  // cpl_valid in the previous cycle
  logic [DEMAND-1:0] release_entry;
  logic [DEMAND-1:0] candidates;
  logic [DEMAND-1:0] later;
  logic [DEMAND-1:0] choice;
  logic [TAG_BITS-1:0] choice_tag;
  logic [SLOT_BITS-1:0] choice_slot;
  logic [1:0] choice_status;
  logic choice_write;
  logic choice_epoch;

  assign release_entry = shown & {DEMAND{shown_before && cpl_ready}};
  assign candidates = done & ~release_entry;

  assign later = candidates & ~(shown | (shown - DEMAND'(1)));
  assign choice = (|later) ? (later & (~later + DEMAND'(1))) : (candidates & (~candidates + DEMAND'(1)));

  always_comb begin
    choice_tag = '0;
    choice_slot = '0;
    choice_status = '0;
    choice_write = 1'b0;
    choice_epoch = 1'b0;
    for (int entry = 0; entry < DEMAND; entry++) begin
      choice_tag = choice_tag | (tag[entry] & {TAG_BITS{choice[entry]}});
      choice_slot = choice_slot | (slot[entry] & {SLOT_BITS{choice[entry]}});
      choice_status = choice_status | (status[entry] & {2{choice[entry]}});
      choice_write = choice_write | (demand_write[entry] & choice[entry]);
      choice_epoch = choice_epoch | (epoch[entry] & choice[entry]);
    end
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      cpl_valid <= 1'b0;
      shown <= '0;
      shown_before <= 1'b0;
      cpl_tag <= '0;
      cpl_opcode <= 1'b0;
      cpl_status <= '0;
      cpl_slot <= '0;
      cpl_epoch <= 1'b0;
    end else begin
      shown_before <= cpl_valid;
      if (cpl_valid) begin
        cpl_valid <= 1'b0;
      end else if (|candidates) begin
        cpl_valid <= 1'b1;
        shown <= choice;
        cpl_tag <= choice_tag;
        cpl_opcode <= choice_write;
        cpl_status <= choice_status;
        cpl_slot <= choice_slot;
        cpl_epoch <= choice_epoch;
      end else begin
        cpl_tag <= '0;
        cpl_opcode <= 1'b0;
        cpl_status <= '0;
        cpl_slot <= '0;
        cpl_epoch <= 1'b0;
      end
    end
  end

  // CREDITS
  logic init_was_busy;
  logic [CREDIT_BITS-1:0] credits_owed;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      init_was_busy <= 1'b1;
      credits_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      init_was_busy <= init_busy;
      req_credit <= credits_owed != '0;
      if (init_was_busy && !init_busy) begin
        credits_owed <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credits_owed <= credits_owed + CREDIT_BITS'(|release_entry) - CREDIT_BITS'(credits_owed != '0);
      end
    end
  end

  // FREE ENTRY
  logic [DEMAND-1:0] valid_next;
  logic [DEMAND-1:0] free_next;

  assign valid_next = (demand_valid & ~release_entry) | insert[DEMAND-1:0];

  always_comb begin
    logic found;
    found = 1'b0;
    free_next = '0;
    for (int entry = 0; entry < DEMAND; entry++) begin
      if (!valid_next[entry] && !found) begin
        free_next[entry] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      free <= {{(DEMAND-1){1'b0}}, 1'b1};
    end else begin
      free <= free_next;
    end
  end

  // DEMAND ENTRY FIELDS
  logic [DEMAND-1:0] read_outcome;
  logic [DEMAND-1:0] write_outcome;

  always_comb begin
    for (int entry = 0; entry < DEMAND; entry++) begin
      read_outcome[entry] = rd_done && read_entry == ENTRY_BITS'(entry);
      write_outcome[entry] = wr_done && write_entry == ENTRY_BITS'(entry);
    end
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      demand_valid <= '0;
      demand_write <= '0;
      done <= '0;
      tag <= '0;
      slot <= '0;
      epoch <= '0;
      status <= '0;
      scrub_line <= '0;
    end else begin
      demand_valid <= valid_next;
      for (int entry = 0; entry < DEMAND; entry++) begin
        if (insert[entry]) begin
          demand_write[entry] <= req_write;
          tag[entry] <= req_tag;
          slot[entry] <= req_slot;
          epoch[entry] <= req_epoch;
          scrub_line[entry] <= match[SCRUB];
        end else if (scrub_insert) begin
          scrub_line[entry] <= match[entry];
        end
        if (insert[entry] || release_entry[entry]) begin
          done[entry] <= 1'b0;
        end else if (read_outcome[entry]) begin
          done[entry] <= 1'b1;
          status[entry] <= rd_status;
        end else if (write_outcome[entry]) begin
          done[entry] <= 1'b1;
          status[entry] <= wr_aborted ? ST_ABORTED : ST_CLEAN;
        end
      end
    end
  end

  // SHARED ENTRY FIELDS
  // Bank flags follow each ACT and PRE from the issue stage. They lag the bank machine
  // by a cycle, which is safe because every permission also checks the bank's state.
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      line <= '0;
      open <= '0;
      hit <= '0;
      issued <= '0;
      dep_wait <= '0;
      dep_index <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (insert[entry]) begin
          line[entry] <= new_line;
          open[entry] <= new_open;
          hit[entry] <= new_hit;
          issued[entry] <= 1'b0;
          dep_wait[entry] <= new_dep_wait;
          dep_index[entry] <= new_dep_index;
        end else begin
          if (issue_act && bank[entry] == issue_bank) begin
            open[entry] <= 1'b1;
            hit[entry] <= line[entry][LINE_ADDR_BITS-1 -: ROW_BITS] == issue_row;
          end else if (issue_pre && bank[entry] == issue_bank) begin
            open[entry] <= 1'b0;
            hit[entry] <= 1'b0;
          end
          if (pick[entry] && hit[entry]) begin
            issued[entry] <= 1'b1;
          end else if ((issue[entry] && column_squashed) || (entry == SCRUB && scrub_rearm)) begin
            issued[entry] <= 1'b0;
          end
          if (column_sent && dep_index[entry] == issue_index) begin
            dep_wait[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // BANK OWNERS
  // ACT and PRE go to a bank only for its owner: an overdue scrub that waits for no demand
  // write, else the oldest demand entry of the bank that has not had its column, else the
  // scrub entry. A column in the issue stage still counts, because a data-path reset may drop
  // it there. No owner waits for a requester that is not the owner: a scrub read held behind
  // a demand write to its line leaves the bank to the demand entries until that write's
  // column has gone, and a demand entry waits only for older demand entries of its line,
  // which are the bank's owner or have had their column. Every term comes from registers,
  // so the owner adds nothing to the pick loop.
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0][DEMAND-1:0] same_bank;
  logic [ENTRIES-1:0] owner;
  logic scrub_owns;

  assign waiting = valid & (~issued | issue);
  assign scrub_owns = scrub_urgent && waiting[SCRUB] && !dep_wait[SCRUB];

  for (genvar row = 0; row < ENTRIES; row++) begin : g_bank_row
    for (genvar column = 0; column < DEMAND; column++) begin : g_bank_column
      if (column < row) begin : g_compare
        assign same_bank[row][column] = bank[row] == bank[column];
      end else if (column == row) begin : g_self
        assign same_bank[row][column] = 1'b0;
      end else begin : g_mirror
        assign same_bank[row][column] = same_bank[column][row];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEMAND; entry++) begin
      owner[entry] = !(|(older[entry] & same_bank[entry] & waiting[DEMAND-1:0]))
                     && !(scrub_owns && same_bank[SCRUB][entry]);
    end
    owner[SCRUB] = scrub_owns || !(|(same_bank[SCRUB] & waiting[DEMAND-1:0]));
  end

  // ELIGIBILITY
  // Registered for the next cycle's pick. The permissions are those of the next cycle
  // without the current pick, so a pick in this cycle blocks its own bank, and an ACT
  // or REF blocks every ACT, for one cycle. Columns need no such term because they can
  // only be picked in alternate cycles.
  logic [BANKS-1:0] col_ok;
  logic [BANKS-1:0] pre_ok;
  logic [BANKS-1:0] act_ok;
  logic [ENTRIES-1:0] ready;                            // all but the bank and the bus
  logic [ENTRIES-1:0] column_ready;                     // a hit whose bank takes a column
  logic [ENTRIES-1:0] eligible_next;

  assign col_ok = col_ahead & ~claim;
  // A row opened for a waiting hit is not closed before that hit has had its column,
  // because a younger miss would otherwise undo the ACT again and again.
  assign pre_ok = pre_ahead & ~claim & (~fresh | {BANKS{miss_turn}});
  assign act_ok = act_ahead & ~claim & {BANKS{vault_act_ahead}};

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic allowed;
      logic held;
      logic blocked;
      column_ready[entry] = hit[entry] && col_ok[bank[entry]];
      if (hit[entry]) begin
        allowed = col_ok[bank[entry]] && (write[entry] ? wr_ahead : rd_ahead);
      end else begin
        allowed = owner[entry] && (open[entry] ? pre_ok[bank[entry]] : act_ok[bank[entry]]);
      end
      // A held demand miss may still open its row, which is the rewrite's row, so an
      // owner held by the rewrite never stalls its bank.
      if (entry == SCRUB) begin
        held = !scrub_pending || scrub_hit;             // a cancel leaves it idle next cycle
      end else begin
        held = scrub_block && scrub_line[entry] && hit[entry];
      end
      ready[entry] = valid[entry] && !issued[entry] && !dep_wait[entry] && !init_busy && !held;
      blocked = (pick_valid && pick_bank == bank[entry]) || (pick_act_or_ref && !open[entry]);
      eligible_next[entry] = ready[entry] && allowed && !blocked;
    end
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      eligible <= '0;
      read_waiting <= 1'b0;
      write_waiting <= 1'b0;
      miss_waiting <= 1'b0;
    end else begin
      eligible <= eligible_next;
      read_waiting <= |(ready & column_ready & ~write);
      write_waiting <= |(ready & column_ready & write);
      miss_waiting <= |(ready & ~hit & owner);
    end
  end

  // REFRESH TARGET
  always_comb begin
    refresh_pending = 1'b0;
    for (int entry = 0; entry < DEMAND; entry++) begin
      refresh_pending = refresh_pending | (demand_valid[entry] && !issued[entry] && bank[entry] == refresh_target);
    end
  end

  // INVARIANTS
  function automatic logic order_broken(input int index);
    order_broken = 1'b0;
    for (int entry = 0; entry < DEMAND; entry++) begin
      if (demand_valid[entry] && !sent_now[entry] && older[index][entry] && line[entry] == line[index]
          && (demand_write[entry] || demand_write[index])) begin
        order_broken = 1'b1;
      end
    end
  endfunction

  // The check reads whole entry arrays, so it is an immediate assertion at the clock
  // edge, where every array still holds its value of the ending cycle.
  always @(posedge ck_cmd) begin
    if (!rst_cmd && column_sent && !issue[SCRUB]) begin
      line_order: assert (!order_broken(int'(issue_index)));
    end
  end
  credit_held: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    req_valid |-> |free && !init_busy);
  scrub_exclusive: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    !(req_valid && scrub_insert));
  read_fifo_bound: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    read_count <= (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH) && !(rd_done && read_count == '0));
  write_fifo_bound: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    write_count <= (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH) && !(wr_done && write_count == '0));
  pick_eligible: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    (pick & ~eligible) == '0);
  outcome_sent: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    ((read_outcome | write_outcome) & ~issued[DEMAND-1:0]) == '0);
  completion_done: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    cpl_valid |-> $onehot(shown) && (shown & ~done) == '0);

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
