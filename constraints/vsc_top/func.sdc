source /opt/signoff/sdc.tcl

# CLOCKS
# CK_CMD passes the root clock mux, which scan_mode holds on ck_cmd in func mode.
set cmd_period 1176.5
set dat_period [expr {2 * $cmd_period}]
set lnk_period [expr {4 * $cmd_period}]
create_clock -name CK_CMD -period $cmd_period [get_ports ck_cmd]

# CK_LNK is the output of the clock gate that passes one CK_CMD rising edge in four, high for half a CK_CMD
# period. It is declared on the gate's own output so that the tree builder sees one clock at that pin.
create_generated_clock -name CK_LNK -source [get_ports ck_cmd] -edges {1 2 9} [get_pins u_clocks/u_link_gate/u_cell/GCLK]

# CK_DAT is divided inside each vault, which is a Liberty view here, so it is declared as a virtual clock with the
# divider's edges and times only the DFI data ports.
create_clock -name CK_DAT -period $dat_period -waveform [list 0 [expr {0.5 * $cmd_period}]]

# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps. A path between two clocks of different
# periods takes the larger of their two figures in both directions, because its multicycle gives it a period of the
# slower clock.
set cmd_uncertainty [expr {ceil(0.3 * $cmd_period) / 10}]
set dat_uncertainty [expr {ceil(0.3 * $dat_period) / 10}]
set lnk_uncertainty [expr {ceil(0.3 * $lnk_period) / 10}]
set_clock_uncertainty -setup $cmd_uncertainty [get_clocks CK_CMD]
set_clock_uncertainty -setup $dat_uncertainty [get_clocks CK_DAT]
set_clock_uncertainty -setup $lnk_uncertainty [get_clocks CK_LNK]
set_clock_uncertainty -setup $dat_uncertainty -from [get_clocks CK_CMD] -to [get_clocks CK_DAT]
set_clock_uncertainty -setup $dat_uncertainty -from [get_clocks CK_DAT] -to [get_clocks CK_CMD]
set_clock_uncertainty -setup $lnk_uncertainty -from [get_clocks CK_CMD] -to [get_clocks CK_LNK]
set_clock_uncertainty -setup $lnk_uncertainty -from [get_clocks CK_LNK] -to [get_clocks CK_CMD]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Func mode runs the CK_LNK clock gate and holds the scan enable off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM view is typical only, so its arcs get twice the derate of the cells around them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# LINK PORTS
set outside [at_mean_arrival CK_LNK]
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay {*}$outside -max 2100 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 2100 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# DFI COMMAND
set outside [at_mean_arrival CK_CMD]
set dfi_commands [get_ports dfi*_cmd_*]
set_output_delay {*}$outside -max 470 $dfi_commands
set_output_delay {*}$outside -min 0 $dfi_commands

# DFI DATA
# The vault drives and samples these ports only with CK_DAT registers. They count from the top's mean CK_CMD
# arrival, as the other port budgets do, so CK_DAT takes that arrival as its latency. The PHY launches the read
# data at CK_DAT edges, which dfi{k}_dat_phase marks.
set_clock_latency [mean_clock_arrival CK_CMD] [get_clocks CK_DAT]
set dfi_data_inputs [get_ports -filter "direction == input" dfi*_dat_*]
set dfi_data_outputs [get_ports -filter "direction == output" dfi*_dat_*]
set_input_delay -clock CK_DAT -max 940 $dfi_data_inputs
set_input_delay -clock CK_DAT -min 0 $dfi_data_inputs
set_output_delay -clock CK_DAT -max 940 $dfi_data_outputs
set_output_delay -clock CK_DAT -min 0 $dfi_data_outputs

# The vault's view puts its CK_DAT registers behind ck_cmd, so these paths start or end at every CK_CMD edge. The
# vault changes the outputs only at CK_CMD edges that are also CK_DAT edges, so they get two CK_CMD periods from the
# launch edge, one CK_DAT period, with hold on the launch edge. It samples the inputs only at those edges, so they
# get two CK_CMD periods to the capture edge, with hold on the edge of their launch. The testbench asserts that the
# outputs change only at CK_DAT edges and that the read data hold from their CK_DAT launch edge to the capture edge
# two CK_CMD periods later.
set_multicycle_path -setup 2 -start -to $dfi_data_outputs
set_multicycle_path -hold 1 -start -to $dfi_data_outputs
set_multicycle_path -setup 2 -end -from $dfi_data_inputs -to [get_clocks CK_CMD]
set_multicycle_path -hold 1 -end -from $dfi_data_inputs -to [get_clocks CK_CMD]

# SCAN PORTS
# Nothing drives or samples the scan ports in func mode. The tester holds scan_in still, and scan_in reaches only SI
# pins of scan flops, whose next state is D while scan_en is held low (the cell's next_state is SE*SI + !SE*D).
# scan_out carries the last flop of each chain, and no register outside reads it in this mode. Their paths are
# therefore false here, and shift mode times them against SCK. Each port still gets a delay of half a CK_CMD period,
# since every port needs one, and the false paths make its value moot.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_budget [expr {0.5 * $cmd_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# False in func mode, for the reason above.
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs

# RESETS
# The reset ports are asynchronous and enter the two-flop synchronizers, so their route is bounded to one CK_CMD
# period instead of a clocked budget, and no hold check applies.
set resets [get_ports {rst_cmd_n rst_dat_n rst_lnk_n}]
set_max_delay -ignore_clock_latency $cmd_period -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# The link request registers are read in CK_CMD only in the cycle that ends at the next CK_LNK edge, four CK_CMD
# periods after their launch. Hold stays on the capture edge three periods before it. vsc_link_rx asserts this for
# the entries (capture_phase). The other CK_CMD registers see request_valid only through the capture term that
# link_end gates.
set link_capture [get_cells {u_link_rx/request_valid* u_link_rx/request_header* u_link_rx/request_data*}]
set_multicycle_path -setup 4 -end -from $link_capture -to [get_clocks CK_CMD]
set_multicycle_path -hold 3 -end -from $link_capture -to [get_clocks CK_CMD]

# The response flit registers change only at CK_CMD edges that coincide with a CK_LNK edge,
# so the CK_LNK port registers have four CK_CMD periods. Hold stays on the launch edge. vsc_link_tx asserts this
# (launch_phase, with link_phase_aligned tying link_end to lnk_phase).
set link_launch [get_cells {u_link_tx/held_header* u_link_tx/held_data* u_link_tx/sent* u_link_tx/write_pointer*}]
set_multicycle_path -setup 4 -start -from $link_launch -to [get_clocks CK_LNK]
set_multicycle_path -hold 3 -start -from $link_launch -to [get_clocks CK_LNK]
