source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode the vault's ck_cmd pin carries SCK, and scan_mode holds the CK_DAT clock gate open.
set sck_period 10000.0
create_clock -name SCK -period $sck_period [get_ports ck_cmd]
# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $sck_period) / 10}] [get_clocks SCK]
set_clock_uncertainty -hold 8 [get_clocks SCK]

# MODE
# Shift mode opens the CK_DAT clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# PORTS
# The top drives and samples every vault port from SCK registers in shift mode. The budget keeps 30% of the period
# outside the vault on each side, which covers the top's route at any place on the die.
set shift_budget [expr {0.3 * $sck_period}]
set outside [at_mean_arrival SCK]
set inputs [get_ports -filter "direction == input" {rst_* req_* cpl_ready wbuf_rd_data* cfg_* dfi_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max $shift_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $shift_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
