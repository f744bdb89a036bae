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

# The link and DFI budgets are locked. The scan ports carry no budget in the specification: in func mode they get
# half a CK_CMD period outside, in shift mode 30% of the SCK period, as the SDC gives them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "vsc_vault"
lef = "build/flow_vsc_vault/vsc_vault.lef"
gds = "build/flow_vsc_vault/6_final.gds"
lib = { slow = "build/flow_vsc_vault/vsc_vault_ss.lib", typical = "build/flow_vsc_vault/vsc_vault_tt.lib", fast = "build/flow_vsc_vault/vsc_vault_ff.lib" }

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
