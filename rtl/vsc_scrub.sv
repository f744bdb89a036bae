// Scrubber that walks the vault, reads every line and writes corrected lines back.
module vsc_scrub
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic init_busy,
  input  logic [15:0] scrub_interval,
  input  logic demand_insert,                  // the queue takes a demand request now
  input  logic demand_write_hit,               // a demand write to the scrub line is queued now
  input  logic taken,                          // the scrub column is picked or on its way
  input  logic sent,                           // the scrub column has been sent
  input  logic rd_done,                        // outcome of the scrub read
  input  logic [1:0] rd_status,
  input  logic [LINE_BITS-1:0] rd_line,
  input  logic wr_done,                        // outcome of the scrub rewrite
  input  logic wr_aborted,
  output logic insert,                         // queue the next scrub read
  output logic [LINE_ADDR_BITS-1:0] address,   // walk position, {row, column, bank}
  output logic active,
  output logic pending,                        // the scrub entry wants commands
  output logic rewrite,
  output logic block,                          // demand entries to the line wait
  output logic rearm,                          // the entry waits again for its column
  output logic urgent,
  output logic [LINE_BITS-1:0] line
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    REWRITE,
    REWRITE_WAIT
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic cancelled;                 // a demand write arrived after the scrub read was queued
  logic repeated;                  // the rewrite was cut by a data-path reset
  logic [15:0] elapsed;            // cycles since the last scrub read was queued
  logic [15:0] waited;             // cycles the entry has wanted its column
  logic [15:0] waited_next;
  logic load_line;
  logic cancel_now;

  assign insert = phase == IDLE && scrub_interval != '0 && elapsed >= scrub_interval
                  && !demand_insert && !init_busy;
  assign load_line = phase == READ_WAIT && rd_done && rd_status == ST_CORRECTED
                     && !cancelled && !demand_write_hit;
  assign cancel_now = phase == REWRITE && demand_write_hit && !repeated && !taken;

  // PHASES
  always_comb begin
    phase_next = phase;
    rearm = 1'b0;
    case (phase)
      IDLE: begin
        if (insert) begin
          phase_next = READ;
        end
      end
      READ: begin
        if (sent) begin
          phase_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (load_line) begin
          phase_next = REWRITE;
          rearm = 1'b1;
        end else if (rd_done) begin
          phase_next = IDLE;
        end
      end
      REWRITE: begin
        if (sent) begin
          phase_next = REWRITE_WAIT;
        end else if (cancel_now) begin
          phase_next = IDLE;
        end
      end
      REWRITE_WAIT: begin
        if (wr_done && wr_aborted) begin
          phase_next = REWRITE;
          rearm = 1'b1;
        end else if (wr_done) begin
          phase_next = IDLE;
        end
      end
      default: phase_next = IDLE;
    endcase
  end

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      phase <= IDLE;
      cancelled <= 1'b0;
      repeated <= 1'b0;
    end else begin
      phase <= phase_next;
      if (insert) begin
        cancelled <= 1'b0;
      end else if ((phase == READ || phase == READ_WAIT) && demand_write_hit) begin
        cancelled <= 1'b1;
      end
      if (phase_next == IDLE) begin
        repeated <= 1'b0;
      end else if (phase == REWRITE_WAIT && wr_done && wr_aborted) begin
        repeated <= 1'b1;
      end
    end
  end

  assign active = phase != IDLE;
  assign pending = phase == READ || phase == REWRITE;
  assign rewrite = phase == REWRITE || phase == REWRITE_WAIT;
  assign block = rewrite;

  // WALK AND PACING
  assign waited_next = (insert || rearm) ? 16'd1 : waited + 16'(waited != '1);

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      address <= '0;
      elapsed <= '0;
      waited <= '0;
      urgent <= 1'b0;
    end else begin
      if (insert) begin
        address <= address + LINE_ADDR_BITS'(1);
      end
      if (insert) begin
        elapsed <= 16'd1;
      end else if (!init_busy && elapsed != '1) begin
        elapsed <= elapsed + 16'd1;
      end
      waited <= waited_next;
      urgent <= pending && !rearm && !sent && waited >= scrub_interval;
    end
  end

  // LINE REGISTER
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      line <= '0;
    end else if (load_line) begin
      line <= rd_line;
    end
  end

  // INVARIANTS
  sent_pending: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    sent |-> pending);
  read_outcome: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    rd_done |-> phase == READ_WAIT);
  write_outcome: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    wr_done |-> phase == REWRITE_WAIT);

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
