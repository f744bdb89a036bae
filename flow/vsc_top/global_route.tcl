source flow/common.tcl
source flow/$level/settings_route.tcl
source flow/clock_balance.tcl
source flow/$level/clock_padding.tcl

read_db [stage_db 4_2_hold]
read_libraries SS
set ::clock_tree_built 1
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL ROUTE
# The horizontal layers keep more of their tracks. With every layer at the common adjustment, 28 gcells overflowed
# in the link region above the west edge of u_write_buffer_1 after 50 rounds, 23 of them on M2, M4 and M6 (run T7).
# The few that may remain are left to the detailed router.
# The router assigns layers by resistance (-resistance_aware), here and in every incremental route. Without it the
# long clock nets crossed the channel under the SRAMs on the resistive lower layers and out of their way: on the
# tree stage's database of run T7 the vault clock pins arrived at 586 to 684 ps with the clock nets held to M6 and
# M7; with resistance-aware assignment on M4 to M7 they arrived at 200.7 to 202.8 ps and the registers' mean at
# 359.0 ps, near the placement estimates (211 and 384.8 ps), with no overflow (run T8, trials).
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set horizontal_adjustment 0.15
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer $horizontal_adjustment
}
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -allow_congestion -resistance_aware -verbose

# CLOCK BALANCE ON THE GLOBAL ROUTE
# The long clock nets cross the channel under the SRAMs and the SRAM row, where the buses between the vaults and
# the SRAMs take most horizontal tracks. Without resistance-aware layers the router took them up to 110 um out of
# their way, and the vault clock pins arrived 420 to 490 ps later than on placement estimates, the top's registers
# 215 ps later (run T7, trial). The top's registers are balanced to the vaults' again, on the router's estimates,
# before any repair.
estimate_parasitics -global_routing
read_constraints func
foreach pin [get_pins u_vault_*/ck_cmd] {
  puts [format "vault clock pin: [get_full_name $pin] at %.1f ps" [pin_arrival [list $pin]]]
}
set clock_estimate -global_routing
set clock_padding_prefix clock_route_padding
balance_vaults

# SRAM CLOCK LEAD ON THE GLOBAL ROUTE
# The SRAM clock pins count in CK_CMD's skew. With only the tree stage's bound from below, on placement estimates,
# they arrived 96 to 145 ps before the registers' mean once routed, and the domain spanned 176.8 ps (run T16).
# They are padded back into the window here, on the router's estimates.
set clock_padding_prefix clock_route_sram_lead
set sram_clock_pins [lmap pin [get_pins $early_clock_pins] {[ord::get_db_block] findITerm [get_full_name $pin]}]
bound_early_leads $sram_clock_pins {*}$early_clock_lead
estimate_parasitics -global_routing
puts [format "clock balance: registers' mean %.1f ps" [mean_clock_arrival CK_CMD]]
report_clock_latency -include_internal_latency > $build/reports/5_1_balanced_latency.rpt

# REPAIR ON ROUTED PARASITICS
# The constraints are read once the balance is done and the router's parasitics are in, as in sign-off, so that the
# port budgets count from the registers' mean arrival on routed estimates.
estimate_parasitics -global_routing
read_constraints func
unset_case_analysis [get_ports $scan_enable]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# HOLD ON THE GLOBAL ROUTE
# Clock branches that pass an SRAM column run on the signal layers around it, and some leaf buffers of the SRAM
# port registers arrive 150 ps late on routed parasitics (trial route of T4's database: hold -107 ps at SS over
# scan shift paths). Hold is repaired here on the router's estimates, which saw those branches, before the
# detailed route. Electrical repair takes a slew margin for the long nets across the SRAM columns, which
# extraction read up to 582 ps against the 250 ps limit.
# The routes are made afresh first: on the vault with the scan enable tree by location (T23), the incremental
# routes that this repair_design asks for stopped the router with GRT-0183 (heap underflow during 3D maze routing)
# on a net that the same repair had just made between two wire buffers, and routing again after the error aborts
# the router. From the same database, a fresh route at this point let the repair and the rest of the stage pass.
global_route -allow_congestion -resistance_aware -congestion_report_file $build/reports/5_1_congestion_fresh.rpt
estimate_parasitics -global_routing
repair_design -slew_margin 20
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 20 -setup_margin 5
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/reports/5_1_congestion_hold.rpt

check_placement -verbose
global_connect
write_db [stage_db 5_1_global_route]
write_guides $build/5_1_global_route.guide
