`timescale 1ns / 1ps

module vsc_x_check;

  reg ck_cmd = 1'b0;
  reg sck = 1'b0;
  reg rst_cmd_n = 1'b0;
  reg rst_dat_n = 1'b0;
  reg rst_lnk_n = 1'b0;
  reg lnk_req_valid = 1'b0;
  reg [43:0] lnk_req_header = 44'd0;
  reg [511:0] lnk_req_data = 512'd0;
  reg lnk_rsp_ready = 1'b1;
  reg [1:0] rddata_valid [0:3];
  reg [7:0] rddata_en_delay [0:3];

  wire [39:0] scan_out;
  wire lnk_req_ready;
  wire lnk_rsp_valid;
  wire [11:0] lnk_rsp_header;
  wire [511:0] lnk_rsp_data;
  wire lnk_phase;
  wire [3:0] cs_n, act_n, ras_n, cas_n, we_n, dat_phase;
  wire [3:0] bank [0:3];
  wire [16:0] address [0:3];
  wire [143:0] wrdata [0:3];
  wire [1:0] wrdata_en [0:3];
  wire [1:0] rddata_en [0:3];

  vsc_top dut (
    .ck_cmd(ck_cmd), .sck(sck), .rst_cmd_n(rst_cmd_n), .rst_dat_n(rst_dat_n), .rst_lnk_n(rst_lnk_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(40'd0), .scan_out(scan_out),
    .lnk_req_valid(lnk_req_valid), .lnk_req_ready(lnk_req_ready), .lnk_req_header(lnk_req_header), .lnk_req_data(lnk_req_data),
    .lnk_rsp_valid(lnk_rsp_valid), .lnk_rsp_ready(lnk_rsp_ready), .lnk_rsp_header(lnk_rsp_header), .lnk_rsp_data(lnk_rsp_data),
    .lnk_phase(lnk_phase),
    .dfi0_cmd_cs_n(cs_n[0]), .dfi0_cmd_act_n(act_n[0]), .dfi0_cmd_ras_n(ras_n[0]), .dfi0_cmd_cas_n(cas_n[0]), .dfi0_cmd_we_n(we_n[0]),
    .dfi0_cmd_bank(bank[0]), .dfi0_cmd_address(address[0]), .dfi0_dat_wrdata(wrdata[0]), .dfi0_dat_wrdata_en(wrdata_en[0]),
    .dfi0_dat_rddata_en(rddata_en[0]), .dfi0_dat_rddata(144'd0), .dfi0_dat_rddata_valid(rddata_valid[0]), .dfi0_dat_phase(dat_phase[0]),
    .dfi1_cmd_cs_n(cs_n[1]), .dfi1_cmd_act_n(act_n[1]), .dfi1_cmd_ras_n(ras_n[1]), .dfi1_cmd_cas_n(cas_n[1]), .dfi1_cmd_we_n(we_n[1]),
    .dfi1_cmd_bank(bank[1]), .dfi1_cmd_address(address[1]), .dfi1_dat_wrdata(wrdata[1]), .dfi1_dat_wrdata_en(wrdata_en[1]),
    .dfi1_dat_rddata_en(rddata_en[1]), .dfi1_dat_rddata(144'd0), .dfi1_dat_rddata_valid(rddata_valid[1]), .dfi1_dat_phase(dat_phase[1]),
    .dfi2_cmd_cs_n(cs_n[2]), .dfi2_cmd_act_n(act_n[2]), .dfi2_cmd_ras_n(ras_n[2]), .dfi2_cmd_cas_n(cas_n[2]), .dfi2_cmd_we_n(we_n[2]),
    .dfi2_cmd_bank(bank[2]), .dfi2_cmd_address(address[2]), .dfi2_dat_wrdata(wrdata[2]), .dfi2_dat_wrdata_en(wrdata_en[2]),
    .dfi2_dat_rddata_en(rddata_en[2]), .dfi2_dat_rddata(144'd0), .dfi2_dat_rddata_valid(rddata_valid[2]), .dfi2_dat_phase(dat_phase[2]),
    .dfi3_cmd_cs_n(cs_n[3]), .dfi3_cmd_act_n(act_n[3]), .dfi3_cmd_ras_n(ras_n[3]), .dfi3_cmd_cas_n(cas_n[3]), .dfi3_cmd_we_n(we_n[3]),
    .dfi3_cmd_bank(bank[3]), .dfi3_cmd_address(address[3]), .dfi3_dat_wrdata(wrdata[3]), .dfi3_dat_wrdata_en(wrdata_en[3]),
    .dfi3_dat_rddata_en(rddata_en[3]), .dfi3_dat_rddata(144'd0), .dfi3_dat_rddata_valid(rddata_valid[3]), .dfi3_dat_phase(dat_phase[3])
  );

  always #0.58825 ck_cmd = ~ck_cmd;
  always #5.0 sck = ~sck;

  // CONTROL OUTPUTS
  wire [59:0] command_port = {cs_n, act_n, ras_n, cas_n, we_n, bank[0], bank[1], bank[2], bank[3], dat_phase, 8'd0};
  wire [67:0] address_port = {address[0], address[1], address[2], address[3]};
  wire [15:0] enables = {wrdata_en[0], wrdata_en[1], wrdata_en[2], wrdata_en[3], rddata_en[0], rddata_en[1], rddata_en[2], rddata_en[3]};
  wire [14:0] link_control = {lnk_req_ready, lnk_rsp_valid, lnk_rsp_header, lnk_phase};

  // Zero data is a valid codeword, so the PHY returns zero beats for every rddata_en.
  integer k;
  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      rddata_valid[k] = 2'b00;
      rddata_en_delay[k] = 8'd0;
    end
  end

  always @(posedge ck_cmd) begin
    for (k = 0; k < 4; k = k + 1) begin
      rddata_en_delay[k] <= {rddata_en_delay[k][5:0], rddata_en[k]};
      rddata_valid[k] <= #0.2 rddata_en_delay[k][7:6];
    end
  end

  // STIMULUS
  integer cycle = 0;
  integer first_bad = -1;
  reg [8*24-1:0] bad_group;
  integer requests = 0;
  integer responses = 0;
  reg lnk_phase_seen = 1'b0;
  reg taken = 1'b0;                     // the request on the port goes at the next CK_LNK edge
  reg skip_reset;

  // The reset is low from power-up unless +reset_edge asks for six cycles high first.
  // +skip_reset leaves it high, so the check must fail.
  integer release_cycle = 20;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset || $test$plusargs("reset_edge")) begin
      rst_cmd_n = 1'b1;
      rst_dat_n = 1'b1;
      rst_lnk_n = 1'b1;
    end
    if ($test$plusargs("reset_edge")) begin
      repeat (6) @(negedge ck_cmd);
      rst_cmd_n = 1'b0;
      rst_dat_n = 1'b0;
      rst_lnk_n = 1'b0;
      release_cycle = 26;
    end
    while (cycle < release_cycle) @(negedge ck_cmd);
    rst_cmd_n = 1'b1;
    rst_dat_n = 1'b1;
    rst_lnk_n = 1'b1;
  end

  always @(negedge ck_cmd) begin
    cycle = cycle + 1;

    if (cycle > release_cycle && first_bad < 0) begin
      if (^command_port === 1'bx) begin
        first_bad = cycle;
        bad_group = "DFI command or phase";
      end else if (^address_port === 1'bx) begin
        first_bad = cycle;
        bad_group = "DFI command address";
      end else if (^enables === 1'bx) begin
        first_bad = cycle;
        bad_group = "DFI data enables";
      end else if (^link_control === 1'bx) begin
        first_bad = cycle;
        bad_group = "link handshake";
      end
    end

    // one read and one write per vault, sent at CK_LNK edges
    if (lnk_phase !== lnk_phase_seen) begin
      lnk_phase_seen = lnk_phase;
      if (taken) begin
        requests = requests + 1;
        lnk_req_valid = 1'b0;
      end
      if (lnk_rsp_valid === 1'b1) responses = responses + 1;
      if (!lnk_req_valid && requests < 8 && cycle > release_cycle + 20) begin
        lnk_req_valid = 1'b1;
        lnk_req_header = {(requests < 4) ? 2'd1 : 2'd0, 17'd3, 5'd1, 4'd2, requests[1:0], 6'd0, 8'(requests + 16)};
        lnk_req_data = {16{32'h5a5a0000 + requests}};
      end
      taken = lnk_req_valid && lnk_req_ready === 1'b1;
    end

    if (cycle == 1400) begin
      if (first_bad >= 0) begin
        $display("X CHECK FAIL: %0s unknown from cycle %0d (%0d requests, %0d responses)", bad_group, first_bad, requests, responses);
      end else if (requests < 8) begin
        $display("X CHECK FAIL: only %0d of 8 requests taken, so the run did not cover traffic", requests);
      end else begin
        $display("X CHECK PASS: no control output unknown from the end of reset to cycle 1400 (%0d requests, %0d responses)", requests, responses);
      end
      $finish;
    end
  end

endmodule
