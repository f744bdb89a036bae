// Vault data path: DFI write and read beats, their SEC-DED codecs and the crossings between CK_CMD and CK_DAT.
module vsc_datapath
  import vsc_pkg::ST_CLEAN, vsc_pkg::ST_CORRECTED, vsc_pkg::ST_UNCORRECTABLE, vsc_pkg::ST_ABORTED;
(
  input  logic ck_cmd,
  input  logic ck_dat,
  input  logic rst_cmd,
  input  logic rst_dat,
  input  logic dat_even,
  input  logic dat_rise_next,           // the cycle ends at a CK_DAT edge, low in a restart cycle
  input  logic dat_restart,
  input  logic init_busy,               // checked only: no read is queued during initialisation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] read_latency,       // bit 0 is ignored
  input  logic [7:0] write_latency,      // bit 0 is ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic col_valid,
  input  logic col_write,
  input  logic col_scrub,
  input  logic [4:0] col_slot,
  input  logic [511:0] scrub_line,
  output logic rd_done,
  output logic rd_scrub,
  output logic [1:0] rd_status,
  output logic [511:0] rd_line,
  output logic wr_done,
  output logic wr_aborted,
  output logic windows_open,
  output logic wbuf_rd_en,
  output logic [5:0] wbuf_rd_addr,
  input  logic [255:0] wbuf_rd_data,
  output logic wbuf_free_valid,
  output logic [4:0] wbuf_free_slot,
  output logic rbuf_wr_en,
  output logic [5:0] rbuf_wr_addr,
  output logic [255:0] rbuf_wr_data,
  output logic [143:0] dfi_dat_wrdata,
  output logic [1:0] dfi_dat_wrdata_en,
  output logic [1:0] dfi_dat_rddata_en,
  input  logic [143:0] dfi_dat_rddata,
  input  logic [1:0] dfi_dat_rddata_valid,
  output logic dfi_dat_phase
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // SIZES
  // Latencies up to LATENCY_MAX are supported. A write is queued from its WR until its fetch
  // (write_latency - 7 cycles), and a read from its RD until its completion, at most read_latency + 29
  // cycles when the PHY takes its full 8 CK_DAT cycles. Column commands are at least 8 cycles apart.
  localparam int LATENCY_MAX = 62;
  localparam int WRITE_STAGES = LATENCY_MAX / 2 + 4;
  localparam int READ_STAGES = LATENCY_MAX / 2 + 2;
  localparam int WRITE_WINDOWS = LATENCY_MAX / 8;
  localparam int READ_WINDOWS = (LATENCY_MAX + 36) / 8;

  logic odd_cycle;
  logic data_reset;

  assign odd_cycle = !dat_even;
  assign data_reset = rst_cmd || rst_dat;

  // CK_DAT RESETS
  logic dat_cmd_reset;     // rst_cmd on CK_DAT
  logic dat_data_reset;    // rst_cmd or rst_dat on CK_DAT

  always_ff @(posedge ck_dat) begin
    dat_cmd_reset <= rst_cmd;
    dat_data_reset <= rst_cmd || rst_dat;
  end

  // WRITE ENABLE PIPELINE
  // One stage per CK_DAT cycle, shifted at odd edges. A WR enters at stage write_latency / 2 + 3 and
  // reaches stage 7 in cycle WR + write_latency - 7, when its line is fetched. Every later step is
  // taken in the odd cycle in which a stage is first set.
  logic [WRITE_STAGES-1:0] write_timer;
  logic [WRITE_STAGES-1:0] write_start;
  logic [5:0] write_start_stage;
  logic write_fetch;
  logic write_first_pair;
  logic write_third_pair;
  logic write_closing;
  logic write_closed;

  assign write_start_stage = {1'b0, write_latency[5:1]} + 6'd3;

  always_comb begin
    write_start = '0;
    write_start[write_start_stage] = col_valid && col_write;
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd)
      write_timer <= '0;
    else if (dat_even)
      write_timer <= (write_timer >> 1) | write_start;
  end

  assign write_fetch = odd_cycle && write_timer[7];
  assign write_first_pair = odd_cycle && write_timer[5];
  assign write_third_pair = odd_cycle && write_timer[3];
  assign write_closing = odd_cycle && write_timer[1];
  assign write_closed = odd_cycle && write_timer[0];

  // WRITE WINDOWS
  logic write_queued;
  logic [4:0] write_head_slot;
  logic write_head_scrub;
  logic write_head_abort;

  vsc_dp_window_queue #(
    .DEPTH(WRITE_WINDOWS)
  ) u_write_queue (
    .clk(ck_cmd),
    .reset(rst_cmd),
    .cut(rst_dat),
    .push(col_valid && col_write),
    .push_slot(col_slot),
    .push_scrub(col_scrub),
    .pop(write_fetch),
    .pending(write_queued),
    .head_slot(write_head_slot),
    .head_scrub(write_head_scrub),
    .head_abort(write_head_abort)
  );

  // The write being fetched, from its fetch cycle to the load of its second word
  logic [4:0] write_slot;
  logic write_scrub;
  logic write_abort;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      write_slot <= '0;
      write_scrub <= 1'b0;
      write_abort <= 1'b0;
    end else if (write_fetch) begin
      write_slot <= write_head_slot;
      write_scrub <= write_head_scrub;
      write_abort <= write_head_abort;
    end else if (rst_dat) begin
      write_abort <= 1'b1;
    end
  end

  // WRITE BUFFER FETCH
  // The words are read four cycles apart, so each reaches write_word at an even edge.
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      wbuf_rd_en <= 1'b0;
      wbuf_rd_addr <= '0;
      wbuf_free_valid <= 1'b0;
      wbuf_free_slot <= '0;
    end else begin
      wbuf_rd_en <= (write_fetch && !write_head_scrub) || (write_first_pair && !write_scrub);
      if (write_fetch)
        wbuf_rd_addr <= {write_head_slot, 1'b0};
      else if (write_first_pair)
        wbuf_rd_addr <= {write_slot, 1'b1};
      wbuf_free_valid <= write_third_pair && !write_scrub;
      if (write_third_pair)
        wbuf_free_slot <= write_slot;
    end
  end

  // WRITE WORD
  // write_word is the vault's input register for wbuf_rd_data and also the launch register of the
  // 1:2 crossing. It changes only at even edges, so the encoders and the DFI write register have two
  // CK_CMD periods (multicycle setup 2, hold 1, -start).
  // The launch registers take data and rst_dat only in cycles that end at a CK_DAT edge. rst_cmd
  // clears them in every cycle but the restart cycle, which ends at no CK_DAT edge: the first clear
  // then falls on edge r + 2, where CK_DAT rises, and a reset held from power-up, whose phase is
  // unknown in a four-state simulation, still clears them.
  logic [255:0] write_word;
  logic [255:0] write_source;

  always_comb begin
    if (!write_scrub)
      write_source = wbuf_rd_data;
    else if (write_timer[3])
      write_source = scrub_line[511:256];
    else
      write_source = scrub_line[255:0];
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd && !dat_restart)
      write_word <= '0;
    else if (dat_rise_next) begin
      if (rst_dat)
        write_word <= '0;
      else if (write_timer[5] || write_timer[3])
        write_word <= write_source;
    end
  end

  write_word_phase: assert property (@(posedge ck_cmd) disable iff (!checks_on)
    dat_even || write_word == $past(write_word));

  // WRITE LAUNCH
  // Launch registers of the 1:2 crossing, loaded in odd cycles only. A write's check bits are
  // inverted from the first pair launched after the reset is seen, to the end of the line. rst_dat
  // lasts at least 8 cycles, so taking it in odd cycles alone misses no reset.
  logic write_launch;
  logic write_high;
  logic write_invert;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd && !dat_restart) begin
      write_launch <= 1'b0;
      write_high <= 1'b0;
      write_invert <= 1'b0;
    end else if (dat_rise_next) begin
      write_launch <= |write_timer[5:2];
      write_high <= write_timer[4] || write_timer[2];
      write_invert <= (write_timer[5] ? write_abort : write_invert) || rst_dat;
    end
  end

  write_launch_phase: assert property (@(posedge ck_cmd) disable iff (!checks_on)
    dat_even || {write_launch, write_high, write_invert} == $past({write_launch, write_high, write_invert}));

  // WRITE OUTCOME
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      wr_done <= 1'b0;
      wr_aborted <= 1'b0;
    end else begin
      wr_done <= write_closed;
      if (write_closing)
        wr_aborted <= write_invert;
    end
  end

  // DFI WRITE
  // The write register takes rst_cmd only. Cleared by rst_dat it would send zero beats, which are a
  // valid codeword, so write_word is cleared instead and write_invert marks the beats.
  logic [127:0] write_pair;
  logic [7:0] write_check_0;
  logic [7:0] write_check_1;
  logic [7:0] check_mask;
  logic [143:0] write_beats;
  logic wrdata_enable;

  assign write_pair = write_high ? write_word[255:128] : write_word[127:0];
  assign check_mask = {8{write_invert}};
  assign write_beats = {write_check_1 ^ check_mask, write_pair[127:64], write_check_0 ^ check_mask, write_pair[63:0]};

  vsc_secded_enc u_encode_0 (
    .data(write_pair[63:0]),
    .check(write_check_0)
  );

  vsc_secded_enc u_encode_1 (
    .data(write_pair[127:64]),
    .check(write_check_1)
  );

  always_ff @(posedge ck_dat) begin
    if (dat_cmd_reset) begin
      wrdata_enable <= 1'b0;
      dfi_dat_wrdata <= '0;
    end else begin
      wrdata_enable <= write_launch;
      if (write_launch)
        dfi_dat_wrdata <= write_beats;
      else
        dfi_dat_wrdata <= '0;
    end
  end

  assign dfi_dat_wrdata_en = {2{wrdata_enable}};

  // READ ENABLE PIPELINE
  // A RD enters at stage read_latency / 2 + 1. Stages 3 to 0 launch rddata_en for its four CK_DAT cycles.
  logic [READ_STAGES-1:0] read_timer;
  logic [READ_STAGES-1:0] read_start;
  logic [5:0] read_start_stage;
  logic read_launch;
  logic rddata_enable;

  assign read_start_stage = {1'b0, read_latency[5:1]} + 6'd1;

  always_comb begin
    read_start = '0;
    read_start[read_start_stage] = col_valid && !col_write;
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd)
      read_timer <= '0;
    else if (dat_even)
      read_timer <= (read_timer >> 1) | read_start;
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd && !dat_restart)
      read_launch <= 1'b0;
    else if (dat_rise_next)
      read_launch <= |read_timer[3:0];
  end

  read_launch_phase: assert property (@(posedge ck_cmd) disable iff (!checks_on)
    dat_even || read_launch == $past(read_launch));

  always_ff @(posedge ck_dat) begin
    if (dat_cmd_reset)
      rddata_enable <= 1'b0;
    else
      rddata_enable <= read_launch;
  end

  assign dfi_dat_rddata_en = {2{rddata_enable}};

  // READ WINDOWS
  logic read_queued;
  logic [4:0] read_head_slot;
  logic read_head_scrub;
  logic read_head_abort;

  vsc_dp_window_queue #(
    .DEPTH(READ_WINDOWS)
  ) u_read_queue (
    .clk(ck_cmd),
    .reset(rst_cmd),
    .cut(rst_dat),
    .push(col_valid && !col_write),
    .push_slot(col_slot),
    .push_scrub(col_scrub),
    .pop(rd_done),
    .pending(read_queued),
    .head_slot(read_head_slot),
    .head_scrub(read_head_scrub),
    .head_abort(read_head_abort)
  );

  // DFI READ INPUT
  // The valid flag belongs to the beat count, so it keeps running through rst_dat.
  logic [143:0] read_beats;
  logic read_pair_in;

  always_ff @(posedge ck_dat) begin
    if (dat_data_reset)
      read_beats <= '0;
    else
      read_beats <= dfi_dat_rddata;
  end

  always_ff @(posedge ck_dat) begin
    if (dat_cmd_reset)
      read_pair_in <= 1'b0;
    else
      read_pair_in <= &dfi_dat_rddata_valid;
  end

  // DECODE
  logic [127:0] decoded;
  logic [1:0] beat_corrected;
  logic [1:0] beat_uncorrectable;
  logic [127:0] read_pair;
  logic read_pair_corrected;
  logic read_pair_uncorrectable;
  logic read_pair_valid;

  vsc_secded_dec u_decode_0 (
    .beat(read_beats[71:0]),
    .data(decoded[63:0]),
    .corrected(beat_corrected[0]),
    .uncorrectable(beat_uncorrectable[0])
  );

  vsc_secded_dec u_decode_1 (
    .beat(read_beats[143:72]),
    .data(decoded[127:64]),
    .corrected(beat_corrected[1]),
    .uncorrectable(beat_uncorrectable[1])
  );

  always_ff @(posedge ck_dat) begin
    if (dat_data_reset) begin
      read_pair <= '0;
      read_pair_corrected <= 1'b0;
      read_pair_uncorrectable <= 1'b0;
    end else begin
      read_pair <= decoded;
      read_pair_corrected <= |beat_corrected;
      read_pair_uncorrectable <= |beat_uncorrectable;
    end
  end

  always_ff @(posedge ck_dat) begin
    if (dat_cmd_reset)
      read_pair_valid <= 1'b0;
    else
      read_pair_valid <= read_pair_in;
  end

  // READ CAPTURE
  // The 2:1 crossing. CK_CMD registers take the decoded pair only in odd cycles, at the edge that
  // coincides with the next CK_DAT edge (multicycle setup 2, hold 1, -end). They are also the
  // vault's rbuf write registers, four cycles after the DFI input register samples the last beats.
  logic read_take;
  logic [1:0] read_pair_count;     // beat pairs of the line so far
  logic read_keep;
  logic line_corrected;
  logic line_uncorrectable;
  logic line_done;
  logic low_word_save;
  logic [255:0] scrub_low;

  // Beats count only against a queued read. The queue is empty during initialisation, so beats that
  // arrive then are dropped. The capture registers take beats and rst_dat only in cycles that end at
  // a CK_DAT edge, and rst_cmd clears them in every cycle but the restart cycle, as for the launch
  // registers.
  assign read_take = dat_rise_next && read_pair_valid && read_queued;
  assign read_keep = !read_head_abort && !rst_dat && !read_head_scrub;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd && !dat_restart)
      read_pair_count <= '0;
    else if (read_take)
      read_pair_count <= read_pair_count + 2'd1;
  end

  always_ff @(posedge ck_cmd) begin
    if ((rst_cmd && !dat_restart) || (dat_rise_next && rst_dat)) begin
      rbuf_wr_data <= '0;
      line_corrected <= 1'b0;
      line_uncorrectable <= 1'b0;
    end else if (read_take) begin
      if (read_pair_count[0])
        rbuf_wr_data[255:128] <= read_pair;
      else
        rbuf_wr_data[127:0] <= read_pair;
      line_corrected <= read_pair_corrected || (read_pair_count != 2'd0 && line_corrected);
      line_uncorrectable <= read_pair_uncorrectable || (read_pair_count != 2'd0 && line_uncorrectable);
    end
  end

  // The pulses fall in every reset cycle, the restart cycle included, since read_pulse_phase
  // allows a fall at any edge: rbuf_wr_en is low from the cycle after the vault's logic sees the
  // reset. Only the address waits for the restart cycle to end, as it may change in even cycles only.
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      rbuf_wr_en <= 1'b0;
      low_word_save <= 1'b0;
      line_done <= 1'b0;
      if (!dat_restart) begin
        rbuf_wr_addr <= '0;
      end
    end else begin
      rbuf_wr_en <= read_take && read_pair_count[0] && read_keep;
      if (read_take && read_pair_count[0])
        rbuf_wr_addr <= {read_head_slot, read_pair_count[1]};
      low_word_save <= read_take && read_pair_count == 2'd1 && read_head_scrub;
      line_done <= read_take && read_pair_count == 2'd3;
    end
  end

  read_capture_phase: assert property (@(posedge ck_cmd) disable iff (!checks_on)
    dat_even || {rbuf_wr_data, rbuf_wr_addr, read_pair_count, line_corrected, line_uncorrectable}
      == $past({rbuf_wr_data, rbuf_wr_addr, read_pair_count, line_corrected, line_uncorrectable}));
  read_pulse_phase: assert property (@(posedge ck_cmd) disable iff (!checks_on)
    dat_even || ({rbuf_wr_en, low_word_save, line_done} & ~$past({rbuf_wr_en, low_word_save, line_done})) == 3'b000);

  // READ OUTCOME
  // The first word of a scrub line is kept for the scrubber, which takes both words with rd_done.
  always_ff @(posedge ck_cmd) begin
    if (data_reset)
      scrub_low <= '0;
    else if (low_word_save)
      scrub_low <= rbuf_wr_data;
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      rd_done <= 1'b0;
      rd_status <= ST_CLEAN;
      rd_scrub <= 1'b0;
    end else begin
      rd_done <= line_done;
      if (line_done) begin
        rd_scrub <= read_head_scrub;
        if (read_head_abort || rst_dat)
          rd_status <= ST_ABORTED;
        else if (line_uncorrectable)
          rd_status <= ST_UNCORRECTABLE;
        else if (line_corrected)
          rd_status <= ST_CORRECTED;
        else
          rd_status <= ST_CLEAN;
      end
    end
  end

  assign rd_line = {rbuf_wr_data, scrub_low};

  // WINDOWS AND PHASE
  assign windows_open = write_queued || |write_timer[7:0] || read_queued;

  always_ff @(posedge ck_dat) begin
    if (dat_cmd_reset)
      dfi_dat_phase <= 1'b0;
    else
      dfi_dat_phase <= !dfi_dat_phase;
  end

  // CHECKS
  column_even: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    !col_valid || dat_even);
  write_latency_range: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    !(col_valid && col_write) || (write_latency[7:1] >= 7'd4 && write_latency[7:1] <= 7'(LATENCY_MAX / 2)));
  read_latency_range: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    !(col_valid && !col_write) || (read_latency[7:1] >= 7'd2 && read_latency[7:1] <= 7'(LATENCY_MAX / 2)));
  pairs_expected: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    !(odd_cycle && read_pair_valid && !init_busy) || read_queued);
  quiet_initialisation: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    !(init_busy && (col_valid || read_queued)));
  fetch_expected: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    !write_fetch || write_queued);

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
