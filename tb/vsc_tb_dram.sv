`timescale 1ns / 1ps

package vsc_tb_dram;
  import vsc_tb_pkg::*;

  typedef struct packed {
    logic cs_n;
    logic act_n;
    logic ras_n;
    logic cas_n;
    logic we_n;
    logic [3:0] bank;
    logic [16:0] address;
    logic [143:0] wrdata;
    logic [1:0] wrdata_en;
    logic [1:0] rddata_en;
    logic phase;
  } dfi_out_t;

  typedef struct packed {
    logic [143:0] rddata;
    logic [1:0] rddata_valid;
  } dfi_in_t;

  typedef struct {
    longint asserted;
    longint released;                   // FOREVER while the port is low
  } reset_span_t;

  typedef enum int {
    PHY_FAST,
    PHY_SLOW,
    PHY_RANDOM,
    PHY_FIXED
  } phy_mode_t;

  typedef struct {
    Column column;
    int pair;
    longint available;                  // the rddata_en cycle of this pair
  } return_pair_t;

  class Vault;
    int index = 0;

    // REGISTERS IN FORCE
    int value[REGISTER_COUNT];
    int previous[REGISTER_COUNT];
    longint requested_at[REGISTER_COUNT];
    longint changed_at[REGISTER_COUNT]; // response seen; NEVER when settled, FOREVER while in flight

    // BANK STATE, KEPT ACROSS EVERY RESET
    bit open[16];
    logic [16:0] open_row[16];
    longint last_act[16];
    longint last_pre[16];
    longint last_rd[16];
    longint last_wr[16];
    longint last_ref[16];
    longint last_actref[16];
    longint last_prea = 0;
    longint last_column = 0;
    longint last_read = 0;
    longint last_write = 0;
    longint act_history[$];
    longint refresh_base[16];
    bit refresh_late[16];

    // BLOCK RESET AND INITIALISATION
    bit block_reset = 0;
    longint block_asserted = 0;
    longint block_released = 0;
    bit block_cut_done = 0;
    longint block_data_idle_from = 0;   // first CK_DAT edge at which the data port must be idle
    int reset_delay = 6;                // cycles from a change of rst_cmd_n to s, as the last release showed
    longint reset_delay_from = FOREVER; // the release of rst_cmd_n whose phase ports gave reset_delay
    longint block_pairs_until = 0;      // last write pair that leaves before the DFI data port follows the reset
    Column cut_writes[$];               // WRs whose windows the block reset cut
    longint cut_writes_judged_at = FOREVER;
    bit initialised = 0;
    longint prea_cycle = 0;
    bit checks_on = 0;

    // DATA-PATH RESETS
    reset_span_t data_resets[$];

    // PHASE
    logic last_phase = '0;
    longint last_toggle = 0;
    bit even = 0;
    bit phase_quiet = 0;                // the dividers may restart near a block reset
    int phase_faults = 0;

    // DATA WINDOWS
    Column read_slot[longint];
    int read_pair[longint];
    Column write_slot[longint];
    int write_pair[longint];
    Column unresolved[$];
    Column recent[$];
    longint read_new_from = 0;          // first RD known to use a new read latency
    longint write_new_from = 0;

    // PHY
    return_pair_t returns[$];
    phy_mode_t phy_mode = PHY_RANDOM;
    int phy_delay = 0;
    bit junk = 0;
    dfi_in_t drive = '0;
    bit launch_late = $test$plusargs("phy_launch_late");  // bad case, each launch one CK_CMD period late
    dfi_in_t late_drive = '0;

    // LINES
    Line lines[int unsigned];

    // SCRUB TRACKING
    longint scrub_base = 0;
    longint last_scrub_read = 0;
    bit scrub_line_known = 0;
    int unsigned scrub_next[$];
    bit scrub_late = 0;
    longint scrub_stopped_at = 0;

    // REQUESTS IN THE VAULT
    Request pending[$];                 // accepted reads and writes without a response, in link order
    longint demand_unknown_until = 0;   // a reset left requests whose fate is unknown
    longint last_busy = 0;              // last cycle with a pending request

    // REFRESH SCHEDULE
    bit schedule_known = 0;
    longint next_due = 0;
    int next_due_bank = 0;
    longint due_at[$];                  // refreshes owed, oldest first
    int due_bank[$];
    bit head_busy = 0;                  // the oldest owed refresh has met demand for its bank
    bit head_reported = 0;
    longint last_refresh = 0;
    longint refresh_starts[$];          // while the schedule is unknown
    int refreshes_on_time = 0;
    int refreshes_postponed = 0;

    // SCRUB PACING
    longint scrub_times[$];             // scrub RDs at the interval in force
    bit scrub_pacing_hold = 0;          // an interval change is in flight
    int scrub_rewrites_seen = 0;
    int scrub_gaps_checked = 0;

    // IDLE COMMAND SLOTS
    bit eager = 0;                      // the test keeps this vault's traffic simple enough to judge
    bit fresh_row[16];                  // opened, and no column has used the row yet
    longint last_bank_command[16];
    longint last_act_or_ref = 0;
    longint read_wait_since = 0;        // a read hit has waited for the bus since
    longint write_wait_since = 0;
    int miss_streak = 0;                // columns sent while a row miss waited
    bit miss_waiting = 0;
    int idle_slots_judged = 0;

    // COUNTS
    int commands[string];
    int column_commands = 0;
    int odd_columns = 0;
    int scrub_reads = 0;
    int scrub_rewrites = 0;
    int cut_scrub_rewrites = 0;
    int repeated_scrub_rewrites = 0;
    int rewrites_cancelled = 0;
    int inverted_beats = 0;

    function new(int vault_index);
      index = vault_index;
      foreach (value[i]) begin
        value[i] = register_reset(i);
        previous[i] = value[i];
        requested_at[i] = NEVER;
        changed_at[i] = NEVER;
      end
      for (int b = 0; b < 16; b++) begin
        open[b] = 1'b0;
        open_row[b] = '0;
        last_act[b] = NEVER;
        last_pre[b] = NEVER;
        last_rd[b] = NEVER;
        last_wr[b] = NEVER;
        last_ref[b] = NEVER;
        last_actref[b] = NEVER;
        refresh_base[b] = NEVER;
        refresh_late[b] = 1'b0;
        fresh_row[b] = 1'b0;
        last_bank_command[b] = NEVER;
      end
      last_prea = NEVER;
      last_act_or_ref = NEVER;
      last_refresh = NEVER;
      last_busy = NEVER;
      demand_unknown_until = NEVER;
      read_wait_since = NEVER;
      write_wait_since = NEVER;
      last_column = NEVER;
      last_read = NEVER;
      last_write = NEVER;
      block_reset = 1'b1;
      block_asserted = 0;
      block_released = FOREVER;
      block_cut_done = 1'b1;
      block_data_idle_from = FOREVER;
      cut_writes_judged_at = FOREVER;
      initialised = 1'b0;
      prea_cycle = NEVER;
      checks_on = 1'b0;
      last_phase = 1'b0;
      last_toggle = NEVER;
      read_new_from = FOREVER;
      write_new_from = FOREVER;
      phy_mode = PHY_RANDOM;
      phy_delay = 1;
      junk = 1'b0;
      drive = '0;
      scrub_base = FOREVER;
      last_scrub_read = NEVER;
      scrub_line_known = 1'b0;
      scrub_stopped_at = FOREVER;
    endfunction

    // REGISTER VIEW
    // A spacing whose first command came before a register write landed may use either value.
    function int spacing(int field, longint first);
      if (first < changed_at[field])
        return (previous[field] < value[field]) ? previous[field] : value[field];
      return value[field];
    endfunction

    function int longest(int field, longint first);
      if (first < changed_at[field])
        return (previous[field] > value[field]) ? previous[field] : value[field];
      return value[field];
    endfunction

    function int ccd(longint first);
      int limit = spacing(R_T_CCD, first);
      return (limit < 8) ? 8 : limit;
    endfunction

    function void config_requested(int field, int new_value);
      previous[field] = value[field];
      value[field] = register_effective(field, new_value);
      requested_at[field] = cycle;
      changed_at[field] = FOREVER;
      if (field == R_SCRUB_INTERVAL) begin
        scrub_stopped_at = FOREVER;
        scrub_pacing_hold = 1'b1;
        scrub_times.delete();
      end
      if (field == R_REFRESH_INTERVAL) lose_schedule();
      if (field == R_READ_LATENCY) read_new_from = FOREVER;
      if (field == R_WRITE_LATENCY) write_new_from = FOREVER;
    endfunction

    function void config_landed(int field);
      changed_at[field] = cycle;
      if (field == R_SCRUB_INTERVAL) begin
        if (value[field] == 0) scrub_stopped_at = cycle + previous[field] + 256;
        if (previous[field] == 0) scrub_base = cycle;
        scrub_late = 1'b0;
        scrub_pacing_hold = 1'b0;
        scrub_times.delete();
      end
    endfunction

    function bit registers_moving();
      foreach (changed_at[i]) if (changed_at[i] == FOREVER || (changed_at[i] != NEVER && cycle < changed_at[i] + 64)) return 1'b1;
      return 1'b0;
    endfunction

    function void registers_reset();
      foreach (value[i]) begin
        value[i] = register_reset(i);
        previous[i] = value[i];
        requested_at[i] = NEVER;
        changed_at[i] = NEVER;
      end
      read_new_from = FOREVER;
      write_new_from = FOREVER;
      scrub_stopped_at = FOREVER;
    endfunction

    // LINES
    function Line line_at(int unsigned address);
      if (!lines.exists(address)) begin
        Line fresh = new();
        fresh.candidates.push_back(initial_line(index, address));
        fresh.raw = encode_line(fresh.candidates[0]);
        fresh.known = 1'b1;
        lines[address] = fresh;
      end
      return lines[address];
    endfunction

    function void inject(int unsigned address, int beat, int first_bit, int second_bit);
      Line target = line_at(address);
      target.raw[72*beat + first_bit] = ~target.raw[72*beat + first_bit];
      if (second_bit >= 0) target.raw[72*beat + second_bit] = ~target.raw[72*beat + second_bit];
      target.rewrite_allowed = 1'b0;
      target.rewrite_owed = 1'b0;
    endfunction

    // RESETS
    function void block_reset_asserted();
      block_reset = 1'b1;
      block_asserted = cycle;
      block_released = FOREVER;
      block_cut_done = 1'b0;
      block_data_idle_from = FOREVER;
      block_pairs_until = cycle + reset_delay + 2;
    endfunction

    function void block_reset_released();
      block_reset = 1'b0;
      block_released = cycle;
    endfunction

    function void data_reset_asserted();
      reset_span_t span;
      span.asserted = cycle;
      span.released = FOREVER;
      data_resets.push_back(span);
    endfunction

    function void data_reset_released();
      if (data_resets.size() > 0) data_resets[data_resets.size() - 1].released = cycle;
      scrub_base = cycle + 64;
      scrub_late = 1'b0;
    endfunction

    // 2 if the window [start, finish] certainly overlaps a data-path reset as the vault sees
    // it, 1 if it may, 0 if it cannot. The vault sees a port change 3 to 5 cycles later, and
    // two more cycles either way cover where the block samples the last beats.
    function int span_overlap(reset_span_t span, longint start, longint finish);
      longint seen_release_early = (span.released == FOREVER) ? FOREVER : span.released + 1;
      longint seen_release_late = (span.released == FOREVER) ? FOREVER : span.released + 7;
      if (start < seen_release_early && finish >= span.asserted + 9) return 2;
      if (start < seen_release_late && finish >= span.asserted + 1) return 1;
      return 0;
    endfunction

    function int data_reset_overlap(longint start, longint finish);
      int result = 0;
      foreach (data_resets[i]) begin
        int overlap = span_overlap(data_resets[i], start, finish);
        if (overlap > result) result = overlap;
      end
      return result;
    endfunction

    // The vault's CK_CMD logic sees a port change from cycle a+4 or a+5, so its registers show it from a+6 at the
    // latest. The data path's CK_DAT registers follow two CK_DAT edges later, by a+9.
    function bit data_reset_seen(longint at);
      foreach (data_resets[i])
        if (at >= data_resets[i].asserted + 6 && (data_resets[i].released == FOREVER || at < data_resets[i].released + 4))
          return 1'b1;
      return 1'b0;
    endfunction

    // STEP, AT THE MIDDLE OF EVERY CK_CMD CYCLE
    function dfi_in_t step(dfi_out_t port);
      longint n = cycle;

      track_phase(port.phase);

      if (block_reset && !block_cut_done && n >= block_asserted + 6) cut_for_block_reset();
      if (n >= cut_writes_judged_at) judge_cut_writes();

      if (checks_on) begin
        command(port);
        data(port);
        deadlines();
        slots(!port.cs_n);
      end

      if (even) phy();
      if (launch_late) begin
        dfi_in_t launched = late_drive;
        late_drive = drive;
        return launched;
      end
      return drive;
    endfunction

    function void track_phase(logic phase);
      longint n = cycle;
      phase_quiet = (n < block_asserted + 3) ? 1'b0 : (block_reset || n < block_released + 12);
      even = (phase != last_phase);
      if (checks_on && !phase_quiet) begin
        if (even && n - last_toggle == 1) begin
          phase_faults++;
          fail($sformatf("vault %0d: dfi_dat_phase toggled in two consecutive CK_CMD cycles", index));
        end
        if (!even && n - last_toggle >= 2) begin
          phase_faults++;
          fail($sformatf("vault %0d: dfi_dat_phase held for more than two CK_CMD cycles", index));
        end
      end
      if (even) last_toggle = n;
      last_phase = phase;
    endfunction

    // Drop the data windows that the block reset has cut; the DRAM keeps its banks. The DFI data
    // port follows the reset from the first CK_DAT cycle at or after s + 3, so write pairs due up
    // to s + 2 still leave, with their own write's data.
    function void cut_for_block_reset();
      longint n = cycle;
      longint late[$];
      block_cut_done = 1'b1;
      foreach (recent[i]) begin
        if (!recent[i].finished) begin
          recent[i].cut_by_block_reset = 1'b1;
          recent[i].finished = 1'b1;
          recent[i].window_end = n;
          if (recent[i].is_write) begin
            Line target = line_at(recent[i].line);
            target.known = 1'b0;
            target.candidates.delete();
            cut_writes.push_back(recent[i]);
          end
        end
      end
      cut_writes_judged_at = block_pairs_until + 1;
      read_slot.delete();
      read_pair.delete();
      foreach (write_slot[at]) if (at > block_pairs_until) late.push_back(at);
      foreach (late[i]) begin
        write_slot.delete(late[i]);
        write_pair.delete(late[i]);
      end
      unresolved.delete();
      recent.delete();
      registers_reset();
      initialised = 1'b0;
      scrub_line_known = 1'b0;
      scrub_next.delete();
      scrub_base = FOREVER;
      lose_schedule();
      scrub_times.delete();
      scrub_pacing_hold = 1'b0;
    endfunction

    // COMMAND PORT
    function void command(dfi_out_t port);
      longint n = cycle;
      bit idle_required = block_reset ? (n >= block_asserted + 6) : (!initialised && n >= block_asserted + 6);
      if (port.cs_n) begin
        if (!(port.act_n && port.ras_n && port.cas_n && port.we_n && port.bank == 0 && port.address == 0))
          fail($sformatf("vault %0d: DFI command pins not at their idle values while cs_n is high", index));
        return;
      end
      if (trace) $display("TRACE %0d vault %0d cmd act_n %b ras_n %b cas_n %b we_n %b bank %0d address %h", cycle, index,
                          port.act_n, port.ras_n, port.cas_n, port.we_n, port.bank, port.address);

      if (!port.act_n) begin
        if (!(port.ras_n && port.cas_n && port.we_n)) begin
          fail($sformatf("vault %0d: illegal command encoding with act_n low", index));
          return;
        end
        if (guard_init("ACT", idle_required)) return;
        activate(port.bank, port.address);
      end else if (port.ras_n && !port.cas_n) begin
        if (guard_init(port.we_n ? "RD" : "WR", idle_required)) return;
        column(port.bank, port.address, !port.we_n);
      end else if (!port.ras_n && port.cas_n && !port.we_n) begin
        if (port.address[10]) begin
          if (port.bank != 0 || port.address != 17'h00400)
            fail($sformatf("vault %0d: PREA with bank or address bits other than bit 10 set", index));
          precharge_all(idle_required);
        end else begin
          if (port.address != 0) fail($sformatf("vault %0d: PRE with a non-zero address", index));
          if (guard_init("PRE", idle_required)) return;
          precharge(port.bank);
        end
      end else if (!port.ras_n && !port.cas_n && port.we_n) begin
        if (port.address != 0) fail($sformatf("vault %0d: REF with a non-zero address", index));
        if (guard_init("REF", idle_required)) return;
        refresh(port.bank);
      end else begin
        fail($sformatf("vault %0d: illegal command encoding ras_n %b cas_n %b we_n %b", index, port.ras_n, port.cas_n, port.we_n));
      end
    endfunction

    function bit guard_init(string name, bit idle_required);
      if (idle_required) begin
        fail($sformatf("vault %0d: %s sent during reset or before the initial PREA", index, name));
        commands[name]++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void spacing_check(string rule, longint first, int limit);
      longint n = cycle;
      if (first != NEVER && n - first < limit)
        fail($sformatf("vault %0d: %s is %0d cycles, below %0d", index, rule, n - first, limit));
    endfunction

    function void refresh_guard(int bank, string name);
      spacing_check($sformatf("REF to %s on bank %0d", name, bank), last_ref[bank], spacing(R_T_RFC, last_ref[bank]));
    endfunction

    function void activate(logic [3:0] bank, logic [16:0] row);
      longint n = cycle;
      commands["ACT"]++;
      if (open[bank]) fail($sformatf("vault %0d: ACT to bank %0d, which has row %0h open", index, bank, open_row[bank]));
      spacing_check($sformatf("PRE to ACT on bank %0d", bank), last_pre[bank], spacing(R_T_RP, last_pre[bank]));
      spacing_check("PREA to ACT", last_prea, spacing(R_T_RP, last_prea));
      spacing_check($sformatf("ACT to ACT on bank %0d", bank), last_act[bank], spacing(R_T_RC, last_act[bank]));
      refresh_guard(bank, "ACT");
      for (int b = 0; b < 16; b++)
        if (b != bank)
          spacing_check($sformatf("ACT or REF on bank %0d to ACT on bank %0d", b, bank), last_actref[b], spacing(R_T_RRD, last_actref[b]));
      if (act_history.size() >= 4)
        spacing_check("first to fifth ACT", act_history[act_history.size() - 4], spacing(R_T_FAW, act_history[act_history.size() - 4]));
      act_history.push_back(n);
      if (act_history.size() > 4) void'(act_history.pop_front());
      open[bank] = 1'b1;
      open_row[bank] = row;
      last_act[bank] = n;
      last_actref[bank] = n;
      fresh_row[bank] = 1'b1;
      last_bank_command[bank] = n;
      last_act_or_ref = n;
      miss_streak = 0;
    endfunction

    function void precharge(logic [3:0] bank);
      commands["PRE"]++;
      if (open[bank]) begin
        spacing_check($sformatf("ACT to PRE on bank %0d", bank), last_act[bank], spacing(R_T_RAS, last_act[bank]));
        spacing_check($sformatf("RD to PRE on bank %0d", bank), last_rd[bank], spacing(R_T_RTP, last_rd[bank]));
        spacing_check($sformatf("WR to PRE on bank %0d", bank), last_wr[bank], spacing(R_T_WTP, last_wr[bank]));
      end
      refresh_guard(bank, "PRE");
      open[bank] = 1'b0;
      last_pre[bank] = cycle;
      fresh_row[bank] = 1'b0;
      last_bank_command[bank] = cycle;
      miss_streak = 0;
    endfunction

    function void precharge_all(bit idle_required);
      longint n = cycle;
      commands["PREA"]++;
      if (block_reset) begin
        fail($sformatf("vault %0d: PREA while rst_cmd_n is asserted", index));
        return;
      end
      // The vault sees the end of the reset from s = a + 5 or a + 6, waits INIT_WAIT cycles and
      // shows PREA one cycle after its logic, in cycle s + INIT_WAIT + 1 exactly. The phase ports give s
      // for each release 18 cycles after it; a PREA after a release that they did not give s for fails.
      if (!initialised) begin
        if (reset_delay_from != block_released)
          fail($sformatf("vault %0d: PREA %0d cycles after rst_cmd_n ended, whose s the phase ports did not show",
                         index, n - block_released));
        else if (n != block_released + reset_delay + INIT_WAIT + 1)
          fail($sformatf("vault %0d: PREA %0d cycles after rst_cmd_n ended, in cycle s + %0d; expected s + %0d (s = a + %0d)",
                         index, n - block_released, n - block_released - reset_delay, INIT_WAIT + 1, reset_delay));
      end
      for (int b = 0; b < 16; b++) begin
        if (open[b]) begin
          spacing_check($sformatf("ACT to PREA, bank %0d", b), last_act[b], spacing(R_T_RAS, last_act[b]));
          spacing_check($sformatf("RD to PREA, bank %0d", b), last_rd[b], spacing(R_T_RTP, last_rd[b]));
          spacing_check($sformatf("WR to PREA, bank %0d", b), last_wr[b], spacing(R_T_WTP, last_wr[b]));
        end
        refresh_guard(b, "PREA");
        open[b] = 1'b0;
        fresh_row[b] = 1'b0;
      end
      last_prea = n;
      if (!initialised) begin
        initialised = 1'b1;
        prea_cycle = n;
        for (int b = 0; b < 16; b++) begin
          refresh_base[b] = n + value[R_T_RP];
          refresh_late[b] = 1'b0;
        end
        scrub_base = n + value[R_T_RP];
        scrub_late = 1'b0;
        last_scrub_read = NEVER;
        start_schedule(n + value[R_T_RP]);
        scrub_times.delete();
        scrub_times.push_back(n + value[R_T_RP]);
      end
    endfunction

    function void refresh(logic [3:0] bank);
      longint n = cycle;
      commands["REF"]++;
      if (open[bank]) fail($sformatf("vault %0d: REF to bank %0d, which has a row open", index, bank));
      spacing_check($sformatf("PRE to REF on bank %0d", bank), last_pre[bank], spacing(R_T_RP, last_pre[bank]));
      spacing_check("PREA to REF", last_prea, spacing(R_T_RP, last_prea));
      refresh_guard(bank, "REF");
      for (int b = 0; b < 16; b++)
        if (b != bank)
          spacing_check($sformatf("ACT or REF on bank %0d to REF on bank %0d", b, bank), last_actref[b], spacing(R_T_RRD, last_actref[b]));
      refresh_done(bank);
      last_ref[bank] = n;
      last_actref[bank] = n;
      refresh_base[bank] = n;
      refresh_late[bank] = 1'b0;
      last_bank_command[bank] = n;
      last_act_or_ref = n;
    endfunction

    function void column(logic [3:0] bank, logic [16:0] address, bit is_write);
      longint n = cycle;
      Column entry;
      Line target;
      int latency_register = is_write ? R_WRITE_LATENCY : R_READ_LATENCY;
      string name = is_write ? "WR" : "RD";

      commands[name]++;
      column_commands++;
      if (!even) begin
        odd_columns++;
        fail($sformatf("vault %0d: %s in an odd cycle", index, name));
      end
      if (address[16:8] != 0 || address[2:0] != 0)
        fail($sformatf("vault %0d: %s address %0h has bits set outside [7:3]", index, name, address));
      if (!open[bank]) fail($sformatf("vault %0d: %s to bank %0d, which is closed", index, name, bank));
      spacing_check($sformatf("ACT to %s on bank %0d", name, bank), last_act[bank], spacing(R_T_RCD, last_act[bank]));
      refresh_guard(bank, name);
      spacing_check($sformatf("column command to %s", name), last_column, ccd(last_column));
      if (is_write) spacing_check("RD to WR", last_read, spacing(R_T_RTW, last_read));
      else spacing_check("WR to RD", last_write, spacing(R_T_WTR, last_write));

      if (data_reset_seen(n))
        fail($sformatf("vault %0d: %s while the data-path reset is seen", index, name));
      foreach (data_resets[i]) begin
        if (n >= data_resets[i].asserted + 6) begin
          foreach (recent[j]) begin
            if (recent[j].issued < data_resets[i].asserted + 6 && recent[j].window_end >= n && !recent[j].cut_by_block_reset)
              fail($sformatf("vault %0d: %s before the window of the %s at cycle %0d, open at the data-path reset, has closed",
                             index, name, recent[j].is_write ? "WR" : "RD", recent[j].issued));
          end
        end
      end

      last_column = n;
      if (is_write) begin
        last_write = n;
        last_wr[bank] = n;
      end else begin
        last_read = n;
        last_rd[bank] = n;
      end
      fresh_row[bank] = 1'b0;
      last_bank_command[bank] = n;
      if (miss_waiting) miss_streak++;

      entry = new();
      entry.is_write = is_write;
      entry.issued = n;
      entry.bank = bank;
      entry.line = (int'(open_row[bank]) << 9) | (int'(address[7:3]) << 4) | int'(bank);
      target = line_at(entry.line);

      // latency in force, or both values while a change is in flight
      entry.latency_low = value[latency_register];
      entry.latency_high = value[latency_register];
      if (n < requested_at[latency_register]) begin
        entry.latency_low = previous[latency_register];
        entry.latency_high = previous[latency_register];
      end else if (n < changed_at[latency_register] && n <= (is_write ? write_new_from : read_new_from)) begin
        entry.latency_low = (previous[latency_register] < value[latency_register]) ? previous[latency_register] : value[latency_register];
        entry.latency_high = (previous[latency_register] > value[latency_register]) ? previous[latency_register] : value[latency_register];
      end
      if (entry.latency_low == entry.latency_high) schedule(entry, entry.latency_low);
      else unresolved.push_back(entry);
      recent.push_back(entry);
      while (recent.size() > 24 && recent[0].finished) void'(recent.pop_front());

      if (is_write) begin
        entry.demand = (target.writes.size() > 0);
        if (entry.demand) claim_column(entry.line, OP_WRITE);
        entry.raw = target.raw;
        entry.scrub_possible = target.repeat_due || target.rewrite_allowed;
        entry.scrub_data = target.repeat_due ? target.repeat_data : target.rewrite_data;
        entry.scrub_repeat = target.repeat_due;
        foreach (target.writes[k]) entry.sources.push_back(target.writes[k].data);
        if (entry.scrub_possible) entry.sources.push_back(entry.scrub_data);
        entry.scrub_read_at = target.rewrite_owed ? target.owed_since : NEVER;
        target.last_wr = n;
      end else begin
        read_issued(entry, target);
        target.last_rd = n;
      end
    endfunction

    function void read_issued(Column entry, Line target);
      line_result_t contents;
      entry.raw = target.raw;
      contents = decode_line(target.raw);
      entry.demand = (target.reads_pending > 0) && !demand_reads_held(entry.line);
      if (entry.demand) begin
        claim_column(entry.line, OP_READ);
        target.reads_pending--;
        note_demand_read_at_scrub_line(entry.line);
      end
      if (target.repeat_due)
        fail($sformatf("vault %0d: RD of line %0h before its cut scrub rewrite was repeated", index, entry.line));
      if (entry.demand && target.rewrite_owed && target.writes.size() == 0)
        fail($sformatf("vault %0d: demand RD of line %0h passed its pending scrub rewrite", index, entry.line));
      if (!entry.demand) scrub_read(entry, contents);
      target.rewrite_allowed = (contents.status == ST_CORRECTED);
      if (target.rewrite_allowed) target.rewrite_data = contents.data;
      if (!entry.demand) begin
        target.scrub_read_seen = 1'b1;
        target.rewrite_owed = (contents.status == ST_CORRECTED);
        target.owed_since = cycle;
        target.write_after_scrub = null;
      end
      target.reads.push_back(entry);
    endfunction

    // A demand read waits for the WR of every older demand write to its line, so a RD that comes
    // while all such reads wait can only be the scrubber's. After a reset the bench no longer knows
    // which orphaned requests reached the vault, because the link drops those it still holds, so no
    // read counts as held until they have gone.
    function bit demand_reads_held(int unsigned address);
      bit found = 1'b0;
      if (cycle < demand_unknown_until) return 1'b0;
      foreach (pending[i]) begin
        Request read = pending[i];
        bit held = 1'b0;
        if (read.opcode != OP_READ || read.line != address || read.column_seen) continue;
        found = 1'b1;
        foreach (pending[j])
          if (pending[j].opcode == OP_WRITE && pending[j].line == address && !pending[j].column_seen
              && pending[j].accepted < read.accepted) held = 1'b1;
        if (!held) return 1'b0;
      end
      return found;
    endfunction

    function void claim_column(int unsigned address, logic [1:0] opcode);
      foreach (pending[i])
        if (pending[i].opcode == opcode && pending[i].line == address && !pending[i].column_seen) begin
          pending[i].column_seen = 1'b1;
          return;
        end
    endfunction

    // A RD that no demand read explains is the scrubber's, and walks the lines in order.
    function void scrub_read(Column entry, line_result_t contents);
      longint n = cycle;
      bit in_order = !scrub_line_known;
      scrub_reads++;
      if (n >= scrub_stopped_at)
        fail($sformatf("vault %0d: scrub RD of line %0h while scrub_interval is 0", index, entry.line));
      foreach (scrub_next[i]) if (scrub_next[i] == entry.line) in_order = 1'b1;
      if (!in_order)
        fail($sformatf("vault %0d: scrub RD of line %0h out of order (expected %0h)", index, entry.line, scrub_next[0]));
      scrub_next.delete();
      scrub_next.push_back((entry.line + 1) & 26'h3ffffff);
      scrub_line_known = 1'b1;
      last_scrub_read = n;
      scrub_late = 1'b0;
      scrub_pacing(n);
    endfunction

    // Scrub reads are queued at least scrub_interval apart and each is sent within one interval
    // plus the time to get its bank, so no two reads apart from the neighbours of a third can be
    // closer than one interval less that time. On an idle vault they keep the interval exactly,
    // up to the bank's state at each read.
    function void scrub_pacing(longint n);
      int interval = value[R_SCRUB_INTERVAL];
      int bank_time = longest(R_T_RFC, n) + longest(R_T_WTP, n) + longest(R_T_RP, n) + longest(R_T_RCD, n) + 32;
      int size;
      if (scrub_pacing_hold || interval == 0) return;
      scrub_times.push_back(n);
      size = scrub_times.size();
      if (size >= 3 && n - scrub_times[size - 3] < interval - bank_time)
        fail($sformatf("vault %0d: scrub reads at cycles %0d and %0d with one between, below scrub_interval %0d", index,
                       scrub_times[size - 3], n, interval));
      if (size >= 2 && interval >= 256 && last_busy < scrub_times[size - 2] - 64 && scrub_rewrites == scrub_rewrites_seen) begin
        longint gap = n - scrub_times[size - 2];
        scrub_gaps_checked++;
        if (gap < interval - bank_time || gap > interval + bank_time)
          fail($sformatf("vault %0d: idle vault sent scrub reads %0d cycles apart, scrub_interval is %0d", index, gap, interval));
      end
      scrub_rewrites_seen = scrub_rewrites;
      if (size > 3) void'(scrub_times.pop_front());
    endfunction

    // A demand RD of the line that the scrubber reads next may have been the scrub read.
    function void note_demand_read_at_scrub_line(int unsigned address);
      if (scrub_line_known && scrub_next.size() > 0 && scrub_next[0] == address) begin
        scrub_next.push_back((address + 1) & 26'h3ffffff);
        scrub_times.delete();
      end
    endfunction

    function void schedule(Column entry, int latency);
      entry.latency = latency;
      for (int p = 0; p < 4; p++) begin
        longint at = entry.issued + latency + 2 * p;
        if (entry.is_write) begin
          if (write_slot.exists(at)) fail($sformatf("vault %0d: two WR windows meet at cycle %0d", index, at));
          write_slot[at] = entry;
          write_pair[at] = p;
        end else begin
          if (read_slot.exists(at)) fail($sformatf("vault %0d: two RD windows meet at cycle %0d", index, at));
          read_slot[at] = entry;
          read_pair[at] = p;
        end
      end
      if (entry.is_write) entry.window_end = entry.issued + latency + 7;
    endfunction

    // DATA PORT
    function void data(dfi_out_t port);
      longint n = cycle;
      bit relaxed = block_reset && n >= block_asserted + 3;
      bit idle;
      if (block_reset && even && n >= block_asserted + 9 && block_data_idle_from == FOREVER) block_data_idle_from = n;
      idle = block_reset && n >= block_data_idle_from;

      if (port.wrdata_en == 2'b00 && port.wrdata != 0)
        fail($sformatf("vault %0d: wrdata not zero while wrdata_en is 00", index));
      if (port.wrdata_en != 2'b00 && port.wrdata_en != 2'b11)
        fail($sformatf("vault %0d: wrdata_en is %b", index, port.wrdata_en));
      if (port.rddata_en != 2'b00 && port.rddata_en != 2'b11)
        fail($sformatf("vault %0d: rddata_en is %b", index, port.rddata_en));
      if (idle && (port.wrdata_en != 0 || port.rddata_en != 0))
        fail($sformatf("vault %0d: DFI data enables raised during rst_cmd_n", index));
      if (trace && (port.wrdata_en != 0 || port.rddata_en != 0))
        $display("TRACE %0d vault %0d wrdata_en %b rddata_en %b even %0d", cycle, index, port.wrdata_en, port.rddata_en, even);
      if (!even) return;

      // resolve latencies in flight from the enables
      for (int i = 0; i < unresolved.size(); i++) begin
        Column entry = unresolved[i];
        if (entry.issued + entry.latency_low == n) begin
          bit seen = entry.is_write ? (port.wrdata_en == 2'b11 && !write_slot.exists(n)) : (port.rddata_en == 2'b11 && !read_slot.exists(n));
          resolve(entry, seen);
          unresolved.delete(i);
          i--;
        end
      end

      if (read_slot.exists(n)) begin
        Column entry = read_slot[n];
        int pair = read_pair[n];
        if (port.rddata_en != 2'b11 && !relaxed)
          fail($sformatf("vault %0d: rddata_en low at cycle RD+%0d (RD at cycle %0d)", index, n - entry.issued, entry.issued));
        begin
          return_pair_t item;
          item.column = entry;
          item.pair = pair;
          item.available = n;
          returns.push_back(item);
        end
        read_slot.delete(n);
        read_pair.delete(n);
      end else if (port.rddata_en != 2'b00 && !relaxed) begin
        fail($sformatf("vault %0d: rddata_en high with no RD RL cycles before", index));
      end

      if (write_slot.exists(n)) begin
        Column entry = write_slot[n];
        int pair = write_pair[n];
        if (port.wrdata_en != 2'b11) begin
          if (!relaxed || (block_reset && n <= block_pairs_until))
            fail($sformatf("vault %0d: wrdata_en low at cycle WR+%0d (WR at cycle %0d)", index, n - entry.issued, entry.issued));
        end else begin
          write_beats(entry, pair, port.wrdata);
        end
        if (pair == 3) finish_write(entry);
        write_slot.delete(n);
        write_pair.delete(n);
      end else if (port.wrdata_en != 2'b00 && !relaxed) begin
        fail($sformatf("vault %0d: wrdata_en high with no WR WL cycles before", index));
      end
    endfunction

    // Once one command has used a new latency, every later one uses it too.
    function void resolve(Column entry, bit low_seen);
      int field = entry.is_write ? R_WRITE_LATENCY : R_READ_LATENCY;
      int chosen = low_seen ? entry.latency_low : entry.latency_high;
      if (chosen == value[field]) begin
        if (entry.is_write && entry.issued < write_new_from) write_new_from = entry.issued;
        if (!entry.is_write && entry.issued < read_new_from) read_new_from = entry.issued;
      end
      schedule(entry, chosen);
    endfunction

    function void write_beats(Column entry, int pair, logic [143:0] wrdata);
      longint n = cycle;
      bit may_invert = 1'b0;
      bit must_invert = 1'b0;
      Line target = line_at(entry.line);
      foreach (data_resets[i]) begin
        int overlap = span_overlap(data_resets[i], entry.issued, entry.issued + entry.latency + 7);
        if (overlap > 0 && n >= data_resets[i].asserted + 4) may_invert = 1'b1;
        if (overlap == 2 && n >= data_resets[i].asserted + 9) must_invert = 1'b1;
      end
      for (int half = 0; half < 2; half++) begin
        int beat = 2 * pair + half;
        logic [71:0] word = wrdata[72*half +: 72];
        bit normal = (word[71:64] == check_bits(word[63:0]));
        bit inverted = (word[71:64] == ~check_bits(word[63:0]));
        entry.raw[72*beat +: 72] = word;
        entry.beats_received[beat] = 1'b1;
        target.raw[72*beat +: 72] = word;
        if (inverted) begin
          entry.beats_inverted[beat] = 1'b1;
          inverted_beats++;
        end
        if (!normal && !inverted) begin
          entry.beats_bad[beat] = 1'b1;
          fail($sformatf("vault %0d: WR beat %0d of line %0h has check bits that match neither the code nor its inverse", index, beat, entry.line));
        end else if (inverted && !may_invert) begin
          fail($sformatf("vault %0d: WR beat %0d of line %0h has inverted check bits outside a data-path reset", index, beat, entry.line));
        end else if (normal && must_invert) begin
          fail($sformatf("vault %0d: WR beat %0d of line %0h sent after the data-path reset without inverted check bits", index, beat, entry.line));
        end
      end
    endfunction

    // Beats of a cut WR that reached the port must belong to one of the lines it could carry.
    function void judge_cut_writes();
      cut_writes_judged_at = FOREVER;
      foreach (cut_writes[i]) begin
        Column entry = cut_writes[i];
        bit explained = 1'b1;
        if (entry.beats_received != 0 && entry.sources.size() > 0) begin
          explained = 1'b0;
          foreach (entry.sources[k]) if (beats_match(entry, entry.sources[k])) explained = 1'b1;
        end
        if (!explained)
          fail($sformatf("vault %0d: WR at cycle %0d to line %0h, cut by rst_cmd_n, sent beats (received %b) that match none of its writes",
                         index, entry.issued, entry.line, entry.beats_received));
      end
      cut_writes.delete();
    endfunction

    function bit beats_match(Column entry, logic [511:0] expected);
      for (int beat = 0; beat < 8; beat++)
        if (entry.beats_received[beat] && !entry.beats_inverted[beat] && !entry.beats_bad[beat])
          if (entry.raw[72*beat +: 64] != expected[64*beat +: 64]) return 1'b0;
      return 1'b1;
    endfunction

    // Each WR must be the oldest demand write to its line, or the scrubber's rewrite of it.
    function void finish_write(Column entry);
      Line target = line_at(entry.line);
      int overlap = data_reset_overlap(entry.issued, entry.window_end);
      bit cut = (entry.beats_inverted != 0);
      bit scrub_possible = entry.scrub_possible;
      logic [511:0] scrub_data = entry.scrub_data;
      int match = -1;

      entry.finished = 1'b1;
      if (entry.cut_by_block_reset) return;
      if (entry.beats_received != 8'hff) begin
        target.known = 1'b0;
        target.candidates.delete();
        return;
      end

      if (!(entry.demand == 1'b0 && scrub_possible && beats_match(entry, scrub_data))) begin
        for (int k = 0; k < target.writes.size(); k++) begin
          if (beats_match(entry, target.writes[k].data)) begin
            match = k;
            break;
          end
          if (!target.writes[k].maybe_dropped) break;
        end
      end

      if (match >= 0) begin
        Request request = target.writes[match];
        for (int k = 0; k < match; k++) void'(target.writes.pop_front());
        void'(target.writes.pop_front());
        request.at_dram = 1'b1;
        request.cut = cut ? 2 : (overlap > 0 ? 1 : 0);
        if (target.rewrite_owed) rewrites_cancelled++;
        if (target.repeat_due)
          fail($sformatf("vault %0d: demand WR of line %0h before its cut scrub rewrite was repeated", index, entry.line));
        target.repeat_due = 1'b0;
        target.rewrite_owed = 1'b0;
        target.rewrite_allowed = 1'b0;
        return;
      end

      if (scrub_possible && beats_match(entry, scrub_data)) begin
        // A demand write queued after the scrub read and before the rewrite is picked cancels it.
        // Twenty cycles cover the way from the link to the queue.
        if (!entry.scrub_repeat && entry.scrub_read_at != NEVER && target.write_after_scrub != null
            && target.write_after_scrub.accepted >= entry.scrub_read_at && target.write_after_scrub.in_vault + 20 < entry.issued)
          fail($sformatf("vault %0d: scrub rewrite of line %0h at cycle %0d was not cancelled by the demand write taken at cycle %0d",
                         index, entry.line, entry.issued, target.write_after_scrub.accepted));
        scrub_rewrites++;
        target.scrub_writes++;
        if (cut || overlap == 2) begin
          cut_scrub_rewrites++;
          target.repeat_due = 1'b1;
          target.repeat_data = scrub_data;
        end else begin
          if (target.repeat_due) repeated_scrub_rewrites++;
          target.repeat_due = 1'b0;
        end
        target.rewrite_owed = 1'b0;
        target.rewrite_allowed = 1'b0;
        return;
      end

      if (target.writes.size() > 0)
        fail($sformatf("vault %0d: WR at cycle %0d to line %0h carries data of no pending demand write in link order (%0d pending)",
                       index, entry.issued, entry.line, target.writes.size()));
      else
        fail($sformatf("vault %0d: WR at cycle %0d to line %0h that neither a demand write nor a correctable scrub read explains",
                       index, entry.issued, entry.line));
      target.repeat_due = 1'b0;
    endfunction

    // PHY, EVERY EVEN CYCLE
    function void phy();
      longint n = cycle;
      bit send = 1'b0;
      if (returns.size() > 0) begin
        longint age = n - returns[0].available;
        if (age > 16 && initialised && !phase_quiet) fail($sformatf("vault %0d: testbench PHY missed its return window", index));
        if (age >= 2) begin
          case (phy_mode)
            PHY_FAST: send = 1'b1;
            PHY_SLOW: send = (age >= 16);
            PHY_FIXED: send = (age >= 2 * phy_delay);
            default: send = (age >= 16) || ($urandom_range(0, 2) == 0);
          endcase
        end
      end
      if (send) begin
        return_pair_t item = returns.pop_front();
        Column entry = item.column;
        drive.rddata = entry.raw[144*item.pair +: 144];
        drive.rddata_valid = 2'b11;
        entry.last_pair_driven = n;
        if (item.pair == 3) begin
          // A read's window closes when its second word is written to the read-return buffer, six cycles on.
          entry.window_end = n + 6;
          entry.finished = 1'b1;
          entry.abort = data_reset_overlap(entry.issued, entry.window_end);
        end
      end else if (junk) begin
        logic [159:0] noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
        drive.rddata = noise[143:0];
        drive.rddata_valid = 2'($urandom_range(0, 2));
      end else begin
        drive = '0;
      end
    endfunction

    // REFRESH AND SCRUB DEADLINES
    function void deadlines();
      longint n = cycle;
      int window;
      if (block_reset || !initialised) return;
      refresh_schedule();
      for (int b = 0; b < 16; b++) begin
        window = REFRESH_WINDOW * longest(R_REFRESH_INTERVAL, refresh_base[b]);
        if (!refresh_late[b] && n - refresh_base[b] > window) begin
          refresh_late[b] = 1'b1;
          fail($sformatf("vault %0d: bank %0d not refreshed for %0d cycles (limit %0d)", index, b, n - refresh_base[b], window));
        end
      end
      if (value[R_SCRUB_INTERVAL] != 0 && scrub_base != FOREVER && !(previous[R_SCRUB_INTERVAL] == 0 && n < changed_at[R_SCRUB_INTERVAL])) begin
        longint since = (last_scrub_read > scrub_base) ? last_scrub_read : scrub_base;
        window = 2 * longest(R_SCRUB_INTERVAL, since) + 256;
        if (!scrub_late && n - since > window) begin
          scrub_late = 1'b1;
          fail($sformatf("vault %0d: no scrub read for %0d cycles (scrub_interval %0d)", index, n - since, value[R_SCRUB_INTERVAL]));
        end
      end
    endfunction

    // REFRESH SCHEDULE
    // Bank b is first due b + 1 intervals after initialisation ends and then every 16 intervals.
    // A due refresh may wait while demand requests wait for its bank, for REFRESH_POSTPONE
    // intervals at most. Here due_at is the tick itself, so an idle vault sends the refresh's
    // first command a few cycles after it.
    function void start_schedule(longint initialised_at);
      lose_schedule();
      schedule_known = 1'b1;
      next_due = initialised_at + value[R_REFRESH_INTERVAL];
      next_due_bank = 0;
    endfunction

    function void lose_schedule();
      schedule_known = 1'b0;
      due_at.delete();
      due_bank.delete();
      refresh_starts.delete();
      head_busy = 1'b0;
      head_reported = 1'b0;
    endfunction

    // Time for a claimed refresh to close its bank and send REF, with the pick pipeline.
    function int close_time();
      longint n = cycle;
      int hold = longest(R_T_RAS, n);
      if (longest(R_T_WTP, n) > hold) hold = longest(R_T_WTP, n);
      if (longest(R_T_RTP, n) > hold) hold = longest(R_T_RTP, n);
      return hold + longest(R_T_RP, n) + ((longest(R_T_FAW, n) > longest(R_T_RRD, n)) ? longest(R_T_FAW, n) : longest(R_T_RRD, n)) + 16;
    endfunction

    function bit bank_busy(int bank);
      foreach (pending[i]) if (bank_of(pending[i].line) == bank) return 1'b1;
      return 1'b0;
    endfunction

    // A demand request that was in the queue before the refresh fell due and still has not
    // had its column command.
    function Request demand_waited(int bank, longint due);
      foreach (pending[i]) begin
        Request request = pending[i];
        Line target;
        if (request.orphaned || bank_of(request.line) != bank || request.in_vault > due - REQUEST_READY) continue;
        target = line_at(request.line);
        if ((request.opcode == OP_WRITE ? target.last_wr : target.last_rd) < request.accepted) return request;
      end
      return null;
    endfunction

    function bit data_reset_near(longint from, longint to);
      foreach (data_resets[i])
        if (data_resets[i].asserted <= to + 8 && (data_resets[i].released == FOREVER || data_resets[i].released + 16 >= from)) return 1'b1;
      return 1'b0;
    endfunction

    function void refresh_schedule();
      longint n = cycle;
      int interval = value[R_REFRESH_INTERVAL];
      longint start;
      if (!schedule_known) return;
      while (n >= next_due) begin
        due_at.push_back(next_due);
        due_bank.push_back(next_due_bank);
        next_due += interval;
        next_due_bank = (next_due_bank + 1) % 16;
      end
      if (due_at.size() == 0 || head_reported) return;
      start = (last_refresh > due_at[0]) ? last_refresh : due_at[0];
      if (bank_busy(due_bank[0]) || n < demand_unknown_until) head_busy = 1'b1;
      if (n > due_at[0] + REFRESH_POSTPONE * interval + close_time()) begin
        head_reported = 1'b1;
        fail($sformatf("vault %0d: refresh of bank %0d due at cycle %0d still not sent after %0d intervals", index, due_bank[0],
                       due_at[0], REFRESH_POSTPONE));
      end else if (!head_busy && n > start + close_time()) begin
        head_reported = 1'b1;
        fail($sformatf("vault %0d: refresh of bank %0d due at cycle %0d not sent by cycle %0d, although no demand request used the bank",
                       index, due_bank[0], due_at[0], n));
      end
    endfunction

    function void refresh_done(int bank);
      longint n = cycle;
      int interval = value[R_REFRESH_INTERVAL];
      int found = -1;
      Request waiting;
      if (!schedule_known) begin
        resynchronise(bank);
        last_refresh = n;
        return;
      end
      foreach (due_bank[i]) if (found < 0 && due_bank[i] == bank) found = i;
      if (found < 0) begin
        fail($sformatf("vault %0d: REF to bank %0d before it was due (bank %0d is due next, at cycle %0d)", index, bank, next_due_bank, next_due));
        last_refresh = n;
        return;
      end
      waiting = demand_waited(bank, due_at[found]);
      if (waiting != null && n < due_at[found] + REFRESH_POSTPONE * interval - 8 && n >= demand_unknown_until
          && !data_reset_near(due_at[found] - 16, n))
        fail($sformatf("vault %0d: REF to bank %0d %0d cycles after it was due, while the request taken at cycle %0d still waited for the bank",
                       index, bank, n - due_at[found], waiting.accepted));
      if (n > due_at[found] + close_time()) refreshes_postponed++;
      else refreshes_on_time++;
      due_at.delete(found);
      due_bank.delete(found);
      if (found == 0) begin
        head_busy = 1'b0;
        head_reported = 1'b0;
      end
      last_refresh = n;
    endfunction

    // After an interval change the schedule is found again from two refreshes of an idle vault
    // that start exactly one interval apart. A refresh starts with the PRE that closes its bank.
    function void resynchronise(int bank);
      longint n = cycle;
      longint start = (last_pre[bank] >= n - longest(R_T_RP, n) - 8) ? last_pre[bank] : n;
      int size;
      if (registers_moving()) return;
      refresh_starts.push_back(start);
      size = refresh_starts.size();
      if (size >= 2 && start - refresh_starts[size - 2] == value[R_REFRESH_INTERVAL] && last_busy < refresh_starts[size - 2] - 64) begin
        schedule_known = 1'b1;
        next_due = start - 4 + value[R_REFRESH_INTERVAL];
        next_due_bank = (bank + 1) % 16;
        refresh_starts.delete();
      end
      if (refresh_starts.size() > 2) void'(refresh_starts.pop_front());
    endfunction

    // IDLE COMMAND SLOTS
    // With the vault's own state known, a cycle without a command is wrong when the oldest
    // request that owns a bank, or a row hit, could legally have used it. Requests held by
    // rules the bench does not follow in detail are left out.
    function void slots(bit sent);
      longint n = cycle;
      bit read_ready = 1'b0;
      bit write_ready = 1'b0;
      bit orphans = 1'b0;

      for (int i = 0; i < pending.size(); i++) begin
        Request request = pending[i];
        Line target;
        bit column_sent;
        int bank = bank_of(request.line);
        if (!request.orphaned && !eager) continue;
        target = line_at(request.line);
        column_sent = (request.opcode == OP_WRITE ? target.last_wr : target.last_rd) >= request.accepted;
        if (request.orphaned && (column_sent || n > request.accepted + 3000)) begin
          pending.delete(i);
          i--;
          continue;
        end
        orphans |= request.orphaned;
        if (column_sent || n < request.in_vault + REQUEST_READY) continue;
        if (open[bank] && open_row[bank] == 17'(row_of(request.line)) && n >= last_act[bank] + value[R_T_RCD]) begin
          if (request.opcode == OP_WRITE) write_ready = 1'b1;
          else read_ready = 1'b1;
        end
      end
      if (pending.size() > 0) last_busy = n;
      if (!eager) return;
      miss_waiting = any_miss();
      if (!miss_waiting) miss_streak = 0;
      if (!read_ready || last_read == n) read_wait_since = NEVER;
      else if (read_wait_since == NEVER) read_wait_since = n;
      if (!write_ready || last_write == n) write_wait_since = NEVER;
      else if (write_wait_since == NEVER) write_wait_since = n;

      if (sent || orphans || block_reset || !initialised || !schedule_known) return;
      if (n < prea_cycle + value[R_T_RP] + 8 || registers_moving() || data_reset_near(n - 400, n)) return;
      foreach (pending[i]) begin
        string name;
        bit column;
        longint from = allowed_from(i, name, column);
        if (from == FOREVER || pending[i].idle_reported || (column && !even)) continue;
        idle_slots_judged++;
        if (n >= from) begin
          pending[i].idle_reported = 1'b1;
          fail($sformatf("vault %0d: no command in cycle %0d, although %s to bank %0d for the request taken at cycle %0d was allowed from cycle %0d",
                         index, n, name, bank_of(pending[i].line), pending[i].accepted, from));
        end
      end
    endfunction

    function bit any_miss();
      foreach (pending[i]) begin
        Request request = pending[i];
        Line target = line_at(request.line);
        int bank = bank_of(request.line);
        if ((request.opcode == OP_WRITE ? target.last_wr : target.last_rd) >= request.accepted) continue;
        if (cycle < request.in_vault + REQUEST_READY) continue;
        if (!open[bank] || open_row[bank] != 17'(row_of(request.line))) return 1'b1;
      end
      return 1'b0;
    endfunction

    function longint latest(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    // First cycle at which the DFI rules allow the next command of pending[position], or FOREVER.
    function longint allowed_from(int position, output string name, output bit column);
      longint n = cycle;
      Request request = pending[position];
      Line target = line_at(request.line);
      int bank = bank_of(request.line);
      bit is_write = (request.opcode == OP_WRITE);
      bit owner = 1'b1;
      longint from;
      name = "";
      column = 1'b0;

      if (request.orphaned || n < request.in_vault + REQUEST_READY) return FOREVER;
      if ((is_write ? target.last_wr : target.last_rd) >= request.accepted) return FOREVER;
      if (target.rewrite_owed || target.repeat_due || (target.scrub_writes > 0 && n < target.last_wr + 96)) return FOREVER;

      // same-line order and bank ownership
      for (int k = 0; k < position; k++) begin
        Request older = pending[k];
        Line other = line_at(older.line);
        bit older_sent = (older.opcode == OP_WRITE ? other.last_wr : other.last_rd) >= older.accepted;
        if (older_sent) continue;
        if (older.line == request.line && (is_write || older.opcode == OP_WRITE)) return FOREVER;
        if (bank_of(older.line) == bank) owner = 1'b0;
      end

      // a refresh owed to the bank may claim it
      foreach (due_bank[k]) if (due_bank[k] == bank) return FOREVER;
      if (next_due_bank == bank && next_due <= n + 8) return FOREVER;

      if (open[bank] && open_row[bank] == 17'(row_of(request.line))) begin
        column = 1'b1;
        name = is_write ? "WR" : "RD";
        if (miss_streak >= HIT_STREAK - 2) return FOREVER;
        if (is_write && read_wait_since != NEVER && n - read_wait_since >= TURN_WAIT - 6) return FOREVER;
        if (!is_write && write_wait_since != NEVER && n - write_wait_since >= TURN_WAIT - 6) return FOREVER;
        if (columns_in_flight(is_write) >= 12) return FOREVER;
        from = last_act[bank] + value[R_T_RCD];
        from = latest(from, last_column + ccd(n));
        from = latest(from, is_write ? last_read + value[R_T_RTW] : last_write + value[R_T_WTR]);
        from = latest(from, last_bank_command[bank] + 2);
        return from;
      end
      if (!owner) return FOREVER;
      if (open[bank]) begin
        name = "PRE";
        if (fresh_row[bank]) return FOREVER;
        from = last_act[bank] + value[R_T_RAS];
        from = latest(from, last_rd[bank] + value[R_T_RTP]);
        from = latest(from, last_wr[bank] + value[R_T_WTP]);
        from = latest(from, last_bank_command[bank] + 2);
        return from;
      end
      name = "ACT";
      from = last_pre[bank] + value[R_T_RP];
      from = latest(from, last_prea + value[R_T_RP]);
      from = latest(from, last_act[bank] + value[R_T_RC]);
      from = latest(from, last_ref[bank] + value[R_T_RFC]);
      from = latest(from, last_bank_command[bank] + 2);
      from = latest(from, last_act_or_ref + 2);
      for (int b = 0; b < 16; b++) if (b != bank) from = latest(from, last_actref[b] + value[R_T_RRD]);
      if (act_history.size() >= 4) from = latest(from, act_history[act_history.size() - 4] + value[R_T_FAW]);
      return from;
    endfunction

    function int columns_in_flight(bit is_write);
      int count = 0;
      foreach (recent[i]) if (recent[i].is_write == is_write && !recent[i].finished) count++;
      return count;
    endfunction

  endclass

endpackage
