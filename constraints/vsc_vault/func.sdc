source /opt/signoff/sdc.tcl

# CLOCKS
set cmd_period 1176.5
set dat_period [expr {2 * $cmd_period}]
create_clock -name CK_CMD -period $cmd_period [get_ports ck_cmd]

# CK_DAT is the output of the clock gate that passes every second CK_CMD rising edge, high for half a CK_CMD
# period. It is declared on the gate's own output so that the tree builder sees one clock at that pin.
create_generated_clock -name CK_DAT -source [get_ports ck_cmd] -edges {1 2 5} [get_pins u_dat_clock/u_gate/u_cell/GCLK]

# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps. A path between two clocks of different
# periods takes the larger of their two figures in both directions, because its multicycle gives it a period of the
# slower clock.
set cmd_uncertainty [expr {ceil(0.3 * $cmd_period) / 10}]
set dat_uncertainty [expr {ceil(0.3 * $dat_period) / 10}]
set_clock_uncertainty -setup $cmd_uncertainty [get_clocks CK_CMD]
set_clock_uncertainty -setup $dat_uncertainty [get_clocks CK_DAT]
set_clock_uncertainty -setup $dat_uncertainty -from [get_clocks CK_CMD] -to [get_clocks CK_DAT]
set_clock_uncertainty -setup $dat_uncertainty -from [get_clocks CK_DAT] -to [get_clocks CK_CMD]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Func mode runs the CK_DAT clock gate and holds the scan enable off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# PARTITION PORTS
# Both ends of a partition port are CK_CMD registers. Of the 1141 ps left after uncertainty, the top takes 700 ps
# for its register and up to 200 um of buffered route from its buffer column, and the vault keeps 441 ps for its
# port buffer and the wire to the port register at the north edge.
set partition_budget 700
set outside [at_mean_arrival CK_CMD]
set partition_inputs [get_ports -filter "direction == input" {rst_cmd_n rst_dat_n req_* cpl_ready wbuf_rd_data* cfg_* scan_in*}]
set partition_outputs [get_ports -filter "direction == output" {req_* cpl_* wbuf_* rbuf_* scan_out*}]
set_input_delay {*}$outside -max $partition_budget $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max $partition_budget $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# DFI COMMAND
set_output_delay {*}$outside -max 470 [get_ports dfi_cmd_*]
set_output_delay {*}$outside -min 0 [get_ports dfi_cmd_*]

# DFI DATA
# The 940 ps outside count from the die's pins. The top's port buffer and the channel wire between this pin and the
# die's pin take 70 ps of the period, so the vault sees 1,010 ps outside.
set dfi_data_budget 1010
set outside [at_mean_arrival CK_DAT]
set dfi_data_inputs [get_ports -filter "direction == input" dfi_dat_*]
set dfi_data_outputs [get_ports -filter "direction == output" dfi_dat_*]
set_input_delay {*}$outside -max $dfi_data_budget $dfi_data_inputs
set_input_delay {*}$outside -min 0 $dfi_data_inputs
set_output_delay {*}$outside -max $dfi_data_budget $dfi_data_outputs
set_output_delay {*}$outside -min 0 $dfi_data_outputs

# CROSSINGS
# The launch registers of the 1:2 crossing are enabled in odd cycles, so they change only at CK_CMD edges that are
# also CK_DAT edges, and their data has two CK_CMD periods to the next CK_DAT edge. Hold stays on the launch edge.
# vsc_datapath asserts the phase outside reset (write_word_phase, write_launch_phase, read_launch_phase). The rst_cmd
# clear lands one CK_CMD period before a CK_DAT edge at which the DFI write registers are not yet in reset, and
# write_launch and read_launch fall on that edge, so wrdata is captured there with wrdata_en low. The reset
# registers that also feed CK_DAT keep the single-cycle check.
set write_launch [get_cells {u_datapath/write_word* u_datapath/write_launch* u_datapath/write_high* u_datapath/write_invert* u_datapath/read_launch*}]
set_multicycle_path -setup 2 -start -from $write_launch -to [get_clocks CK_DAT]
set_multicycle_path -hold 1 -start -from $write_launch -to [get_clocks CK_DAT]

# The capture registers of the 2:1 crossing load only at the CK_CMD edge that coincides with the next CK_DAT edge,
# two CK_CMD periods after the launch. Hold stays on the capture edge before it. vsc_datapath asserts the phase
# outside reset (read_capture_phase, read_pulse_phase).
set read_capture [get_cells {u_datapath/rbuf_wr_data* u_datapath/rbuf_wr_addr* u_datapath/rbuf_wr_en* u_datapath/read_pair_count* u_datapath/line_corrected* u_datapath/line_uncorrectable* u_datapath/low_word_save* u_datapath/line_done*}]
set_multicycle_path -setup 2 -end -from [get_clocks CK_DAT] -to $read_capture
set_multicycle_path -hold 1 -end -from [get_clocks CK_DAT] -to $read_capture
