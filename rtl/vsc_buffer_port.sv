// Port arbitration and data registers around one buffer SRAM.
module vsc_buffer_port
  import vsc_pkg::*;
#(
  parameter bit VAULT_WRITES = 1'b0      // 1 for a read-return buffer, 0 for a write buffer
) (
  input  logic clk,
  input  logic cmd_reset,

  // VAULT SIDE
  input  logic vault_enable,
  input  logic [5:0] vault_address,

  // ROUTER OR ARBITER SIDE
  input  logic shared_request,
  input  logic [5:0] shared_address,
  output logic shared_grant,

  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  logic reset;
  logic writing;
  logic sram_enable;
  logic sram_write;
  logic [5:0] sram_address;
  logic [WORD_BITS-1:0] sram_data;
  logic [WORD_BITS-1:0] sram_read;
  logic read_pending;

  // PRIORITY
  // The vault's access always takes the port, which gives the vault a fixed latency.
  assign shared_grant = ~vault_enable;
  assign writing = VAULT_WRITES ? vault_enable : (shared_request & ~vault_enable);

  // SRAM INPUT REGISTERS
  // These drive the macro pins with no logic between, so its hold is met with buffers alone.
  always_ff @(posedge clk) begin
    reset <= cmd_reset;
    sram_enable <= ~reset & (vault_enable | shared_request);
    sram_write <= ~reset & writing;
    sram_address <= reset ? '0 : (vault_enable ? vault_address : (shared_request ? shared_address : '0));
    sram_data <= (writing & ~reset) ? write_data : '0;
  end

  vsc_sram_64x256 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_data),
    .read_data(sram_read)
  );

  // READ DATA REGISTER
  // Zero except in the cycle after a read, so the idle macro output is never passed on.
  always_ff @(posedge clk) begin
    read_pending <= ~reset & sram_enable & ~sram_write;
    read_data <= (read_pending & ~reset) ? sram_read : '0;
  end

  // CHECKS
  vault_first: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !$past(vault_enable) || $past(reset) || (sram_enable && (sram_address == $past(vault_address))));

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
