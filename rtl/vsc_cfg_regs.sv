// Timing, refresh and scrub registers of one vault.
module vsc_cfg_regs
  import vsc_pkg::*;
(
  input  logic ck_cmd,
  input  logic rst_cmd,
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

  always_ff @(posedge ck_cmd) begin
    if (rst_cmd) begin
      timing <= TIMING_RESET;
    end else if (cfg_valid) begin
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
