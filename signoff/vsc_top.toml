include = "signoff/vsc_top.limits.toml"
design = "designs/vsc_top.json"
patience = 3

[files]
synth = "build/flow_vsc_top/1_synth.v"
odb = "build/flow_vsc_top/6_final.odb"
gds = "build/flow_vsc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsc_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "vsc_vault"
lef = "build/flow_vsc_vault/vsc_vault.lef"
gds = "build/flow_vsc_vault/6_final.gds"
lib = { slow = "build/flow_vsc_vault/vsc_vault_ss.lib", fast = "build/flow_vsc_vault/vsc_vault_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_cmd_n", "rst_dat_n", "rst_lnk_n"]
reason = "asynchronous reset ports, each taken into CK_CMD by a two-flop vsc_sync before it fans out"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties the top's own scan_out bits low"

[power]
workload = "test=stream"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
