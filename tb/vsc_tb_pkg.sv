`timescale 1ns / 1ps

package vsc_tb_pkg;

  // RUN STATE
  longint cycle;                        // CK_CMD cycle, counted at rising edges
  int errors;
  int errors_printed;
  bit trace;                            // +trace prints every DFI command and link transfer
  localparam int ERROR_PRINT_LIMIT = 40;

  function automatic void fail(string message);
    errors++;
    if (errors_printed < ERROR_PRINT_LIMIT) begin
      errors_printed++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  localparam longint NEVER = -64'sd1000000;
  localparam longint FOREVER = 64'sd1 << 60;

  // ENCODINGS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] ST_CLEAN = 2'd0;
  localparam logic [1:0] ST_CORRECTED = 2'd1;
  localparam logic [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] ST_ABORTED = 2'd3;

  localparam int INIT_WAIT = 512;
  localparam int REFRESH_POSTPONE = 2;  // intervals a due refresh may wait for its bank
  localparam int REFRESH_WINDOW = 16 + 2 * REFRESH_POSTPONE;  // intervals within which every bank is refreshed
  localparam int TURN_WAIT = 24;        // cycles a column waits for the bus direction
  localparam int HIT_STREAK = 16;       // columns while a row miss waits
  localparam int REQUEST_READY = 24;    // from the vault queue to a command, with margin

  // REGISTERS
  localparam int REGISTER_COUNT = 16;
  localparam int R_T_RCD = 0;
  localparam int R_T_RP = 1;
  localparam int R_T_RAS = 2;
  localparam int R_T_RC = 3;
  localparam int R_T_RTP = 4;
  localparam int R_T_WTP = 5;
  localparam int R_T_RFC = 6;
  localparam int R_T_RRD = 7;
  localparam int R_T_FAW = 8;
  localparam int R_T_CCD = 9;
  localparam int R_T_WTR = 10;
  localparam int R_T_RTW = 11;
  localparam int R_READ_LATENCY = 12;
  localparam int R_WRITE_LATENCY = 13;
  localparam int R_REFRESH_INTERVAL = 14;
  localparam int R_SCRUB_INTERVAL = 15;

  function automatic int register_reset(int index);
    case (index)
      R_T_RCD: return 12;
      R_T_RP: return 12;
      R_T_RAS: return 28;
      R_T_RC: return 40;
      R_T_RTP: return 8;
      R_T_WTP: return 34;
      R_T_RFC: return 52;
      R_T_RRD: return 4;
      R_T_FAW: return 20;
      R_T_CCD: return 8;
      R_T_WTR: return 26;
      R_T_RTW: return 14;
      R_READ_LATENCY: return 16;
      R_WRITE_LATENCY: return 12;
      R_REFRESH_INTERVAL: return 207;
      default: return 1024;
    endcase
  endfunction

  // Value that a register takes from a 16-bit configuration field.
  function automatic int register_effective(int index, int value);
    int kept;
    if (index == R_SCRUB_INTERVAL) kept = value & 16'hffff;
    else if (index == R_REFRESH_INTERVAL) kept = value & 12'hfff;
    else kept = value & 8'hff;
    if (index == R_READ_LATENCY || index == R_WRITE_LATENCY) kept = kept & ~1;
    return kept;
  endfunction

  // SEC-DED CODE
  function automatic int bit_weight(int value);
    int weight = 0;
    for (int i = 0; i < 8; i++) weight += (value >> i) & 1;
    return weight;
  endfunction

  function automatic logic [63:0][7:0] make_columns();
    logic [63:0][7:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int value = 1; value < 256; value++) begin
      if (count < 64 && (bit_weight(value) == 3 || bit_weight(value) == 5)) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    return columns;
  endfunction

  function automatic logic [7:0][63:0] make_masks();
    logic [63:0][7:0] columns;
    logic [7:0][63:0] masks;
    columns = make_columns();
    masks = '0;
    for (int j = 0; j < 64; j++)
      for (int i = 0; i < 8; i++)
        masks[i][j] = columns[j][i];
    return masks;
  endfunction

  logic [63:0][7:0] code_columns;
  logic [7:0][63:0] code_masks;

  function automatic void code_setup();
    code_columns = make_columns();
    code_masks = make_masks();
  endfunction

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) check[i] = ^(data & code_masks[i]);
    return check;
  endfunction

  function automatic logic [71:0] encode_beat(logic [63:0] data);
    return {check_bits(data), data};
  endfunction

  typedef struct packed {
    logic [1:0] status;
    logic [63:0] data;
  } beat_result_t;

  function automatic beat_result_t decode_beat(logic [71:0] beat);
    beat_result_t result;
    logic [7:0] syndrome;
    syndrome = beat[71:64] ^ check_bits(beat[63:0]);
    result.data = beat[63:0];
    if (syndrome == 8'h00) result.status = ST_CLEAN;
    else if ($onehot(syndrome)) result.status = ST_CORRECTED;
    else begin
      result.status = ST_UNCORRECTABLE;
      for (int j = 0; j < 64; j++)
        if (syndrome == code_columns[j]) begin
          result.data[j] = ~result.data[j];
          result.status = ST_CORRECTED;
        end
    end
    return result;
  endfunction

  typedef struct packed {
    logic [1:0] status;
    logic [7:0] uncorrectable_beats;
    logic [511:0] data;
  } line_result_t;

  // Status is uncorrectable if any beat is, else corrected if any beat is.
  function automatic line_result_t decode_line(logic [575:0] raw);
    line_result_t result;
    beat_result_t beat;
    logic any_corrected;
    any_corrected = 1'b0;
    result.uncorrectable_beats = '0;
    for (int i = 0; i < 8; i++) begin
      beat = decode_beat(raw[72*i +: 72]);
      result.data[64*i +: 64] = beat.data;
      if (beat.status == ST_UNCORRECTABLE) result.uncorrectable_beats[i] = 1'b1;
      if (beat.status == ST_CORRECTED) any_corrected = 1'b1;
    end
    if (result.uncorrectable_beats != 0) result.status = ST_UNCORRECTABLE;
    else if (any_corrected) result.status = ST_CORRECTED;
    else result.status = ST_CLEAN;
    return result;
  endfunction

  function automatic logic [575:0] encode_line(logic [511:0] data);
    logic [575:0] raw;
    for (int i = 0; i < 8; i++) raw[72*i +: 72] = encode_beat(data[64*i +: 64]);
    return raw;
  endfunction

  // LINE PATTERNS
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e3779b97f4a7c15;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // Contents of a line that no write has reached, so every read has a known answer.
  function automatic logic [511:0] initial_line(int vault, int unsigned line);
    logic [511:0] data;
    for (int i = 0; i < 8; i++) data[64*i +: 64] = mix64({30'd0, 2'(vault), 6'(line >> 26), 26'(line)} * 8 + 64'(i));
    return data;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // ADDRESSES
  // Line address inside a vault is {row, column, bank}.
  function automatic int unsigned line_of(int row, int column, int bank);
    return (int'(row) << 9) | ((column & 31) << 4) | (bank & 15);
  endfunction

  function automatic int bank_of(int unsigned line);
    return line & 15;
  endfunction

  function automatic int column_of(int unsigned line);
    return (line >> 4) & 31;
  endfunction

  function automatic int row_of(int unsigned line);
    return (line >> 9) & 17'h1ffff;
  endfunction

  function automatic logic [33:0] byte_address(int vault, int unsigned line);
    logic [33:0] address;
    address = {line[25:0], 2'(vault), 6'd0};
    address[5:0] = 6'($urandom);        // ignored by the block
    return address;
  endfunction

  // REQUESTS
  class Request;
    logic [7:0] tag = '0;
    logic [1:0] opcode = '0;
    int vault = 0;
    int unsigned line = 0;
    logic [33:0] address = '0;
    logic [511:0] data = '0;            // write line or configuration payload
    bit fixed_tag = 0;
    string label;

    longint accepted = 0;
    int epoch = 0;
    bit maybe_dropped = 0;              // a link reset may have cleared it before the vault
    bit orphaned = 0;                   // a reset cut it off from the link
    longint in_vault = 0;               // from here it is surely in its vault's queue
    bit responded = 0;
    bit idle_reported = 0;              // an idle command slot was reported for it
    bit column_seen = 0;                // a RD or WR of its line has been counted as its own

    // expected contents of the line for a read, in link order
    bit expected_known = 0;
    logic [511:0] expected[$];
    logic [511:0] prior[$];             // for a write, the line's candidates before it
    bit prior_known = 0;

    // write progress at the DRAM
    bit at_dram = 0;
    int cut = 0;                        // 0 not cut, 1 may be cut, 2 cut by a data-path reset

    // response
    logic [1:0] status = '0;
    logic [511:0] response_data = '0;
    longint latency = 0;

    function new();
      expected_known = 1'b1;
      prior_known = 1'b1;
      latency = -1;
      in_vault = FOREVER;
    endfunction
  endclass

  // One RD or WR seen on a vault's DFI command port.
  class Column;
    bit is_write = 0;
    longint issued = 0;
    int unsigned line = 0;
    int bank = 0;
    int latency_low = 0;
    int latency_high = 0;
    int latency = 0;                    // -1 until resolved
    bit demand = 0;                     // a demand request explains it
    bit scrub_possible = 0;             // WR: the line may take a scrub rewrite
    bit scrub_repeat = 0;               // WR: a cut rewrite is owed, which nothing cancels
    longint scrub_read_at = 0;          // WR: the scrub RD that found the line correctable
    logic [511:0] scrub_data = '0;
    logic [511:0] sources[$];           // WR: lines whose data it may carry
    bit cut_by_block_reset = 0;
    logic [575:0] raw = '0;             // read: contents at the RD; write: beats as received
    logic [7:0] beats_inverted = '0;    // write beats with inverted check bits
    logic [7:0] beats_received = '0;
    logic [7:0] beats_bad = '0;         // write beats with wrong check bits
    longint window_end = 0;             // cycle of the last beat, FOREVER while open
    bit finished = 0;
    int abort = 0;                      // read: 0 never, 1 allowed, 2 required
    bit consumed = 0;
    longint last_pair_driven = 0;
    function new();
      latency = -1;
      window_end = FOREVER;
      last_pair_driven = NEVER;
      scrub_read_at = NEVER;
    endfunction
  endclass

  // One line of one vault: DRAM contents and what the link has asked of it.
  class Line;
    logic [575:0] raw = '0;
    bit known = 0;                      // link-level contents are known
    logic [511:0] candidates[$];
    Request writes[$];                  // accepted demand writes not yet at the DRAM, in link order
    int reads_pending = 0;              // accepted demand reads with no RD yet
    int reads_outstanding = 0;          // accepted demand reads with no response yet
    Column reads[$];                    // RDs of this line that a response can still claim
    bit rewrite_allowed = 0;
    logic [511:0] rewrite_data = '0;
    bit rewrite_owed = 0;               // a scrub read found a correctable line
    longint owed_since = 0;
    bit repeat_due = 0;                 // a scrub rewrite was cut by a data-path reset
    logic [511:0] repeat_data = '0;
    bit scrub_read_seen = 0;
    int scrub_writes = 0;
    longint last_rd = 0;                // last RD of the line, scrub or demand
    longint last_wr = 0;                // last WR of the line
    Request write_after_scrub;          // first demand write taken since the last scrub read
    function new();
      last_rd = NEVER;
      last_wr = NEVER;
      owed_since = NEVER;
    endfunction
  endclass

endpackage
