// Response arbiter against its copy with the after_both mutant, each with its own read-return buffers.
module arbiter_miter
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic cmd_reset,
  input  logic link_reset,
  input  logic [VAULTS-1:0] cpl_valid,
  input  logic [VAULTS-1:0][TAG_BITS-1:0] cpl_tag,
  input  logic [VAULTS-1:0] cpl_opcode,
  input  logic [VAULTS-1:0][1:0] cpl_status,
  input  logic [VAULTS-1:0][SLOT_BITS-1:0] cpl_slot,
  input  logic [VAULTS-1:0] cpl_epoch,
  input  logic local_valid,
  input  logic [TAG_BITS-1:0] local_tag,
  input  logic [1:0] local_opcode,
  input  logic [1:0] local_status,
  input  logic local_epoch,
  input  logic [1:0] epoch_idle,
  input  logic flit_free,
  input  logic [VAULTS-1:0] vault_write                 // the vault's write of its read-return buffer
);

  // LINK PHASE
  // As in vsc_clocks, from the vault reset pin that follows cmd_reset by one cycle.
  logic started = 1'b0;
  logic [1:0] settle = '0;                               // cycles until the copies' reset registers agree
  logic divider_reset_n;
  logic reset_seen;
  logic reset_seen_last;
  logic restart;
  logic link_half;
  logic link_high;
  logic link_half_next;
  logic link_high_next;
  logic link_end_early;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settle <= settle + 2'(settle != 2'd3);
    divider_reset_n <= ~cmd_reset;
    reset_seen <= ~divider_reset_n;
    reset_seen_last <= reset_seen;
  end

  assign restart = reset_seen ^ reset_seen_last;

  always_comb begin
    if (!restart) begin
      link_half_next = ~link_half;
      link_high_next = link_high ^ link_half;
    end else begin
      link_half_next = 1'b1;
      link_high_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    link_half <= link_half_next;
    link_high <= link_high_next;
    link_end_early <= ~link_high_next & ~link_half_next;
  end

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic [VAULTS-1:0] cpl_ready;
    logic local_ready;
    logic release_valid;
    logic [1:0] release_vault;
    logic [SLOT_BITS-1:0] release_slot;
    logic retire_valid;
    logic retire_epoch;
    logic epoch;
    logic draining;
    logic flit_load;
    logic [11:0] flit_header;
    logic [LINE_BITS-1:0] flit_data;
  } arbiter_out_t;

  arbiter_out_t original;
  arbiter_out_t mutant;
  logic [VAULTS-1:0] original_request;
  logic [VAULTS-1:0] mutant_request;
  logic [5:0] original_address;
  logic [5:0] mutant_address;
  logic [VAULTS-1:0][WORD_BITS-1:0] original_data;
  logic [VAULTS-1:0][WORD_BITS-1:0] mutant_data;

  `define ARBITER_PORTS(out, request, address, data) \
    .clk(clk), .cmd_reset(cmd_reset), .link_reset(link_reset), .link_end_early(link_end_early), \
    .cpl_valid(cpl_valid), .cpl_ready(out.cpl_ready), .cpl_tag(cpl_tag), .cpl_opcode(cpl_opcode), \
    .cpl_status(cpl_status), .cpl_slot(cpl_slot), .cpl_epoch(cpl_epoch), \
    .local_valid(local_valid), .local_ready(out.local_ready), .local_tag(local_tag), \
    .local_opcode(local_opcode), .local_status(local_status), .local_epoch(local_epoch), \
    .drain_request(request), .drain_address(address), .drain_grant(~vault_write), .drain_data(data), \
    .release_valid(out.release_valid), .release_vault(out.release_vault), .release_slot(out.release_slot), \
    .retire_valid(out.retire_valid), .retire_epoch(out.retire_epoch), .epoch(out.epoch), \
    .draining(out.draining), .epoch_idle(epoch_idle), .flit_load(out.flit_load), \
    .flit_header(out.flit_header), .flit_data(out.flit_data), .flit_free(flit_free)

  vsc_rsp_arbiter u_original (`ARBITER_PORTS(original, original_request, original_address, original_data));
  vsc_rsp_arbiter_mutant u_mutant (`ARBITER_PORTS(mutant, mutant_request, mutant_address, mutant_data));

  // READ-RETURN BUFFERS
  // The tracked word and its place are chosen freely at the start and then held.
  logic [1:0] tracked_vault;
  logic [5:0] tracked_address;
  logic [WORD_BITS-1:0] tracked_word;

  always_ff @(posedge clk) begin
    tracked_vault <= tracked_vault;
    tracked_address <= tracked_address;
    tracked_word <= tracked_word;
  end

  // The timing of vsc_buffer_port: the vault's write takes the port, and a granted read returns its
  // word in the third cycle after the grant, zero otherwise. One word is tracked, and every other
  // word reads as zero, because the arbiter only moves words and never looks at them.
  `define BUFFER_MODEL(request, address, data) \
    for (genvar v = 0; v < VAULTS; v++) begin : g_``data \
      logic [2:0] reading; \
      logic [2:0] tracked; \
      always_ff @(posedge clk) begin \
        reading <= {reading[1:0], request[v] & ~vault_write[v]}; \
        tracked <= {tracked[1:0], tracked_vault == 2'(v) && address == tracked_address}; \
      end \
      assign data[v] = (reading[2] & tracked[2]) ? tracked_word : '0; \
    end

  `BUFFER_MODEL(original_request, original_address, original_data)
  `BUFFER_MODEL(mutant_request, mutant_address, mutant_data)

  // ENVIRONMENT
  // Both copies leave the same reset, and the command reset comes only once, so that a difference
  // found here is one that no later reset hides. Each reset lasts at least 8 cycles, and
  // link_reset is also set by the command reset, as in vsc_resets. The vault writes its buffer at most once
  // in four cycles, because each write takes two beat pairs and pairs come in odd cycles only.
  logic [2:0] reset_length = '0;
  logic reset_last;
  logic [2:0] link_length = '0;
  logic link_last;
  logic [VAULTS-1:0][2:0] write_gap;

  always_ff @(posedge clk) begin
    reset_last <= cmd_reset;
    link_last <= link_reset;
    link_length <= link_reset ? link_length + 3'(link_length != 3'd7) : '0;
    reset_length <= cmd_reset ? reset_length + 3'(reset_length != 3'd7) : '0;
    for (int v = 0; v < VAULTS; v++) begin
      write_gap[v] <= vault_write[v] ? 3'd0 : write_gap[v] + 3'(write_gap[v] != 3'd7);
    end
  end

  logic writes_apart;

  always_comb begin
    writes_apart = 1'b1;
    for (int v = 0; v < VAULTS; v++) begin
      if (vault_write[v] && write_gap[v] < 3'd3) begin
        writes_apart = 1'b0;
      end
    end
  end

  formal_assume u_reset_first (.ok(started || cmd_reset));
  formal_assume u_reset_long (.ok(!started || !reset_last || cmd_reset || reset_length == 3'd7));
  formal_assume u_link_long (.ok(!link_last || link_reset || link_length == 3'd7));
  formal_assume u_link_with_cmd (.ok(!cmd_reset || link_reset));
  formal_assume u_one_command_reset (.ok(settle != 2'd3 || !cmd_reset || reset_last));
  formal_assume u_writes_apart (.ok(writes_apart));

  // EQUAL OUTPUTS
  // The link transmitter takes the header and data only with flit_load, and the router reads the
  // line and the epoch of a pop only with their valid bits. Outputs are not compared in the cycles in
  // which the copies' own reset registers are set, because the router and the link transmitter are
  // in reset then too, and a vault takes cpl_ready into a port register that its reset clears.
  function automatic arbiter_out_t seen(input arbiter_out_t out);
    seen = out;
    if (!out.release_valid) begin
      seen.release_vault = '0;
      seen.release_slot = '0;
    end
    if (!out.retire_valid) begin
      seen.retire_epoch = 1'b0;
    end
    if (!out.flit_load) begin
      seen.flit_header = '0;
      seen.flit_data = '0;
    end
  endfunction

  formal_assert u_outputs_equal (.ok(settle != 2'd3 || reset_last || seen(original) == seen(mutant)));

endmodule
