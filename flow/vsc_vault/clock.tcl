source flow/clock_balance.tcl

# CK_DAT AGAINST CK_CMD
# Both modes pass the same gate, so the balance found here holds in shift mode too.
balance_gate u_dat_clock/u_gate/u_cell CK_DAT CK_CMD 15.0
report_clock_latency -include_internal_latency > $build/reports/4_1_balanced_latency.rpt
