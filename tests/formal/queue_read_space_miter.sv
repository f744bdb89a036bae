// Request queue against its copy with the read_space mutant, behind one picker and the issue stage.
module queue_read_space_miter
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
  // outcome for each column sent after the last reset, in order. Read columns are sent at least
  // t_ccd apart, and t_ccd is never below T_CCD_MIN (8). Every read has its outcome within
  // READ_WINDOW cycles of its column. The data path allows read_latency + 29 from the RD, one cycle
  // after the column is sent, with read_latency at most 62, so 92 would do. The window is the longest
  // that still keeps 14 reads from being outstanding.
  localparam int READ_WINDOW = 13 * T_CCD_MIN;

  logic started = 1'b0;
  logic [ISSUE_FIFO_BITS:0] reads_out;
  logic [ISSUE_FIFO_BITS:0] writes_out;
  logic read_sent;
  logic [READ_WINDOW-1:0] read_history = '0;            // bit i: a read column sent i + 1 cycles ago
  logic [ISSUE_FIFO_BITS:0] reads_recent;
  logic [ISSUE_FIFO_BITS:0] reads_per_group;

  assign read_sent = column_sent && issue_rd;

  always_ff @(posedge ck_cmd) begin
    started <= 1'b1;
    read_history <= {read_history[READ_WINDOW-2:0], read_sent && !rst_cmd};
    if (rst_cmd) begin
      reads_out <= '0;
      writes_out <= '0;
    end else begin
      reads_out <= reads_out + (ISSUE_FIFO_BITS+1)'(read_sent) - (ISSUE_FIFO_BITS+1)'(rd_done);
      writes_out <= writes_out + (ISSUE_FIFO_BITS+1)'(column_sent && !issue_rd) - (ISSUE_FIFO_BITS+1)'(wr_done);
    end
  end

  always_comb begin
    reads_recent = '0;
    reads_per_group = '0;
    for (int age = 0; age < READ_WINDOW; age++) begin
      reads_recent = reads_recent + (ISSUE_FIFO_BITS+1)'(read_history[age]);
    end
    for (int group = 0; group < READ_WINDOW / T_CCD_MIN; group++) begin
      reads_per_group = reads_per_group + (ISSUE_FIFO_BITS+1)'(|read_history[group * T_CCD_MIN +: T_CCD_MIN]);
    end
  end

  formal_assume u_reset_first (.ok(started || rst_cmd));
  formal_assume u_reads_sent (.ok(!started || rst_cmd || !rd_done || reads_out != '0));
  formal_assume u_writes_sent (.ok(!started || rst_cmd || !wr_done || writes_out != '0));
  formal_assume u_read_spacing (.ok(!read_sent || read_history[T_CCD_MIN-2:0] == '0));
  formal_assume u_read_window (.ok(!started || reads_out <= reads_recent));

  // EQUAL OUTPUTS
  formal_assert u_outputs_equal (.ok(!started || original == mutant));

  // INDUCTION INVARIANTS
  // Every register is the same in both copies. Reads in the window are T_CCD_MIN apart, so each
  // group of T_CCD_MIN cycles holds one at most.
  logic same_state;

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
    && u_original.cpl_epoch == u_mutant.cpl_epoch && u_original.epoch == u_mutant.epoch && u_original.init_was_busy == u_mutant.init_was_busy
    && u_original.credits_owed == u_mutant.credits_owed && u_original.req_credit == u_mutant.req_credit
    && u_original.free == u_mutant.free && u_original.older == u_mutant.older;

  formal_assert u_same_state (.ok(!started || same_state));
  formal_assert u_reads_tracked (.ok(!started || reads_out == u_original.read_count));
  logic history_apart;

  always_comb begin
    history_apart = 1'b1;
    for (int age = 0; age < READ_WINDOW; age++) begin
      for (int later = age + 1; later < age + T_CCD_MIN && later < READ_WINDOW; later++) begin
        if (read_history[age] && read_history[later]) begin
          history_apart = 1'b0;
        end
      end
    end
  end

  formal_assert u_history_apart (.ok(history_apart));
  formal_assert u_reads_grouped (.ok(reads_recent == reads_per_group));

endmodule
