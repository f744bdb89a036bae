// Issue-order queue of open data windows, each with its buffer slot, scrub flag and abort flag.
module vsc_dp_window_queue #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic cut,               // data-path reset: every queued window is aborted
  input  logic push,
  input  logic [4:0] push_slot,
  input  logic push_scrub,
  input  logic pop,
  output logic pending,
  output logic [4:0] head_slot,
  output logic head_scrub,
  output logic head_abort
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [DEPTH-1:0][4:0] slot;
  logic [DEPTH-1:0] scrub;
  logic [DEPTH-1:0] abort;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail == LAST ? '0 : tail + 1'b1;
      if (pop)
        head <= head == LAST ? '0 : head + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // ENTRIES
  // An abort flag collects the reset in every cycle, and a free entry's flag is rewritten at its push.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        slot[i] <= '0;
        scrub[i] <= 1'b0;
        abort[i] <= 1'b0;
      end else if (push && tail == INDEX_BITS'(i)) begin
        slot[i] <= push_slot;
        scrub[i] <= push_scrub;
        abort[i] <= cut;
      end else if (cut) begin
        abort[i] <= 1'b1;
      end
    end
  end

  assign pending = count != '0;
  assign head_slot = slot[head];
  assign head_scrub = scrub[head];
  assign head_abort = abort[head];

  no_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !push || pop || count != COUNT_BITS'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !pop || count != '0);

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
