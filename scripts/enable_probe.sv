// Enable counters bound into the RTL for the bench's runs.
`default_nettype none

// COUNTER
module vsc_enable_count #(
  parameter string GROUP = "",
  parameter int INDEX = -1
) (
  input logic clock,
  input logic enable,
  input logic reset
);

  longint cycles = 0;
  longint enabled = 0;
  longint with_reset = 0;
  longint window_cycles = 0;
  longint window_enabled = 0;
  longint window_with_reset = 0;
  real from_ns = -1.0;
  real to_ns = -1.0;

  initial begin
    void'($value$plusargs("enable_from_ns=%f", from_ns));
    void'($value$plusargs("enable_to_ns=%f", to_ns));
  end

  always @(posedge clock) begin
    cycles <= cycles + 1;
    enabled <= enabled + longint'(enable);
    with_reset <= with_reset + longint'(enable | reset);
    if ($realtime >= from_ns && $realtime < to_ns) begin
      window_cycles <= window_cycles + 1;
      window_enabled <= window_enabled + longint'(enable);
      window_with_reset <= window_with_reset + longint'(enable | reset);
    end
  end

  final begin
    $display("ENABLE %m group=%s index=%0d cycles=%0d enabled=%0d with_reset=%0d window_cycles=%0d window_enabled=%0d window_with_reset=%0d",
             GROUP, INDEX, cycles, enabled, with_reset, window_cycles, window_enabled, window_with_reset);
  end

endmodule

// VAULT
module vsc_probe_queue #(
  parameter int ENTRIES = 17
) (
  input logic ck_cmd,
  input logic rst_cmd,
  input logic [ENTRIES-1:0] insert
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    vsc_enable_count #(.GROUP("queue_entry"), .INDEX(entry)) u_count (
      .clock(ck_cmd), .enable(insert[entry]), .reset(rst_cmd));
  end

endmodule

module vsc_probe_scrub (
  input logic ck_cmd,
  input logic rst_cmd,
  input logic load_line
);

  vsc_enable_count #(.GROUP("scrub_line")) u_count (.clock(ck_cmd), .enable(load_line), .reset(rst_cmd));

endmodule

module vsc_probe_config (
  input logic ck_cmd,
  input logic rst_cmd,
  input logic cfg_valid
);

  vsc_enable_count #(.GROUP("config")) u_count (.clock(ck_cmd), .enable(cfg_valid), .reset(rst_cmd));

endmodule

module vsc_probe_datapath (
  input logic ck_cmd,
  input logic ck_dat,
  input logic rst_cmd,
  input logic rst_dat,
  input logic odd_cycle,
  input logic data_reset,
  input logic dat_cmd_reset,
  input logic dat_data_reset,
  input logic [7:0] write_timer,
  input logic write_launch,
  input logic wrdata_enable,
  input logic [1:0] dfi_dat_rddata_valid,
  input logic read_pair_in,
  input logic read_take,
  input logic low_word_save
);

  // write path
  vsc_enable_count #(.GROUP("write_word")) u_write_word (
    .clock(ck_cmd), .enable(odd_cycle & (write_timer[5] | write_timer[3])), .reset(rst_cmd | (odd_cycle & rst_dat)));
  // dfi_dat_wrdata loads every CK_DAT cycle today, and changes only with a launch or the clear after it
  vsc_enable_count #(.GROUP("write_beats")) u_write_beats (
    .clock(ck_dat), .enable(write_launch | wrdata_enable), .reset(dat_cmd_reset));

  // read path
  vsc_enable_count #(.GROUP("read_beats")) u_read_beats (
    .clock(ck_dat), .enable(&dfi_dat_rddata_valid), .reset(dat_data_reset));
  vsc_enable_count #(.GROUP("read_pair")) u_read_pair (
    .clock(ck_dat), .enable(read_pair_in), .reset(dat_data_reset));
  vsc_enable_count #(.GROUP("rbuf_wr_data")) u_rbuf_wr_data (
    .clock(ck_cmd), .enable(read_take), .reset(rst_cmd | (odd_cycle & rst_dat)));
  vsc_enable_count #(.GROUP("scrub_low")) u_scrub_low (
    .clock(ck_cmd), .enable(low_word_save), .reset(data_reset));

endmodule

// TOP
module vsc_probe_buffer_port (
  input logic clk,
  input logic reset,
  input logic writing,
  input logic read_pending
);

  logic writing_last;
  logic read_last;

  always @(posedge clk) begin
    writing_last <= writing;
    read_last <= read_pending;
  end

  // The data registers return to zero after an access, so a gate must also pass the cycle after it.
  vsc_enable_count #(.GROUP("port_write")) u_write (.clock(clk), .enable(writing), .reset(reset));
  vsc_enable_count #(.GROUP("port_write_clear")) u_write_clear (.clock(clk), .enable(writing | writing_last), .reset(reset));
  vsc_enable_count #(.GROUP("port_read")) u_read (.clock(clk), .enable(read_pending), .reset(reset));
  vsc_enable_count #(.GROUP("port_read_clear")) u_read_clear (.clock(clk), .enable(read_pending | read_last), .reset(reset));

endmodule

module vsc_probe_link_rx (
  input logic clk_cmd,
  input logic clk_lnk,
  input logic reset,
  input logic request_reset,
  input logic transfer,
  input logic [43:0] lnk_req_header,
  input logic capture,
  input logic write_pointer,
  input logic [37:0] request_header
);

  logic port_data;
  logic queued_data;

  // write (1) and configuration (2) flits carry data
  assign port_data = lnk_req_header[43:42] == 2'd1 || lnk_req_header[43:42] == 2'd2;
  assign queued_data = request_header[37:36] == 2'd1 || request_header[37:36] == 2'd2;

  vsc_enable_count #(.GROUP("link_rx_request")) u_request (
    .clock(clk_lnk), .enable(transfer), .reset(request_reset));
  vsc_enable_count #(.GROUP("link_rx_request_data")) u_request_data (
    .clock(clk_lnk), .enable(transfer & port_data), .reset(request_reset));

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    vsc_enable_count #(.GROUP("link_rx_entry"), .INDEX(entry)) u_entry (
      .clock(clk_cmd), .enable(capture & (write_pointer == entry[0])), .reset(reset));
    vsc_enable_count #(.GROUP("link_rx_entry_data"), .INDEX(entry)) u_entry_data (
      .clock(clk_cmd), .enable(capture & (write_pointer == entry[0]) & queued_data), .reset(reset));
  end

endmodule

module vsc_probe_link_tx (
  input logic clk_cmd,
  input logic clk_lnk,
  input logic reset,
  input logic link_end,
  input logic flit_load,
  input logic write_pointer,
  input logic take,
  input logic lnk_rsp_ready,
  input logic lnk_rsp_valid
);

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    vsc_enable_count #(.GROUP("link_tx_held"), .INDEX(entry)) u_held (
      .clock(clk_cmd), .enable(link_end & flit_load & (write_pointer == entry[0])), .reset(reset));
  end

  vsc_enable_count #(.GROUP("link_tx_port")) u_port (
    .clock(clk_lnk), .enable(take | (lnk_rsp_valid & lnk_rsp_ready)), .reset(reset));

endmodule

module vsc_probe_arbiter (
  input logic clk,
  input logic take_low,
  input logic take_high,
  input logic clear_words,
  input logic reset
);

  vsc_enable_count #(.GROUP("flit_word_low")) u_low (.clock(clk), .enable(take_low | clear_words), .reset(reset));
  vsc_enable_count #(.GROUP("flit_word_high")) u_high (.clock(clk), .enable(take_high | clear_words), .reset(reset));

endmodule

// BINDINGS
bind vsc_req_queue vsc_probe_queue #(.ENTRIES(vsc_pkg::ENTRIES)) u_enable_probe (
  .ck_cmd(ck_cmd), .rst_cmd(rst_cmd), .insert(insert));

bind vsc_scrub vsc_probe_scrub u_enable_probe (
  .ck_cmd(ck_cmd), .rst_cmd(rst_cmd), .load_line(load_line));

bind vsc_cfg_regs vsc_probe_config u_enable_probe (
  .ck_cmd(ck_cmd), .rst_cmd(rst_cmd), .cfg_valid(cfg_valid));

bind vsc_datapath vsc_probe_datapath u_enable_probe (
  .ck_cmd(ck_cmd), .ck_dat(ck_dat), .rst_cmd(rst_cmd), .rst_dat(rst_dat), .odd_cycle(odd_cycle),
  .data_reset(data_reset), .dat_cmd_reset(dat_cmd_reset), .dat_data_reset(dat_data_reset),
  .write_timer(write_timer[7:0]), .write_launch(write_launch), .wrdata_enable(wrdata_enable),
  .dfi_dat_rddata_valid(dfi_dat_rddata_valid), .read_pair_in(read_pair_in), .read_take(read_take),
  .low_word_save(low_word_save));

bind vsc_buffer_port vsc_probe_buffer_port u_enable_probe (
  .clk(clk), .reset(reset), .writing(writing), .read_pending(read_pending));

bind vsc_link_rx vsc_probe_link_rx u_enable_probe (
  .clk_cmd(clk_cmd), .clk_lnk(clk_lnk), .reset(reset), .request_reset(request_reset), .transfer(transfer),
  .lnk_req_header(lnk_req_header), .capture(capture), .write_pointer(write_pointer), .request_header(request_header));

bind vsc_link_tx vsc_probe_link_tx u_enable_probe (
  .clk_cmd(clk_cmd), .clk_lnk(clk_lnk), .reset(reset), .link_end(link_end), .flit_load(flit_load),
  .write_pointer(write_pointer), .take(take), .lnk_rsp_ready(lnk_rsp_ready), .lnk_rsp_valid(lnk_rsp_valid));

bind vsc_rsp_arbiter vsc_probe_arbiter u_enable_probe (
  .clk(clk), .take_low(take_low), .take_high(take_high), .clear_words(clear_words), .reset(reset));

`default_nettype wire
