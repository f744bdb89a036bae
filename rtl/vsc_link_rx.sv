// Link request registers and the crossing into CK_CMD.
module vsc_link_rx (
  input  logic clk_cmd,
  input  logic clk_lnk,
  input  logic cmd_reset,
  input  logic link_reset,
  input  logic link_end_early,
  input  logic accepting,

  // LINK PORT
  input  logic lnk_req_valid,
  output logic lnk_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] lnk_req_header,    // address bits [5:0] pick bytes in a line and are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] lnk_req_data,
  output logic link_reset_taken,         // the link logic's reset, from the CK_LNK edge at which the port closes

  // QUEUE HEAD
  output logic head_valid,
  output logic [37:0] head_header,       // opcode, line address, vault, tag
  output logic [511:0] head_data,
  input  logic head_pop
);

  // CK_CMD STATE
  logic link_end;                      // the CK_CMD cycle that ends at a CK_LNK rising edge
  logic [1:0] entry_valid;
  logic [1:0][37:0] entry_header;
  logic [1:0][511:0] entry_data;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] entry_count;
  logic room;
  logic checking = 1'b0;              // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  // CK_LNK STATE
  logic request_reset;                 // link or block reset, taken with the port
  logic queue_reset;                   // block reset, taken with the port
  logic request_valid;
  logic [37:0] request_header;
  logic [511:0] request_data;

  logic transfer;
  logic moved;
  logic request_valid_next;
  logic ready_next;
  logic capture;
  logic [1:0] entry_count_next;

  // PHASE
  // The phase copy has no reset of its own. The divider restarts it.
  always_ff @(posedge clk_cmd) begin
    link_end <= link_end_early;
  end

  // UNIT RESETS
  // The logic behind the port takes a reset at the CK_LNK edge at which the port closes: both
  // registers below and lnk_req_ready sample the top's first reset registers at the same CK_LNK
  // edge, whatever the divider's phase or restart. A request taken at that edge enters a request
  // register that is not yet in reset and is dropped with it; none is taken after it. The queue
  // takes the block reset only, since a link reset leaves it to the router. The router and the
  // arbiter follow request_reset as the link reset, one CK_CMD cycle later.
  always_ff @(posedge clk_lnk) begin
    request_reset <= link_reset;
    queue_reset <= cmd_reset;
  end

  assign link_reset_taken = request_reset;

  // LINK SIDE
  // room and entry_count are CK_CMD registers that the CK_LNK registers sample in one CK_CMD
  // cycle. The capture below uses room at the same edge, so both sides agree on every move.
  assign transfer = lnk_req_valid & lnk_req_ready;
  assign moved = request_valid & room;
  assign request_valid_next = ~request_reset & ((request_valid & ~moved) | transfer);

  // Ready promises that the request register is free at the next CK_LNK edge, counting no
  // queue pop that has not happened yet. It falls at the edge at which request_reset rises, and
  // rises again one CK_LNK cycle after request_reset has fallen.
  assign ready_next = ~link_reset & ~request_reset & accepting &
                      (~request_valid_next | (entry_count == 2'd0) | ((entry_count == 2'd1) & ~moved));

  // The data registers are in reset from the edge at which ready falls, and clear at the next
  // edge, so a transfer is never taken into a register that is held in reset.
  always_ff @(posedge clk_lnk) begin
    lnk_req_ready <= ready_next;
    request_valid <= request_valid_next;
  end

  always_ff @(posedge clk_lnk) begin
    if (request_reset) begin
      request_header <= '0;
      request_data <= '0;
    end else if (transfer) begin
      request_header <= {lnk_req_header[43:14], lnk_req_header[7:0]};
      request_data <= lnk_req_data;
    end
  end

  // CAPTURE INTO CK_CMD
  // The CK_CMD side reads request_* only in the cycle that ends at a CK_LNK edge, which
  // gives the multicycle path of setup 4 and hold 3 (-end) from the request registers.
  // A link reset leaves the queue alone, and the router discards what it still holds.
  assign capture = link_end & request_valid & room;
  assign entry_count_next = entry_count + {1'b0, capture} - {1'b0, head_pop};

  // In reset the queue shows room and drops what it is offered.
  always_ff @(posedge clk_cmd) begin
    if (queue_reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
      room <= 1'b1;
    end else begin
      for (int i = 0; i < 2; i++) begin
        entry_valid[i] <= (capture & (write_pointer == i[0])) | (entry_valid[i] & ~(head_pop & (read_pointer == i[0])));
      end
      write_pointer <= write_pointer ^ capture;
      read_pointer <= read_pointer ^ head_pop;
      entry_count <= entry_count_next;
      room <= entry_count_next != 2'd2;
    end
  end

  // Outside reset the entries change only on the capture phase.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk_cmd) begin
      if (queue_reset) begin             // off phase only in reset, and the entries feed only CK_CMD logic
        entry_header[i] <= '0;
        entry_data[i] <= '0;
      end else if (capture & (write_pointer == i)) begin
        entry_header[i] <= request_header;
        entry_data[i] <= request_data;
      end
    end

    capture_phase: assert property (@(posedge clk_cmd) disable iff (queue_reset || !checking)
      $past(link_end) || ((entry_header[i] == $past(entry_header[i])) && (entry_data[i] == $past(entry_data[i]))));
  end

  // QUEUE HEAD
  assign head_valid = entry_valid[read_pointer];
  assign head_header = entry_header[read_pointer];
  assign head_data = entry_data[read_pointer];

  // CHECKS
  // They start after eight cycles of reset in a row, because the divider's registers agree with
  // each other only after its first restart.
  always_ff @(posedge clk_cmd) begin
    reset_cycles <= queue_reset ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checking <= checking | (reset_cycles == 3'd7);
  end

  port_closed_in_reset: assert property (@(posedge clk_lnk) disable iff (!checking)
    !transfer || !(request_reset || queue_reset));

  request_overrun: assert property (@(posedge clk_lnk) disable iff (request_reset || !checking)
    !transfer || !request_valid || moved);

  pop_when_empty: assert property (@(posedge clk_cmd) disable iff (queue_reset || !checking)
    !head_pop || head_valid);

endmodule
