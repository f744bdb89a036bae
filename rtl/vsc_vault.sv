// One vault partition: request queue, picker, bank machines, refresh, scrub and data path.
module vsc_vault
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd_n,
  input  logic rst_dat_n,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                 // used by the chains stitched after synthesis
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  input  logic req_valid,
  input  logic req_opcode,
  input  logic [LINE_ADDR_BITS-1:0] req_address,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic req_epoch,
  output logic req_credit,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [TAG_BITS-1:0] cpl_tag,
  output logic cpl_opcode,
  output logic [1:0] cpl_status,
  output logic [SLOT_BITS-1:0] cpl_slot,
  output logic cpl_epoch,
  output logic wbuf_free_valid,
  output logic [SLOT_BITS-1:0] wbuf_free_slot,

  output logic wbuf_rd_en,
  output logic [5:0] wbuf_rd_addr,
  input  logic [WORD_BITS-1:0] wbuf_rd_data,

  output logic rbuf_wr_en,
  output logic [5:0] rbuf_wr_addr,
  output logic [WORD_BITS-1:0] rbuf_wr_data,

  input  logic cfg_valid,
  input  logic [3:0] cfg_addr,
  input  logic [15:0] cfg_data,

  output logic dfi_cmd_cs_n,
  output logic dfi_cmd_act_n,
  output logic dfi_cmd_ras_n,
  output logic dfi_cmd_cas_n,
  output logic dfi_cmd_we_n,
  output logic [BANK_BITS-1:0] dfi_cmd_bank,
  output logic [DFI_ADDR_BITS-1:0] dfi_cmd_address,

  output logic [2*BEAT_BITS-1:0] dfi_dat_wrdata,
  output logic [1:0] dfi_dat_wrdata_en,
  output logic [1:0] dfi_dat_rddata_en,
  input  logic [2*BEAT_BITS-1:0] dfi_dat_rddata,
  input  logic [1:0] dfi_dat_rddata_valid,
  output logic dfi_dat_phase
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // Scan chains are stitched into the netlist after synthesis, so the scan ports only
  // stand here and scan_out is driven low until then.
  assign scan_out = '0;

  // PORT REGISTERS
  logic rst_cmd;
  logic rst_dat;
  logic request_valid;
  logic request_write;
  logic [LINE_ADDR_BITS-1:0] request_address;
  logic [TAG_BITS-1:0] request_tag;
  logic [SLOT_BITS-1:0] request_slot;
  logic request_epoch;
  logic completion_ready;
  logic config_valid;
  logic [3:0] config_addr;
  logic [15:0] config_data;

  // The reset registers carry the top's synchronous resets and have none of their own.
  always_ff @(posedge ck_cmd) begin
    rst_cmd <= !rst_cmd_n;
    rst_dat <= !rst_dat_n;
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_tag <= '0;
      request_slot <= '0;
      request_epoch <= 1'b0;
      completion_ready <= 1'b0;
      config_valid <= 1'b0;
      config_addr <= '0;
      config_data <= '0;
    end else begin
      request_valid <= req_valid;
      request_write <= req_opcode;
      request_address <= req_address;
      request_tag <= req_tag;
      request_slot <= req_slot;
      request_epoch <= req_epoch;
      completion_ready <= cpl_ready;
      config_valid <= cfg_valid;
      config_addr <= cfg_addr;
      config_data <= cfg_data;
    end
  end

  // CLOCKS AND CONFIGURATION
  logic ck_dat;
  logic dat_even;
  logic dat_rise_next;
  logic dat_restart;
  timing_t timing;

  vsc_dat_clock u_dat_clock (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .scan_mode(scan_mode),
    .ck_dat(ck_dat),
    .dat_even(dat_even),
    .dat_rise_next(dat_rise_next),
    .dat_restart(dat_restart)
  );

  vsc_cfg_regs u_cfg_regs (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .cfg_valid(config_valid),
    .cfg_addr(config_addr),
    .cfg_data(config_data),
    .timing(timing)
  );

  // SCHEDULER SIGNALS
  logic init_busy;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_act;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0][BANK_BITS-1:0] entry_bank;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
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
  logic [ROW_BITS-1:0] issue_row;
  logic [COLUMN_BITS-1:0] issue_column;
  logic [SLOT_BITS-1:0] issue_slot;
  logic issue_scrub;
  logic column_sent;
  logic column_squashed;
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0][ROW_BITS-1:0] open_row;
  logic [BANKS-1:0] act_ahead;
  logic [BANKS-1:0] pre_ahead;
  logic [BANKS-1:0] col_ahead;
  logic [BANKS-1:0] fresh;
  logic miss_turn;
  logic vault_act_ahead;
  logic rd_ahead;
  logic wr_ahead;
  logic read_space;
  logic write_space;
  logic read_waiting;
  logic write_waiting;
  logic miss_waiting;
  logic [BANKS-1:0] claim;
  logic [BANK_BITS-1:0] refresh_target;
  logic refresh_pending;
  logic refresh_go;
  logic refresh_ref;
  logic scrub_insert;
  logic [LINE_ADDR_BITS-1:0] scrub_address;
  logic scrub_active;
  logic scrub_pending;
  logic scrub_rewrite;
  logic scrub_block;
  logic scrub_rearm;
  logic scrub_urgent;
  logic [LINE_BITS-1:0] scrub_line;
  logic scrub_hit;
  logic scrub_taken;
  logic scrub_sent;
  logic scrub_rd_done;
  logic scrub_wr_done;
  logic col_valid;
  logic col_write;
  logic col_scrub;
  logic [SLOT_BITS-1:0] col_slot;
  logic rd_done;
  logic rd_scrub;
  logic [1:0] rd_status;
  logic [LINE_BITS-1:0] rd_line;
  logic wr_done;
  logic wr_aborted;
  logic windows_open;

  // REQUEST QUEUE
  vsc_req_queue u_req_queue (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .init_busy(init_busy),
    .req_valid(request_valid),
    .req_write(request_write),
    .req_address(request_address),
    .req_tag(request_tag),
    .req_slot(request_slot),
    .req_epoch(request_epoch),
    .req_credit(req_credit),
    .cpl_valid(cpl_valid),
    .cpl_ready(completion_ready),
    .cpl_tag(cpl_tag),
    .cpl_opcode(cpl_opcode),
    .cpl_status(cpl_status),
    .cpl_slot(cpl_slot),
    .cpl_epoch(cpl_epoch),
    .scrub_insert(scrub_insert),
    .scrub_address(scrub_address),
    .scrub_active(scrub_active),
    .scrub_pending(scrub_pending),
    .scrub_rewrite(scrub_rewrite),
    .scrub_block(scrub_block),
    .scrub_rearm(scrub_rearm),
    .scrub_urgent(scrub_urgent),
    .scrub_hit(scrub_hit),
    .scrub_taken(scrub_taken),
    .scrub_sent(scrub_sent),
    .scrub_rd_done(scrub_rd_done),
    .scrub_wr_done(scrub_wr_done),
    .bank_open(bank_open),
    .open_row(open_row),
    .act_ahead(act_ahead),
    .pre_ahead(pre_ahead),
    .col_ahead(col_ahead),
    .fresh(fresh),
    .miss_turn(miss_turn),
    .vault_act_ahead(vault_act_ahead),
    .rd_ahead(rd_ahead),
    .wr_ahead(wr_ahead),
    .read_waiting(read_waiting),
    .write_waiting(write_waiting),
    .miss_waiting(miss_waiting),
    .claim(claim),
    .refresh_target(refresh_target),
    .refresh_pending(refresh_pending),
    .eligible(eligible),
    .hit(entry_hit),
    .act(entry_act),
    .write(entry_write),
    .bank(entry_bank),
    .older(entry_older),
    .pick(pick),
    .pick_valid(pick_valid),
    .pick_bank(pick_bank),
    .pick_act_or_ref(pick_act || pick_ref),
    .issue(issue),
    .issue_bank(issue_bank),
    .issue_act(issue_act),
    .issue_pre(issue_pre),
    .issue_rd(issue_rd),
    .column_sent(column_sent),
    .column_squashed(column_squashed),
    .issue_row(issue_row),
    .issue_column(issue_column),
    .issue_slot(issue_slot),
    .issue_scrub(issue_scrub),
    .rd_done(rd_done),
    .rd_status(rd_status),
    .wr_done(wr_done),
    .wr_aborted(wr_aborted),
    .read_space(read_space),
    .write_space(write_space)
  );

  // PICKER
  vsc_picker u_picker (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .eligible(eligible),
    .hit(entry_hit),
    .act(entry_act),
    .write(entry_write),
    .bank(entry_bank),
    .older(entry_older),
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

  // BANK MACHINES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vsc_bank_fsm #(
      .BANK(b)
    ) u_bank_fsm (
      .ck_cmd(ck_cmd),
      .rst_cmd(rst_cmd),
      .t_rcd(timing.t_rcd),
      .t_rp(timing.t_rp),
      .t_ras(timing.t_ras),
      .t_rc(timing.t_rc),
      .t_rtp(timing.t_rtp),
      .t_wtp(timing.t_wtp),
      .t_rfc(timing.t_rfc),
      .pick_bank(pick_bank),
      .pick_act(pick_act),
      .pick_pre(pick_pre),
      .pick_rd(pick_rd),
      .pick_wr(pick_wr),
      .pick_ref(pick_ref),
      .issue_act(issue_act),
      .issue_bank(issue_bank),
      .issue_row(issue_row),
      .open(bank_open[b]),
      .open_row(open_row[b]),
      .act_ahead(act_ahead[b]),
      .pre_ahead(pre_ahead[b]),
      .col_ahead(col_ahead[b]),
      .fresh(fresh[b])
    );
  end

  vsc_bank_timing u_bank_timing (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .t_rrd(timing.t_rrd),
    .t_faw(timing.t_faw),
    .t_ccd(timing.t_ccd),
    .t_wtr(timing.t_wtr),
    .t_rtw(timing.t_rtw),
    .dat_even(dat_even),
    .rst_dat(rst_dat),
    .windows_open(windows_open),
    .read_space(read_space),
    .write_space(write_space),
    .read_waiting(read_waiting),
    .write_waiting(write_waiting),
    .miss_waiting(miss_waiting),
    .pick_act(pick_act),
    .pick_pre(pick_pre),
    .pick_ref(pick_ref),
    .pick_rd(pick_rd),
    .pick_wr(pick_wr),
    .act_ahead(vault_act_ahead),
    .rd_ahead(rd_ahead),
    .wr_ahead(wr_ahead),
    .miss_turn(miss_turn)
  );

  // REFRESH AND SCRUB
  vsc_refresh u_refresh (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .init_busy(init_busy),
    .refresh_interval(timing.refresh_interval),
    .bank_open(bank_open),
    .act_ahead(act_ahead),
    .pre_ahead(pre_ahead),
    .vault_act_ahead(vault_act_ahead),
    .bank_pending(refresh_pending),
    .pick_valid(pick_valid),
    .pick_bank(pick_bank),
    .pick_act_or_ref(pick_act || pick_ref),
    .target(refresh_target),
    .claim(claim),
    .go(refresh_go),
    .go_ref(refresh_ref)
  );

  vsc_scrub u_scrub (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .init_busy(init_busy),
    .scrub_interval(timing.scrub_interval),
    .demand_insert(request_valid),
    .demand_write_hit(scrub_hit),
    .taken(scrub_taken),
    .sent(scrub_sent),
    .rd_done(scrub_rd_done),
    .rd_status(rd_status),
    .rd_line(rd_line),
    .wr_done(scrub_wr_done),
    .wr_aborted(wr_aborted),
    .insert(scrub_insert),
    .address(scrub_address),
    .active(scrub_active),
    .pending(scrub_pending),
    .rewrite(scrub_rewrite),
    .block(scrub_block),
    .rearm(scrub_rearm),
    .urgent(scrub_urgent),
    .line(scrub_line)
  );

  // DFI COMMAND
  vsc_dfi_cmd u_dfi_cmd (
    .ck_cmd(ck_cmd),
    .rst_cmd(rst_cmd),
    .rst_dat(rst_dat),
    .dat_even(dat_even),
    .t_rp(timing.t_rp),
    .issue_act(issue_act),
    .issue_pre(issue_pre),
    .issue_rd(issue_rd),
    .issue_wr(issue_wr),
    .issue_ref(issue_ref),
    .issue_bank(issue_bank),
    .issue_row(issue_row),
    .issue_column(issue_column),
    .issue_slot(issue_slot),
    .issue_scrub(issue_scrub),
    .column_sent(column_sent),
    .column_squashed(column_squashed),
    .init_busy(init_busy),
    .dfi_cmd_cs_n(dfi_cmd_cs_n),
    .dfi_cmd_act_n(dfi_cmd_act_n),
    .dfi_cmd_ras_n(dfi_cmd_ras_n),
    .dfi_cmd_cas_n(dfi_cmd_cas_n),
    .dfi_cmd_we_n(dfi_cmd_we_n),
    .dfi_cmd_bank(dfi_cmd_bank),
    .dfi_cmd_address(dfi_cmd_address),
    .col_valid(col_valid),
    .col_write(col_write),
    .col_scrub(col_scrub),
    .col_slot(col_slot)
  );

  // DATA PATH
  vsc_datapath u_datapath (
    .ck_cmd(ck_cmd),
    .ck_dat(ck_dat),
    .rst_cmd(rst_cmd),
    .rst_dat(rst_dat),
    .dat_even(dat_even),
    .dat_rise_next(dat_rise_next),
    .dat_restart(dat_restart),
    .init_busy(init_busy),
    .read_latency(timing.read_latency),
    .write_latency(timing.write_latency),
    .col_valid(col_valid),
    .col_write(col_write),
    .col_scrub(col_scrub),
    .col_slot(col_slot),
    .scrub_line(scrub_line),
    .rd_done(rd_done),
    .rd_scrub(rd_scrub),
    .rd_status(rd_status),
    .rd_line(rd_line),
    .wr_done(wr_done),
    .wr_aborted(wr_aborted),
    .windows_open(windows_open),
    .wbuf_rd_en(wbuf_rd_en),
    .wbuf_rd_addr(wbuf_rd_addr),
    .wbuf_rd_data(wbuf_rd_data),
    .wbuf_free_valid(wbuf_free_valid),
    .wbuf_free_slot(wbuf_free_slot),
    .rbuf_wr_en(rbuf_wr_en),
    .rbuf_wr_addr(rbuf_wr_addr),
    .rbuf_wr_data(rbuf_wr_data),
    .dfi_dat_wrdata(dfi_dat_wrdata),
    .dfi_dat_wrdata_en(dfi_dat_wrdata_en),
    .dfi_dat_rddata_en(dfi_dat_rddata_en),
    .dfi_dat_rddata(dfi_dat_rddata),
    .dfi_dat_rddata_valid(dfi_dat_rddata_valid),
    .dfi_dat_phase(dfi_dat_phase)
  );

  // INVARIANTS
  scrub_outcome: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    rd_done |-> rd_scrub == scrub_rd_done);
  outputs_quiet_in_reset: assert property (@(posedge ck_cmd) disable iff (!checks_on)
    $past(rst_cmd) |-> !(req_credit || cpl_valid || wbuf_free_valid || wbuf_rd_en || rbuf_wr_en));

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
