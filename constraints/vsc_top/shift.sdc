source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode the root clock mux takes sck and scan_mode holds every clock gate open, so SCK reaches every
# register and the vaults' ck_cmd pins.
set sck_period 10000.0
create_clock -name SCK -period $sck_period [get_ports sck]
# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $sck_period) / 10}] [get_clocks SCK]
set_clock_uncertainty -hold 8 [get_clocks SCK]

# MODE
# Shift mode opens the clock gates and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# The tester drives and samples every port on SCK. The budget keeps 30% of the period outside on each side.
set shift_budget [expr {0.3 * $sck_period}]
set outside [at_mean_arrival SCK]
set inputs [get_ports -filter "direction == input" {lnk_* dfi* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max $shift_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $shift_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESETS
# The reset ports are asynchronous and enter the two-flop synchronizers, so their route is bounded to one SCK
# period instead of a clocked budget, and no hold check applies.
set resets [get_ports {rst_cmd_n rst_dat_n rst_lnk_n}]
set_max_delay -ignore_clock_latency $sck_period -from $resets
set_false_path -hold -from $resets
