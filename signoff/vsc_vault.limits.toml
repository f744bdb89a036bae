kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[timing.clock]]
name = "SCK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline fixed at RTL freeze: 60.75 x 121.5 um, the 1:2 partition at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 7382.0
