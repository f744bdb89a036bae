// Shared sizes, encodings and register defaults of the scheduler.
package vsc_pkg;

  // SIZES
  parameter int QUEUE_DEPTH = 16;       // sizing parameter, 16 to 48
  parameter int VAULTS = 4;
  parameter int BANKS = 16;
  parameter int BANK_BITS = 4;
  parameter int COLUMN_BITS = 5;        // lines in a row
  parameter int ROW_BITS = 17;
  parameter int LINE_ADDR_BITS = ROW_BITS + COLUMN_BITS + BANK_BITS;
  parameter int SLOTS = 32;             // lines in each buffer
  parameter int SLOT_BITS = 5;
  parameter int TAG_BITS = 8;
  parameter int WORD_BITS = 256;        // buffer word, half a line
  parameter int LINE_BITS = 512;
  parameter int BEAT_BITS = 72;         // 64 data and 8 check bits
  parameter int DFI_ADDR_BITS = 17;

  // LINK OPCODES
  parameter logic [1:0] OP_READ = 2'd0;
  parameter logic [1:0] OP_WRITE = 2'd1;
  parameter logic [1:0] OP_CONFIG = 2'd2;
  parameter logic [1:0] OP_RESERVED = 2'd3;

  // RESPONSE STATUS
  parameter logic [1:0] ST_CLEAN = 2'd0;
  parameter logic [1:0] ST_CORRECTED = 2'd1;
  parameter logic [1:0] ST_UNCORRECTABLE = 2'd2;
  parameter logic [1:0] ST_ABORTED = 2'd3;

  // CONFIGURATION REGISTERS
  parameter logic [3:0] REG_T_RCD = 4'd0;
  parameter logic [3:0] REG_T_RP = 4'd1;
  parameter logic [3:0] REG_T_RAS = 4'd2;
  parameter logic [3:0] REG_T_RC = 4'd3;
  parameter logic [3:0] REG_T_RTP = 4'd4;
  parameter logic [3:0] REG_T_WTP = 4'd5;
  parameter logic [3:0] REG_T_RFC = 4'd6;
  parameter logic [3:0] REG_T_RRD = 4'd7;
  parameter logic [3:0] REG_T_FAW = 4'd8;
  parameter logic [3:0] REG_T_CCD = 4'd9;
  parameter logic [3:0] REG_T_WTR = 4'd10;
  parameter logic [3:0] REG_T_RTW = 4'd11;
  parameter logic [3:0] REG_READ_LATENCY = 4'd12;
  parameter logic [3:0] REG_WRITE_LATENCY = 4'd13;
  parameter logic [3:0] REG_REFRESH_INTERVAL = 4'd14;
  parameter logic [3:0] REG_SCRUB_INTERVAL = 4'd15;

  typedef struct packed {
    logic [7:0] t_rcd;
    logic [7:0] t_rp;
    logic [7:0] t_ras;
    logic [7:0] t_rc;
    logic [7:0] t_rtp;
    logic [7:0] t_wtp;
    logic [7:0] t_rfc;
    logic [7:0] t_rrd;
    logic [7:0] t_faw;
    logic [7:0] t_ccd;
    logic [7:0] t_wtr;
    logic [7:0] t_rtw;
    logic [7:0] read_latency;           // even
    logic [7:0] write_latency;          // even
    logic [11:0] refresh_interval;      // per bank
    logic [15:0] scrub_interval;
  } timing_t;

  parameter timing_t TIMING_RESET = '{
    t_rcd: 8'd12,
    t_rp: 8'd12,
    t_ras: 8'd28,
    t_rc: 8'd40,
    t_rtp: 8'd8,
    t_wtp: 8'd34,
    t_rfc: 8'd52,
    t_rrd: 8'd4,
    t_faw: 8'd20,
    t_ccd: 8'd8,
    t_wtr: 8'd26,
    t_rtw: 8'd14,
    read_latency: 8'd16,
    write_latency: 8'd12,
    refresh_interval: 12'd207,
    scrub_interval: 16'd1024
  };

  // RESET AND INITIALISATION
  parameter int INIT_WAIT = 512;        // cycles before the first precharge-all

  // SCHEDULER
  parameter int ENTRIES = QUEUE_DEPTH + 1;       // demand entries, then the scrubber's own
  parameter int ENTRY_BITS = $clog2(ENTRIES);
  parameter int SCRUB_ENTRY = QUEUE_DEPTH;
  parameter int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  parameter int ISSUE_FIFO_DEPTH = 16;           // column commands waiting for their outcome
  parameter int ISSUE_FIFO_BITS = $clog2(ISSUE_FIFO_DEPTH);
  parameter int REFRESH_POSTPONE = 2;            // intervals a due refresh may wait for its bank
  parameter int T_CCD_MIN = 8;                   // one line on the data bus
  parameter int TURN_WAIT = 24;                  // cycles a column waits for the bus direction
  parameter int HIT_STREAK = 16;                 // row hits picked while a row miss waits

endpackage
