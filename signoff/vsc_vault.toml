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

# The DFI command budget is the specification's. The DFI data ports add to the specification's 940 ps the 70 ps
# that the top's port buffer and channel wire take between this pin and the die's. The partition ports have no
# budget of their own there: both ends are CK_CMD registers, and 700 ps of the period go to the top's side of each
# port.
[[timing.port]]
name = "dfi_cmd_*"
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dfi_dat_*"
modes = ["func"]
input_ns = [0.0, 1.01]
output_ns = [0.0, 1.01]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift mode the top drives and samples every vault port from SCK registers, with 30% of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments of two clock domains; transparent while the launching clock is low, they are in the path only in shift mode"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"
