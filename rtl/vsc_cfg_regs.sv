// Timing, refresh and scrub registers of one vault.
module vsc_cfg_regs
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic [3:0] cfg_addr,
  input  logic [15:0] cfg_data,
  output timing_t timing
);

  logic [7:0] value;
  logic [7:0] even_value;
  logic [7:0] ccd_value;

  assign value = cfg_data[7:0];
  assign even_value = {value[7:1], 1'b0};
  assign ccd_value = (value < 8'(T_CCD_MIN)) ? 8'(T_CCD_MIN) : value;

  // CLOCK GATE
  // The gate opens for any configuration write, so each register keeps its own address decode.
  logic cfg_clock;

  vsc_clk_gate u_cfg_gate (
    .clk(ck_cmd),
    .enable(cfg_valid || rst_cmd),
    .test_enable(scan_en),
    .clk_gated(cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    if (rst_cmd) begin
      timing <= TIMING_RESET;
    end else begin
      case (cfg_addr)
        REG_T_RCD: timing.t_rcd <= value;
        REG_T_RP: timing.t_rp <= value;
        REG_T_RAS: timing.t_ras <= value;
        REG_T_RC: timing.t_rc <= value;
        REG_T_RTP: timing.t_rtp <= value;
        REG_T_WTP: timing.t_wtp <= value;
        REG_T_RFC: timing.t_rfc <= value;
        REG_T_RRD: timing.t_rrd <= value;
        REG_T_FAW: timing.t_faw <= value;
        REG_T_CCD: timing.t_ccd <= ccd_value;
        REG_T_WTR: timing.t_wtr <= value;
        REG_T_RTW: timing.t_rtw <= value;
        REG_READ_LATENCY: timing.read_latency <= even_value;
        REG_WRITE_LATENCY: timing.write_latency <= even_value;
        REG_REFRESH_INTERVAL: timing.refresh_interval <= cfg_data[11:0];
        REG_SCRUB_INTERVAL: timing.scrub_interval <= cfg_data;
      endcase
    end
  end

endmodule
