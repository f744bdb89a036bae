name,figure,value
vsc_top,bench_cycles_per_line,16.03
vsc_top,bench_read_latency_cycles,22
vsc_top,bench_single_vault_cycles_per_line_read_latency_16_phy_delay_2,8.11
vsc_top,bench_single_vault_cycles_per_line_read_latency_18_phy_delay_2,8.15
vsc_top,bench_single_vault_cycles_per_line_read_latency_62_phy_delay_8,8.11
vsc_top,bench_stall_max_outstanding,78
vsc_top,bench_stream_end_ns,11804.7
vsc_top,bench_stream_start_ns,2396.7
vsc_top,cell_area_um2,6689.06
vsc_top,core_area_um2,60112.1
vsc_top,die_area_um2,60374.6
vsc_top,excepted_endpoints,5722
vsc_top,exceptions,18
vsc_top,hold_slack_ns,0.004944
vsc_top,max_delays_ns,11.1765
vsc_top,multicycles,10
vsc_top,period_ns,1.1765
vsc_top,power_mw,81.8786
vsc_top,setup_slack_ns,0.03558
vsc_top,synth_cells,40120
vsc_top,timed_endpoints,46490
vsc_top,wire_length_um,586340
vsc_top_eco,bench_cycles_per_line,16.03
vsc_top_eco,bench_read_latency_cycles,22
vsc_top_eco,bench_single_vault_cycles_per_line_read_latency_16_phy_delay_2,8.11
vsc_top_eco,bench_single_vault_cycles_per_line_read_latency_18_phy_delay_2,8.11
vsc_top_eco,bench_single_vault_cycles_per_line_read_latency_62_phy_delay_8,8.1
vsc_top_eco,bench_stall_max_outstanding,78
vsc_top_eco,bench_stream_end_ns,11804.7
vsc_top_eco,bench_stream_start_ns,2396.7
vsc_top_eco,cell_area_um2,6564.13
vsc_top_eco,core_area_um2,60112.1
vsc_top_eco,die_area_um2,60374.6
vsc_top_eco,excepted_endpoints,5722
vsc_top_eco,exceptions,18
vsc_top_eco,hold_slack_ns,0.004592
vsc_top_eco,max_delays_ns,11.1765
vsc_top_eco,multicycles,10
vsc_top_eco,period_ns,1.1765
vsc_top_eco,power_mw,81.6343
vsc_top_eco,setup_slack_ns,0.011542
vsc_top_eco,synth_cells,40152
vsc_top_eco,timed_endpoints,46494
vsc_top_eco,wire_length_um,565262
vsc_vault,bench_cycles_per_line,16.03
vsc_vault,bench_read_latency_cycles,22
vsc_vault,bench_single_vault_cycles_per_line_read_latency_16_phy_delay_2,8.11
vsc_vault,bench_single_vault_cycles_per_line_read_latency_18_phy_delay_2,8.15
vsc_vault,bench_single_vault_cycles_per_line_read_latency_62_phy_delay_8,8.11
vsc_vault,bench_stall_max_outstanding,78
vsc_vault,bench_stream_end_ns,11804.7
vsc_vault,bench_stream_start_ns,2396.7
vsc_vault,cell_area_um2,4533.14
vsc_vault,core_area_um2,7185.46
vsc_vault,die_area_um2,7381.12
vsc_vault,excepted_endpoints,830
vsc_vault,exceptions,8
vsc_vault,hold_slack_ns,0.007829
vsc_vault,multicycles,3
vsc_vault,period_ns,1.1765
vsc_vault,power_mw,7.24842
vsc_vault,setup_slack_ns,0.020096
vsc_vault,synth_cells,35300
vsc_vault,timed_endpoints,18720
vsc_vault,wire_length_um,208792
vsc_vault_eco,bench_cycles_per_line,16.03
vsc_vault_eco,bench_read_latency_cycles,22
vsc_vault_eco,bench_single_vault_cycles_per_line_read_latency_16_phy_delay_2,8.11
vsc_vault_eco,bench_single_vault_cycles_per_line_read_latency_18_phy_delay_2,8.11
vsc_vault_eco,bench_single_vault_cycles_per_line_read_latency_62_phy_delay_8,8.1
vsc_vault_eco,bench_stall_max_outstanding,78
vsc_vault_eco,bench_stream_end_ns,11804.7
vsc_vault_eco,bench_stream_start_ns,2396.7
vsc_vault_eco,cell_area_um2,4425.09
vsc_vault_eco,core_area_um2,7185.46
vsc_vault_eco,die_area_um2,7381.12
vsc_vault_eco,excepted_endpoints,830
vsc_vault_eco,exceptions,8
vsc_vault_eco,hold_slack_ns,0.002338
vsc_vault_eco,multicycles,3
vsc_vault_eco,period_ns,1.1765
vsc_vault_eco,power_mw,7.23676
vsc_vault_eco,setup_slack_ns,0.03157
vsc_vault_eco,synth_cells,33785
vsc_vault_eco,timed_endpoints,18720
vsc_vault_eco,wire_length_um,191282
