`timescale 1ns / 1ps

module vsc_tb;
  import vsc_tb_pkg::*;
  import vsc_tb_dram::*;

  // PORTS
  real period_ns;
  logic ck_cmd;
  logic sck;
  logic rst_cmd_n;
  logic rst_dat_n;
  logic rst_lnk_n;
  logic scan_mode;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  logic lnk_req_valid;
  wire lnk_req_ready;
  logic [43:0] lnk_req_header;
  logic [511:0] lnk_req_data;
  wire lnk_rsp_valid;
  logic lnk_rsp_ready;
  wire [11:0] lnk_rsp_header;
  wire [511:0] lnk_rsp_data;
  wire lnk_phase;

  wire dfi_cs_n [4];
  wire dfi_act_n [4];
  wire dfi_ras_n [4];
  wire dfi_cas_n [4];
  wire dfi_we_n [4];
  wire [3:0] dfi_bank [4];
  wire [16:0] dfi_address [4];
  wire [143:0] dfi_wrdata [4];
  wire [1:0] dfi_wrdata_en [4];
  wire [1:0] dfi_rddata_en [4];
  wire dfi_phase [4];
  logic [143:0] dfi_rddata [4];
  logic [1:0] dfi_rddata_valid [4];

  vsc_top dut (
    .ck_cmd(ck_cmd),
    .sck(sck),
    .rst_cmd_n(rst_cmd_n),
    .rst_dat_n(rst_dat_n),
    .rst_lnk_n(rst_lnk_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lnk_req_valid(lnk_req_valid),
    .lnk_req_ready(lnk_req_ready),
    .lnk_req_header(lnk_req_header),
    .lnk_req_data(lnk_req_data),
    .lnk_rsp_valid(lnk_rsp_valid),
    .lnk_rsp_ready(lnk_rsp_ready),
    .lnk_rsp_header(lnk_rsp_header),
    .lnk_rsp_data(lnk_rsp_data),
    .lnk_phase(lnk_phase),
    .dfi0_cmd_cs_n(dfi_cs_n[0]),
    .dfi0_cmd_act_n(dfi_act_n[0]),
    .dfi0_cmd_ras_n(dfi_ras_n[0]),
    .dfi0_cmd_cas_n(dfi_cas_n[0]),
    .dfi0_cmd_we_n(dfi_we_n[0]),
    .dfi0_cmd_bank(dfi_bank[0]),
    .dfi0_cmd_address(dfi_address[0]),
    .dfi0_dat_wrdata(dfi_wrdata[0]),
    .dfi0_dat_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_dat_rddata_en(dfi_rddata_en[0]),
    .dfi0_dat_rddata(dfi_rddata[0]),
    .dfi0_dat_rddata_valid(dfi_rddata_valid[0]),
    .dfi0_dat_phase(dfi_phase[0]),
    .dfi1_cmd_cs_n(dfi_cs_n[1]),
    .dfi1_cmd_act_n(dfi_act_n[1]),
    .dfi1_cmd_ras_n(dfi_ras_n[1]),
    .dfi1_cmd_cas_n(dfi_cas_n[1]),
    .dfi1_cmd_we_n(dfi_we_n[1]),
    .dfi1_cmd_bank(dfi_bank[1]),
    .dfi1_cmd_address(dfi_address[1]),
    .dfi1_dat_wrdata(dfi_wrdata[1]),
    .dfi1_dat_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_dat_rddata_en(dfi_rddata_en[1]),
    .dfi1_dat_rddata(dfi_rddata[1]),
    .dfi1_dat_rddata_valid(dfi_rddata_valid[1]),
    .dfi1_dat_phase(dfi_phase[1]),
    .dfi2_cmd_cs_n(dfi_cs_n[2]),
    .dfi2_cmd_act_n(dfi_act_n[2]),
    .dfi2_cmd_ras_n(dfi_ras_n[2]),
    .dfi2_cmd_cas_n(dfi_cas_n[2]),
    .dfi2_cmd_we_n(dfi_we_n[2]),
    .dfi2_cmd_bank(dfi_bank[2]),
    .dfi2_cmd_address(dfi_address[2]),
    .dfi2_dat_wrdata(dfi_wrdata[2]),
    .dfi2_dat_wrdata_en(dfi_wrdata_en[2]),
    .dfi2_dat_rddata_en(dfi_rddata_en[2]),
    .dfi2_dat_rddata(dfi_rddata[2]),
    .dfi2_dat_rddata_valid(dfi_rddata_valid[2]),
    .dfi2_dat_phase(dfi_phase[2]),
    .dfi3_cmd_cs_n(dfi_cs_n[3]),
    .dfi3_cmd_act_n(dfi_act_n[3]),
    .dfi3_cmd_ras_n(dfi_ras_n[3]),
    .dfi3_cmd_cas_n(dfi_cas_n[3]),
    .dfi3_cmd_we_n(dfi_we_n[3]),
    .dfi3_cmd_bank(dfi_bank[3]),
    .dfi3_cmd_address(dfi_address[3]),
    .dfi3_dat_wrdata(dfi_wrdata[3]),
    .dfi3_dat_wrdata_en(dfi_wrdata_en[3]),
    .dfi3_dat_rddata_en(dfi_rddata_en[3]),
    .dfi3_dat_rddata(dfi_rddata[3]),
    .dfi3_dat_rddata_valid(dfi_rddata_valid[3]),
    .dfi3_dat_phase(dfi_phase[3])
  );

  // CLOCKS
  // SCK runs in every run at its own period, although only scan shift selects it.
  initial begin
    ck_cmd = 1'b0;
    sck = 1'b0;
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) ck_cmd = ~ck_cmd;
      forever #5.0 sck = ~sck;
    join
  end

  realtime last_rise = 0;
  always @(posedge ck_cmd) begin
    cycle = cycle + 1;
    last_rise = $realtime;
  end

  // Times of the last change of each clocked output group, to find changes off a CK_CMD edge.
  realtime data_changed [4] = '{default: 0};
  realtime link_changed = 0;
  for (genvar k = 0; k < 4; k++) begin : g_watch
    always @(dfi_wrdata[k] or dfi_wrdata_en[k] or dfi_rddata_en[k]) data_changed[k] = $realtime;
  end
  always @(lnk_req_ready or lnk_rsp_valid or lnk_rsp_header or lnk_rsp_data) link_changed = $realtime;

  // BENCH STATE
  event stepped;
  string test;
  int seed = 0;
  Vault vaults [4];
  bit checks_on = 0;

  Request send_queue[$];
  Request presenting;
  Request outstanding[int];
  Request orphans[int];
  Request open_writes[$];
  int request_count = 0;
  int epoch = 0;
  longint link_cut = 0;
  int responses = 0;
  int read_responses_by_vault [4] = '{default: 0};
  int status_counts [4] = '{default: 0};
  int stale_responses = 0;
  int response_faults = 0;
  int max_outstanding = 0;
  Request aborted_writes[$];
  int read_after_write = 0;             // accepted while an older request to the line was pending
  int write_after_read = 0;
  int write_after_write = 0;

  // link driver
  logic last_lnk_phase = '0;
  bit link_edge = 0;
  longint last_link_edge = 0;
  int gap_percent = 0;
  int ready_percent = 0;
  bit ready_forced_low = 0;
  bit idle_junk = 0;
  bit partner_held = 0;                 // a test drives the request port itself
  longint valid_blocked_until = 0;
  int refused_while_stalled = 0;

  // response monitor
  bit response_stalled = 0;
  longint stalled_at = 0;
  logic [11:0] stalled_header = '0;
  logic [511:0] stalled_data = '0;
  bit response_taken_last = 0;
  bit response_valid_last = 0;
  longint response_valid_since = 0;
  int response_held = 0;                // CK_LNK edges that a response has waited
  bit ready_was_forced = 0;
  int drain_watch = 0;                  // CK_LNK edges still watched after a response stall ends
  int drain_edges = 0;                  // edges watched in all
  int drain_gaps = 0;                   // watched edges without a response

  // resets as driven at the ports
  longint block_asserted = 0;
  longint block_released = 0;
  longint link_asserted = 0;
  longint link_released = 0;
  longint last_link_reset = 0;
  Line lines_cut_by_reset[$];           // lines whose pending writes the block reset may have lost
  Line lines_read_at_reset[$];
  int link_resets = 0;
  int data_resets = 0;
  int block_resets = 0;

  // edge checks
  logic [147:0] last_data_outputs [4] = '{default: 0};
  logic [525:0] last_link_outputs = '0;
  int data_edge_faults = 0;
  int link_edge_faults = 0;
  int phase_faults = 0;

  // measurements
  longint latency_max = 0;

  // DRIVE DEFAULTS
  initial begin
    rst_cmd_n = 1'b0;
    rst_dat_n = 1'b0;
    rst_lnk_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lnk_req_valid = 1'b0;
    lnk_req_header = '0;
    lnk_req_data = '0;
    lnk_rsp_ready = 1'b0;
    for (int k = 0; k < 4; k++) begin
      dfi_rddata[k] = '0;
      dfi_rddata_valid[k] = '0;
    end
  end

  // STEP, AT EVERY CK_CMD FALLING EDGE
  always @(negedge ck_cmd) begin
    step();
    ->stepped;
  end

  task automatic step();
    dfi_out_t port;
    dfi_in_t drive;

    link_edge = (lnk_phase != last_lnk_phase);
    last_lnk_phase = lnk_phase;

    for (int k = 0; k < 4; k++) begin
      port.cs_n = dfi_cs_n[k];
      port.act_n = dfi_act_n[k];
      port.ras_n = dfi_ras_n[k];
      port.cas_n = dfi_cas_n[k];
      port.we_n = dfi_we_n[k];
      port.bank = dfi_bank[k];
      port.address = dfi_address[k];
      port.wrdata = dfi_wrdata[k];
      port.wrdata_en = dfi_wrdata_en[k];
      port.rddata_en = dfi_rddata_en[k];
      port.phase = dfi_phase[k];
      drive = vaults[k].step(port);
      dfi_rddata[k] = drive.rddata;
      dfi_rddata_valid[k] = drive.rddata_valid;
    end

    if (checks_on) edge_checks();
    if (checks_on) release_phases();
    track_link_queue();
    if (link_edge) begin
      if (checks_on) response_side();
      request_side();
      last_link_edge = cycle;
    end
    for (int k = 0; k < 4; k++) last_data_outputs[k] = {dfi_wrdata[k], dfi_wrdata_en[k], dfi_rddata_en[k]};
    last_link_outputs = {lnk_req_ready, lnk_rsp_valid, lnk_rsp_header, lnk_rsp_data};
  endtask

  // Requests wait in order at the link while a vault or the arbiter is full. A request is surely
  // in its vault once no vault has more than 12 older requests outstanding and no response is
  // held back, because every vault then has free queue entries and buffer lines for them.
  Request link_waiting[$];

  function automatic bit link_clear(Request request);
    if (response_held != 0) return 1'b0;
    for (int k = 0; k < 4; k++) begin
      int older = 0;
      foreach (vaults[k].pending[i]) if (vaults[k].pending[i] != request && vaults[k].pending[i].accepted <= request.accepted) older++;
      if (older > 12) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void track_link_queue();
    while (link_waiting.size() > 0) begin
      Request head = link_waiting[0];
      if (!head.orphaned && !head.responded && !link_clear(head)) break;
      if (!head.orphaned && !head.responded) head.in_vault = cycle;
      void'(link_waiting.pop_front());
    end
  endfunction

  // Near a block reset the dividers restart, so edge rules are not judged there.
  function automatic bit block_window();
    return (cycle >= block_asserted + 3) && (block_released == FOREVER || cycle < block_released + 12);
  endfunction

  function automatic bit link_held_in_reset();
    if (block_released == FOREVER ? cycle >= block_asserted + 6 : (cycle >= block_asserted + 6 && cycle < block_released + 3)) return 1'b1;
    if (link_released == FOREVER ? cycle >= link_asserted + 6 : (cycle >= link_asserted + 6 && cycle < link_released + 3)) return 1'b1;
    return 1'b0;
  endfunction

  // EDGE RULES
  function automatic void edge_checks();
    bit quiet = block_window();
    for (int k = 0; k < 4; k++) begin
      if (data_changed[k] > last_rise) begin
        data_edge_faults++;
        fail($sformatf("vault %0d: DFI data output changed between CK_CMD edges", k));
      end
      if (!quiet && {dfi_wrdata[k], dfi_wrdata_en[k], dfi_rddata_en[k]} != last_data_outputs[k] && !vaults[k].even) begin
        data_edge_faults++;
        fail($sformatf("vault %0d: DFI data output changed at a CK_CMD edge that is not a CK_DAT edge", k));
      end
      if (!quiet && vaults[k].even != vaults[0].even) begin
        phase_faults++;
        fail($sformatf("vault %0d: CK_DAT phase differs from vault 0", k));
      end
    end
    if (link_changed > last_rise) begin
      link_edge_faults++;
      fail("link output changed between CK_CMD edges");
    end
    if (!quiet && !link_edge && {lnk_req_ready, lnk_rsp_valid, lnk_rsp_header, lnk_rsp_data} != last_link_outputs) begin
      link_edge_faults++;
      fail("link output changed at a CK_CMD edge that is not a CK_LNK edge");
    end
    if (!quiet) begin
      if (link_edge && !vaults[0].even) begin
        phase_faults++;
        fail("CK_LNK edge that is not a CK_DAT edge");
      end
      if (link_edge && cycle - last_link_edge != 4) begin
        phase_faults++;
        fail($sformatf("lnk_phase toggled %0d cycles after its last toggle", cycle - last_link_edge));
      end
      if (!link_edge && cycle - last_link_edge >= 4) begin
        phase_faults++;
        fail("lnk_phase held for more than four CK_CMD cycles");
      end
    end
  endfunction

  // PHASES AFTER rst_cmd_n
  // From the release in cycle a, the vaults see it from cycle s (a + 5 or a + 6). Every dfi{k}_dat_phase
  // first toggles at edge s + 4 and lnk_phase at edge s or s + 4, and then at every edge of their clock. The s
  // found here is the one against which each vault's first PREA is judged.
  longint phase_watch_from = FOREVER;
  longint link_toggles[$];
  longint data_toggles[4][$];
  int releases_judged = 0;
  int release_phase_faults = 0;

  function automatic void release_phases();
    longint n = cycle;
    longint first;
    longint seen;
    bit right = 1'b1;
    if (phase_watch_from == FOREVER || n <= phase_watch_from) return;
    if (block_released != phase_watch_from) begin
      phase_watch_from = FOREVER;
      return;
    end
    // Changes before a + 3 still come from the start of a short reset.
    if (n < phase_watch_from + 3) return;
    if (link_edge) link_toggles.push_back(n);
    for (int k = 0; k < 4; k++) if (vaults[k].even) data_toggles[k].push_back(n);
    if (n < phase_watch_from + 18) return;

    first = (data_toggles[0].size() > 0) ? data_toggles[0][0] : FOREVER;
    seen = first - 4;
    if (first != phase_watch_from + 9 && first != phase_watch_from + 10) right = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (data_toggles[k].size() != (n - first) / 2 + 1) right = 1'b0;
      foreach (data_toggles[k][i]) if (data_toggles[k][i] != first + 2 * i) right = 1'b0;
    end
    if (link_toggles.size() < 3) right = 1'b0;
    foreach (link_toggles[i]) if (link_toggles[i] < seen || (link_toggles[i] - seen) % 4 != 0) right = 1'b0;
    releases_judged++;
    if (right)
      for (int k = 0; k < 4; k++) begin
        vaults[k].reset_delay = int'(seen - phase_watch_from);
        vaults[k].reset_delay_from = phase_watch_from;
      end
    if (!right) begin
      release_phase_faults++;
      fail($sformatf("after the release of rst_cmd_n in cycle %0d, dfi0_dat_phase toggled at %p and lnk_phase at %p",
                     phase_watch_from, data_toggles[0], link_toggles));
    end
    phase_watch_from = FOREVER;
  endfunction

  // READ DATA PHASE
  // The read inputs are timed with two CK_CMD periods, from a PHY launch at a CK_DAT edge to the vault's
  // read_beats and read_pair_in, which take them at the next CK_DAT edge. Inputs sampled at a CK_CMD edge are
  // those of the cycle before it, and a CK_CMD edge is a CK_DAT edge when dfi{k}_dat_phase toggles there. At
  // every CK_DAT edge the inputs must still hold what was launched two CK_CMD periods before.
  int read_changes = 0;
  int read_phase_faults = 0;

  for (genvar k = 0; k < 4; k++) begin : g_read_phase
    logic phase = 1'b0;
    logic last_phase = 1'b0;
    logic [2:0] dat_edges = '0;                   // bit i: edge i + 1 before this one was a CK_DAT edge
    logic [145:0] held [2] = '{default: '0};      // inputs sampled one and two edges before

    // The phase port changes behind the CK_DAT gate in the time step of the CK_CMD edge, so it is read in the
    // middle of each cycle, where no order of events within that step can matter. The history is kept by hand
    // because Verilator's $changed in this loop reported the changes of vault 0 in the other vaults.
    always @(negedge ck_cmd) phase <= dfi_phase[k];

    always @(posedge ck_cmd) begin
      logic [145:0] sampled;
      sampled = {dfi_rddata_valid[k], dfi_rddata[k]};
      dat_edges = {dat_edges[1:0], phase != last_phase};
      last_phase = phase;

      if (checks_on && !block_window()) begin
        if (sampled != held[0]) read_changes++;
        rddata_launch_phase: assert (sampled == held[0] || dat_edges[0])
        else begin
          read_phase_faults++;
          fail($sformatf("vault %0d: DFI read data changed in a cycle that does not start at a CK_DAT edge", k));
        end
        rddata_capture_phase: assert (!dat_edges[0] || (dat_edges[2:1] == 2'b10 && held[0] == held[1]))
        else begin
          read_phase_faults++;
          fail($sformatf("vault %0d: DFI read data taken at a CK_DAT edge is not what was launched two CK_CMD periods before", k));
        end
      end
      held[1] = held[0];
      held[0] = sampled;
    end
  end

  // RESPONSE MONITOR, AT EVERY CK_LNK EDGE
  task automatic response_side();
    bit valid = lnk_rsp_valid;
    logic [11:0] header = lnk_rsp_header;
    logic [511:0] data = lnk_rsp_data;

    if (link_held_in_reset() && valid) begin
      response_faults++;
      fail("lnk_rsp_valid high while the link is held in reset");
    end
    if (response_stalled && last_link_reset < stalled_at - 8) begin
      if (!valid) begin
        response_faults++;
        fail("response withdrawn before it was taken");
      end else if (header != stalled_header || data != stalled_data) begin
        response_faults++;
        fail("response header or data changed before it was taken");
      end
    end
    if (!valid && (header != 0 || data != 0)) begin
      response_faults++;
      fail("lnk_rsp_header or lnk_rsp_data not zero while lnk_rsp_valid is low");
    end
    if (valid && (!response_valid_last || response_taken_last)) response_valid_since = cycle;
    response_valid_last = valid;

    // After a long stall the buffer holds a backlog, which must leave at one flit per CK_LNK cycle.
    if (drain_watch > 0) begin
      drain_edges++;
      if (!valid) drain_gaps++;
      drain_watch--;
    end
    if (ready_was_forced && !ready_forced_low && ready_percent == 100) drain_watch = 16;
    ready_was_forced = ready_forced_low;
    lnk_rsp_ready = !ready_forced_low && ($urandom_range(0, 99) < ready_percent);
    response_taken_last = valid && lnk_rsp_ready;
    response_held = (valid && !lnk_rsp_ready) ? response_held + 1 : 0;
    if (response_taken_last) begin
      response_stalled = 1'b0;
      take_response(header, data);
    end else begin
      response_stalled = valid;
      stalled_at = cycle;
      stalled_header = header;
      stalled_data = data;
    end
  endtask

  // REQUEST DRIVER, AT EVERY CK_LNK EDGE
  task automatic request_side();
    bit valid;
    if (partner_held) return;
    if (presenting == null && cycle >= valid_blocked_until && $urandom_range(0, 99) >= gap_percent) presenting = next_request();
    valid = (presenting != null) && (cycle >= valid_blocked_until);
    lnk_req_valid = valid;
    if (valid) begin
      lnk_req_header = {presenting.opcode, presenting.address, presenting.tag};
      lnk_req_data = presenting.data;
    end else if (idle_junk) begin
      lnk_req_header = {$urandom, $urandom};
      lnk_req_data = random_line();
    end else begin
      lnk_req_header = '0;
      lnk_req_data = '0;
    end
    if (checks_on && link_held_in_reset() && lnk_req_ready) begin
      response_faults++;
      fail("lnk_req_ready high while the link is held in reset");
    end
    if (valid && ready_forced_low && !lnk_req_ready) refused_while_stalled++;
    if (valid && lnk_req_ready) begin
      accept(presenting);
      presenting = null;
    end
  endtask

  function automatic Request next_request();
    Request head;
    int tag;
    if (send_queue.size() == 0) return null;
    head = send_queue[0];
    if (head.fixed_tag) begin
      if (outstanding.exists(head.tag)) return null;
    end else begin
      if (outstanding.size() >= 240) return null;
      do tag = $urandom_range(0, 255); while (outstanding.exists(tag));
      head.tag = 8'(tag);
    end
    return send_queue.pop_front();
  endfunction

  // SCOREBOARD
  function automatic void accept(Request request);
    if (trace) $display("TRACE %0d accept tag %0d opcode %0d vault %0d line %h", cycle, request.tag, request.opcode, request.vault, request.line);
    request.accepted = cycle;
    request.epoch = epoch;
    outstanding[request.tag] = request;
    if (outstanding.size() > max_outstanding) max_outstanding = outstanding.size();
    for (int k = 0; k < 4; k++)
      if (!vaults[k].initialised || cycle < vaults[k].prea_cycle + vaults[k].value[R_T_RP])
        fail($sformatf("request accepted before vault %0d finished its initialisation", k));

    if (request.opcode == OP_READ || request.opcode == OP_WRITE) begin
      if (link_waiting.size() == 0 && link_clear(request)) request.in_vault = cycle;
      else link_waiting.push_back(request);
      vaults[request.vault].pending.push_back(request);
    end
    case (request.opcode)
      OP_READ: begin
        Line target = vaults[request.vault].line_at(request.line);
        if (target.writes.size() > 0) read_after_write++;
        request.expected_known = target.known;
        request.expected = target.candidates;
        target.reads_pending++;
        target.reads_outstanding++;
      end
      OP_WRITE: begin
        Line target = vaults[request.vault].line_at(request.line);
        if (target.reads_pending > 0) write_after_read++;
        if (target.writes.size() > 0) write_after_write++;
        request.prior_known = target.known;
        request.prior = target.candidates;
        target.known = 1'b1;
        target.candidates.delete();
        target.candidates.push_back(request.data);
        target.writes.push_back(request);
        open_writes.push_back(request);
        if (target.write_after_scrub == null) target.write_after_scrub = request;
      end
      OP_CONFIG: begin
        for (int k = 0; k < 4; k++)
          if (request.data[6] || request.data[5:4] == k) vaults[k].config_requested(request.data[3:0], request.data[31:16]);
      end
      default: ;
    endcase
  endfunction

  task automatic take_response(logic [11:0] header, logic [511:0] data);
    int tag = header[7:0];
    logic [1:0] opcode = header[9:8];
    logic [1:0] status = header[11:10];
    Request request;

    responses++;
    if (trace) $display("TRACE %0d response tag %0d opcode %0d status %0d", cycle, tag, opcode, status);
    if (outstanding.exists(tag)) begin
      request = outstanding[tag];
      outstanding.delete(tag);
    end else if (orphans.exists(tag) && cycle < link_cut) begin
      request = orphans[tag];
      orphans.delete(tag);
    end else if (orphans.exists(tag)) begin
      stale_responses++;
      response_faults++;
      fail($sformatf("response for tag %0d of a request from before the last link reset", tag));
      return;
    end else begin
      response_faults++;
      fail($sformatf("response for tag %0d, which has no outstanding request", tag));
      return;
    end

    request.responded = 1'b1;
    request.status = status;
    foreach (vaults[request.vault].pending[i])
      if (vaults[request.vault].pending[i] == request) begin
        vaults[request.vault].pending.delete(i);
        break;
      end
    request.response_data = data;
    status_counts[status]++;
    if (opcode != request.opcode) begin
      response_faults++;
      fail($sformatf("response for tag %0d has opcode %0d, the request had %0d", tag, opcode, request.opcode));
      return;
    end

    case (request.opcode)
      OP_READ: check_read(request, status, data);
      OP_WRITE: begin
        if (status == ST_ABORTED) aborted_writes.push_back(request);
        if (data != 0) fail($sformatf("write response for tag %0d carries data", tag));
        if (!request.at_dram) begin
          response_faults++;
          fail($sformatf("write to vault %0d line %0h answered before its data reached the DRAM", request.vault, request.line));
        end else if (status == ST_ABORTED && request.cut == 0) begin
          response_faults++;
          fail($sformatf("write to vault %0d line %0h answered aborted, but no data-path reset met its window", request.vault, request.line));
        end else if (status != ST_ABORTED && request.cut == 2) begin
          response_faults++;
          fail($sformatf("write to vault %0d line %0h was cut by a data-path reset but answered with status %0d", request.vault, request.line, status));
        end else if (status != ST_ABORTED && status != ST_CLEAN) begin
          response_faults++;
          fail($sformatf("write response with status %0d", status));
        end
      end
      OP_CONFIG: begin
        if (status != ST_CLEAN || data != 0) begin
          response_faults++;
          fail($sformatf("configuration response with status %0d or data", status));
        end
        for (int k = 0; k < 4; k++)
          if (request.data[6] || request.data[5:4] == k) vaults[k].config_landed(request.data[3:0]);
      end
      default: begin
        if (status != ST_ABORTED || data != 0) begin
          response_faults++;
          fail($sformatf("reserved opcode answered with status %0d or data", status));
        end
      end
    endcase
  endtask

  // A read must match one RD of its line issued after it was accepted, decoded by the bench's
  // own codec, and its correctable beats must hold what link order allows.
  function automatic void check_read(Request request, logic [1:0] status, logic [511:0] data);
    Vault vault = vaults[request.vault];
    Line target = vault.line_at(request.line);
    Column chosen;
    Column nearest;
    line_result_t contents;
    bit allowed;

    chosen = null;
    nearest = null;
    if (request.epoch == epoch) target.reads_outstanding--;
    foreach (target.reads[i]) begin
      Column entry = target.reads[i];
      if (entry.consumed || !entry.finished || entry.issued < request.accepted || entry.cut_by_block_reset) continue;
      // A reset that starts after the last beats can still cut the read, so its overlap is taken again here.
      entry.abort = vault.data_reset_overlap(entry.issued, entry.window_end);
      if (nearest == null) nearest = entry;
      if (status == ST_ABORTED) begin
        if (entry.abort > 0) begin
          chosen = entry;
          break;
        end
      end else if (entry.abort < 2) begin
        contents = decode_line(entry.raw);
        if (contents.status == status && contents.data == data) begin
          chosen = entry;
          break;
        end
      end
    end

    if (chosen == null) begin
      response_faults++;
      if (nearest == null)
        fail($sformatf("read of vault %0d line %0h (tag %0d) answered with status %0d, but no RD of the line has returned since it was accepted",
                       request.vault, request.line, request.tag, status));
      else begin
        contents = decode_line(nearest.raw);
        fail($sformatf("read of vault %0d line %0h (tag %0d) answered status %0d, the RD at cycle %0d gives status %0d (abort %0d); beats differing %b",
                       request.vault, request.line, request.tag, status, nearest.issued, contents.status, nearest.abort, beat_differences(contents.data, data)));
      end
    end else begin
      chosen.consumed = 1'b1;
      request.latency = response_valid_since - (chosen.last_pair_driven + 2);
      if (status == ST_ABORTED) begin
        if (data != 0) fail($sformatf("aborted read of vault %0d line %0h carries data", request.vault, request.line));
      end else if (request.expected_known) begin
        contents = decode_line(chosen.raw);
        allowed = 1'b0;
        foreach (request.expected[c]) begin
          bit same = 1'b1;
          for (int beat = 0; beat < 8; beat++)
            if (!contents.uncorrectable_beats[beat] && data[64*beat +: 64] != request.expected[c][64*beat +: 64]) same = 1'b0;
          if (same) allowed = 1'b1;
        end
        if (!allowed) begin
          response_faults++;
          fail($sformatf("read of vault %0d line %0h (tag %0d) returned data that link order does not allow; beats differing %b",
                         request.vault, request.line, request.tag, beat_differences(request.expected[0], data)));
        end
      end
    end
    if (target.reads_outstanding <= 0) begin
      target.reads_outstanding = 0;
      target.reads.delete();
    end
    read_responses_by_vault[request.vault]++;
  endfunction

  function automatic logic [7:0] beat_differences(logic [511:0] expected, logic [511:0] seen);
    logic [7:0] differing;
    for (int beat = 0; beat < 8; beat++) differing[beat] = (expected[64*beat +: 64] != seen[64*beat +: 64]);
    return differing;
  endfunction

  // RESETS
  function automatic void orphan_outstanding();
    for (int k = 0; k < 4; k++) vaults[k].demand_unknown_until = cycle + 3000;
    foreach (outstanding[tag]) begin
      Request request = outstanding[tag];
      request.orphaned = 1'b1;
      if (request.opcode == OP_READ) begin
        Line target = vaults[request.vault].line_at(request.line);
        if (target.reads_outstanding > 0) target.reads_outstanding--;
      end
      orphans[tag] = request;
    end
    outstanding.delete();
    epoch++;
    link_cut = cycle + 6;
    valid_blocked_until = cycle + 6;
    last_link_reset = cycle;
  endfunction

  // A write that the link reset may have cleared leaves its line with any value from before
  // the oldest pending write to the newest.
  function automatic void widen_pending_lines();
    Request pending[$];
    foreach (open_writes[i]) if (!open_writes[i].at_dram) pending.push_back(open_writes[i]);
    open_writes = pending;
    foreach (open_writes[i]) begin
      Request request = open_writes[i];
      Line target = vaults[request.vault].line_at(request.line);
      request.maybe_dropped = 1'b1;
      if (target.writes.size() > 0 && target.writes[0] == request) begin
        target.known = request.prior_known;
        target.candidates = request.prior;
        foreach (target.writes[w]) target.candidates.push_back(target.writes[w].data);
      end
    end
  endfunction

  task automatic assert_block_reset();
    if (trace) $display("TRACE %0d rst_cmd_n asserted", cycle);
    rst_cmd_n = 1'b0;
    block_resets++;
    block_asserted = cycle;
    block_released = FOREVER;
    for (int k = 0; k < 4; k++) begin
      vaults[k].block_reset_asserted();
      vaults[k].pending.delete();
    end
    foreach (outstanding[tag])
      if (outstanding[tag].opcode == OP_READ) lines_read_at_reset.push_back(vaults[outstanding[tag].vault].line_at(outstanding[tag].line));
    orphan_outstanding();
    foreach (open_writes[i]) begin
      Line target = vaults[open_writes[i].vault].line_at(open_writes[i].line);
      open_writes[i].maybe_dropped = 1'b1;
      if (!open_writes[i].at_dram) begin
        target.known = 1'b0;
        target.candidates.delete();
        lines_cut_by_reset.push_back(target);
      end
    end
    open_writes.delete();
    for (int k = 0; k < 4; k++)
      foreach (vaults[k].lines[address]) begin
        vaults[k].lines[address].rewrite_owed = 1'b0;
        vaults[k].lines[address].repeat_due = 1'b0;
      end
  endtask

  task automatic release_block_reset();
    rst_cmd_n = 1'b1;
    block_released = cycle;
    phase_watch_from = cycle;
    link_toggles.delete();
    for (int k = 0; k < 4; k++) data_toggles[k].delete();
    for (int k = 0; k < 4; k++) vaults[k].block_reset_released();
    foreach (lines_cut_by_reset[i]) lines_cut_by_reset[i].writes.delete();
    foreach (lines_read_at_reset[i]) lines_read_at_reset[i].reads_pending = 0;
    lines_cut_by_reset.delete();
    lines_read_at_reset.delete();
  endtask

  task automatic assert_link_reset();
    if (trace) $display("TRACE %0d rst_lnk_n asserted", cycle);
    rst_lnk_n = 1'b0;
    link_resets++;
    link_asserted = cycle;
    link_released = FOREVER;
    orphan_outstanding();
    widen_pending_lines();
  endtask

  task automatic release_link_reset();
    rst_lnk_n = 1'b1;
    link_released = cycle;
  endtask

  task automatic assert_data_reset();
    if (trace) $display("TRACE %0d rst_dat_n asserted", cycle);
    rst_dat_n = 1'b0;
    data_resets++;
    for (int k = 0; k < 4; k++) vaults[k].data_reset_asserted();
  endtask

  task automatic release_data_reset();
    rst_dat_n = 1'b1;
    for (int k = 0; k < 4; k++) vaults[k].data_reset_released();
  endtask

  // REQUEST BUILDERS
  function automatic Request make_request(logic [1:0] opcode, int vault, int unsigned line);
    Request request = new();
    request_count++;
    request.opcode = opcode;
    request.vault = vault;
    request.line = line & 26'h3ffffff;
    request.address = byte_address(vault, request.line);
    request.data = '0;
    return request;
  endfunction

  function automatic Request read_request(int vault, int unsigned line);
    return make_request(OP_READ, vault, line);
  endfunction

  function automatic Request write_request(int vault, int unsigned line);
    Request request = make_request(OP_WRITE, vault, line);
    request.data = random_line();
    return request;
  endfunction

  function automatic Request config_request(int register, int vault, bit broadcast, int value);
    Request request = make_request(OP_CONFIG, vault, 0);
    request.address = {$urandom, $urandom};
    request.data = random_line();
    request.data[3:0] = 4'(register);
    request.data[5:4] = 2'(vault);
    request.data[6] = broadcast;
    request.data[31:16] = 16'(value);
    return request;
  endfunction

  function automatic Request reserved_request();
    Request request = make_request(OP_RESERVED, $urandom_range(0, 3), $urandom);
    request.data = random_line();
    return request;
  endfunction

  // PROGRAM HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || presenting != null) @(stepped);
  endtask

  task automatic wait_answered(Request request, int limit);
    longint start = cycle;
    while (!request.responded && cycle - start < limit) @(stepped);
    if (!request.responded) fail($sformatf("no response to tag %0d (%s) within %0d cycles", request.tag, request.label, limit));
  endtask

  // Waits until every request of the current epoch has its response, with the link open.
  task automatic drain(int limit);
    longint start = cycle;
    ready_forced_low = 1'b0;
    ready_percent = 100;
    while ((send_queue.size() > 0 || presenting != null || outstanding.size() > 0) && cycle - start < limit) @(stepped);
    if (outstanding.size() > 0 || send_queue.size() > 0 || presenting != null) begin
      response_faults++;
      fail($sformatf("%0d requests unanswered and %0d unsent after %0d cycles of draining", outstanding.size(), send_queue.size(), limit));
      foreach (outstanding[tag])
        note($sformatf("tag %0d opcode %0d vault %0d line %0h accepted at %0d unanswered", tag, outstanding[tag].opcode,
                       outstanding[tag].vault, outstanding[tag].line, outstanding[tag].accepted));
    end
  endtask

  task automatic start_block();
    wait_cycles(16);
    checks_on = 1'b1;
    for (int k = 0; k < 4; k++) vaults[k].checks_on = 1'b1;
    wait_cycles(4);
    release_block_reset();
    release_data_reset();
    release_link_reset();
    wait_for_initialisation(INIT_WAIT + 200);
  endtask

  task automatic wait_for_initialisation(int limit);
    longint start = cycle;
    bit done = 1'b0;
    while (!done && cycle - start < limit) begin
      @(stepped);
      done = 1'b1;
      for (int k = 0; k < 4; k++) if (!vaults[k].initialised) done = 1'b0;
    end
    if (!done) fail($sformatf("a vault sent no PREA within %0d cycles of the end of rst_cmd_n", limit));
  endtask

  function automatic void set_phy(phy_mode_t mode, int delay, bit junk);
    for (int k = 0; k < 4; k++) begin
      vaults[k].phy_mode = mode;
      vaults[k].phy_delay = delay;
      vaults[k].junk = junk;
    end
  endfunction

  function automatic bit line_idle(int vault, int unsigned line);
    Line target = vaults[vault].line_at(line);
    return target.writes.size() == 0 && target.reads_outstanding == 0 && target.reads_pending == 0;
  endfunction

  // NAMED CHECKS
  function automatic void report(string name, bit passed, string detail);
    $display("CHECK %s %s %s", name, passed ? "PASS" : "FAIL", detail);
    if (!passed) errors++;
  endfunction

  // TRAFFIC
  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_STREAM,
    TRAFFIC_MIX,
    TRAFFIC_SPREAD,
    TRAFFIC_HITS
  } traffic_t;

  traffic_t traffic = TRAFFIC_NONE;
  int stream_next [4] = '{default: 0};
  int stream_vault = 0;
  int stream_single = -1;               // a vault that takes the whole stream, or -1 for all four in turn
  int mix_row_base = 0;
  int hit_banks [4][4];
  int hit_count = 0;

  function automatic Request stream_read();
    int vault = (stream_single >= 0) ? stream_single : stream_vault;
    int k = stream_next[vault]++;
    stream_vault = (stream_vault + 1) % 4;
    return read_request(vault, line_of(1 + k / 512, (k / 16) % 32, k % 16));
  endfunction

  // A small set of hot lines per vault makes same-line collisions and row conflicts common.
  function automatic int unsigned hot_line();
    int pick = $urandom_range(0, 11);
    return line_of(mix_row_base + pick % 2, (pick / 2) % 2, (pick / 4 == 0) ? 2 : (pick / 4 == 1) ? 3 : 9);
  endfunction

  function automatic int unsigned cold_line();
    return line_of(mix_row_base + 4 + $urandom_range(0, 7), $urandom_range(0, 31), $urandom_range(0, 15));
  endfunction

  task automatic queue_mix_item();
    int vault = $urandom_range(0, 3);
    int unsigned line = ($urandom_range(0, 99) < 70) ? hot_line() : cold_line();
    int choice = $urandom_range(0, 99);
    if (choice < 38) send_queue.push_back(read_request(vault, line));
    else if (choice < 76) send_queue.push_back(write_request(vault, line));
    else if (choice < 86) begin
      send_queue.push_back(write_request(vault, line));
      send_queue.push_back(read_request(vault, line));
    end else if (choice < 96) begin
      send_queue.push_back(read_request(vault, line));
      send_queue.push_back(write_request(vault, line));
      send_queue.push_back(read_request(vault, line));
    end else if (choice < 98) begin
      send_queue.push_back(write_request(vault, line));
      send_queue.push_back(write_request(vault, line));
      send_queue.push_back(read_request(vault, line));
    end else if (choice < 99) send_queue.push_back(reserved_request());
    else send_queue.push_back(config_request(R_T_RCD, vault, 1'b0, vaults[vault].value[R_T_RCD]));
  endtask

  function automatic Request spread_item();
    int vault = $urandom_range(0, 3);
    int unsigned line = line_of(mix_row_base + $urandom_range(0, 3), $urandom_range(0, 31), $urandom_range(0, 15));
    if ($urandom_range(0, 1) == 0) return read_request(vault, line);
    return write_request(vault, line);
  endfunction

  // Reads to rows that the test has opened, four banks per vault, so every request is a row hit.
  function automatic Request backlog_hit();
    int vault = hit_count % 4;
    int turn = hit_count / 4;
    hit_count++;
    return read_request(vault, line_of(mix_row_base + 30, 1 + (turn / 4) % 31, hit_banks[vault][turn % 4]));
  endfunction

  initial begin : traffic_source
    traffic = TRAFFIC_NONE;
    forever begin
      @(stepped);
      while (traffic != TRAFFIC_NONE && send_queue.size() < 6) begin
        case (traffic)
          TRAFFIC_STREAM: send_queue.push_back(stream_read());
          TRAFFIC_MIX: queue_mix_item();
          TRAFFIC_HITS: send_queue.push_back(backlog_hit());
          default: send_queue.push_back(spread_item());
        endcase
      end
    end
  end

  // Injects a single-bit error into the line that the scrubber reads next, then writes the
  // line from the link somewhere around the scrub read, so scrub and demand meet.
  task automatic scrub_chaser(int vault, int rounds);
    for (int round = 0; round < rounds; round++) begin
      int seen = vaults[vault].scrub_reads;
      int unsigned target;
      int interval;
      while (vaults[vault].scrub_reads == seen) @(stepped);
      if (vaults[vault].scrub_next.size() == 0) continue;
      target = vaults[vault].scrub_next[0];
      if (!line_idle(vault, target)) continue;
      vaults[vault].inject(target, $urandom_range(0, 7), $urandom_range(0, 71), -1);
      interval = vaults[vault].value[R_SCRUB_INTERVAL];
      if (round % 2 == 0) wait_cycles($urandom_range(interval - 64, interval + 16));
      else wait_cycles($urandom_range(interval / 2, interval + interval / 4));
      send_queue.push_back(write_request(vault, target));
      send_queue.push_back(read_request(vault, target));
    end
  endtask

  // TESTS
  task automatic test_stream();
    longint window_start;
    int counts [4];
    int slowest;
    real cycles_per_line;
    set_phy(PHY_FIXED, 2, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    traffic = TRAFFIC_STREAM;
    wait_cycles(1500);
    window_start = cycle;
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    for (int k = 0; k < 4; k++) counts[k] = read_responses_by_vault[k];
    wait_cycles(8000);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    slowest = 1 << 30;
    for (int k = 0; k < 4; k++) begin
      counts[k] = read_responses_by_vault[k] - counts[k];
      if (counts[k] < slowest) slowest = counts[k];
    end
    traffic = TRAFFIC_NONE;
    note($sformatf("lines returned in %0d cycles: %0d %0d %0d %0d", cycle - window_start, counts[0], counts[1], counts[2], counts[3]));
    cycles_per_line = (slowest > 0) ? real'(cycle - window_start) / real'(slowest) : 1.0e9;
    $display("FIGURE cycles_per_line %0.2f", cycles_per_line);
    report("stream_refresh_and_scrub", slowest > 0 && vaults[0].commands["REF"] > 0 && vaults[0].scrub_reads > 0,
           $sformatf("(%0d REF, %0d scrub reads in vault 0)", vaults[0].commands["REF"], vaults[0].scrub_reads));
    report("stream_rate", cycles_per_line <= 18.0, $sformatf("(%0.2f cycles per line in the slowest vault, limit 18)", cycles_per_line));
    drain(4000);
    stream_one_vault();
  endtask

  // One busy vault: the link then leaves it one flit per CK_LNK cycle, so its DFI data bus sets the rate, one line
  // every 8 CK_CMD cycles, and the buffer port is busy half the time with the vault's own returning lines.
  task automatic stream_one_vault();
    int read_latency = vaults[1].value[R_READ_LATENCY];
    int interval = vaults[1].value[R_SCRUB_INTERVAL];
    int phy_delay = vaults[1].phy_delay;
    for (int pass = 0; pass < 3; pass++) begin
      longint window_start;
      int count;
      real cycles_per_line;
      string setting;
      if (pass > 0) begin
        // pass 1: the returning lines two cycles later against the CK_LNK period; pass 2: the longest read latency
        // and the slowest PHY, so that the most reads are in flight
        drain(6000);
        send_config_and_wait(R_SCRUB_INTERVAL, 1, 1'b0, 0);
        wait_cycles(400);
        send_config_and_wait(R_READ_LATENCY, 1, 1'b0, (pass == 1) ? read_latency + 2 : 62);
        if (pass == 2) set_phy(PHY_FIXED, 8, 1'b0);
        send_config_and_wait(R_SCRUB_INTERVAL, 1, 1'b0, interval);
      end
      stream_single = 1;
      traffic = TRAFFIC_STREAM;
      wait_cycles(1000);
      window_start = cycle;
      count = read_responses_by_vault[1];
      wait_cycles(4000);
      count = read_responses_by_vault[1] - count;
      traffic = TRAFFIC_NONE;
      stream_single = -1;
      cycles_per_line = (count > 0) ? real'(cycle - window_start) / real'(count) : 1.0e9;
      setting = $sformatf("read_latency_%0d_phy_delay_%0d", vaults[1].value[R_READ_LATENCY], vaults[1].phy_delay);
      $display("FIGURE single_vault_cycles_per_line_%s %0.2f", setting, cycles_per_line);
      // 8 cycles a line at the DFI data bus, with the same 1/8 allowance for refresh, scrub and turnarounds that the
      // four-vault target of 18 cycles gives over its peak of 16
      report($sformatf("single_vault_rate_%s", setting), cycles_per_line <= 9.0,
             $sformatf("(%0.2f cycles per line from vault 1 alone, limit 9)", cycles_per_line));
    end
    drain(6000);
    set_phy(PHY_FIXED, phy_delay, 1'b0);
    send_config_and_wait(R_SCRUB_INTERVAL, 1, 1'b0, 0);
    wait_cycles(400);
    send_config_and_wait(R_READ_LATENCY, 1, 1'b0, read_latency);
    send_config_and_wait(R_SCRUB_INTERVAL, 1, 1'b0, interval);
  endtask

  task automatic test_latency();
    Request reads[$];
    int errors_before = errors;
    set_phy(PHY_FAST, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    for (int k = 0; k < 4; k++) vaults[k].eager = 1'b1;
    for (int i = 0; i < 24; i++) begin
      Request request;
      if (i % 3 == 0) begin
        Request write = write_request(i % 4, line_of(30 + i, i % 32, i % 16));
        send_queue.push_back(write);
        wait_answered(write, 2000);
      end
      request = read_request(i % 4, line_of(30 + i, i % 32, i % 16));
      send_queue.push_back(request);
      wait_answered(request, 2000);
      reads.push_back(request);
      wait_cycles($urandom_range(5, 40));
    end
    latency_max = -1;
    foreach (reads[i]) if (reads[i].latency > latency_max) latency_max = reads[i].latency;
    $display("FIGURE read_latency_cycles %0d", latency_max);
    report("read_latency", latency_max >= 0 && latency_max <= 28 && errors == errors_before,
           $sformatf("(%0d reads, at most %0d CK_CMD cycles from the last beat, limit 28)", reads.size(), latency_max));
  endtask

  task automatic test_mix();
    int errors_before = errors;
    set_phy(PHY_RANDOM, 1, 1'b1);
    ready_percent = 85;
    gap_percent = 20;
    idle_junk = 1'b1;
    mix_row_base = 40;
    deep_dependency();
    if (seed % 2 == 0) begin
      send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 128);
    end else begin
      // An ACT may then follow a REF to another bank two cycles later.
      send_config_and_wait(R_T_RRD, 0, 1'b1, 2);
      send_config_and_wait(R_T_FAW, 0, 1'b1, 10);
    end
    fork
      scrub_chaser(0, 6);
      scrub_chaser(1, 6);
      scrub_chaser(2, 6);
      scrub_chaser(3, 6);
    join_none
    traffic = TRAFFIC_MIX;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(2200);
      ready_forced_low = 1'b1;
      wait_cycles(500);
      ready_forced_low = 1'b0;
    end
    wait_cycles(200);
    traffic = TRAFFIC_NONE;
    drain(6000);
    report("same_line_order", errors == errors_before && read_after_write > 0 && write_after_read > 0 && write_after_write > 0 && total(2) > 0,
           $sformatf("(%0d read after write, %0d write after read, %0d write after write, %0d demand writes between scrub read and rewrite)",
                     read_after_write, write_after_read, write_after_write, total(2)));
    refill_dependency();
  endtask

  // Mixed traffic with link resets in the middle of it. Requests still at the link when a reset takes
  // effect are dropped, so the bench cannot know which orphaned requests reached their vault.
  task automatic test_mix_link_reset();
    int errors_before = errors;
    int resets = 0;
    set_phy(PHY_RANDOM, 1, 1'b1);
    ready_percent = 85;
    gap_percent = 20;
    idle_junk = 1'b1;
    mix_row_base = 40;
    if (seed % 2 == 0) send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 128);
    fork
      scrub_chaser(0, 6);
      scrub_chaser(1, 6);
      scrub_chaser(2, 6);
      scrub_chaser(3, 6);
    join_none
    traffic = TRAFFIC_MIX;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(1200 + $urandom_range(0, 400));
      // held responses fill the queues, so requests are still waiting at the link when the reset comes
      if (round % 2 == 1) begin
        ready_forced_low = 1'b1;
        wait_cycles(300);
      end
      assert_link_reset();
      wait_cycles(8 + $urandom_range(0, 8));
      ready_forced_low = 1'b0;
      release_link_reset();
      resets++;
    end
    wait_cycles(1500);
    traffic = TRAFFIC_NONE;
    drain(6000);
    report("mix_link_resets", errors == errors_before && resets == 4,
           $sformatf("(%0d link resets during mixed traffic, %0d read after write, %0d write after read, %0d scrub reads)",
                     resets, read_after_write, write_after_read, total(0)));
  endtask

  // With a long tRCD every request stays in the queue while fifteen arrive, so entries are
  // taken in order. A write at entry 5 is followed by thirteen other requests, a read of its
  // line at entry 13 and a write to the line at entry 14. Once the first write's WR is out,
  // the last write could go long before the read, which tWTR holds back, and must not.
  task automatic deep_dependency();
    Request requests[$];
    send_config_and_wait(R_T_RCD, 0, 1'b1, 150);
    wait_cycles(70);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 15; i++) begin
        int unsigned line = line_of(mix_row_base + 20, 7, 3);
        Request request;
        if (i == 5 || i == 14) request = write_request(k, line);
        else if (i == 13) request = read_request(k, line);
        else request = read_request(k, line_of(mix_row_base + 20, i, 4 + i % 12));
        send_queue.push_back(request);
        requests.push_back(request);
      end
    foreach (requests[i]) wait_answered(requests[i], 3000);
    send_config_and_wait(R_T_RCD, 0, 1'b1, 12);
    wait_cycles(70);
  endtask

  // With a long tRCD the queue fills in order, and a row hit at entry 14 finishes long before the
  // others. A read of the line written at entry 6 waits at the link for that credit, so it is admitted
  // when the credit returns rather than on the link's beat, and lands in entry 14. It must still wait
  // for the write at entry 6. The freed entry is a write in one round and a read in the other, which
  // places the late read in either CK_DAT phase.
  task automatic refill_dependency();
    int errors_before = errors;
    bit hit_first = 1'b1;
    gap_percent = 0;
    send_config_and_wait(R_T_RCD, 0, 1'b1, 150);
    wait_cycles(70);
    for (int k = 0; k < 4; k++)
      for (int round = 0; round < 2; round++) begin
        int hit_bank = 9;
        int slow_bank;
        Request opener;
        Request batch[$];
        Request late;

        // The hit row must stay open, so its bank is kept clear of the next refreshes and scrub reads.
        for (int offset = 8; offset < 24; offset++) begin
          int bank = (vaults[k].next_due_bank + offset) % 16;
          bit clear = 1'b1;
          foreach (vaults[k].scrub_next[i]) if ((bank - bank_of(vaults[k].scrub_next[i]) + 16) % 16 < 4) clear = 1'b0;
          foreach (vaults[k].due_bank[i]) if (vaults[k].due_bank[i] == bank) clear = 1'b0;
          if (clear) begin
            hit_bank = bank;
            break;
          end
        end
        slow_bank = (hit_bank + 1) % 16;

        opener = read_request(k, line_of(mix_row_base + 24 + round, 0, hit_bank));
        send_queue.push_back(opener);
        wait_answered(opener, 1000);

        for (int i = 0; i < 16; i++) begin
          int unsigned line = line_of(mix_row_base + 26 + round, i, slow_bank);
          Request request;
          if (i == 14) begin
            line = line_of(mix_row_base + 24 + round, 1, hit_bank);
            request = (round == 0) ? write_request(k, line) : read_request(k, line);
          end else if (i == 6) request = write_request(k, line);
          else request = read_request(k, line);
          send_queue.push_back(request);
          batch.push_back(request);
        end
        late = read_request(k, batch[6].line);
        late.label = "read held for a credit";
        send_queue.push_back(late);

        wait_answered(batch[14], 1000);
        foreach (batch[i])
          if (i != 14 && batch[i].responded) begin
            hit_first = 1'b0;
            fail($sformatf("vault %0d: request %0d of the full queue answered before the row hit", k, i));
          end
        wait_answered(late, 2000);
        foreach (batch[i]) wait_answered(batch[i], 2000);
      end
    send_config_and_wait(R_T_RCD, 0, 1'b1, 12);
    wait_cycles(70);
    report("dependency_in_refilled_entry", hit_first && errors == errors_before,
           "(a read admitted on a returned credit waits for the older write to its line, two rounds in every vault)");
  endtask

  function automatic int total(int what);
    int sum = 0;
    for (int k = 0; k < 4; k++) sum += (what == 0) ? vaults[k].scrub_reads : (what == 1) ? vaults[k].scrub_rewrites : vaults[k].rewrites_cancelled;
    return sum;
  endfunction

  task automatic test_ecc();
    Request reads[$];
    Request mixed [4];
    int unsigned scrub_lines [4][3];
    int errors_before = errors;
    bit scrub_ok = 1'b1;
    bit demand_ok = 1'b1;
    set_phy(PHY_RANDOM, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;

    // demand reads of lines with planted errors
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        int unsigned line = line_of(7, i, (i + k) % 16);
        Request request;
        case (i)
          0: vaults[k].inject(line, 3, 17, -1);
          1: vaults[k].inject(line, 6, 66, -1);
          2: vaults[k].inject(line, 1, 5, 40);
          3: vaults[k].inject(line, 7, 63, 70);
          4: begin
            vaults[k].inject(line, 2, 9, -1);
            vaults[k].inject(line, 5, 12, 13);
          end
          5: for (int beat = 0; beat < 8; beat++) vaults[k].inject(line, beat, beat * 9, -1);
          6: vaults[k].inject(line, 0, 64, 71);
          default: ;
        endcase
        request = read_request(k, line);
        request.label = $sformatf("ecc case %0d", i);
        send_queue.push_back(request);
        reads.push_back(request);
        if (i == 4) mixed[k] = request;
      end
    end
    wait_sent();
    foreach (reads[i]) wait_answered(reads[i], 3000);
    foreach (reads[i]) begin
      logic [1:0] expected;
      case (i % 8)
        0, 1, 5: expected = ST_CORRECTED;
        2, 3, 4, 6: expected = ST_UNCORRECTABLE;
        default: expected = ST_CLEAN;
      endcase
      if (reads[i].status != expected) begin
        demand_ok = 1'b0;
        fail($sformatf("vault %0d %s: status %0d, expected %0d", reads[i].vault, reads[i].label, reads[i].status, expected));
      end
    end
    for (int k = 0; k < 4; k++) begin
      logic [511:0] good = initial_line(k, mixed[k].line);
      logic [511:0] seen = mixed[k].response_data;
      if (seen[64*2 +: 64] != good[64*2 +: 64] || seen[64*5 +: 64] != (good[64*5 +: 64] ^ (64'd3 << 12))) begin
        demand_ok = 1'b0;
        fail($sformatf("vault %0d: line with a corrected and an uncorrectable beat returned beats %b differing", k, beat_differences(good, seen)));
      end
    end

    // scrub reads of lines with planted errors: one rewrite, two lines left alone
    for (int k = 0; k < 4; k++) begin
      int seen = vaults[k].scrub_reads;
      longint start = cycle;
      while (vaults[k].scrub_reads == seen && cycle - start < 3000) @(stepped);
      if (vaults[k].scrub_next.size() == 0) begin
        scrub_ok = 1'b0;
        fail($sformatf("vault %0d: no scrub read seen", k));
        continue;
      end
      for (int i = 0; i < 3; i++) scrub_lines[k][i] = (vaults[k].scrub_next[0] + 1 + i) & 26'h3ffffff;
      vaults[k].inject(scrub_lines[k][0], 4, 30, -1);
      vaults[k].inject(scrub_lines[k][1], 1, 7, -1);
      vaults[k].inject(scrub_lines[k][1], 6, 20, 21);
      vaults[k].inject(scrub_lines[k][2], 3, 2, 3);
    end
    begin
      longint start = cycle;
      bit done = 1'b0;
      while (!done && cycle - start < 6000) begin
        @(stepped);
        done = 1'b1;
        for (int k = 0; k < 4; k++)
          if (!vaults[k].line_at(scrub_lines[k][2]).scrub_read_seen) done = 1'b0;
      end
      wait_cycles(300);
    end
    for (int k = 0; k < 4; k++) begin
      Line corrected_line = vaults[k].line_at(scrub_lines[k][0]);
      Line mixed_line = vaults[k].line_at(scrub_lines[k][1]);
      Line double_line = vaults[k].line_at(scrub_lines[k][2]);
      if (!corrected_line.scrub_read_seen || corrected_line.scrub_writes != 1) begin
        scrub_ok = 1'b0;
        fail($sformatf("vault %0d: line %0h with one corrected beat: scrub read %0d, rewrites %0d", k, scrub_lines[k][0],
                       corrected_line.scrub_read_seen, corrected_line.scrub_writes));
      end
      if (!mixed_line.scrub_read_seen || mixed_line.scrub_writes != 0 || !double_line.scrub_read_seen || double_line.scrub_writes != 0) begin
        scrub_ok = 1'b0;
        fail($sformatf("vault %0d: uncorrectable lines: scrub read %0d %0d, rewrites %0d %0d", k, mixed_line.scrub_read_seen,
                       double_line.scrub_read_seen, mixed_line.scrub_writes, double_line.scrub_writes));
      end
    end

    // read the scrubbed lines back
    reads.delete();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 3; i++) begin
        Request request = read_request(k, scrub_lines[k][i]);
        send_queue.push_back(request);
        reads.push_back(request);
      end
    wait_sent();
    foreach (reads[i]) wait_answered(reads[i], 3000);
    foreach (reads[i]) begin
      logic [1:0] expected = (i % 3 == 0) ? ST_CLEAN : ST_UNCORRECTABLE;
      if (reads[i].status != expected) begin
        scrub_ok = 1'b0;
        fail($sformatf("vault %0d: scrubbed line %0h read back with status %0d, expected %0d", reads[i].vault, reads[i].line, reads[i].status, expected));
      end
    end
    report("ecc_demand_reads", demand_ok, "(single, double and check-bit errors in every vault)");
    report("corrected_and_uncorrectable_line", demand_ok && scrub_ok && errors == errors_before,
           "(status uncorrectable, corrected beat corrected, never rewritten by the scrubber)");
    report("ecc_scrub_reads", scrub_ok, "(one rewrite of a correctable line, none of uncorrectable lines)");

    // every queue entry completes a corrected read, then a write, then a clean read
    errors_before = errors;
    fill_queues(18, 1'b0, 510, 1'b1);
    fill_queues(18, 1'b1, 510, 1'b0);
    fill_queues(18, 1'b0, 510, 1'b0);
    report("status_of_reused_entries", errors == errors_before, "(18 requests per vault with the responses held, three times)");
  endtask

  task automatic test_stall();
    int unsigned lines [$];
    int errors_before = errors;
    int refused_before;
    set_phy(PHY_RANDOM, 1, 1'b0);
    gap_percent = 0;
    ready_percent = 100;
    for (int i = 0; i < 600; i++) lines.push_back(line_of(60 + i / 256, (i / 16) % 16, i % 16));
    refused_before = refused_while_stalled;
    fork
      begin
        for (int round = 0; round < 6; round++) begin
          ready_forced_low = 1'b1;
          wait_cycles(800);
          ready_forced_low = 1'b0;
          wait_cycles(300);
        end
      end
      begin
        foreach (lines[i]) send_queue.push_back(write_request(i % 4, lines[i]));
        wait_sent();
        foreach (lines[i]) send_queue.push_back(read_request(i % 4, lines[i]));
        wait_sent();
      end
    join
    drain(8000);
    $display("FIGURE stall_max_outstanding %0d", max_outstanding);
    report("backlog_leaves_at_link_rate", drain_edges > 0 && drain_gaps == 0,
           $sformatf("(%0d CK_LNK cycles without a response in the first 16 after each of %0d stalls)", drain_gaps, drain_edges / 16));
    report("one_response_per_request_under_stalls", errors == errors_before && refused_while_stalled - refused_before > 50,
           $sformatf("(%0d responses, %0d link cycles refused while lnk_rsp_ready was low, at most %0d outstanding)",
                     responses, refused_while_stalled - refused_before, max_outstanding));
  endtask

  // Holds the responses back while each vault takes count requests, so that every queue entry
  // is used, then lets them go. Reads of lines with a planted single-bit error are corrected.
  task automatic fill_queues(int count, bit write, int row, bit plant_errors);
    Request requests[$];
    ready_forced_low = 1'b1;
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 4; k++) begin
        int unsigned line = line_of(row, i % 32, (i * 5 + k) % 16);
        Request request;
        if (plant_errors) vaults[k].inject(line, i % 8, (i * 7 + k) % 64, -1);
        request = write ? write_request(k, line) : read_request(k, line);
        send_queue.push_back(request);
        requests.push_back(request);
      end
    wait_cycles(16 * count + 700);
    ready_forced_low = 1'b0;
    foreach (requests[i]) wait_answered(requests[i], 4000);
  endtask

  task automatic send_config_and_wait(int register, int vault, bit broadcast, int value);
    Request request = config_request(register, vault, broadcast, value);
    send_queue.push_back(request);
    wait_answered(request, 3000);
  endtask

  task automatic test_config();
    int errors_before = errors;
    int gaps_before [4];
    bit scrub_ok = 1'b1;
    set_phy(PHY_RANDOM, 1, 1'b0);
    ready_percent = 95;
    gap_percent = 10;
    mix_row_base = 80;
    traffic = TRAFFIC_SPREAD;
    wait_cycles(800);
    send_config_and_wait(R_T_CCD, 0, 1'b1, 10);
    send_config_and_wait(R_T_RCD, 0, 1'b0, 16'h010e);
    send_config_and_wait(R_T_RP, 0, 1'b0, 16);
    send_config_and_wait(R_T_RAS, 0, 1'b0, 32);
    send_config_and_wait(R_T_RC, 0, 1'b0, 48);
    send_config_and_wait(R_T_RTP, 1, 1'b0, 10);
    send_config_and_wait(R_T_WTP, 1, 1'b0, 38);
    send_config_and_wait(R_T_RFC, 1, 1'b0, 60);
    send_config_and_wait(R_T_RRD, 1, 1'b0, 6);
    send_config_and_wait(R_T_FAW, 1, 1'b0, 28);
    send_config_and_wait(R_T_CCD, 2, 1'b0, 4);
    send_config_and_wait(R_T_WTR, 2, 1'b0, 28);
    send_config_and_wait(R_T_RTW, 2, 1'b0, 18);
    send_config_and_wait(R_REFRESH_INTERVAL, 3, 1'b0, 150);
    send_config_and_wait(R_SCRUB_INTERVAL, 3, 1'b0, 0);
    wait_cycles(3000);

    // Latencies change only with no data window open, scrub reads included.
    quiet_latency_change('{20, 20, 19, 16}, '{14, 12, 15, 12});
    traffic = TRAFFIC_SPREAD;
    wait_cycles(3000);
    traffic = TRAFFIC_NONE;
    drain(6000);
    report("configuration_during_traffic", errors == errors_before && vaults[3].scrub_reads > 0,
           $sformatf("(t_ccd clamp, latencies and stopped scrubber; %0d column commands)", total_columns()));

    // Scrub intervals with bit 11 set, then a write to another register of every vault. An
    // idle vault must keep each interval to within the time its bank takes.
    errors_before = errors;
    for (int k = 0; k < 4; k++) begin
      send_config_and_wait(R_SCRUB_INTERVAL, k, 1'b0, 16'h0820 + 16'h0024 * k);
      gaps_before[k] = vaults[k].scrub_gaps_checked;
    end
    send_config_and_wait(R_T_RCD, 0, 1'b1, 13);
    wait_cycles(2 * (16'h0820 + 16'h0024 * 3) + 500);
    for (int k = 0; k < 4; k++)
      if (vaults[k].scrub_gaps_checked == gaps_before[k]) begin
        scrub_ok = 1'b0;
        fail($sformatf("vault %0d: no two scrub reads in a row on the idle vault", k));
      end
    report("scrub_interval_in_force", scrub_ok && errors == errors_before, "(intervals of 2080 to 2188 cycles kept after a write to t_rcd)");
    overdue_scrub();
  endtask

  // The scrub read's row is open, but every column slot goes to a backlog of demand row hits,
  // which a long t_ccd keeps queued. The read is queued when a new scrub_interval lands, so it
  // must wait one interval from then and must go in the first slots after that.
  task automatic overdue_scrub();
    localparam int INTERVAL = 384;
    int errors_before = errors;
    int unsigned scrub_line [4];
    int reads_before [4];
    Request opening[$];
    Request interval_write;
    longint answered;
    longint start;
    bit held = 1'b1;
    bit overtook = 1'b1;
    bit waiting;

    traffic = TRAFFIC_NONE;
    drain(6000);
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
    send_config_and_wait(R_T_CCD, 0, 1'b1, 32);
    wait_cycles(400);

    // scrub row and four hit rows open in every vault
    for (int k = 0; k < 4; k++) begin
      int bank;
      if (vaults[k].scrub_next.size() == 0) begin
        held = 1'b0;
        fail($sformatf("vault %0d: next scrub line unknown", k));
        continue;
      end
      scrub_line[k] = vaults[k].scrub_next[0];
      bank = bank_of(scrub_line[k]);
      opening.push_back(read_request(k, line_of(row_of(scrub_line[k]), (column_of(scrub_line[k]) + 16) % 32, bank)));
      for (int i = 0; i < 4; i++) begin
        hit_banks[k][i] = (bank + 1 + 4 * i) % 16;
        opening.push_back(read_request(k, line_of(mix_row_base + 30, 0, hit_banks[k][i])));
      end
    end
    foreach (opening[i]) send_queue.push_back(opening[i]);
    foreach (opening[i]) wait_answered(opening[i], 2000);

    traffic = TRAFFIC_HITS;
    wait_cycles(600);
    for (int k = 0; k < 4; k++) reads_before[k] = vaults[k].scrub_reads;
    interval_write = config_request(R_SCRUB_INTERVAL, 0, 1'b1, INTERVAL);
    send_queue.push_front(interval_write);
    wait_answered(interval_write, 2000);
    answered = cycle;
    start = cycle;
    do begin
      @(stepped);
      waiting = 1'b0;
      for (int k = 0; k < 4; k++) if (vaults[k].scrub_reads == reads_before[k]) waiting = 1'b1;
    end while (waiting && cycle - start < 2 * INTERVAL);
    traffic = TRAFFIC_NONE;

    for (int k = 0; k < 4; k++) begin
      Vault vault = vaults[k];
      longint sent = vault.last_scrub_read;
      int limit = INTERVAL + 2 * vault.ccd(cycle) + vault.value[R_T_RFC] + vault.value[R_T_RP] + vault.value[R_T_RCD] + 24;
      if (vault.scrub_reads == reads_before[k]) begin
        overtook = 1'b0;
        fail($sformatf("vault %0d: no scrub read within %0d cycles of a write of scrub_interval %0d", k, 2 * INTERVAL, INTERVAL));
      end else if (sent < interval_write.accepted + INTERVAL) begin
        held = 1'b0;
        fail($sformatf("vault %0d: scrub RD of line %0h went ahead of demand row hits %0d cycles after scrub_interval %0d was written",
                       k, scrub_line[k], sent - interval_write.accepted, INTERVAL));
      end else if (sent > answered + limit) begin
        overtook = 1'b0;
        fail($sformatf("vault %0d: overdue scrub RD of line %0h sent %0d cycles after the write of scrub_interval %0d was answered, limit %0d",
                       k, scrub_line[k], sent - answered, INTERVAL, limit));
      end else
        note($sformatf("vault %0d: scrub RD %0d cycles after the interval write was accepted", k, sent - interval_write.accepted));
    end
    drain(6000);
    send_config_and_wait(R_T_CCD, 0, 1'b1, 8);
    report("overdue_scrub_ahead_of_demand", held && overtook && errors == errors_before,
           $sformatf("(scrub read behind row hits in every vault, sent after one scrub_interval of %0d and no later than its slot allows)", INTERVAL));
  endtask

  // Stops the scrubbers, lets every window close and sets new latencies in each vault.
  task automatic quiet_latency_change(int read_latency [4], int write_latency [4]);
    int interval [4];
    traffic = TRAFFIC_NONE;
    drain(6000);
    for (int k = 0; k < 4; k++) begin
      interval[k] = vaults[k].value[R_SCRUB_INTERVAL];
      send_config_and_wait(R_SCRUB_INTERVAL, k, 1'b0, 0);
    end
    wait_cycles(400);
    for (int k = 0; k < 4; k++) begin
      send_config_and_wait(R_READ_LATENCY, k, 1'b0, read_latency[k]);
      send_config_and_wait(R_WRITE_LATENCY, k, 1'b0, write_latency[k]);
    end
    for (int k = 0; k < 4; k++) send_config_and_wait(R_SCRUB_INTERVAL, k, 1'b0, (k == 3) ? 200 : interval[k]);
  endtask

  // REFRESH AGAINST DEMAND
  // Each vault keeps row misses waiting for one bank from before its refresh falls due until
  // well after, so that refresh waits REFRESH_POSTPONE intervals and then takes the bank. The
  // banks after it see no demand and must be refreshed as soon as their turn comes.
  task automatic test_refresh();
    int errors_before = errors;
    int banks [4] = '{3, 4, 5, 6};
    int intervals [4] = '{173, 290, 131, 355};
    int interval = vaults[0].value[R_REFRESH_INTERVAL];
    longint due [4];
    bit waited = 1'b1;
    bit resumed = 1'b1;
    set_phy(PHY_FAST, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
    send_config_and_wait(R_T_RRD, 0, 1'b1, 2);
    send_config_and_wait(R_T_FAW, 0, 1'b1, 8);
    send_config_and_wait(R_T_RFC, 0, 1'b1, 61);
    for (int k = 0; k < 4; k++) begin
      Vault vault = vaults[k];
      due[k] = vault.next_due + ((banks[k] - vault.next_due_bank + 16) % 16) * interval;
    end
    fork
      backlog(0, banks[0], due[0] - 300, due[0] + 7 * interval);
      backlog(1, banks[1], due[1] - 300, due[1] + 7 * interval);
      backlog(2, banks[2], due[2] - 300, due[2] + 7 * interval);
      backlog(3, banks[3], due[3] - 300, due[3] + 7 * interval);
    join
    drain(4000);
    for (int k = 0; k < 4; k++) begin
      longint refreshed = vaults[k].last_ref[banks[k]];
      if (refreshed < due[k] + REFRESH_POSTPONE * interval - 8) begin
        waited = 1'b0;
        fail($sformatf("vault %0d: bank %0d refreshed at cycle %0d, due at %0d, while row misses waited for it", k, banks[k], refreshed, due[k]));
      end
    end
    report("refresh_waits_for_demand", waited && errors == errors_before,
           $sformatf("(row misses waiting on one bank per vault, refresh after %0d intervals, later banks on time)", REFRESH_POSTPONE));

    // New intervals, then a write to another register. Refresh must settle on each interval.
    errors_before = errors;
    for (int k = 0; k < 4; k++) send_config_and_wait(R_REFRESH_INTERVAL, k, 1'b0, intervals[k]);
    send_config_and_wait(R_T_RCD, 0, 1'b1, 12);
    wait_cycles(5 * 355 + 200);
    for (int k = 0; k < 4; k++)
      if (!vaults[k].schedule_known) begin
        resumed = 1'b0;
        fail($sformatf("vault %0d: refresh did not settle on refresh_interval %0d", k, intervals[k]));
      end
    report("refresh_interval_in_force", resumed && errors == errors_before, "(intervals of 173, 290, 131 and 355 cycles)");
  endtask

  // Keeps eight row misses queued for one bank of one vault between two cycles.
  task automatic backlog(int vault, int bank, longint first, longint last);
    Request queued[$];
    int count = 0;
    while (cycle < first) @(stepped);
    while (cycle < last) begin
      int waiting = 0;
      foreach (queued[i]) if (!queued[i].responded) waiting++;
      if (waiting < 8) begin
        int unsigned line = line_of(600 + count % 2, count % 32, bank);
        Request request = (count % 3 == 2) ? write_request(vault, line) : read_request(vault, line);
        send_queue.push_back(request);
        queued.push_back(request);
        count++;
      end
      @(stepped);
    end
    foreach (queued[i]) wait_answered(queued[i], 4000);
  endtask

  // REFRESH POSTPONEMENT
  // Row hits keep bank 15 of vault 0 busy from before its first refresh falls due until well
  // after. The refresh must close the bank exactly REFRESH_POSTPONE intervals after it fell due.
  // Bank 15 is first due 16 intervals after initialisation, so its refresh also ends the longest
  // gap that the DRAM model holds to REFRESH_WINDOW.
  task automatic test_refresh_postpone();
    int errors_before = errors;
    int bank = 15;
    Vault vault = vaults[0];
    int interval = vault.value[R_REFRESH_INTERVAL];
    longint due;
    longint claim;
    longint latest;
    longint closed;
    longint refreshed;
    int reads_at_due = 0;
    int reads_waited = 0;
    bit exact;
    bit busy;
    set_phy(PHY_FAST, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
    due = vault.next_due + ((bank - vault.next_due_bank + 16) % 16) * interval;
    claim = due + REFRESH_POSTPONE * interval;
    latest = claim + vault.close_time();

    fork
      hit_backlog(0, bank, due - 300, claim + 3 * interval);
      begin
        while (cycle < due) @(stepped);
        reads_at_due = vault.commands["RD"];
        while (cycle < claim - 8) @(stepped);
        reads_waited = vault.commands["RD"] - reads_at_due;
      end
    join
    closed = vault.last_pre[bank];
    refreshed = vault.last_ref[bank];
    drain(4000);

    exact = closed >= claim - 8 && closed <= latest && refreshed > closed && refreshed <= latest;
    if (!exact)
      fail($sformatf("vault 0: refresh of bank %0d due at cycle %0d closed the bank at cycle %0d (%0.2f intervals) and sent REF at cycle %0d, expected both between cycles %0d and %0d (%0d intervals)",
                     bank, due, closed, real'(closed - due) / interval, refreshed, claim - 8, latest, REFRESH_POSTPONE));
    busy = reads_waited >= REFRESH_POSTPONE * interval / 16;
    if (!busy)
      fail($sformatf("vault 0: only %0d row hits to bank %0d while its refresh waited", reads_waited, bank));
    report("refresh_claims_after_postponement", exact && busy && errors == errors_before,
           $sformatf("(bank %0d of vault 0 closed %0.2f and refreshed %0.2f intervals after it fell due, REFRESH_POSTPONE %0d, %0d row hits in between)",
                     bank, real'(closed - due) / interval, real'(refreshed - due) / interval, REFRESH_POSTPONE, reads_waited));
  endtask

  // Keeps 24 row hits to one row queued for one bank of one vault between two cycles.
  task automatic hit_backlog(int vault, int bank, longint first, longint last);
    Request queued[$];
    int count = 0;
    while (cycle < first) @(stepped);
    while (cycle < last) begin
      while (queued.size() > 0 && queued[0].responded) void'(queued.pop_front());
      if (queued.size() < 24) begin
        Request request = read_request(vault, line_of(700, count % 32, bank));
        send_queue.push_back(request);
        queued.push_back(request);
        count++;
      end
      @(stepped);
    end
    foreach (queued[i]) wait_answered(queued[i], 4000);
  endtask

  // TIMING REGISTERS AT THE DFI PORT
  // Each vault is kept to traffic whose commands the DRAM model can place, so every idle
  // command slot is judged against the register values in force.
  task automatic test_timing();
    int errors_before = errors;
    int judged = 0;
    set_phy(PHY_FAST, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    for (int k = 0; k < 4; k++) vaults[k].eager = 1'b1;
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);

    act_bursts(8, 64);
    act_bursts(11, 63);
    // Few bits set, then many, so that every counter bit is seen both ways. The first set makes
    // tRAS, tRC, tWTR and tWTP decide, the second tRTP, tRP, tRTW and tWTP.
    bank_sequences('{16, 16, 64, 128, 4, 64, 64, 8, 64, 16, 32, 16, 32, 16}, 300);
    bank_sequences('{15, 63, 31, 95, 47, 119, 111, 13, 59, 11, 27, 23, 46, 30}, 310);
    direction_turns();

    for (int k = 0; k < 4; k++) judged += vaults[k].idle_slots_judged;
    report("commands_as_soon_as_allowed", errors == errors_before && judged > 1000,
           $sformatf("(%0d idle command slots judged against tRRD, tFAW, tRCD, tRAS, tRP, tRC, tRTP, tWTP, tCCD, tWTR and tRTW)", judged));
  endtask

  // Eight reads to closed banks of one vault at a time, faster than tRRD lets them open.
  task automatic act_bursts(int rrd, int faw);
    send_config_and_wait(R_T_RRD, 0, 1'b1, rrd);
    send_config_and_wait(R_T_FAW, 0, 1'b1, faw);
    wait_cycles(70);
    for (int k = 0; k < 4; k++) begin
      Request reads[$];
      for (int i = 0; i < 8; i++) begin
        Request request = read_request(k, line_of(200 + rrd, i, 4 + i));
        send_queue.push_back(request);
        reads.push_back(request);
      end
      foreach (reads[i]) wait_answered(reads[i], 2000);
    end
  endtask

  // Values for registers 0 to 13, then per bank: reads to two rows (ACT, RD, RD, PRE, ACT, RD,
  // WR) on even banks, and a write, a read and a write to another row on odd banks (ACT, WR,
  // RD, PRE, ACT, WR). Each vault works on one bank at a time.
  task automatic bank_sequences(int values [14], int row);
    Request requests[$];
    for (int r = 0; r < 14; r++) begin
      Request request = config_request(r, 0, 1'b1, values[r]);
      send_queue.push_back(request);
      requests.push_back(request);
    end
    foreach (requests[i]) wait_answered(requests[i], 2000);
    wait_cycles(70);
    for (int bank = 0; bank < 16; bank++) begin
      requests.delete();
      for (int step = 0; step < 4; step++)
        for (int k = 0; k < 4; k++) begin
          Request request;
          if (bank % 2 == 0) begin
            case (step)
              0: request = read_request(k, line_of(row, 0, bank));
              1: request = read_request(k, line_of(row, 1, bank));
              2: request = read_request(k, line_of(row + 1, 0, bank));
              default: request = write_request(k, line_of(row + 1, 1, bank));
            endcase
          end else begin
            case (step)
              0: request = write_request(k, line_of(row, 0, bank));
              1: request = read_request(k, line_of(row, 1, bank));
              2: request = write_request(k, line_of(row + 1, 0, bank));
              default: request = null;
            endcase
          end
          if (request == null) continue;
          send_queue.push_back(request);
          requests.push_back(request);
        end
      foreach (requests[i]) wait_answered(requests[i], 3000);
    end
  endtask

  // A stream of row-hit reads with one write in it, and the reverse. The odd one out must get
  // the bus once it has waited TURN_WAIT cycles for the direction. The rows are opened first,
  // so the stream also runs past HIT_STREAK columns with no row miss waiting.
  task automatic direction_turns();
    for (int k = 0; k < 4; k++)
      for (int kind = 0; kind < 2; kind++) begin
        Request stream[$];
        Request odd;
        Request opening [2];
        Vault vault = vaults[k];
        Line target;
        longint sent;
        int bank = 2 + 2 * kind;
        int limit;
        for (int b = 0; b < 2; b++) begin
          opening[b] = read_request(k, line_of(400, 30, bank + b));
          send_queue.push_back(opening[b]);
        end
        for (int b = 0; b < 2; b++) wait_answered(opening[b], 2000);
        for (int i = 0; i < 36; i++) begin
          Request request;
          if (i == 10) begin
            odd = (kind == 0) ? write_request(k, line_of(400, 31, bank)) : read_request(k, line_of(400, 31, bank));
            odd.label = (kind == 0) ? "write among reads" : "read among writes";
            send_queue.push_back(odd);
          end
          request = (kind == 0) ? read_request(k, line_of(400, i % 18, bank + i / 18)) : write_request(k, line_of(400, i % 18, bank + i / 18));
          send_queue.push_back(request);
          stream.push_back(request);
        end
        wait_answered(odd, 3000);
        foreach (stream[i]) wait_answered(stream[i], 3000);
        target = vault.line_at(odd.line);
        sent = (kind == 0) ? target.last_wr : target.last_rd;
        limit = REQUEST_READY + TURN_WAIT + vault.value[kind == 0 ? R_T_RTW : R_T_WTR] + 2 * vault.ccd(cycle) + 16;
        if (vault.last_ref[bank] + vault.value[R_T_RFC] >= odd.accepted) limit += vault.value[R_T_RFC] + vault.close_time();
        if (sent - odd.accepted > limit)
          fail($sformatf("vault %0d: %s waited %0d cycles for its column, limit %0d", k, odd.label, sent - odd.accepted, limit));
      end
  endtask

  function automatic int total_columns();
    int sum = 0;
    for (int k = 0; k < 4; k++) sum += vaults[k].column_commands;
    return sum;
  endfunction

  // Asserts rst_cmd_n right after a REF while the vault holds open rows, then reads in the
  // first cycle after the reset.
  task automatic test_block_reset();
    int errors_before;
    int vault = -1;
    int open_banks = 0;
    Request first;
    Request check_write;
    longint start;
    bit reached;
    set_phy(PHY_RANDOM, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    mix_row_base = 100;
    check_write = write_request(2, line_of(99, 3, 3));
    send_queue.push_back(check_write);
    wait_answered(check_write, 2000);
    traffic = TRAFFIC_SPREAD;
    wait_cycles(1000);
    start = cycle;
    while (vault < 0 && cycle - start < 4000) begin
      @(stepped);
      for (int k = 0; k < 4; k++) begin
        int count = 0;
        for (int b = 0; b < 16; b++) count += vaults[k].open[b];
        for (int b = 0; b < 16; b++)
          if (vault < 0 && vaults[k].last_ref[b] == cycle && count > 0) begin
            vault = k;
            open_banks = count;
          end
      end
    end
    reached = (vault >= 0);
    errors_before = errors;
    traffic = TRAFFIC_NONE;
    send_queue.delete();
    assert_block_reset();
    wait_cycles(2);
    first = read_request(2, line_of(99, 3, 3));
    first.label = "first after rst_cmd_n";
    send_queue.push_back(first);
    wait_cycles(10);
    release_block_reset();
    wait_for_initialisation(INIT_WAIT + 100);
    wait_answered(first, 2000);
    if (first.responded && (first.status != ST_CLEAN || first.response_data != check_write.data)) begin
      fail("first read after rst_cmd_n did not return the line written before it");
      reached = 1'b0;
    end
    traffic = TRAFFIC_SPREAD;
    wait_cycles(2500);
    traffic = TRAFFIC_NONE;
    drain(6000);
    report("rst_cmd_open_rows_refresh", reached && errors == errors_before,
           $sformatf("(vault %0d had %0d open banks and a REF in flight; PREA after INIT_WAIT, first read answered)", vault, open_banks));
  endtask

  // One write to each vault, then rst_cmd_n in the write's burst, 3 to 12 cycles after vault 0's
  // WR. The writes to the other vaults follow at the link's pace, so the reset meets every pair of
  // a burst in both CK_DAT phases. Pairs that leave before the data port follows the reset must
  // be the write's own.
  task automatic writes_cut_by_block_reset();
    int errors_before = errors;
    int in_flight = 0;
    traffic = TRAFFIC_NONE;
    drain(4000);
    set_phy(PHY_FAST, 1, 1'b0);
    for (int round = 0; round < 10; round++) begin
      Request writes [4];
      Line target;
      longint start = cycle;
      for (int k = 0; k < 4; k++) begin
        writes[k] = write_request(k, line_of(700 + round, 3, 4 * k + round % 4));
        send_queue.push_back(writes[k]);
      end
      target = vaults[0].line_at(writes[0].line);
      while ((writes[0].accepted == 0 || target.last_wr < writes[0].accepted) && cycle - start < 2000) @(stepped);
      wait_cycles(3 + round);
      for (int k = 0; k < 4; k++)
        if (writes[k].accepted != 0 && vaults[k].line_at(writes[k].line).last_wr >= writes[k].accepted) in_flight++;
      assert_block_reset();
      wait_cycles(10);
      release_block_reset();
      wait_for_initialisation(INIT_WAIT + 100);
    end
    report("writes_cut_by_block_reset", errors == errors_before && in_flight >= 20,
           $sformatf("(10 block resets, %0d WRs sent before the reset, their pairs before the DFI data port followed it checked)", in_flight));
  endtask

  // READ RETURN AT A BLOCK RESET
  // rst_cmd_n is asserted 18 to 28 cycles after the RD of a read, with no scrub and the PHY returning
  // beats 2 CK_DAT cycles after rddata_en, so the vaults see the reset in and around the cycles in which
  // the read's words go to the read-return buffer. The vault's own assertion judges the cycle after
  // each reset cycle, and a read of the same line must come back clean after the reset.
  task automatic read_cut_by_block_reset();
    int errors_before = errors;
    int served = 0;
    Request writes [4];
    traffic = TRAFFIC_NONE;
    ready_percent = 100;
    gap_percent = 0;
    drain(4000);
    set_phy(PHY_FIXED, 2, 1'b0);
    for (int k = 0; k < 4; k++) begin
      writes[k] = write_request(k, line_of(720, 5, 2 * k + 1));
      send_queue.push_back(writes[k]);
    end
    for (int k = 0; k < 4; k++) wait_answered(writes[k], 2000);

    for (int round = 0; round < 11; round++) begin
      int k = round % 4;
      int offset = 18 + round;
      Request cut;
      Request after;
      Line target = vaults[k].line_at(writes[k].line);
      longint start;
      longint issued;

      send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
      wait_cycles(64);
      cut = read_request(k, writes[k].line);
      cut.label = "read cut by rst_cmd_n";
      send_queue.push_back(cut);
      start = cycle;
      while (!(cut.accepted != 0 && target.last_rd >= cut.accepted) && cycle - start < 2000) @(stepped);
      if (cut.accepted == 0 || target.last_rd < cut.accepted) begin
        fail($sformatf("vault %0d: no RD for the read of line %0h within 2000 cycles", k, cut.line));
        continue;
      end
      issued = target.last_rd;
      while (cycle < issued + offset) @(stepped);
      assert_block_reset();
      wait_cycles(10);
      release_block_reset();
      wait_for_initialisation(INIT_WAIT + 100);

      after = read_request(k, writes[k].line);
      after.label = "read after rst_cmd_n";
      send_queue.push_back(after);
      wait_answered(after, 2000);
      if (after.responded && (after.status != ST_CLEAN || after.response_data != writes[k].data))
        fail($sformatf("vault %0d: read after rst_cmd_n %0d cycles after a RD answered status %0d, beats differing %b",
                       k, offset, after.status, beat_differences(writes[k].data, after.response_data)));
      else if (after.responded) served++;
    end
    drain(4000);
    report("read_cut_by_block_reset", errors == errors_before && served == 11,
           $sformatf("(11 block resets from 18 to 28 cycles after a read's RD, PHY at 2 CK_DAT cycles, no scrub; %0d reads after them clean)", served));
  endtask

  task automatic test_data_reset();
    int errors_before = errors;
    int aborted_before;
    Request first;
    Request probe;
    int vault = -1;
    int unsigned line;
    longint start;
    bit mid_ok;
    bit scrub_reached;
    set_phy(PHY_SLOW, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    mix_row_base = 120;

    // mid-traffic reset placed so that a WR sends its first beats 7 cycles after the port
    traffic = TRAFFIC_SPREAD;
    wait_cycles(1500);
    start = cycle;
    while (vault < 0 && cycle - start < 2000) begin
      @(stepped);
      for (int k = 0; k < 4; k++) begin
        int last = vaults[k].recent.size() - 1;
        if (vault < 0 && last >= 0 && vaults[k].recent[last].issued == cycle && vaults[k].recent[last].is_write && vaults[k].recent[last].demand)
          vault = k;
      end
    end
    wait_cycles(vaults[0].value[R_WRITE_LATENCY] - 7);
    vault = -1;
    aborted_before = status_counts[ST_ABORTED];
    assert_data_reset();
    wait_cycles(10);
    release_data_reset();
    first = read_request(1, line_of(mix_row_base, 0, 0));
    first.label = "first after rst_dat_n";
    send_queue.push_front(first);
    wait_cycles(1500);
    traffic = TRAFFIC_NONE;
    drain(6000);

    // a write cut by the reset leaves its line uncorrectable
    begin
      Request readback[$];
      int uncorrectable = 0;
      foreach (aborted_writes[i]) begin
        Request request = read_request(aborted_writes[i].vault, aborted_writes[i].line);
        send_queue.push_back(request);
        readback.push_back(request);
      end
      drain(4000);
      foreach (readback[i]) if (readback[i].status == ST_UNCORRECTABLE) uncorrectable++;
      mid_ok = (errors == errors_before) && first.responded && (status_counts[ST_ABORTED] > aborted_before) && uncorrectable > 0;
      report("rst_dat_mid_traffic", mid_ok,
             $sformatf("(%0d requests aborted, %0d of %0d cut lines read back uncorrectable, first request after the reset answered)",
                       status_counts[ST_ABORTED] - aborted_before, uncorrectable, readback.size()));
    end

    // reset during a scrub rewrite, found as a WR that no demand write explains
    errors_before = errors;
    set_phy(PHY_FAST, 1, 1'b0);
    for (int k = 0; k < 4; k++) begin
      int seen = vaults[k].scrub_reads;
      start = cycle;
      while (vaults[k].scrub_reads == seen && cycle - start < 3000) @(stepped);
      if (vaults[k].scrub_next.size() > 0)
        for (int i = 0; i < 3; i++) vaults[k].inject((vaults[k].scrub_next[0] + 1 + i) & 26'h3ffffff, i, 11 + i, -1);
    end
    start = cycle;
    while (vault < 0 && cycle - start < 6000) begin
      @(stepped);
      for (int k = 0; k < 4; k++) begin
        int last = vaults[k].recent.size() - 1;
        if (vault < 0 && last >= 0 && vaults[k].recent[last].issued == cycle && vaults[k].recent[last].is_write && !vaults[k].recent[last].demand) begin
          vault = k;
          line = vaults[k].recent[last].line;
        end
      end
    end
    scrub_reached = (vault >= 0);
    if (scrub_reached) begin
      int cut_before = vaults[vault].cut_scrub_rewrites;
      int repeated_before = vaults[vault].repeated_scrub_rewrites;
      assert_data_reset();
      wait_cycles(10);
      release_data_reset();
      probe = read_request(vault, line);
      probe.label = "scrubbed line after rst_dat_n";
      send_queue.push_front(probe);
      wait_answered(probe, 3000);
      wait_cycles(200);
      if (vaults[vault].cut_scrub_rewrites == cut_before || vaults[vault].repeated_scrub_rewrites == repeated_before) begin
        scrub_reached = 1'b0;
        fail($sformatf("vault %0d: scrub rewrite of line %0h: cut %0d, repeated %0d", vault, line,
                       vaults[vault].cut_scrub_rewrites - cut_before, vaults[vault].repeated_scrub_rewrites - repeated_before));
      end
      if (probe.responded && (probe.status != ST_CLEAN || !vaults[vault].line_at(line).known || probe.response_data != vaults[vault].line_at(line).candidates[0])) begin
        scrub_reached = 1'b0;
        fail($sformatf("vault %0d: read of line %0h after the cut scrub rewrite returned status %0d", vault, line, probe.status));
      end
    end
    drain(4000);
    report("rst_dat_scrub_rewrite", scrub_reached && errors == errors_before,
           $sformatf("(vault %0d line %0h: rewrite cut, repeated before the demand read, read clean)", vault, line));
  endtask

  // Two link resets in quick succession while completions are held back, then tag reuse.
  task automatic test_link_reset();
    int errors_before;
    Request waiting[$];
    Request reused[$];
    int held = 0;
    int answered = 0;
    int expected = 0;
    bit reached;
    longint first_release;
    int second_epoch;
    set_phy(PHY_RANDOM, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    mix_row_base = 140;
    traffic = TRAFFIC_SPREAD;
    wait_cycles(600);
    traffic = TRAFFIC_NONE;
    wait_sent();
    ready_forced_low = 1'b1;
    for (int i = 0; i < 96; i++) begin
      Request request = read_request(i % 4, line_of(mix_row_base + 8, i / 4, i % 16));
      send_queue.push_back(request);
      waiting.push_back(request);
    end
    wait_cycles(1500);
    errors_before = errors;
    foreach (waiting[i]) if (outstanding.exists(waiting[i].tag) && outstanding[waiting[i].tag] == waiting[i]) held++;

    send_queue.delete();
    assert_link_reset();
    ready_forced_low = 1'b0;
    begin
      Request request = write_request(0, line_of(mix_row_base + 9, 0, 0));
      request.tag = waiting[0].tag;
      request.fixed_tag = 1'b1;
      request.label = "first after the first link reset";
      send_queue.push_back(request);
      reused.push_back(request);
    end
    wait_cycles(10);
    release_link_reset();
    first_release = cycle;
    wait_cycles(20);
    assert_link_reset();
    second_epoch = epoch;
    for (int i = 1; i < 33; i++) begin
      Request request = (i % 2 == 0) ? write_request(i % 4, line_of(mix_row_base + 9, i, i % 16))
                                     : read_request(i % 4, line_of(mix_row_base + 10, i, i % 16));
      request.tag = waiting[i].tag;
      request.fixed_tag = 1'b1;
      request.label = "reused tag after the second link reset";
      send_queue.push_back(request);
      reused.push_back(request);
    end
    wait_cycles(10);
    release_link_reset();
    reached = (held > 0) && (cycle - first_release < 64);

    // A request taken between the two resets belongs to the dropped epoch and needs no response.
    wait_sent();
    foreach (reused[i]) if (reused[i].epoch == second_epoch) begin
      expected++;
      wait_answered(reused[i], 4000);
      if (reused[i].responded) answered++;
    end
    traffic = TRAFFIC_SPREAD;
    wait_cycles(1500);
    traffic = TRAFFIC_NONE;
    drain(6000);
    report("link_resets_stale_epoch", reached && expected >= 32 && errors == errors_before && stale_responses == 0 && answered == expected,
           $sformatf("(%0d reads held across both resets, %0d of %0d reused tags answered, %0d stale responses)", held, answered, expected, stale_responses));

    // A third reset leaves the epoch at its other value. Full queues then show an entry that
    // kept the epoch of an earlier request.
    errors_before = errors;
    assert_link_reset();
    wait_cycles(10);
    release_link_reset();
    fill_queues(18, 1'b0, mix_row_base + 12, 1'b0);
    fill_queues(18, 1'b1, mix_row_base + 12, 1'b0);
    drain(4000);
    report("epoch_in_every_entry", errors == errors_before && link_resets == 3 && stale_responses == 0,
           $sformatf("(third link reset, 144 requests with full queues, %0d stale responses)", stale_responses));

    link_reset_sweep();
  endtask

  // With the link responses held back, counts the requests that the block takes, four vaults in turn.
  task automatic held_capacity(output int taken, input int row);
    Request requests[$];
    ready_forced_low = 1'b1;
    for (int i = 0; i < 30; i++)
      for (int k = 0; k < 4; k++) begin
        Request request = read_request(k, line_of(row, i, (i * 3 + k) % 16));
        send_queue.push_back(request);
        requests.push_back(request);
      end
    wait_cycles(1200);
    taken = 0;
    foreach (requests[i]) if (requests[i].accepted != 0) taken++;
    ready_forced_low = 1'b0;
    drain(6000);
  endtask

  // LINK RESETS ACROSS THE CK_LNK PERIOD
  // A link reset is asserted at each of 32 CK_CMD cycles after a CK_LNK edge while four vaults
  // stream reads, half of them with the link taking responses at random, so it meets the
  // arbiter's reading and deciding stages at every phase. The link must open again within 16
  // cycles of the release, which is 9 for the ports to follow the reset and one CK_LNK period
  // for the epoch toggle, as nothing of the new epoch is outstanding 240 cycles on.
  task automatic link_reset_sweep();
    int errors_before = errors;
    int stale_before = stale_responses;
    int capacity_before;
    int capacity_after;
    int reopen_worst = 0;
    int late_reopen = 0;
    longint window_start;
    int counts [4];
    int slowest;
    real cycles_per_line;
    set_phy(PHY_FIXED, 2, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    held_capacity(capacity_before, mix_row_base + 20);

    for (int offset = 0; offset < 32; offset++) begin
      longint released;
      ready_percent = ((offset / 4) % 2 == 0) ? 100 : 50;
      traffic = TRAFFIC_STREAM;
      wait_cycles(240 + 7 * offset);
      do @(stepped); while (!link_edge);
      wait_cycles(offset);
      traffic = TRAFFIC_NONE;
      send_queue.delete();
      assert_link_reset();
      wait_cycles(8 + offset % 5);
      release_link_reset();
      released = cycle;
      traffic = TRAFFIC_STREAM;
      while (!(link_edge && lnk_req_ready) && cycle - released < 200) @(stepped);
      if (cycle - released > reopen_worst) reopen_worst = cycle - released;
      if (cycle - released > 16) late_reopen++;
    end

    ready_percent = 100;
    traffic = TRAFFIC_STREAM;
    wait_cycles(1000);
    window_start = cycle;
    for (int k = 0; k < 4; k++) counts[k] = read_responses_by_vault[k];
    wait_cycles(3000);
    traffic = TRAFFIC_NONE;
    slowest = 1 << 30;
    for (int k = 0; k < 4; k++) if (read_responses_by_vault[k] - counts[k] < slowest) slowest = read_responses_by_vault[k] - counts[k];
    cycles_per_line = (slowest > 0) ? real'(cycle - window_start) / real'(slowest) : 1.0e9;
    drain(6000);

    // Dropped completions free their queue entries, so the block takes as many requests as before.
    held_capacity(capacity_after, mix_row_base + 21);

    report("link_reset_every_phase", errors == errors_before && stale_responses == stale_before && late_reopen == 0,
           $sformatf("(32 link resets during a stream, link open again within %0d cycles, %0d stale responses)", reopen_worst, stale_responses - stale_before));
    report("link_reset_frees_entries", capacity_after == capacity_before && capacity_before >= 64,
           $sformatf("(%0d requests taken with responses held before the resets, %0d after)", capacity_before, capacity_after));
    report("link_reset_rate_recovers", cycles_per_line <= 18.0,
           $sformatf("(%0.2f cycles per line in the slowest vault after the resets, limit 18)", cycles_per_line));
  endtask

  // RESETS TAKEN WITH THE LINK PORT
  // The partner keeps writes presented back to back while rst_cmd_n or rst_lnk_n alone falls 1 to 4
  // cycles after a CK_LNK edge, in cycle a, and is held low for 12 cycles. lnk_req_ready must fall at
  // the first CK_LNK edge at or after a + 4 and stay low to the release. The request taken at that
  // edge is dropped and never answered, and the one still presented is answered after the reset.
  task automatic reset_taken_with_port();
    int errors_before = errors;
    int stale_before = stale_responses;
    int judged = 0;
    int falls [8];
    set_phy(PHY_RANDOM, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    traffic = TRAFFIC_NONE;
    drain(6000);

    for (int round = 0; round < 8; round++) begin
      bit block = (round < 4);
      int offset = round % 4 + 1;
      int written = 0;
      longint changed;
      longint closing;
      longint fell = FOREVER;
      longint last_taken = 0;
      bit request_open;
      bit reported = 1'b0;
      Request shown;
      string port = block ? "rst_cmd_n" : "rst_lnk_n";

      for (int i = 0; i < 48; i++) send_queue.push_back(write_request(i % 4, line_of(560 + round, i / 4, (i + round) % 16)));
      wait_cycles(80);
      do @(stepped); while (!link_edge);
      wait_cycles(offset);

      // The dividers restart in a + 5 at the start of rst_cmd_n and move an edge due at a + 6 to a + 7.
      changed = cycle;
      closing = last_link_edge + 4;
      while (closing < changed + 4) closing += 4;
      if (block && closing == changed + 6) closing++;

      // Takes over the request port. shown is null when the bench has already counted the request
      // on the port as taken at the next CK_LNK edge, and the reset then orphans it.
      partner_held = 1'b1;
      shown = presenting;
      presenting = null;
      send_queue.delete();
      if (block) assert_block_reset();
      else assert_link_reset();
      request_open = lnk_req_valid && lnk_req_ready;

      // lnk_req_ready changes only at CK_LNK edges, so the cycle in which it is first seen low is the
      // edge at which it fell. The bench sees the edges before it on lnk_phase.
      while (cycle < changed + 12) begin
        @(stepped);
        if (fell == FOREVER && !lnk_req_ready) fell = cycle;
        if ((link_edge || cycle == fell) && request_open) begin
          if (shown != null) orphans[shown.tag] = shown;
          last_taken = cycle;
          shown = write_request(round % 4, line_of(576 + round, written, written % 16));
          shown.tag = 8'(16 * round + written);
          written++;
          lnk_req_valid = 1'b1;
          lnk_req_header = {shown.opcode, shown.address, shown.tag};
          lnk_req_data = shown.data;
        end
        if (fell != FOREVER && cycle > fell && lnk_req_ready && !reported) begin
          reported = 1'b1;
          fail($sformatf("lnk_req_ready high again in cycle %0d, a + %0d, while %s is held low", cycle, cycle - changed, port));
        end
        request_open = lnk_req_valid && lnk_req_ready;
      end
      if (block) release_block_reset();
      else release_link_reset();

      falls[round] = int'(fell - changed);
      if (fell != closing)
        fail($sformatf("lnk_req_ready fell in cycle a + %0d after %s was asserted at the port, the first CK_LNK edge at or after a + 4 is a + %0d",
                       fell - changed, port, closing - changed));
      else if (last_taken != fell)
        fail($sformatf("no request taken at the CK_LNK edge at which lnk_req_ready fell, a + %0d after %s", fell - changed, port));
      else judged++;

      partner_held = 1'b0;
      presenting = shown;
      wait_for_initialisation(INIT_WAIT + 100);
      if (shown != null) wait_answered(shown, 2000);
      if (shown != null && shown.accepted <= changed + 12) fail($sformatf("request taken in cycle %0d, before the release of %s", shown.accepted, port));

      // A late response to a dropped request must arrive before the next round's traffic may reuse its tag.
      wait_cycles(200);
    end
    drain(4000);
    report("reset_taken_with_port", errors == errors_before && judged == 8 && stale_responses == stale_before,
           $sformatf("(lnk_req_ready fell at a + %0d %0d %0d %0d for rst_cmd_n and a + %0d %0d %0d %0d for rst_lnk_n, 1 to 4 cycles after a CK_LNK edge; %0d stale responses)",
                     falls[0], falls[1], falls[2], falls[3], falls[4], falls[5], falls[6], falls[7], stale_responses - stale_before));
  endtask

  // BANK OWNER
  // Read hits to banks 0 to 3 keep the data bus in the read direction. A write hit to the open row
  // of another bank then waits for the direction, or a read hit waits for its turn among the others,
  // when a read of another row of that bank arrives one to four CK_LNK cycles later. The older
  // request is the bank's oldest waiting entry, so no PRE or ACT may reach the bank before its column.
  bit hits_running = 0;

  task automatic bank_owner();
    int errors_before = errors;
    int judged = 0;
    int contested [2] = '{0, 0};
    int taken_early = 0;
    traffic = TRAFFIC_NONE;
    drain(6000);
    set_phy(PHY_FAST, 1, 1'b0);
    for (int k = 0; k < 4; k++) vaults[k].eager = 1'b0;
    for (int r = 0; r < 14; r++) send_config_and_wait(r, 0, 1'b1, register_reset(r));
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
    wait_cycles(70);

    for (int k = 0; k < 4; k++) begin
      Vault vault = vaults[k];
      hits_running = 1'b1;
      fork
        feed_hits(k, 850);
      join_none
      wait_cycles(200);
      for (int round = 0; round < 8; round++) begin
        bit write_first = (round < 4);
        int gap = 1 + round % 4;
        int row_open = 860 + 8 * k + round;
        int row_other = 900 + 8 * k + round;
        int bank = -1;
        Request opener;
        Request older;
        Request younger;
        Line target;
        longint start;
        longint column_at;
        longint stray = NEVER;
        string stray_name;
        bit hit;

        // a bank whose refresh is not due during the round
        while (bank < 0) begin
          for (int i = 0; i < 8 && bank < 0; i++)
            if (refresh_clear(vault, 8 + (round + i) % 8, 800)) bank = 8 + (round + i) % 8;
          if (bank < 0) wait_cycles(50);
        end

        opener = read_request(k, line_of(row_open, 0, bank));
        send_queue.push_back(opener);
        wait_answered(opener, 2000);
        wait_cycles(30);

        older = write_first ? write_request(k, line_of(row_open, 1, bank)) : read_request(k, line_of(row_open, 1, bank));
        older.label = write_first ? "write hit" : "read hit";
        younger = read_request(k, line_of(row_other, 1, bank));
        younger.label = "read of another row";
        send_queue.push_back(older);
        for (int i = 1; i < gap; i++) send_queue.push_back(read_request(k, line_of(850, 31 - i, i % 4)));
        send_queue.push_back(younger);

        start = cycle;
        while (older.accepted == 0 && cycle - start < 2000) @(stepped);
        hit = vault.open[bank] && vault.open_row[bank] == 17'(row_open);
        target = vault.line_at(older.line);
        column_at = NEVER;
        while (column_at == NEVER && cycle - start < 3000) begin
          @(stepped);
          if ((write_first ? target.last_wr : target.last_rd) >= older.accepted) column_at = cycle;
          else if (stray == NEVER && vault.last_pre[bank] >= older.accepted) begin
            stray = vault.last_pre[bank];
            stray_name = "PRE";
          end else if (stray == NEVER && vault.last_act[bank] >= older.accepted) begin
            stray = vault.last_act[bank];
            stray_name = "ACT";
          end
        end
        wait_answered(older, 3000);
        wait_answered(younger, 3000);

        // A refresh of the bank during the round is a rightful owner, so such a round is not judged.
        if (!hit || vault.last_ref[bank] >= older.accepted) continue;
        judged++;
        if (younger.accepted != 0 && column_at > younger.accepted + 8) contested[write_first]++;
        if (stray != NEVER) begin
          taken_early++;
          fail($sformatf("vault %0d: %s to bank %0d in cycle %0d, while the %s taken at cycle %0d to its open row waited for its column (sent in cycle %0d) and a read of another row was taken at cycle %0d",
                         k, stray_name, bank, stray, older.label, older.accepted, column_at, younger.accepted));
        end
      end
      hits_running = 1'b0;
      wait_cycles(400);
    end
    drain(4000);
    report("bank_owner_keeps_its_row", errors == errors_before && judged >= 24 && contested[0] > 0 && contested[1] > 0,
           $sformatf("(%0d rounds judged, %0d with a waiting read hit and %0d with a waiting write hit still waiting when the read of another row arrived, %0d PRE or ACT before the older column)",
                     judged, contested[0], contested[1], taken_early));
  endtask

  // SCRUB READ BEHIND A DEMAND WRITE
  // After a scrub RD, a read of another row of the next scrub line's bank and then a write to that
  // line, sent 0 to 10 cycles later as the rounds go, so the write is queued just before the scrub
  // read of its line. A long tRP keeps the write waiting for its ACT after that scrub read is overdue.
  // Every request must be answered and the scrubber must go on reading.
  task automatic scrub_waits_for_write();
    localparam int INTERVAL = 24;
    localparam int T_RP = 45;
    int errors_before = errors;
    int rounds = 0;
    int met = 0;
    bit stuck = 1'b0;
    traffic = TRAFFIC_NONE;
    drain(4000);
    send_config_and_wait(R_T_RP, 0, 1'b1, T_RP);
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, INTERVAL);

    for (int k = 0; k < 4 && !stuck; k++) begin
      Vault vault = vaults[k];
      for (int round = 0; round < 6 && !stuck; round++) begin
        int seen = vault.scrub_reads;
        int unsigned next;
        int bank;
        longint start = cycle;
        longint write_act;
        Request other;
        Request write;
        Line target;

        while (vault.scrub_reads == seen && cycle - start < 1000) @(stepped);
        if (vault.scrub_reads == seen || vault.scrub_next.size() == 0) begin
          stuck = 1'b1;
          fail($sformatf("vault %0d: no scrub read within 1000 cycles of round %0d", k, round));
          break;
        end
        next = vault.scrub_next[0];
        bank = bank_of(next);
        seen = vault.scrub_reads;
        wait_cycles(2 * round);

        other = read_request(k, line_of(row_of(next) + 40 + round, 7, bank));
        other.label = "read of another row";
        write = write_request(k, next);
        write.label = "write to the next scrub line";
        send_queue.push_back(other);
        send_queue.push_back(write);
        wait_answered(other, 2000);
        wait_answered(write, 2000);
        if (!write.responded) begin
          stuck = 1'b1;
          break;
        end
        target = vault.line_at(next);
        write_act = vault.last_act[bank];
        start = cycle;
        while (vault.scrub_reads < seen + 2 && cycle - start < 1000) @(stepped);
        if (vault.scrub_reads < seen + 2) begin
          stuck = 1'b1;
          fail($sformatf("vault %0d: the scrubber stopped after the write to line %0h was answered", k, next));
        end
        rounds++;
        if (target.last_rd > target.last_wr && write_act > write.accepted + INTERVAL) met++;
      end
    end
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
    send_config_and_wait(R_T_RP, 0, 1'b1, register_reset(R_T_RP));
    drain(4000);
    report("scrub_waits_for_write", errors == errors_before && !stuck && met >= 12,
           $sformatf("(%0d rounds, %0d with the scrub RD after the write's WR and the write's ACT more than scrub_interval %0d after it was taken)",
                     rounds, met, INTERVAL));
  endtask

  // A write hit passes the bank's older read of another row, whose PRE is held by tRAS when the
  // write goes. The PRE must then wait tWTP after the WR. Every bank of every vault, one bank at a time.
  task automatic write_before_older_miss();
    int errors_before = errors;
    int judged = 0;
    traffic = TRAFFIC_NONE;
    drain(4000);
    for (int bank = 0; bank < 16; bank++) begin
      Request first [4];
      Request miss [4];
      Request second [4];
      int row = 600 + 2 * bank;
      for (int k = 0; k < 4; k++) begin
        first[k] = write_request(k, line_of(row, 0, bank));
        miss[k] = read_request(k, line_of(row + 1, 0, bank));
        second[k] = write_request(k, line_of(row, 1, bank));
        send_queue.push_back(first[k]);
        send_queue.push_back(miss[k]);
        send_queue.push_back(second[k]);
      end
      for (int k = 0; k < 4; k++) begin
        Line written;
        Line missed;
        wait_answered(first[k], 3000);
        wait_answered(miss[k], 3000);
        wait_answered(second[k], 3000);
        written = vaults[k].line_at(second[k].line);
        missed = vaults[k].line_at(miss[k].line);
        if (vaults[k].last_ref[bank] < first[k].accepted && written.last_wr >= second[k].accepted && written.last_wr < missed.last_rd)
          judged++;
      end
    end
    drain(4000);
    report("write_hit_then_older_miss", errors == errors_before && judged >= 48,
           $sformatf("(%0d of 64 banks where the younger write hit went before the older read's PRE, which waited tWTP)", judged));
  endtask

  function automatic bit refresh_clear(Vault vault, int bank, int span);
    longint due;
    if (!vault.schedule_known) return 1'b0;
    foreach (vault.due_bank[i]) if (vault.due_bank[i] == bank) return 1'b0;
    due = vault.next_due + ((bank - vault.next_due_bank + 16) % 16) * vault.value[R_REFRESH_INTERVAL];
    return due > cycle + span;
  endfunction

  // Keeps up to ten read hits to one row of banks 0 to 3 of one vault outstanding.
  task automatic feed_hits(int vault, int row);
    Request live[$];
    int count = 0;
    while (hits_running) begin
      int waiting = 0;
      while (live.size() > 0 && live[0].responded) void'(live.pop_front());
      foreach (live[i]) if (!live[i].responded) waiting++;
      if (send_queue.size() == 0 && waiting < 10) begin
        Request request = read_request(vault, line_of(row, (count / 4) % 24, count % 4));
        send_queue.push_back(request);
        live.push_back(request);
        count++;
      end
      @(stepped);
    end
    foreach (live[i]) wait_answered(live[i], 4000);
  endtask

  // LINK PORTS AT A BLOCK RESET
  // The partner keeps writes presented back to back while rst_cmd_n is asserted in each cycle of
  // the CK_LNK period, alone and one cycle after rst_lnk_n. The bench changes a reset port half a
  // cycle before a CK_CMD edge, so the first synchronizer flop takes it at once: for a change of
  // rst_cmd_n in cycle c the dividers restart in c + 5, and CK_LNK rises at the edges of its old
  // phase up to there and next at c + 9. The top's logic sees rst_cmd_n by c + 5 and the whole link
  // is then in reset, so a transfer at a CK_LNK edge from c + 6 on is a fault. Both lnk_req_ready
  // and lnk_rsp_valid must be low from 9 cycles after the first port change.
  task automatic link_ready_at_block_reset();
    int errors_before = errors;
    int judged = 0;
    int taken_in_time = 0;
    int taken_late = 0;
    int responses_late = 0;
    int ports_late = 0;
    set_phy(PHY_RANDOM, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    traffic = TRAFFIC_NONE;
    drain(6000);

    for (int round = 0; round < 8; round++) begin
      bit link_first = (round >= 4);
      int offset = round % 4;
      int written = 0;
      longint first_change;
      longint command_change;
      longint restart;
      longint old_edge;
      bit request_open;
      bit response_open;
      bit port_reported = 1'b0;
      Request shown;
      string resets = link_first ? "rst_lnk_n, and rst_cmd_n a cycle later," : "rst_cmd_n";

      for (int i = 0; i < 48; i++) send_queue.push_back(write_request(i % 4, line_of(520 + round, i / 4, (i + round) % 16)));
      wait_cycles(80);
      do @(stepped); while (!link_edge);
      wait_cycles(offset);

      // The bench takes over the request port with what it shows. When the bench has already
      // counted that request as taken at the next CK_LNK edge, presenting is null.
      partner_held = 1'b1;
      shown = presenting;
      presenting = null;
      send_queue.delete();
      old_edge = last_link_edge;
      first_change = cycle;
      if (link_first) assert_link_reset();
      else assert_block_reset();
      command_change = link_first ? first_change + 1 : first_change;
      restart = command_change + 5;
      request_open = lnk_req_valid && lnk_req_ready;
      response_open = lnk_rsp_valid && lnk_rsp_ready;

      while (cycle < first_change + 40) begin
        bit link_rise;
        @(stepped);
        if (link_first && cycle == first_change + 1) assert_block_reset();
        if (link_first && cycle == first_change + 12) release_link_reset();
        if (cycle == command_change + 12) release_block_reset();

        link_rise = (cycle <= restart) ? (cycle - old_edge) % 4 == 0 : (cycle - restart) % 4 == 0;
        if (link_rise && request_open) begin
          if (cycle >= command_change + 6) begin
            taken_late++;
            fail($sformatf("request taken at the CK_LNK edge of cycle %0d, %0d cycles after %s was asserted at the port",
                           cycle, cycle - first_change, resets));
          end else taken_in_time++;
          shown = write_request(round % 4, line_of(540 + round, written, written % 16));
          written++;
          do shown.tag = 8'($urandom_range(0, 255)); while (outstanding.exists(shown.tag));
          lnk_req_valid = 1'b1;
          lnk_req_header = {shown.opcode, shown.address, shown.tag};
          lnk_req_data = shown.data;
        end
        if (link_rise && response_open && cycle >= command_change + 6) begin
          responses_late++;
          fail($sformatf("response taken at the CK_LNK edge of cycle %0d, %0d cycles after %s was asserted at the port",
                         cycle, cycle - first_change, resets));
        end
        if (cycle >= first_change + 9 && cycle <= command_change + 12 + 9 && (lnk_req_ready || lnk_rsp_valid) && !port_reported) begin
          port_reported = 1'b1;
          ports_late++;
          fail($sformatf("lnk_req_ready %0d and lnk_rsp_valid %0d in cycle %0d, %0d cycles after %s was asserted at the port, limit 9",
                         lnk_req_ready, lnk_rsp_valid, cycle, cycle - first_change, resets));
        end
        request_open = lnk_req_valid && lnk_req_ready;
        response_open = lnk_rsp_valid && lnk_rsp_ready;
      end

      // The request still shown is taken once the block is ready again.
      partner_held = 1'b0;
      presenting = shown;
      wait_for_initialisation(INIT_WAIT + 100);
      if (shown != null) wait_answered(shown, 2000);
      judged++;
    end
    drain(4000);
    report("link_closed_at_block_reset", errors == errors_before && judged == 8,
           $sformatf("(%0d block resets at four CK_LNK phases with writes presented, alone and after rst_lnk_n; %0d requests taken in time, %0d after the top saw rst_cmd_n, %0d responses after it, %0d ports high beyond 9 cycles)",
                     judged, taken_in_time, taken_late, responses_late, ports_late));
  endtask

  // TWO DATA-PATH RESETS CLOSE TOGETHER
  // R1 and R2 read open rows of two banks. A reset from the cycle after R1's RD cuts R1 and holds R2,
  // and a second reset is asserted around the cycle in which R1's window closes and the hold falls,
  // so that it meets R2 in the pick or issue stage. R2 must then be sent after the second reset and
  // complete clean. The second reset moves over eight cycles before the close in every vault.
  task automatic data_resets_close_together();
    int errors_before = errors;
    int held_over = 0;
    int judged = 0;
    set_phy(PHY_FIXED, 4, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    traffic = TRAFFIC_NONE;
    drain(6000);
    send_config_and_wait(R_SCRUB_INTERVAL, 0, 1'b1, 0);
    wait_cycles(400);

    for (int round = 0; round < 32; round++) begin
      int k = round % 4;
      int shift = round / 4 - 6;
      int bank = (2 * round) % 16;
      int row = 560 + round;
      Vault vault = vaults[k];
      Request openers [2];
      Request first;
      Request second;
      Column cut;
      Line first_line;
      Line second_line;
      longint start;
      longint sent;
      longint second_reset;

      for (int b = 0; b < 2; b++) begin
        openers[b] = read_request(k, line_of(row, 0, bank + b));
        send_queue.push_back(openers[b]);
      end
      for (int b = 0; b < 2; b++) wait_answered(openers[b], 2000);
      wait_cycles(40);

      first = read_request(k, line_of(row, 1, bank));
      first.label = "read cut by the first data-path reset";
      second = read_request(k, line_of(row, 1, bank + 1));
      second.label = "read held by the first data-path reset";
      send_queue.push_back(first);
      send_queue.push_back(second);
      first_line = vault.line_at(first.line);
      second_line = vault.line_at(second.line);

      // first reset from the cycle after R1's RD
      start = cycle;
      while (!(first.accepted != 0 && first_line.last_rd >= first.accepted) && cycle - start < 2000) @(stepped);
      sent = first_line.last_rd;
      wait_cycles(1);
      if (second_line.last_rd >= second.accepted && second.accepted != 0) begin
        wait_answered(first, 2000);
        wait_answered(second, 2000);
        continue;
      end
      cut = null;
      foreach (vault.recent[i]) if (vault.recent[i].issued == sent && vault.recent[i].line == first.line) cut = vault.recent[i];
      assert_data_reset();
      wait_cycles(8);
      release_data_reset();

      // second reset around the close of R1's window
      start = cycle;
      while (cut != null && !cut.finished && cycle - start < 400) @(stepped);
      if (cut == null || !cut.finished) begin
        fail($sformatf("vault %0d: the window of the RD at cycle %0d did not close", k, sent));
        continue;
      end
      while (cycle < cut.window_end + shift) @(stepped);
      second_reset = cycle;
      assert_data_reset();
      wait_cycles(8);
      release_data_reset();

      wait_answered(first, 2000);
      wait_answered(second, 2000);
      judged++;
      if (first.responded && first.status != ST_ABORTED)
        fail($sformatf("vault %0d: read with its RD in cycle %0d, cut by the data-path reset from cycle %0d, answered status %0d",
                       k, sent, sent + 1, first.status));
      if (second_line.last_rd >= second_reset + 6) begin
        held_over++;
        if (second.responded && second.status != ST_CLEAN)
          fail($sformatf("vault %0d: read held over two data-path resets (cycles %0d and %0d) and sent in cycle %0d answered status %0d",
                         k, sent + 1, second_reset, second_line.last_rd, second.status));
      end
    end
    drain(4000);
    report("data_resets_close_together", errors == errors_before && judged >= 24 && held_over >= 16,
           $sformatf("(%0d rounds, second reset from 6 cycles before to 1 after the cut read's window closed; %0d held reads sent after the second reset, all clean)",
                     judged, held_over));
  endtask

  // rst_cmd_n INSIDE rst_dat_n
  // rst_dat_n is asserted, rst_cmd_n follows and ends while rst_dat_n is still low. Reads and writes
  // after both resets must be right, idle or in mid-traffic. The gaps cover both CK_DAT phases of
  // each release.
  task automatic block_reset_inside_data_reset();
    int errors_before = errors;
    int lead [8] = '{0, 3, 10, 1, 6, 2, 7, 4};
    int length [8] = '{8, 13, 30, 9, 21, 8, 16, 11};
    int trail [8] = '{1, 40, 2, 7, 1, 16, 33, 4};
    int checked = 0;
    set_phy(PHY_RANDOM, 1, 1'b0);
    ready_percent = 100;
    gap_percent = 0;
    traffic = TRAFFIC_NONE;
    drain(6000);

    for (int round = 0; round < 8; round++) begin
      bit busy = round % 2;
      Request earlier [4];
      Request writes [4];
      Request reads [4];
      Request kept [4];

      for (int k = 0; k < 4; k++) begin
        earlier[k] = write_request(k, line_of(620 + round, 2, k + 4));
        send_queue.push_back(earlier[k]);
      end
      for (int k = 0; k < 4; k++) wait_answered(earlier[k], 2000);
      if (busy) begin
        mix_row_base = 160;
        traffic = TRAFFIC_SPREAD;
        wait_cycles(300);
      end

      assert_data_reset();
      wait_cycles(lead[round]);
      traffic = TRAFFIC_NONE;
      send_queue.delete();
      assert_block_reset();
      wait_cycles(length[round]);
      release_block_reset();
      wait_cycles(trail[round]);
      release_data_reset();

      // a write, a read of it and a read of a line written before the resets, in every vault
      for (int k = 0; k < 4; k++) begin
        writes[k] = write_request(k, line_of(640 + round, 3, k + 8));
        reads[k] = read_request(k, writes[k].line);
        kept[k] = read_request(k, earlier[k].line);
        writes[k].label = "write after rst_cmd_n inside rst_dat_n";
        send_queue.push_back(writes[k]);
        send_queue.push_back(reads[k]);
        send_queue.push_back(kept[k]);
      end
      wait_for_initialisation(INIT_WAIT + 100);
      for (int k = 0; k < 4; k++) begin
        wait_answered(writes[k], 2000);
        wait_answered(reads[k], 2000);
        wait_answered(kept[k], 2000);
        if (writes[k].responded && writes[k].status != ST_CLEAN)
          fail($sformatf("vault %0d: write after the resets answered status %0d", k, writes[k].status));
        if (reads[k].responded && (reads[k].status != ST_CLEAN || reads[k].response_data != writes[k].data))
          fail($sformatf("vault %0d: read after the resets did not return the write before it (status %0d)", k, reads[k].status));
        if (kept[k].responded && (kept[k].status != ST_CLEAN || kept[k].response_data != earlier[k].data))
          fail($sformatf("vault %0d: line written before the resets read back with status %0d, beats differing %b", k, kept[k].status,
                         beat_differences(earlier[k].data, kept[k].response_data)));
        checked++;
      end
      if (busy) begin
        traffic = TRAFFIC_SPREAD;
        wait_cycles(300);
        traffic = TRAFFIC_NONE;
        drain(4000);
      end
    end
    drain(4000);
    report("rst_cmd_inside_rst_dat", errors == errors_before && checked == 32,
           $sformatf("(8 rounds, rst_cmd_n from 0 to 10 cycles into rst_dat_n for 8 to 30 cycles, rst_dat_n released 1 to 40 cycles later, half in mid-traffic; %0d vaults read back right)", checked));
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint limit = 60000;
    void'($value$plusargs("cycles=%d", limit));
    @(stepped);
    while (cycle < limit) @(stepped);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, limit));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // MAIN
  initial begin : main
    cycle = 0;
    errors = 0;
    errors_printed = 0;
    presenting = null;
    if (!$value$plusargs("test=%s", test)) test = "stream";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed * 7919 + test.len()));
    code_setup();
    for (int k = 0; k < 4; k++) vaults[k] = new(k);
    cycle = 0;
    block_asserted = 0;
    block_released = FOREVER;
    link_asserted = 0;
    link_released = FOREVER;
    last_link_reset = 0;
    last_link_edge = 0;
    ready_percent = 100;
    valid_blocked_until = 0;
    for (int k = 0; k < 4; k++) vaults[k].data_reset_asserted();
    start_block();

    case (test)
      "stream": test_stream();
      "latency": test_latency();
      "mix": test_mix();
      "ecc": test_ecc();
      "stall": test_stall();
      "config": test_config();
      "rst_cmd": begin
        test_block_reset();
        link_ready_at_block_reset();
        writes_cut_by_block_reset();
        read_cut_by_block_reset();
      end
      "rst_dat": begin
        test_data_reset();
        data_resets_close_together();
        block_reset_inside_data_reset();
      end
      "rst_lnk": begin
        test_link_reset();
        reset_taken_with_port();
      end
      "mix_lnk": test_mix_link_reset();
      "timing": begin
        test_timing();
        bank_owner();
        scrub_waits_for_write();
        write_before_older_miss();
      end
      "refresh": test_refresh();
      "refresh_postpone": begin
        test_refresh_postpone();
        test_refresh();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // END OF RUN
  task automatic finish_run();
    int missing = 0;
    int odd = 0;
    int columns = 0;
    drain(6000);
    foreach (open_writes[i])
      if (!open_writes[i].at_dram && !open_writes[i].maybe_dropped) begin
        missing++;
        fail($sformatf("write to vault %0d line %0h never reached the DRAM", open_writes[i].vault, open_writes[i].line));
      end
    for (int k = 0; k < 4; k++) begin
      odd += vaults[k].odd_columns;
      columns += vaults[k].column_commands;
      foreach (vaults[k].lines[address]) begin
        Line target = vaults[k].lines[address];
        int interval = vaults[k].longest(R_SCRUB_INTERVAL, target.owed_since);
        if (target.rewrite_owed && cycle - target.owed_since > 2 * interval + 512)
          fail($sformatf("vault %0d: scrub read of line %0h found a correctable error at cycle %0d and no rewrite followed", k, address, target.owed_since));
      end
      phase_faults += vaults[k].phase_faults;
    end
    report("column_commands_even", columns > 0 && odd == 0, $sformatf("(%0d RD and WR, %0d in odd cycles)", columns, odd));
    report("dfi_data_on_ck_dat_edges", data_edge_faults == 0, $sformatf("(%0d changes off a CK_DAT edge)", data_edge_faults));
    report("dfi_read_data_on_ck_dat_edges", read_phase_faults == 0 && read_changes > 0,
           $sformatf("(%0d read input changes, %0d phase faults)", read_changes, read_phase_faults));
    report("link_on_ck_lnk_edges", link_edge_faults == 0 && phase_faults == 0,
           $sformatf("(%0d link changes off a CK_LNK edge, %0d phase faults)", link_edge_faults, phase_faults));
    report("phases_after_rst_cmd", release_phase_faults == 0 && releases_judged > 0,
           $sformatf("(%0d releases of rst_cmd_n, %0d with lnk_phase or dfi{k}_dat_phase off their first edges)", releases_judged, release_phase_faults));
    report("one_response_per_request", response_faults == 0 && missing == 0 && responses > 0,
           $sformatf("(%0d responses, %0d faults, %0d writes lost)", responses, response_faults, missing));
    $display("NOTE run %s: %0d cycles, %0d requests, %0d responses (clean %0d, corrected %0d, uncorrectable %0d, aborted %0d), resets cmd %0d dat %0d lnk %0d",
             test, cycle, request_count, responses, status_counts[0], status_counts[1], status_counts[2], status_counts[3],
             block_resets, data_resets, link_resets);
    for (int k = 0; k < 4; k++) begin
      $display("NOTE vault %0d: ACT %0d PRE %0d RD %0d WR %0d REF %0d PREA %0d, scrub reads %0d, rewrites %0d (cut %0d, repeated %0d, cancelled %0d), inverted beats %0d",
               k, vaults[k].commands["ACT"], vaults[k].commands["PRE"], vaults[k].commands["RD"], vaults[k].commands["WR"],
               vaults[k].commands["REF"], vaults[k].commands["PREA"], vaults[k].scrub_reads, vaults[k].scrub_rewrites,
               vaults[k].cut_scrub_rewrites, vaults[k].repeated_scrub_rewrites, vaults[k].rewrites_cancelled, vaults[k].inverted_beats);
      $display("NOTE vault %0d: refreshes on time %0d, postponed %0d; idle scrub gaps %0d; idle command slots judged %0d",
               k, vaults[k].refreshes_on_time, vaults[k].refreshes_postponed, vaults[k].scrub_gaps_checked, vaults[k].idle_slots_judged);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
