{
  "top": "vsc_vault",
  "files": [
    "build/eco/src/rtl/vsc_pkg.sv",
    "build/eco/src/rtl/vsc_secded_pkg.sv",
    "build/eco/src/rtl/vsc_bank_fsm.sv",
    "build/eco/src/rtl/vsc_bank_timing.sv",
    "build/eco/src/rtl/vsc_cfg_regs.sv",
    "build/eco/src/rtl/vsc_clk_gate.sv",
    "build/eco/src/rtl/vsc_dat_clock.sv",
    "build/eco/src/rtl/vsc_datapath.sv",
    "build/eco/src/rtl/vsc_dfi_cmd.sv",
    "build/eco/src/rtl/vsc_dp_window_queue.sv",
    "build/eco/src/rtl/vsc_picker.sv",
    "build/eco/src/rtl/vsc_refresh.sv",
    "build/eco/src/rtl/vsc_req_queue.sv",
    "build/eco/src/rtl/vsc_scrub.sv",
    "build/eco/src/rtl/vsc_secded_dec.sv",
    "build/eco/src/rtl/vsc_secded_enc.sv",
    "build/eco/src/rtl/vsc_vault.sv"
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
      "build/eco/src/rtl/vsc_buffer_port.sv",
      "build/eco/src/rtl/vsc_clk_mux.sv",
      "build/eco/src/rtl/vsc_clocks.sv",
      "build/eco/src/rtl/vsc_link_rx.sv",
      "build/eco/src/rtl/vsc_link_tx.sv",
      "build/eco/src/rtl/vsc_resets.sv",
      "build/eco/src/rtl/vsc_router.sv",
      "build/eco/src/rtl/vsc_rsp_arbiter.sv",
      "build/eco/src/rtl/vsc_sram_64x256.sv",
      "build/eco/src/rtl/vsc_sync.sv",
      "build/eco/src/rtl/vsc_top.sv",
      "build/eco/src/tb/models/fakeram7_64x256.sv",
      "build/eco/src/tb/vsc_tb_pkg.sv",
      "build/eco/src/tb/vsc_tb_dram.sv",
      "build/eco/src/tb/vsc_tb.sv"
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
  "model": "build/eco/src/model/vsc_model.py",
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
