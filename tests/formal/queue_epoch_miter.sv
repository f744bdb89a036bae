// Request queue against its copy with the epoch reset mutant, behind one picker and the issue stage.
module queue_epoch_miter
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic rst_dat,
  input  logic init_busy,
  input  logic req_valid,
  input  logic req_write,
  input  logic [LINE_ADDR_BITS-1:0] req_address,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic req_epoch,
  input  logic cpl_ready,
  input  logic scrub_insert,
  input  logic [LINE_ADDR_BITS-1:0] scrub_address,
  input  logic scrub_active,
  input  logic scrub_pending,
  input  logic scrub_rewrite,
  input  logic scrub_block,
  input  logic scrub_rearm,
  input  logic scrub_urgent,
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
  input  logic [BANKS-1:0] claim,
  input  logic [BANK_BITS-1:0] refresh_target,
  input  logic refresh_go,
  input  logic refresh_ref,
  input  logic rd_done,
  input  logic [1:0] rd_status,
  input  logic wr_done,
  input  logic wr_aborted
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic req_credit;
    logic cpl_valid;
    logic [TAG_BITS-1:0] cpl_tag;
    logic cpl_opcode;
    logic [1:0] cpl_status;
    logic [SLOT_BITS-1:0] cpl_slot;
    logic cpl_epoch;
    logic scrub_hit;
    logic scrub_taken;
    logic scrub_sent;
    logic scrub_rd_done;
    logic scrub_wr_done;
    logic read_waiting;
    logic write_waiting;
    logic miss_waiting;
    logic refresh_pending;
    logic [ENTRIES-1:0] eligible;
    logic [ENTRIES-1:0] hit;
    logic [ENTRIES-1:0] act;
    logic [ENTRIES-1:0] write;
    logic [ENTRIES-1:0][BANK_BITS-1:0] bank;
    logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;
    logic [ROW_BITS-1:0] issue_row;
    logic [COLUMN_BITS-1:0] issue_column;
    logic [SLOT_BITS-1:0] issue_slot;
    logic issue_scrub;
    logic read_space;
    logic write_space;
  } queue_out_t;

  queue_out_t original;
  queue_out_t mutant;

  // ISSUE STAGE
  // One picker serves both copies from the original's outputs. Until the copies first differ it sees
  // exactly what a picker of the mutant would, and the assertion below fails in that cycle.
  logic [ENTRIES-1:0] pick;
  logic pick_valid;
  logic [BANK_BITS-1:0] pick_bank;
  logic pick_act;
  logic pick_pre;
  logic pick_rd;
  logic pick_wr;
  logic pick_ref;
  logic [ENTRIES-1:0] issue;
  logic [BANK_BITS-1:0] issue_bank;
  logic issue_act;
  logic issue_pre;
  logic issue_rd;
  logic issue_wr;
  logic issue_ref;
  logic column_sent;
  logic column_squashed;

  vsc_picker u_picker (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .eligible(original.eligible),
    .hit(original.hit),
    .act(original.act),
    .write(original.write),
    .bank(original.bank),
    .older(original.older),
    .scrub_urgent(scrub_urgent),
    .refresh_go(refresh_go),
    .refresh_ref(refresh_ref),
    .refresh_bank(refresh_target),
    .pick(pick),
    .pick_valid(pick_valid),
    .pick_bank(pick_bank),
    .pick_act(pick_act),
    .pick_pre(pick_pre),
    .pick_rd(pick_rd),
    .pick_wr(pick_wr),
    .pick_ref(pick_ref),
    .issue(issue),
    .issue_bank(issue_bank),
    .issue_act(issue_act),
    .issue_pre(issue_pre),
    .issue_rd(issue_rd),
    .issue_wr(issue_wr),
    .issue_ref(issue_ref)
  );

  // As in vsc_dfi_cmd
  assign column_sent = (issue_rd || issue_wr) && !rst_dat;
  assign column_squashed = (issue_rd || issue_wr) && rst_dat;

  // QUEUES
  `define QUEUE_PORTS(out) \
    .ck_cmd(ck_cmd), .rst_cmd(rst_cmd), .init_busy(init_busy), \
    .req_valid(req_valid), .req_write(req_write), .req_address(req_address), .req_tag(req_tag), \
    .req_slot(req_slot), .req_epoch(req_epoch), .req_credit(out.req_credit), \
    .cpl_valid(out.cpl_valid), .cpl_ready(cpl_ready), .cpl_tag(out.cpl_tag), .cpl_opcode(out.cpl_opcode), \
    .cpl_status(out.cpl_status), .cpl_slot(out.cpl_slot), .cpl_epoch(out.cpl_epoch), \
    .scrub_insert(scrub_insert), .scrub_address(scrub_address), .scrub_active(scrub_active), \
    .scrub_pending(scrub_pending), .scrub_rewrite(scrub_rewrite), .scrub_block(scrub_block), \
    .scrub_rearm(scrub_rearm), .scrub_urgent(scrub_urgent), .scrub_hit(out.scrub_hit), \
    .scrub_taken(out.scrub_taken), \
    .scrub_sent(out.scrub_sent), .scrub_rd_done(out.scrub_rd_done), .scrub_wr_done(out.scrub_wr_done), \
    .bank_open(bank_open), .open_row(open_row), .act_ahead(act_ahead), .pre_ahead(pre_ahead), \
    .col_ahead(col_ahead), .fresh(fresh), .miss_turn(miss_turn), .vault_act_ahead(vault_act_ahead), \
    .rd_ahead(rd_ahead), .wr_ahead(wr_ahead), .read_waiting(out.read_waiting), \
    .write_waiting(out.write_waiting), .miss_waiting(out.miss_waiting), .claim(claim), \
    .refresh_target(refresh_target), .refresh_pending(out.refresh_pending), .eligible(out.eligible), \
    .hit(out.hit), .act(out.act), .write(out.write), .bank(out.bank), .older(out.older), \
    .pick(pick), .pick_valid(pick_valid), .pick_bank(pick_bank), .pick_act_or_ref(pick_act || pick_ref), \
    .issue(issue), .issue_bank(issue_bank), .issue_act(issue_act), .issue_pre(issue_pre), \
    .issue_rd(issue_rd), .column_sent(column_sent), .column_squashed(column_squashed), \
    .issue_row(out.issue_row), .issue_column(out.issue_column), .issue_slot(out.issue_slot), \
    .issue_scrub(out.issue_scrub), .rd_done(rd_done), .rd_status(rd_status), .wr_done(wr_done), \
    .wr_aborted(wr_aborted), .read_space(out.read_space), .write_space(out.write_space)

  vsc_req_queue u_original (`QUEUE_PORTS(original));
  vsc_req_queue_mutant u_mutant (`QUEUE_PORTS(mutant));

  // ENVIRONMENT
  // Both copies start from any state and leave the same reset. The data path reports one
  // outcome for each column sent after the last reset, in order, so an outcome never comes
  // while no column of its kind is outstanding. The bank timing permits no column while its
  // FIFO is full (read_space, write_space).
  logic started = 1'b0;
  logic [ISSUE_FIFO_BITS:0] reads_out;
  logic [ISSUE_FIFO_BITS:0] writes_out;

  always_ff @(posedge ck_cmd) begin
    started <= 1'b1;
    if (rst_cmd) begin
      reads_out <= '0;
      writes_out <= '0;
    end else begin
      reads_out <= reads_out + (ISSUE_FIFO_BITS+1)'(column_sent && issue_rd) - (ISSUE_FIFO_BITS+1)'(rd_done);
      writes_out <= writes_out + (ISSUE_FIFO_BITS+1)'(column_sent && !issue_rd) - (ISSUE_FIFO_BITS+1)'(wr_done);
    end
  end

  formal_assume u_reset_first (.ok(started || rst_cmd));
  formal_assume u_reads_sent (.ok(!started || rst_cmd || !rd_done || reads_out != '0));
  formal_assume u_writes_sent (.ok(!started || rst_cmd || !wr_done || writes_out != '0));
  formal_assume u_reads_room (.ok(!started || rst_cmd || !(column_sent && issue_rd) || rd_done
    || reads_out < (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH)));
  formal_assume u_writes_room (.ok(!started || rst_cmd || !(column_sent && !issue_rd) || wr_done
    || writes_out < (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH)));

  // EQUAL OUTPUTS
  formal_assert u_outputs_equal (.ok(!started || original == mutant));

  // WRITTEN SINCE THE RESET
  logic [QUEUE_DEPTH-1:0] written;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      written <= '0;
    end else begin
      written <= written | u_original.insert[QUEUE_DEPTH-1:0];
    end
  end

  // INDUCTION INVARIANTS
  // Every register but epoch is the same in both copies, and epoch differs only for entries not
  // written since the reset. Such an entry is neither valid, eligible, issued nor done, and no
  // outcome record waiting in either FIFO names it. An issued column always names one entry.
  logic [QUEUE_DEPTH-1:0] entry_recorded;
  logic [ISSUE_FIFO_DEPTH-1:0] read_live;               // positions that hold outcome records
  logic [ISSUE_FIFO_DEPTH-1:0] write_live;
  logic read_push;
  logic write_push;

  assign read_push = column_sent && issue_rd;
  assign write_push = column_sent && !issue_rd;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      read_live <= '0;
      write_live <= '0;
    end else begin
      for (int position = 0; position < ISSUE_FIFO_DEPTH; position++) begin
        if (read_push && u_original.read_tail == ISSUE_FIFO_BITS'(position)) begin
          read_live[position] <= 1'b1;
        end else if (rd_done && u_original.read_head == ISSUE_FIFO_BITS'(position)) begin
          read_live[position] <= 1'b0;
        end
        if (write_push && u_original.write_tail == ISSUE_FIFO_BITS'(position)) begin
          write_live[position] <= 1'b1;
        end else if (wr_done && u_original.write_head == ISSUE_FIFO_BITS'(position)) begin
          write_live[position] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_recorded[entry] = 1'b0;
      for (int position = 0; position < ISSUE_FIFO_DEPTH; position++) begin
        if ((read_live[position] && u_original.read_fifo[position] == ENTRY_BITS'(entry))
            || (write_live[position] && u_original.write_fifo[position] == ENTRY_BITS'(entry))) begin
          entry_recorded[entry] = 1'b1;
        end
      end
    end
  end

  // Positions from the head that hold outcome records
  function automatic logic [ISSUE_FIFO_DEPTH-1:0] live(input logic [ISSUE_FIFO_BITS-1:0] head,
                                                      input logic [ISSUE_FIFO_BITS:0] count);
    logic [2*ISSUE_FIFO_DEPTH-1:0] mask;
    mask = {{ISSUE_FIFO_DEPTH{1'b0}}, count[ISSUE_FIFO_BITS] ? {ISSUE_FIFO_DEPTH{1'b1}}
                                      : ~({ISSUE_FIFO_DEPTH{1'b1}} << count[ISSUE_FIFO_BITS-1:0])} << head;
    return mask[ISSUE_FIFO_DEPTH-1:0] | mask[2*ISSUE_FIFO_DEPTH-1:ISSUE_FIFO_DEPTH];
  endfunction

  logic same_state;
  logic counts_tracked;
  logic fifo_ends;

  assign same_state =
    u_original.demand_valid == u_mutant.demand_valid && u_original.demand_write == u_mutant.demand_write
    && u_original.done == u_mutant.done && u_original.tag == u_mutant.tag && u_original.slot == u_mutant.slot
    && u_original.status == u_mutant.status && u_original.scrub_line == u_mutant.scrub_line
    && u_original.line == u_mutant.line && u_original.open == u_mutant.open && u_original.hit == u_mutant.hit
    && u_original.issued == u_mutant.issued && u_original.dep_wait == u_mutant.dep_wait
    && u_original.dep_index == u_mutant.dep_index && u_original.eligible == u_mutant.eligible
    && u_original.read_waiting == u_mutant.read_waiting && u_original.write_waiting == u_mutant.write_waiting
    && u_original.miss_waiting == u_mutant.miss_waiting && u_original.read_fifo == u_mutant.read_fifo
    && u_original.write_fifo == u_mutant.write_fifo && u_original.read_head == u_mutant.read_head
    && u_original.read_tail == u_mutant.read_tail && u_original.read_count == u_mutant.read_count
    && u_original.write_head == u_mutant.write_head && u_original.write_tail == u_mutant.write_tail
    && u_original.write_count == u_mutant.write_count && u_original.cpl_valid == u_mutant.cpl_valid
    && u_original.shown == u_mutant.shown && u_original.shown_before == u_mutant.shown_before
    && u_original.cpl_tag == u_mutant.cpl_tag && u_original.cpl_opcode == u_mutant.cpl_opcode
    && u_original.cpl_status == u_mutant.cpl_status && u_original.cpl_slot == u_mutant.cpl_slot
    && u_original.cpl_epoch == u_mutant.cpl_epoch && u_original.init_was_busy == u_mutant.init_was_busy
    && u_original.credits_owed == u_mutant.credits_owed && u_original.req_credit == u_mutant.req_credit
    && u_original.free == u_mutant.free && u_original.older == u_mutant.older;
  assign counts_tracked = reads_out == u_original.read_count && writes_out == u_original.write_count;
  assign fifo_ends = u_original.read_tail == u_original.read_head + ISSUE_FIFO_BITS'(u_original.read_count)
    && u_original.write_tail == u_original.write_head + ISSUE_FIFO_BITS'(u_original.write_count);

  formal_assert u_same_state (.ok(!started || same_state));
  formal_assert u_live_tracked (.ok(!started || (read_live == live(u_original.read_head, u_original.read_count)
    && write_live == live(u_original.write_head, u_original.write_count))));
  formal_assert u_epoch_written (.ok(!started || ((u_original.epoch ^ u_mutant.epoch) & written) == '0));
  formal_assert u_one_issue (.ok(!started || ((issue & (issue - 1'b1)) == '0
    && (issue != '0 || !(issue_rd || issue_wr)))));
  formal_assert u_counts_tracked (.ok(!started || counts_tracked));
  formal_assert u_counts_bounded (.ok(!started || (reads_out <= (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH)
    && writes_out <= (ISSUE_FIFO_BITS+1)'(ISSUE_FIFO_DEPTH))));
  formal_assert u_fifo_ends (.ok(!started || fifo_ends));
  formal_assert u_unwritten_idle (.ok(!started || (~written & (u_original.demand_valid
    | u_original.eligible[QUEUE_DEPTH-1:0] | issue[QUEUE_DEPTH-1:0] | u_original.done | entry_recorded)) == '0));

endmodule
