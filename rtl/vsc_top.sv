// Top level of the scheduler with its link, router, buffers, arbiter and four vaults.
module vsc_top
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic sck,
  input  logic rst_cmd_n,
  input  logic rst_dat_n,
  input  logic rst_lnk_n,
  input  logic scan_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,          // bits 7:0 feed the top's chains, stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out,

  // LINK
  input  logic lnk_req_valid,
  output logic lnk_req_ready,
  input  logic [43:0] lnk_req_header,
  input  logic [511:0] lnk_req_data,
  output logic lnk_rsp_valid,
  input  logic lnk_rsp_ready,
  output logic [11:0] lnk_rsp_header,
  output logic [511:0] lnk_rsp_data,
  output logic lnk_phase,

  // DFI, VAULT 0
  output logic dfi0_cmd_cs_n,
  output logic dfi0_cmd_act_n,
  output logic dfi0_cmd_ras_n,
  output logic dfi0_cmd_cas_n,
  output logic dfi0_cmd_we_n,
  output logic [3:0] dfi0_cmd_bank,
  output logic [16:0] dfi0_cmd_address,
  output logic [143:0] dfi0_dat_wrdata,
  output logic [1:0] dfi0_dat_wrdata_en,
  output logic [1:0] dfi0_dat_rddata_en,
  input  logic [143:0] dfi0_dat_rddata,
  input  logic [1:0] dfi0_dat_rddata_valid,
  output logic dfi0_dat_phase,
  // DFI, VAULT 1
  output logic dfi1_cmd_cs_n,
  output logic dfi1_cmd_act_n,
  output logic dfi1_cmd_ras_n,
  output logic dfi1_cmd_cas_n,
  output logic dfi1_cmd_we_n,
  output logic [3:0] dfi1_cmd_bank,
  output logic [16:0] dfi1_cmd_address,
  output logic [143:0] dfi1_dat_wrdata,
  output logic [1:0] dfi1_dat_wrdata_en,
  output logic [1:0] dfi1_dat_rddata_en,
  input  logic [143:0] dfi1_dat_rddata,
  input  logic [1:0] dfi1_dat_rddata_valid,
  output logic dfi1_dat_phase,
  // DFI, VAULT 2
  output logic dfi2_cmd_cs_n,
  output logic dfi2_cmd_act_n,
  output logic dfi2_cmd_ras_n,
  output logic dfi2_cmd_cas_n,
  output logic dfi2_cmd_we_n,
  output logic [3:0] dfi2_cmd_bank,
  output logic [16:0] dfi2_cmd_address,
  output logic [143:0] dfi2_dat_wrdata,
  output logic [1:0] dfi2_dat_wrdata_en,
  output logic [1:0] dfi2_dat_rddata_en,
  input  logic [143:0] dfi2_dat_rddata,
  input  logic [1:0] dfi2_dat_rddata_valid,
  output logic dfi2_dat_phase,
  // DFI, VAULT 3
  output logic dfi3_cmd_cs_n,
  output logic dfi3_cmd_act_n,
  output logic dfi3_cmd_ras_n,
  output logic dfi3_cmd_cas_n,
  output logic dfi3_cmd_we_n,
  output logic [3:0] dfi3_cmd_bank,
  output logic [16:0] dfi3_cmd_address,
  output logic [143:0] dfi3_dat_wrdata,
  output logic [1:0] dfi3_dat_wrdata_en,
  output logic [1:0] dfi3_dat_rddata_en,
  input  logic [143:0] dfi3_dat_rddata,
  input  logic [1:0] dfi3_dat_rddata_valid,
  output logic dfi3_dat_phase
);

  // CLOCKS AND RESETS
  logic clk_cmd;
  logic clk_lnk;
  logic link_end_early;
  logic cmd_reset;
  logic link_reset;
  logic link_reset_taken;           // the link logic's reset, taken at the CK_LNK edge at which the link ports close
  logic vault_rst_cmd_n;
  logic vault_rst_dat_n;

  vsc_resets u_resets (
    .clk(clk_cmd),
    .rst_cmd_n(rst_cmd_n),
    .rst_dat_n(rst_dat_n),
    .rst_lnk_n(rst_lnk_n),
    .cmd_reset(cmd_reset),
    .link_reset(link_reset),
    .vault_rst_cmd_n(vault_rst_cmd_n),
    .vault_rst_dat_n(vault_rst_dat_n)
  );

  vsc_clocks u_clocks (
    .ck_cmd(ck_cmd),
    .sck(sck),
    .scan_mode(scan_mode),
    .divider_reset_n(vault_rst_cmd_n),
    .clk_cmd(clk_cmd),
    .clk_lnk(clk_lnk),
    .link_end_early(link_end_early)
  );

  // VAULT PORTS
  logic [VAULTS-1:0] req_valid;
  logic [VAULTS-1:0] req_opcode;
  logic [VAULTS-1:0][LINE_ADDR_BITS-1:0] req_address;
  logic [VAULTS-1:0][TAG_BITS-1:0] req_tag;
  logic [VAULTS-1:0][SLOT_BITS-1:0] req_slot;
  logic [VAULTS-1:0] req_epoch;
  logic [VAULTS-1:0] req_credit;
  logic [VAULTS-1:0] cpl_valid;
  logic [VAULTS-1:0] cpl_ready;
  logic [VAULTS-1:0][TAG_BITS-1:0] cpl_tag;
  logic [VAULTS-1:0] cpl_opcode;
  logic [VAULTS-1:0][1:0] cpl_status;
  logic [VAULTS-1:0][SLOT_BITS-1:0] cpl_slot;
  logic [VAULTS-1:0] cpl_epoch;
  logic [VAULTS-1:0] wbuf_free_valid;
  logic [VAULTS-1:0][SLOT_BITS-1:0] wbuf_free_slot;
  logic [VAULTS-1:0] wbuf_rd_en;
  logic [VAULTS-1:0][5:0] wbuf_rd_addr;
  logic [VAULTS-1:0][WORD_BITS-1:0] wbuf_rd_data;
  logic [VAULTS-1:0] rbuf_wr_en;
  logic [VAULTS-1:0][5:0] rbuf_wr_addr;
  logic [VAULTS-1:0][WORD_BITS-1:0] rbuf_wr_data;
  logic [VAULTS-1:0] cfg_valid;
  logic [VAULTS-1:0][3:0] cfg_addr;
  logic [VAULTS-1:0][15:0] cfg_data;

  // REQUEST PATH
  logic head_valid;
  logic [37:0] head_header;
  logic [LINE_BITS-1:0] head_data;
  logic head_pop;
  logic accepting;
  logic [VAULTS-1:0] fill_request;
  logic [5:0] fill_address;
  logic [WORD_BITS-1:0] fill_data;
  logic [VAULTS-1:0] fill_grant;

  vsc_link_rx u_link_rx (
    .clk_cmd(clk_cmd),
    .clk_lnk(clk_lnk),
    .cmd_reset(cmd_reset),
    .link_reset(link_reset),
    .link_end_early(link_end_early),
    .accepting(accepting),
    .lnk_req_valid(lnk_req_valid),
    .lnk_req_ready(lnk_req_ready),
    .lnk_req_header(lnk_req_header),
    .lnk_req_data(lnk_req_data),
    .link_reset_taken(link_reset_taken),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  // EPOCH AND LINE RELEASE
  logic epoch;
  logic draining;
  logic retire_valid;
  logic retire_epoch;
  logic [1:0] epoch_idle;
  logic release_valid;
  logic [1:0] release_vault;
  logic [SLOT_BITS-1:0] release_slot;
  logic local_valid;
  logic local_ready;
  logic [TAG_BITS-1:0] local_tag;
  logic [1:0] local_opcode;
  logic [1:0] local_status;
  logic local_epoch;

  vsc_router u_router (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .link_reset(link_reset_taken),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_data(head_data),
    .head_pop(head_pop),
    .accepting(accepting),
    .epoch(epoch),
    .draining(draining),
    .retire_valid(retire_valid),
    .retire_epoch(retire_epoch),
    .epoch_idle(epoch_idle),
    .release_valid(release_valid),
    .release_vault(release_vault),
    .release_slot(release_slot),
    .local_ready(local_ready),
    .local_valid(local_valid),
    .local_tag(local_tag),
    .local_opcode(local_opcode),
    .local_status(local_status),
    .local_epoch(local_epoch),
    .fill_request(fill_request),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .fill_grant(fill_grant),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_address(req_address),
    .req_tag(req_tag),
    .req_slot(req_slot),
    .req_epoch(req_epoch),
    .req_credit(req_credit),
    .wbuf_free_valid(wbuf_free_valid),
    .wbuf_free_slot(wbuf_free_slot),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // RESPONSE PATH
  logic [VAULTS-1:0] drain_request;
  logic [5:0] drain_address;
  logic [VAULTS-1:0] drain_grant;
  logic [VAULTS-1:0][WORD_BITS-1:0] drain_data;
  logic flit_load;
  logic [11:0] flit_header;
  logic [LINE_BITS-1:0] flit_data;
  logic flit_free;

  vsc_rsp_arbiter u_arbiter (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .link_reset(link_reset_taken),
    .link_end_early(link_end_early),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .cpl_opcode(cpl_opcode),
    .cpl_status(cpl_status),
    .cpl_slot(cpl_slot),
    .cpl_epoch(cpl_epoch),
    .local_valid(local_valid),
    .local_ready(local_ready),
    .local_tag(local_tag),
    .local_opcode(local_opcode),
    .local_status(local_status),
    .local_epoch(local_epoch),
    .drain_request(drain_request),
    .drain_address(drain_address),
    .drain_grant(drain_grant),
    .drain_data(drain_data),
    .release_valid(release_valid),
    .release_vault(release_vault),
    .release_slot(release_slot),
    .retire_valid(retire_valid),
    .retire_epoch(retire_epoch),
    .epoch(epoch),
    .draining(draining),
    .epoch_idle(epoch_idle),
    .flit_load(flit_load),
    .flit_header(flit_header),
    .flit_data(flit_data),
    .flit_free(flit_free)
  );

  vsc_link_tx u_link_tx (
    .clk_cmd(clk_cmd),
    .clk_lnk(clk_lnk),
    .cmd_reset(cmd_reset),
    .link_reset(link_reset),
    .link_end_early(link_end_early),
    .flit_load(flit_load),
    .flit_header(flit_header),
    .flit_data(flit_data),
    .flit_free(flit_free),
    .lnk_rsp_valid(lnk_rsp_valid),
    .lnk_rsp_ready(lnk_rsp_ready),
    .lnk_rsp_header(lnk_rsp_header),
    .lnk_rsp_data(lnk_rsp_data),
    .lnk_phase(lnk_phase)
  );

  // BUFFERS
  // The router fills each write buffer and its vault reads it. Each vault writes its
  // read-return buffer and the arbiter drains it.

  vsc_buffer_port #(
    .VAULT_WRITES(1'b0)
  ) u_write_buffer_0 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(wbuf_rd_en[0]),
    .vault_address(wbuf_rd_addr[0]),
    .shared_request(fill_request[0]),
    .shared_address(fill_address),
    .shared_grant(fill_grant[0]),
    .write_data(fill_data),
    .read_data(wbuf_rd_data[0])
  );

  vsc_buffer_port #(
    .VAULT_WRITES(1'b0)
  ) u_write_buffer_1 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(wbuf_rd_en[1]),
    .vault_address(wbuf_rd_addr[1]),
    .shared_request(fill_request[1]),
    .shared_address(fill_address),
    .shared_grant(fill_grant[1]),
    .write_data(fill_data),
    .read_data(wbuf_rd_data[1])
  );

  vsc_buffer_port #(
    .VAULT_WRITES(1'b0)
  ) u_write_buffer_2 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(wbuf_rd_en[2]),
    .vault_address(wbuf_rd_addr[2]),
    .shared_request(fill_request[2]),
    .shared_address(fill_address),
    .shared_grant(fill_grant[2]),
    .write_data(fill_data),
    .read_data(wbuf_rd_data[2])
  );

  vsc_buffer_port #(
    .VAULT_WRITES(1'b0)
  ) u_write_buffer_3 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(wbuf_rd_en[3]),
    .vault_address(wbuf_rd_addr[3]),
    .shared_request(fill_request[3]),
    .shared_address(fill_address),
    .shared_grant(fill_grant[3]),
    .write_data(fill_data),
    .read_data(wbuf_rd_data[3])
  );

  vsc_buffer_port #(
    .VAULT_WRITES(1'b1)
  ) u_read_buffer_0 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(rbuf_wr_en[0]),
    .vault_address(rbuf_wr_addr[0]),
    .shared_request(drain_request[0]),
    .shared_address(drain_address),
    .shared_grant(drain_grant[0]),
    .write_data(rbuf_wr_data[0]),
    .read_data(drain_data[0])
  );

  vsc_buffer_port #(
    .VAULT_WRITES(1'b1)
  ) u_read_buffer_1 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(rbuf_wr_en[1]),
    .vault_address(rbuf_wr_addr[1]),
    .shared_request(drain_request[1]),
    .shared_address(drain_address),
    .shared_grant(drain_grant[1]),
    .write_data(rbuf_wr_data[1]),
    .read_data(drain_data[1])
  );

  vsc_buffer_port #(
    .VAULT_WRITES(1'b1)
  ) u_read_buffer_2 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(rbuf_wr_en[2]),
    .vault_address(rbuf_wr_addr[2]),
    .shared_request(drain_request[2]),
    .shared_address(drain_address),
    .shared_grant(drain_grant[2]),
    .write_data(rbuf_wr_data[2]),
    .read_data(drain_data[2])
  );

  vsc_buffer_port #(
    .VAULT_WRITES(1'b1)
  ) u_read_buffer_3 (
    .clk(clk_cmd),
    .cmd_reset(cmd_reset),
    .vault_enable(rbuf_wr_en[3]),
    .vault_address(rbuf_wr_addr[3]),
    .shared_request(drain_request[3]),
    .shared_address(drain_address),
    .shared_grant(drain_grant[3]),
    .write_data(rbuf_wr_data[3]),
    .read_data(drain_data[3])
  );

  // VAULTS

  vsc_vault u_vault_0 (
    .ck_cmd(clk_cmd),
    .rst_cmd_n(vault_rst_cmd_n),
    .rst_dat_n(vault_rst_dat_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .req_valid(req_valid[0]),
    .req_opcode(req_opcode[0]),
    .req_address(req_address[0]),
    .req_tag(req_tag[0]),
    .req_slot(req_slot[0]),
    .req_epoch(req_epoch[0]),
    .req_credit(req_credit[0]),
    .cpl_valid(cpl_valid[0]),
    .cpl_ready(cpl_ready[0]),
    .cpl_tag(cpl_tag[0]),
    .cpl_opcode(cpl_opcode[0]),
    .cpl_status(cpl_status[0]),
    .cpl_slot(cpl_slot[0]),
    .cpl_epoch(cpl_epoch[0]),
    .wbuf_free_valid(wbuf_free_valid[0]),
    .wbuf_free_slot(wbuf_free_slot[0]),
    .wbuf_rd_en(wbuf_rd_en[0]),
    .wbuf_rd_addr(wbuf_rd_addr[0]),
    .wbuf_rd_data(wbuf_rd_data[0]),
    .rbuf_wr_en(rbuf_wr_en[0]),
    .rbuf_wr_addr(rbuf_wr_addr[0]),
    .rbuf_wr_data(rbuf_wr_data[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .dfi_cmd_cs_n(dfi0_cmd_cs_n),
    .dfi_cmd_act_n(dfi0_cmd_act_n),
    .dfi_cmd_ras_n(dfi0_cmd_ras_n),
    .dfi_cmd_cas_n(dfi0_cmd_cas_n),
    .dfi_cmd_we_n(dfi0_cmd_we_n),
    .dfi_cmd_bank(dfi0_cmd_bank),
    .dfi_cmd_address(dfi0_cmd_address),
    .dfi_dat_wrdata(dfi0_dat_wrdata),
    .dfi_dat_wrdata_en(dfi0_dat_wrdata_en),
    .dfi_dat_rddata_en(dfi0_dat_rddata_en),
    .dfi_dat_rddata(dfi0_dat_rddata),
    .dfi_dat_rddata_valid(dfi0_dat_rddata_valid),
    .dfi_dat_phase(dfi0_dat_phase)
  );

  vsc_vault u_vault_1 (
    .ck_cmd(clk_cmd),
    .rst_cmd_n(vault_rst_cmd_n),
    .rst_dat_n(vault_rst_dat_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .req_valid(req_valid[1]),
    .req_opcode(req_opcode[1]),
    .req_address(req_address[1]),
    .req_tag(req_tag[1]),
    .req_slot(req_slot[1]),
    .req_epoch(req_epoch[1]),
    .req_credit(req_credit[1]),
    .cpl_valid(cpl_valid[1]),
    .cpl_ready(cpl_ready[1]),
    .cpl_tag(cpl_tag[1]),
    .cpl_opcode(cpl_opcode[1]),
    .cpl_status(cpl_status[1]),
    .cpl_slot(cpl_slot[1]),
    .cpl_epoch(cpl_epoch[1]),
    .wbuf_free_valid(wbuf_free_valid[1]),
    .wbuf_free_slot(wbuf_free_slot[1]),
    .wbuf_rd_en(wbuf_rd_en[1]),
    .wbuf_rd_addr(wbuf_rd_addr[1]),
    .wbuf_rd_data(wbuf_rd_data[1]),
    .rbuf_wr_en(rbuf_wr_en[1]),
    .rbuf_wr_addr(rbuf_wr_addr[1]),
    .rbuf_wr_data(rbuf_wr_data[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .dfi_cmd_cs_n(dfi1_cmd_cs_n),
    .dfi_cmd_act_n(dfi1_cmd_act_n),
    .dfi_cmd_ras_n(dfi1_cmd_ras_n),
    .dfi_cmd_cas_n(dfi1_cmd_cas_n),
    .dfi_cmd_we_n(dfi1_cmd_we_n),
    .dfi_cmd_bank(dfi1_cmd_bank),
    .dfi_cmd_address(dfi1_cmd_address),
    .dfi_dat_wrdata(dfi1_dat_wrdata),
    .dfi_dat_wrdata_en(dfi1_dat_wrdata_en),
    .dfi_dat_rddata_en(dfi1_dat_rddata_en),
    .dfi_dat_rddata(dfi1_dat_rddata),
    .dfi_dat_rddata_valid(dfi1_dat_rddata_valid),
    .dfi_dat_phase(dfi1_dat_phase)
  );

  vsc_vault u_vault_2 (
    .ck_cmd(clk_cmd),
    .rst_cmd_n(vault_rst_cmd_n),
    .rst_dat_n(vault_rst_dat_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .req_valid(req_valid[2]),
    .req_opcode(req_opcode[2]),
    .req_address(req_address[2]),
    .req_tag(req_tag[2]),
    .req_slot(req_slot[2]),
    .req_epoch(req_epoch[2]),
    .req_credit(req_credit[2]),
    .cpl_valid(cpl_valid[2]),
    .cpl_ready(cpl_ready[2]),
    .cpl_tag(cpl_tag[2]),
    .cpl_opcode(cpl_opcode[2]),
    .cpl_status(cpl_status[2]),
    .cpl_slot(cpl_slot[2]),
    .cpl_epoch(cpl_epoch[2]),
    .wbuf_free_valid(wbuf_free_valid[2]),
    .wbuf_free_slot(wbuf_free_slot[2]),
    .wbuf_rd_en(wbuf_rd_en[2]),
    .wbuf_rd_addr(wbuf_rd_addr[2]),
    .wbuf_rd_data(wbuf_rd_data[2]),
    .rbuf_wr_en(rbuf_wr_en[2]),
    .rbuf_wr_addr(rbuf_wr_addr[2]),
    .rbuf_wr_data(rbuf_wr_data[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .dfi_cmd_cs_n(dfi2_cmd_cs_n),
    .dfi_cmd_act_n(dfi2_cmd_act_n),
    .dfi_cmd_ras_n(dfi2_cmd_ras_n),
    .dfi_cmd_cas_n(dfi2_cmd_cas_n),
    .dfi_cmd_we_n(dfi2_cmd_we_n),
    .dfi_cmd_bank(dfi2_cmd_bank),
    .dfi_cmd_address(dfi2_cmd_address),
    .dfi_dat_wrdata(dfi2_dat_wrdata),
    .dfi_dat_wrdata_en(dfi2_dat_wrdata_en),
    .dfi_dat_rddata_en(dfi2_dat_rddata_en),
    .dfi_dat_rddata(dfi2_dat_rddata),
    .dfi_dat_rddata_valid(dfi2_dat_rddata_valid),
    .dfi_dat_phase(dfi2_dat_phase)
  );

  vsc_vault u_vault_3 (
    .ck_cmd(clk_cmd),
    .rst_cmd_n(vault_rst_cmd_n),
    .rst_dat_n(vault_rst_dat_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .req_valid(req_valid[3]),
    .req_opcode(req_opcode[3]),
    .req_address(req_address[3]),
    .req_tag(req_tag[3]),
    .req_slot(req_slot[3]),
    .req_epoch(req_epoch[3]),
    .req_credit(req_credit[3]),
    .cpl_valid(cpl_valid[3]),
    .cpl_ready(cpl_ready[3]),
    .cpl_tag(cpl_tag[3]),
    .cpl_opcode(cpl_opcode[3]),
    .cpl_status(cpl_status[3]),
    .cpl_slot(cpl_slot[3]),
    .cpl_epoch(cpl_epoch[3]),
    .wbuf_free_valid(wbuf_free_valid[3]),
    .wbuf_free_slot(wbuf_free_slot[3]),
    .wbuf_rd_en(wbuf_rd_en[3]),
    .wbuf_rd_addr(wbuf_rd_addr[3]),
    .wbuf_rd_data(wbuf_rd_data[3]),
    .rbuf_wr_en(rbuf_wr_en[3]),
    .rbuf_wr_addr(rbuf_wr_addr[3]),
    .rbuf_wr_data(rbuf_wr_data[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .dfi_cmd_cs_n(dfi3_cmd_cs_n),
    .dfi_cmd_act_n(dfi3_cmd_act_n),
    .dfi_cmd_ras_n(dfi3_cmd_ras_n),
    .dfi_cmd_cas_n(dfi3_cmd_cas_n),
    .dfi_cmd_we_n(dfi3_cmd_we_n),
    .dfi_cmd_bank(dfi3_cmd_bank),
    .dfi_cmd_address(dfi3_cmd_address),
    .dfi_dat_wrdata(dfi3_dat_wrdata),
    .dfi_dat_wrdata_en(dfi3_dat_wrdata_en),
    .dfi_dat_rddata_en(dfi3_dat_rddata_en),
    .dfi_dat_rddata(dfi3_dat_rddata),
    .dfi_dat_rddata_valid(dfi3_dat_rddata_valid),
    .dfi_dat_phase(dfi3_dat_phase)
  );

  // SCAN
  // The top's own chains are stitched after synthesis, so their outputs stay low until then.
  assign scan_out[7:0] = '0;

endmodule
