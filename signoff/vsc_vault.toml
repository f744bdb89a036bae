include = "signoff/vsc_vault.limits.toml"
design = "designs/vsc_vault.json"

[files]
synth = "build/flow_vsc_vault/1_synth.v"
odb = "build/flow_vsc_vault/6_final.odb"
gds = "build/flow_vsc_vault/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsc_vault/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_vault/shift.sdc"]

[[timing.port]]
name = "dfi_cmd_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "dfi_dat_*"
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"
