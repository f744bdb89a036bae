// Vault-wide command spacing: tRRD, tFAW, tCCD, tWTR, tRTW and the column phase.
module vsc_bank_timing
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic [7:0] t_rrd,
  input  logic [7:0] t_faw,
  input  logic [7:0] t_ccd,
  input  logic [7:0] t_wtr,
  input  logic [7:0] t_rtw,
  input  logic dat_even,
  input  logic rst_dat,
  input  logic windows_open,
  input  logic read_space,        // room in the read outcome FIFO
  input  logic write_space,
  input  logic read_waiting,      // a column waits only for the bus direction
  input  logic write_waiting,
  input  logic miss_waiting,      // an entry waits for ACT or PRE
  input  logic pick_act,          // command picked in this cycle
  input  logic pick_pre,
  input  logic pick_ref,
  input  logic pick_rd,
  input  logic pick_wr,
  output logic act_ahead,         // allowed in the next cycle if nothing is picked now
  output logic rd_ahead,
  output logic wr_ahead,
  output logic miss_turn          // row misses go ahead of hits
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // Counters hold the cycles left plus one, as in the bank machines.

  logic [7:0] rrd_count;
  logic [7:0] ccd_count;
  logic [7:0] wtr_count;
  logic [7:0] rtw_count;
  logic [3:0][7:0] faw_count;     // the last four ACTs
  logic [1:0] faw_pointer;        // the oldest of them
  logic [1:0] faw_pointer_next;
  logic [3:0] faw_free_ahead;
  logic act_or_ref;
  logic column;
  logic column_hold;
  logic hold_next;
  logic [4:0] read_starve;        // cycles a read has waited for the bus direction
  logic [4:0] write_starve;
  logic read_turn;                // reads have waited too long, so writes are held
  logic write_turn;
  logic [4:0] streak;             // columns picked while a row miss waits

  assign act_or_ref = pick_act || pick_ref;
  assign column = pick_rd || pick_wr;
  assign faw_pointer_next = faw_pointer + 2'(pick_act);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      faw_free_ahead[slot] = faw_count[slot] <= 8'd3;
    end
  end

  // SPACING COUNTERS
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      rrd_count <= '0;
      ccd_count <= '0;
      wtr_count <= '0;
      rtw_count <= '0;
      faw_count <= '0;
      faw_pointer <= '0;
    end else begin
      rrd_count <= act_or_ref ? t_rrd : rrd_count - 8'(rrd_count != '0);
      ccd_count <= column ? t_ccd : ccd_count - 8'(ccd_count != '0);
      wtr_count <= pick_wr ? t_wtr : wtr_count - 8'(wtr_count != '0);
      rtw_count <= pick_rd ? t_rtw : rtw_count - 8'(rtw_count != '0);
      for (int slot = 0; slot < 4; slot++) begin
        if (pick_act && faw_pointer == 2'(slot)) begin
          faw_count[slot] <= t_faw;
        end else begin
          faw_count[slot] <= faw_count[slot] - 8'(faw_count[slot] != '0);
        end
      end
      faw_pointer <= faw_pointer_next;
    end
  end

  // COLUMN HOLD AFTER A DATA-PATH RESET
  // Columns stay blocked until the reset has ended and every window opened before it
  // has closed, so that no beat of an old window is taken for a new command.
  assign hold_next = rst_dat || (column_hold && windows_open);

  // BUS DIRECTION
  // Back-to-back reads keep tRTW running and would hold a waiting write forever, and
  // writes do the same to reads with tWTR. A column that has waited TURN_WAIT cycles
  // for the direction holds the other kind until it has been picked.
  assign read_turn = read_starve >= 5'(TURN_WAIT);
  assign write_turn = write_starve >= 5'(TURN_WAIT) && !read_turn;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      read_starve <= '0;
      write_starve <= '0;
    end else begin
      if (pick_rd || !read_waiting) begin
        read_starve <= '0;
      end else if (!read_turn && !write_turn) begin
        read_starve <= read_starve + 5'd1;
      end
      if (pick_wr || !write_waiting) begin
        write_starve <= '0;
      end else if (!write_turn && !read_turn) begin
        write_starve <= write_starve + 5'd1;
      end
    end
  end

  // ROW MISSES
  // Row hits go first, so a miss to a bank whose open row keeps being hit would wait
  // for ever. After HIT_STREAK columns with a miss waiting, columns are held until
  // an ACT or PRE is picked, and the oldest miss then goes first. The same turn lets a
  // miss close a row that no column has used yet.
  assign miss_turn = streak >= 5'(HIT_STREAK);

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      streak <= '0;
    end else if (!miss_waiting || pick_act || pick_pre) begin
      streak <= '0;
    end else if (column && !miss_turn) begin
      streak <= streak + 5'd1;
    end
  end

  // LOOK-AHEAD PERMISSIONS
  // A pick reaches the DFI port two cycles later, so a column picked in cycle n is
  // sent in an even cycle exactly when cycle n is even, and the permission for the
  // cycle after next is set while dat_even is high.
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      column_hold <= 1'b0;
      act_ahead <= 1'b0;
      rd_ahead <= 1'b0;
      wr_ahead <= 1'b0;
    end else begin
      column_hold <= hold_next;
      act_ahead <= (act_or_ref ? (t_rrd <= 8'd2) : (rrd_count <= 8'd3))
                   && (pick_act ? faw_free_ahead[faw_pointer_next] : faw_free_ahead[faw_pointer]);
      rd_ahead <= dat_even && !column && ccd_count <= 8'd3 && !hold_next && read_space && !write_turn && !miss_turn
                  && (pick_wr ? (t_wtr <= 8'd2) : (wtr_count <= 8'd3));
      wr_ahead <= dat_even && !column && ccd_count <= 8'd3 && !hold_next && write_space && !read_turn && !miss_turn
                  && (pick_rd ? (t_rtw <= 8'd2) : (rtw_count <= 8'd3));
    end
  end

  // PROTOCOL CHECKS
  act_spacing: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    act_or_ref |-> rrd_count <= 8'd1);
  faw_spacing: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    pick_act |-> faw_count[faw_pointer] <= 8'd1);
  ccd_spacing: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    column |-> ccd_count <= 8'd1);
  wtr_spacing: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    pick_rd |-> wtr_count <= 8'd1);
  rtw_spacing: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    pick_wr |-> rtw_count <= 8'd1);
  // A column picked as the hold rises is dropped in the issue stage, so none is sent while it is up.
  column_held: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    $past(column) && !rst_dat |-> !column_hold);
  column_even: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    column |-> dat_even);

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
