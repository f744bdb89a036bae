include = "signoff/vsc_vault.limits.toml"
design = "designs/vsc_vault_eco.json"

# Release 1.2: the refresh postponement ECO on release 1.1's routed vault. The patched RTL and bench are a copy under
# build/eco/src (make eco-src), and files.synth is that copy synthesized with release 1.1's settings.
[files]
synth = "build/eco/flow_vsc_vault/1_synth.v"
odb = "build/eco/flow_vsc_vault/6_final.odb"
gds = "build/eco/flow_vsc_vault/6_final.gds"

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

# The ECO starts from release 1.1's routed vault and may change only the refresh claim's logic and its wires. The
# released cells keep their places, and pins, outline and clock tree stay as released.
[frozen]
start = "build/flow_vsc_vault/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
except = ["u_refresh/_581_", "u_refresh/_582_", "u_refresh/_583_", "u_refresh/_584_"]
reason = "the four cells of the old claim condition (owed above 4, or no demand waiting) lose their last load when the new cone takes over the claim register's data net, and are removed; flow/eco_diff.py and flow/eco_vault.tcl find them from the register, and the ECO's log lists them"

# Cells added and removed are those of the claim's data cone (flow/eco_diff.py), and no released cell moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

# The edits change the pins of 17 nets (flow/eco_vault.tcl lists them in eco_summary.txt). The detailed router also
# reroutes neighbours whose tracks the new wires take, 19 of them in run R9.
[[goal]]
figure = "nets_rerouted"
max = 40
