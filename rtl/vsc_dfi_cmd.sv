// DFI command registers, the column notice to the data path and the initialisation sequence.
module vsc_dfi_cmd
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic rst_dat,
  input  logic dat_even,
  input  logic [7:0] t_rp,
  input  logic issue_act,                       // picked in the previous cycle
  input  logic issue_pre,
  input  logic issue_rd,
  input  logic issue_wr,
  input  logic issue_ref,
  input  logic [BANK_BITS-1:0] issue_bank,
  input  logic [ROW_BITS-1:0] issue_row,
  input  logic [COLUMN_BITS-1:0] issue_column,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic issue_scrub,
  output logic column_sent,                     // the issued column goes out
  output logic column_squashed,                 // the issued column is dropped
  output logic init_busy,
  output logic dfi_cmd_cs_n,
  output logic dfi_cmd_act_n,
  output logic dfi_cmd_ras_n,
  output logic dfi_cmd_cas_n,
  output logic dfi_cmd_we_n,
  output logic [BANK_BITS-1:0] dfi_cmd_bank,
  output logic [DFI_ADDR_BITS-1:0] dfi_cmd_address,
  output logic col_valid,
  output logic col_write,
  output logic col_scrub,
  output logic [SLOT_BITS-1:0] col_slot
);

  logic checks_on = 1'b0;             // checks only, from the start of simulation
  logic [2:0] reset_cycles = '0;      // checks only

  typedef enum logic [1:0] {
    WAIT,
    PRECHARGE,
    SETTLE,
    SERVE
  } init_t;

  init_t init_state;
  logic [9:0] init_count;
  logic prea;
  logic column;
  logic command;
  logic [DFI_ADDR_BITS-1:0] address;

  // INITIALISATION
  // The DRAM keeps its state through the block's reset, so nothing is sent for INIT_WAIT
  // cycles, then PREA closes every bank and t_rp passes before the first command.
  assign prea = init_state == PRECHARGE;

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      init_state <= WAIT;
      init_count <= '0;
    end else begin
      case (init_state)
        WAIT: begin
          init_count <= init_count + 10'd1;
          if (init_count == 10'(INIT_WAIT - 1)) begin
            init_state <= PRECHARGE;
          end
        end
        PRECHARGE: begin
          init_count <= 10'd1;
          init_state <= SETTLE;
        end
        SETTLE: begin
          init_count <= init_count + 10'd1;
          if (init_count >= {2'b00, t_rp}) begin
            init_state <= SERVE;
          end
        end
        default: init_state <= SERVE;
      endcase
    end
  end

  assign init_busy = init_state != SERVE;

  // COMMAND ENCODING
  // A column issued while the data-path reset is seen is dropped here and its entry
  // waits again, so no RD or WR leaves the vault once the reset has been registered.
  assign column = issue_rd || issue_wr;
  assign column_squashed = column && rst_dat;
  assign column_sent = column && !rst_dat;
  assign command = issue_act || issue_pre || issue_ref || column_sent || prea;

  always_comb begin
    address = '0;
    if (issue_act) begin
      address = issue_row;
    end else if (column_sent) begin
      address[7:3] = issue_column;
    end else if (prea) begin
      address[10] = 1'b1;
    end
  end

  // DFI COMMAND REGISTERS
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      dfi_cmd_cs_n <= 1'b1;
      dfi_cmd_act_n <= 1'b1;
      dfi_cmd_ras_n <= 1'b1;
      dfi_cmd_cas_n <= 1'b1;
      dfi_cmd_we_n <= 1'b1;
      dfi_cmd_bank <= '0;
      dfi_cmd_address <= '0;
    end else begin
      dfi_cmd_cs_n <= !command;
      dfi_cmd_act_n <= !issue_act;
      dfi_cmd_ras_n <= !(issue_pre || issue_ref || prea);
      dfi_cmd_cas_n <= !(column_sent || issue_ref);
      dfi_cmd_we_n <= !(issue_pre || prea || (column_sent && issue_wr));
      dfi_cmd_bank <= command && !prea ? issue_bank : '0;
      dfi_cmd_address <= address;
    end
  end

  // COLUMN NOTICE TO THE DATA PATH
  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      col_valid <= 1'b0;
      col_write <= 1'b0;
      col_scrub <= 1'b0;
      col_slot <= '0;
    end else begin
      col_valid <= column_sent;
      col_write <= column_sent && issue_wr;
      col_scrub <= column_sent && issue_scrub;
      col_slot <= column_sent ? issue_slot : '0;
    end
  end

  // INVARIANTS
  // col_valid launches the data path's CK_DAT pipelines, so it may only be set in an
  // even cycle: the cycle in which it is loaded is odd, and dat_even is high next.
  col_valid_even: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    col_valid |-> dat_even);
  quiet_in_init: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    init_busy |-> !(issue_act || issue_pre || issue_rd || issue_wr || issue_ref));
  one_command: assert property (@(posedge ck_cmd) disable iff (rst_cmd || !checks_on)
    $onehot0({issue_act, issue_pre, issue_rd, issue_wr, issue_ref, prea}));

  // CHECK ENABLE
  // The checks start after eight cycles of reset in a row. A gate-level run starts from random register values,
  // and the reset's own synchronizer and pipeline registers carry random values for their first few cycles.
  always_ff @(posedge ck_cmd) begin
    reset_cycles <= rst_cmd ? reset_cycles + 3'(reset_cycles != 3'd7) : '0;
    checks_on <= checks_on | (reset_cycles == 3'd7);
  end

endmodule
