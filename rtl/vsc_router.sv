// Request decode, admission and dispatch to the vaults.
module vsc_router
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic cmd_reset,
  input  logic link_reset,

  // REQUEST QUEUE HEAD
  input  logic head_valid,
  input  logic [37:0] head_header,       // request header without the byte offset
  input  logic [LINE_BITS-1:0] head_data,
  output logic head_pop,
  output logic accepting,

  // LINK EPOCH
  input  logic epoch,
  input  logic draining,
  input  logic retire_valid,
  input  logic retire_epoch,
  output logic [1:0] epoch_idle,

  // READ BUFFER RELEASE
  input  logic release_valid,
  input  logic [1:0] release_vault,
  input  logic [SLOT_BITS-1:0] release_slot,

  // LOCAL COMPLETIONS
  input  logic local_ready,
  output logic local_valid,
  output logic [TAG_BITS-1:0] local_tag,
  output logic [1:0] local_opcode,
  output logic [1:0] local_status,
  output logic local_epoch,

  // WRITE BUFFER FILL
  output logic [VAULTS-1:0] fill_request,
  output logic [5:0] fill_address,
  output logic [WORD_BITS-1:0] fill_data,
  input  logic [VAULTS-1:0] fill_grant,

  // VAULT PORTS
  output logic [VAULTS-1:0] req_valid,
  output logic [VAULTS-1:0] req_opcode,
  output logic [VAULTS-1:0][LINE_ADDR_BITS-1:0] req_address,
  output logic [VAULTS-1:0][TAG_BITS-1:0] req_tag,
  output logic [VAULTS-1:0][SLOT_BITS-1:0] req_slot,
  output logic [VAULTS-1:0] req_epoch,
  input  logic [VAULTS-1:0] req_credit,
  input  logic [VAULTS-1:0] wbuf_free_valid,
  input  logic [VAULTS-1:0][SLOT_BITS-1:0] wbuf_free_slot,
  output logic [VAULTS-1:0] cfg_valid,
  output logic [VAULTS-1:0][3:0] cfg_addr,
  output logic [VAULTS-1:0][15:0] cfg_data
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  localparam int COUNT_BITS = $clog2(VAULTS * (QUEUE_DEPTH + 2) + 4);

  // ROUTER STATES
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILL_FIRST = 2'd1;
  localparam logic [1:0] FILL_SECOND = 2'd2;

  logic reset;
  logic link_reset_q;
  logic [1:0] state;

  // HEADER DECODE
  logic [1:0] opcode;
  logic [1:0] vault;
  logic [TAG_BITS-1:0] tag;
  logic [LINE_ADDR_BITS-1:0] line_address;
  logic is_read;
  logic is_write;
  logic is_config;
  logic is_local;

  assign opcode = head_header[37:36];
  assign vault = head_header[9:8];
  assign tag = head_header[7:0];
  assign line_address = head_header[35:10];
  assign is_read = opcode == OP_READ;
  assign is_write = opcode == OP_WRITE;
  assign is_config = opcode == OP_CONFIG;
  assign is_local = opcode[1];

  // UNIT RESETS
  always_ff @(posedge clk) begin
    reset <= cmd_reset;
    link_reset_q <= link_reset;
  end

  // PORT INPUT REGISTERS
  logic [VAULTS-1:0] credit_in;
  logic [VAULTS-1:0] write_release;
  logic [VAULTS-1:0][SLOT_BITS-1:0] write_release_slot;

  always_ff @(posedge clk) begin
    credit_in <= reset ? '0 : req_credit;
    write_release <= reset ? '0 : wbuf_free_valid;
    write_release_slot <= reset ? '0 : wbuf_free_slot;
  end

  // ADMISSION
  logic [VAULTS-1:0] credit_avail;
  logic [VAULTS-1:0] read_slot_avail;
  logic [VAULTS-1:0] write_slot_avail;
  logic [VAULTS-1:0][SLOT_BITS-1:0] read_next_slot;
  logic [VAULTS-1:0][SLOT_BITS-1:0] write_next_slot;
  logic open;
  logic idle;
  logic resources;
  logic admit;
  logic drop;
  logic fill_granted;
  logic fill_done;

  assign open = ~draining & ~link_reset_q;
  assign idle = state == IDLE;

  always_comb begin
    case (opcode)
      OP_READ: resources = credit_avail[vault] & read_slot_avail[vault];
      OP_WRITE: resources = credit_avail[vault] & write_slot_avail[vault];
      OP_CONFIG, OP_RESERVED: resources = local_ready;
    endcase
  end

  // Heads that reach the router during a link reset belong to the old epoch and are discarded.
  assign admit = idle & head_valid & open & resources;
  assign drop = idle & head_valid & ~open;
  assign fill_granted = |(fill_request & fill_grant);
  assign fill_done = (state == FILL_SECOND) & fill_granted;
  assign head_pop = drop | (admit & ~is_write) | fill_done;

  // WRITE FILL
  // Both words go into the write buffer before the request leaves for the vault.
  logic [1:0] fill_vault;
  logic [SLOT_BITS-1:0] fill_slot;
  logic fill_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      fill_vault <= '0;
      fill_slot <= '0;
      fill_epoch <= 1'b0;
    end else begin
      case (state)
        IDLE: state <= (admit & is_write) ? FILL_FIRST : IDLE;
        FILL_FIRST: state <= fill_granted ? FILL_SECOND : FILL_FIRST;
        FILL_SECOND: state <= fill_granted ? IDLE : FILL_SECOND;
        default: state <= IDLE;
      endcase
      if (admit & is_write) begin
        fill_vault <= vault;
        fill_slot <= write_next_slot[vault];
        fill_epoch <= epoch;
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      fill_request[v] = (state != IDLE) & (fill_vault == v[1:0]);
    end
  end

  assign fill_address = {fill_slot, state == FILL_SECOND};
  assign fill_data = (state == FILL_SECOND) ? head_data[LINE_BITS-1:WORD_BITS] : head_data[WORD_BITS-1:0];

  // LOCAL COMPLETIONS
  // A configuration write is answered once it is dispatched. The response needs at least
  // eight more cycles to reach the link, by which time the vault has written the register.
  assign local_valid = admit & is_local;
  assign local_tag = tag;
  assign local_opcode = opcode;
  assign local_status = is_config ? ST_CLEAN : ST_ABORTED;
  assign local_epoch = epoch;

  // ISSUE STAGE
  logic issue_valid;
  logic [1:0] issue_vault;
  logic issue_write;
  logic [LINE_ADDR_BITS-1:0] issue_address;
  logic [TAG_BITS-1:0] issue_tag;
  logic [SLOT_BITS-1:0] issue_slot;
  logic issue_epoch;
  logic [VAULTS-1:0] config_target;
  logic [VAULTS-1:0] config_issue;
  logic [3:0] config_index;
  logic [15:0] config_value;

  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      config_target[v] = head_data[6] | (head_data[5:4] == v[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_vault <= '0;
      issue_write <= 1'b0;
      issue_address <= '0;
      issue_tag <= '0;
      issue_slot <= '0;
      issue_epoch <= 1'b0;
      config_issue <= '0;
      config_index <= '0;
      config_value <= '0;
    end else begin
      issue_valid <= (admit & is_read) | fill_done;
      issue_vault <= fill_done ? fill_vault : vault;
      issue_write <= fill_done;
      issue_address <= line_address;
      issue_tag <= tag;
      issue_slot <= fill_done ? fill_slot : read_next_slot[vault];
      issue_epoch <= fill_done ? fill_epoch : epoch;
      config_issue <= (admit & is_config) ? config_target : '0;
      config_index <= head_data[3:0];
      config_value <= head_data[31:16];
    end
  end

  // VAULT PORT REGISTERS
  // Every field is zero while its valid is low.
  for (genvar v = 0; v < VAULTS; v++) begin : g_port
    logic selected;

    assign selected = ~reset & issue_valid & (issue_vault == v);

    always_ff @(posedge clk) begin
      req_valid[v] <= selected;
      req_opcode[v] <= selected & issue_write;
      req_address[v] <= selected ? issue_address : '0;
      req_tag[v] <= selected ? issue_tag : '0;
      req_slot[v] <= selected ? issue_slot : '0;
      req_epoch[v] <= selected & issue_epoch;
      cfg_valid[v] <= ~reset & config_issue[v];
      cfg_addr[v] <= (~reset & config_issue[v]) ? config_index : '0;
      cfg_data[v] <= (~reset & config_issue[v]) ? config_value : '0;
    end
  end

  // CREDITS
  // The vault returns one credit per queue entry after its initialisation, and the link
  // stays closed until all four vaults have returned every credit.
  logic [VAULTS-1:0][CREDIT_BITS-1:0] credit;
  logic [VAULTS-1:0] credits_full;
  logic init_done;

  for (genvar v = 0; v < VAULTS; v++) begin : g_credit
    logic take;
    logic [CREDIT_BITS-1:0] credit_kept;
    logic [CREDIT_BITS-1:0] credit_spent;

    // Both outcomes are ready before the admission decision, which only selects one.
    assign take = admit & ~is_local & (vault == v);
    assign credit_kept = credit[v] + CREDIT_BITS'(credit_in[v]);
    assign credit_spent = credit_kept - CREDIT_BITS'(1);
    assign credits_full[v] = credit[v] == CREDIT_BITS'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[v] <= '0;
        credit_avail[v] <= 1'b0;
      end else begin
        credit[v] <= take ? credit_spent : credit_kept;
        credit_avail[v] <= take ? (credit_spent != '0) : (credit_kept != '0);
      end
    end

    credit_bound: assert property (@(posedge clk) disable iff (reset || !checks_on)
      credit[v] <= CREDIT_BITS'(QUEUE_DEPTH));
  end

  always_ff @(posedge clk) begin
    init_done <= ~reset & (init_done | (&credits_full));
    accepting <= ~reset & ~link_reset_q & ~draining & init_done;
  end

  // BUFFER LINES
  // Each vault keeps a mask of free lines per buffer and one free line ready in a register.
  // The line after it is found from registers alone, and the admission only selects it. A
  // line returned in the same cycle is used only when no other line is free.
  for (genvar v = 0; v < VAULTS; v++) begin : g_slots
    logic [SLOTS-1:0] read_free;
    logic [SLOTS-1:0] write_free;
    logic [SLOTS-1:0] read_returned;
    logic [SLOTS-1:0] write_returned;
    logic [SLOTS-1:0] read_others;
    logic [SLOTS-1:0] write_others;
    logic read_return;
    logic write_return;
    logic read_take;
    logic write_take;

    assign read_take = admit & is_read & (vault == v);
    assign write_take = admit & is_write & (vault == v);
    assign read_return = release_valid & (release_vault == v);
    assign write_return = write_release[v];
    assign read_returned = read_return ? one_hot(release_slot) : '0;
    assign write_returned = write_return ? one_hot(write_release_slot[v]) : '0;
    assign read_others = read_free & ~one_hot(read_next_slot[v]);
    assign write_others = write_free & ~one_hot(write_next_slot[v]);

    always_ff @(posedge clk) begin
      if (reset) begin
        read_free <= '1;
        write_free <= '1;
        read_next_slot[v] <= '0;
        write_next_slot[v] <= '0;
        read_slot_avail[v] <= 1'b1;
        write_slot_avail[v] <= 1'b1;
      end else begin
        read_free <= (read_take ? read_others : read_free) | read_returned;
        write_free <= (write_take ? write_others : write_free) | write_returned;
        if (read_take ? (read_others == '0) : ~read_slot_avail[v]) begin
          read_next_slot[v] <= release_slot;
        end else if (read_take) begin
          read_next_slot[v] <= lowest(read_others);
        end
        if (write_take ? (write_others == '0) : ~write_slot_avail[v]) begin
          write_next_slot[v] <= write_release_slot[v];
        end else if (write_take) begin
          write_next_slot[v] <= lowest(write_others);
        end
        read_slot_avail[v] <= (read_take ? (read_others != '0) : read_slot_avail[v]) | read_return;
        write_slot_avail[v] <= (write_take ? (write_others != '0) : write_slot_avail[v]) | write_return;
      end
    end

    read_double_release: assert property (@(posedge clk) disable iff (reset || !checks_on)
      (read_free & read_returned) == '0);
    write_double_release: assert property (@(posedge clk) disable iff (reset || !checks_on)
      (write_free & write_returned) == '0);
    read_line_free: assert property (@(posedge clk) disable iff (reset || !checks_on)
      !read_slot_avail[v] || read_free[read_next_slot[v]]);
    write_line_free: assert property (@(posedge clk) disable iff (reset || !checks_on)
      !write_slot_avail[v] || write_free[write_next_slot[v]]);
  end

  // OUTSTANDING REQUESTS PER EPOCH
  // Admissions are counted one cycle late. The counts only matter at an epoch toggle, and
  // no request is admitted while a toggle is pending.
  logic admitted;
  logic admitted_epoch;

  always_ff @(posedge clk) begin
    admitted <= ~reset & admit;
    admitted_epoch <= ~reset & epoch;
  end

  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic counted;
    logic retired;

    assign counted = admitted & (admitted_epoch == e[0]);
    assign retired = retire_valid & (retire_epoch == e[0]);
    assign count_next = count + COUNT_BITS'(counted) - COUNT_BITS'(retired);

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        epoch_idle[e] <= 1'b1;
      end else begin
        count <= count_next;
        epoch_idle[e] <= count_next == '0;
      end
    end

    retire_underflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
      !retired || counted || (count != '0));
  end

  function automatic logic [SLOTS-1:0] one_hot(input logic [SLOT_BITS-1:0] index);
    logic [SLOTS-1:0] result;
    for (int i = 0; i < SLOTS; i++) begin
      result[i] = index == SLOT_BITS'(i);
    end
    return result;
  endfunction

  // Lowest set bit in two levels, first the lowest non-empty group of eight, then the bit in it.
  function automatic logic [SLOT_BITS-1:0] lowest(input logic [SLOTS-1:0] mask);
    logic [SLOT_BITS-4:0] group_index;
    logic [7:0] bits;
    logic [2:0] offset;
    group_index = '0;
    for (int g = SLOTS / 8 - 1; g >= 0; g--) begin
      if (mask[8 * g +: 8] != '0) begin
        group_index = (SLOT_BITS - 3)'(g);
      end
    end
    bits = mask[8 * group_index +: 8];
    offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        offset = 3'(i);
      end
    end
    return {group_index, offset};
  endfunction

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
