kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = "CK_CMD"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = "CK_DAT"
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.0706]
optional = true

[[timing.clock]]
name = "CK_LNK"
modes = ["func"]
period_ns = 4.706
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name = "SCK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[timing.port]]
name = "dfi*_cmd_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "dfi*_dat_*"
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

[[goal]]
figure = "bench_cycles_per_line"
max = 18.0

# Outline fixed at RTL freeze: 243.05 x 248.4 um, four vaults abutted along the south edge.
[[goal]]
figure = "die_area_um2"
max = 60375.0
