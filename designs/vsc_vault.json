{
  "top": "vsc_vault",
  "files": [
    "rtl/vsc_pkg.sv",
    "rtl/vsc_secded_pkg.sv",
    "rtl/vsc_bank_fsm.sv",
    "rtl/vsc_bank_timing.sv",
    "rtl/vsc_cfg_regs.sv",
    "rtl/vsc_clk_gate.sv",
    "rtl/vsc_dat_clock.sv",
    "rtl/vsc_datapath.sv",
    "rtl/vsc_dfi_cmd.sv",
    "rtl/vsc_dp_window_queue.sv",
    "rtl/vsc_picker.sv",
    "rtl/vsc_refresh.sv",
    "rtl/vsc_req_queue.sv",
    "rtl/vsc_scrub.sv",
    "rtl/vsc_secded_dec.sv",
    "rtl/vsc_secded_enc.sv",
    "rtl/vsc_vault.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_cmd",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst_cmd_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_dat_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vsc_tb",
    "files": [
      "rtl/vsc_buffer_port.sv",
      "rtl/vsc_clk_mux.sv",
      "rtl/vsc_clocks.sv",
      "rtl/vsc_link_rx.sv",
      "rtl/vsc_link_tx.sv",
      "rtl/vsc_resets.sv",
      "rtl/vsc_router.sv",
      "rtl/vsc_rsp_arbiter.sv",
      "rtl/vsc_sram_64x256.sv",
      "rtl/vsc_sync.sv",
      "rtl/vsc_top.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/vsc_tb_pkg.sv",
      "tb/vsc_tb_dram.sv",
      "tb/vsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_vault_0",
    "plusargs": [
      "+test=stream",
      "+test=latency",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=ecc",
      "+test=stall",
      "+test=config",
      "+test=rst_cmd",
      "+test=rst_dat",
      "+test=rst_lnk",
      "+test=timing",
      "+test=refresh_postpone"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vsc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsc_vault/config.mk",
    "sdc": [
      "constraints/vsc_vault/func.sdc",
      "constraints/vsc_vault/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
