# CLOCKS
# Flat, CK_DAT is declared where each vault declares it, before any port budget asks for a mean arrival, so that no
# CK_DAT register counts as a CK_CMD register. The four vault gates form one clock because every divider restarts on
# the same CK_CMD edge.
set cmd_period 1176.5
set dat_period [expr {2 * $cmd_period}]
set lnk_period [expr {4 * $cmd_period}]
create_clock -name CK_CMD -period $cmd_period [get_ports ck_cmd]

# CK_DAT is the output of each vault's clock gate that passes every second CK_CMD rising edge, high for half a
# CK_CMD period.
create_generated_clock -name CK_DAT -source [get_ports ck_cmd] -edges {1 2 5} \
  [get_pins u_vault_*/u_dat_clock/u_gate/u_cell/GCLK]

# CK_LNK is the output of the top's clock gate that passes one CK_CMD rising edge in four, high for half a CK_CMD
# period.
create_generated_clock -name CK_LNK -source [get_ports ck_cmd] -edges {1 2 9} \
  [get_pins u_clocks/u_link_gate/u_cell/GCLK]

# The die's DFI data pins are timed against a virtual clock with CK_DAT's edges, which stands for the top's CK_DAT.
create_clock -name CK_DAT_PHY -period $dat_period -waveform [list 0 [expr {0.5 * $cmd_period}]]

# Setup uncertainty is 3% of each period, rounded up to the next 0.1 ps. A path between two clocks of different
# periods takes the larger of their two figures in both directions, because its multicycle gives it a period of the
# slower clock.
set cmd_uncertainty [expr {ceil(0.3 * $cmd_period) / 10}]
set dat_uncertainty [expr {ceil(0.3 * $dat_period) / 10}]
set lnk_uncertainty [expr {ceil(0.3 * $lnk_period) / 10}]
set_clock_uncertainty -setup $cmd_uncertainty [get_clocks CK_CMD]
set_clock_uncertainty -setup $dat_uncertainty [get_clocks {CK_DAT CK_DAT_PHY}]
set_clock_uncertainty -setup $lnk_uncertainty [get_clocks CK_LNK]
set_clock_uncertainty -setup $dat_uncertainty -from [get_clocks CK_CMD] -to [get_clocks CK_DAT]
set_clock_uncertainty -setup $dat_uncertainty -from [get_clocks CK_DAT] -to [get_clocks CK_CMD]
set_clock_uncertainty -setup $lnk_uncertainty -from [get_clocks CK_CMD] -to [get_clocks CK_LNK]
set_clock_uncertainty -setup $lnk_uncertainty -from [get_clocks CK_LNK] -to [get_clocks CK_CMD]
set_clock_uncertainty -hold 8 [all_clocks]

# DFI DATA
# The top's budgets hold flat, counted from the top's mean CK_CMD arrival as at the top. Flat, the registers behind
# these ports are CK_DAT registers, whose edges coincide with those of CK_DAT_PHY, so the paths have one CK_DAT
# period and need no multicycle.
set_clock_latency [mean_clock_arrival CK_CMD] [get_clocks CK_DAT_PHY]
set dfi_data_inputs [get_ports -filter "direction == input" dfi*_dat_*]
set dfi_data_outputs [get_ports -filter "direction == output" dfi*_dat_*]
set_input_delay -clock CK_DAT_PHY -max 940 $dfi_data_inputs
set_input_delay -clock CK_DAT_PHY -min 0 $dfi_data_inputs
set_output_delay -clock CK_DAT_PHY -max 940 $dfi_data_outputs
set_output_delay -clock CK_DAT_PHY -min 0 $dfi_data_outputs

# VAULT CROSSINGS
# The cell lists are the vault's own, under each copy's instance. A list that matches nothing stops the run, since a
# lost multicycle path would show up only as a setup miss.
foreach vault {u_vault_0 u_vault_1 u_vault_2 u_vault_3} {
  set write_launch [get_cells [list $vault/u_datapath/write_word* $vault/u_datapath/write_launch* \
    $vault/u_datapath/write_high* $vault/u_datapath/write_invert* $vault/u_datapath/read_launch*]]
  set read_capture [get_cells [list $vault/u_datapath/rbuf_wr_data* $vault/u_datapath/rbuf_wr_addr* \
    $vault/u_datapath/rbuf_wr_en* $vault/u_datapath/read_pair_count* $vault/u_datapath/line_corrected* \
    $vault/u_datapath/line_uncorrectable* $vault/u_datapath/low_word_save* $vault/u_datapath/line_done*]]
  if {[llength $write_launch] == 0 || [llength $read_capture] == 0} {
    error "$vault: the crossing registers of the vault's constraints are not found"
  }

  # The launch registers of the 1:2 crossing are enabled in odd cycles, so they change only at CK_CMD edges that
  # are also CK_DAT edges, and their data has two CK_CMD periods to the next CK_DAT edge. Hold stays on the launch
  # edge. vsc_datapath asserts the phase outside reset (write_word_phase, write_launch_phase, read_launch_phase).
  # The rst_cmd clear lands one CK_CMD period before a CK_DAT edge at which the DFI write registers are not yet in
  # reset, and write_launch and read_launch fall on that edge, so wrdata is captured there with wrdata_en low.
  set_multicycle_path -setup 2 -start -from $write_launch -to [get_clocks CK_DAT]
  set_multicycle_path -hold 1 -start -from $write_launch -to [get_clocks CK_DAT]

  # The capture registers of the 2:1 crossing load only at the CK_CMD edge that coincides with the next CK_DAT edge,
  # two CK_CMD periods after the launch. Hold stays on the capture edge before it. vsc_datapath asserts the phase
  # outside reset (read_capture_phase, read_pulse_phase).
  set_multicycle_path -setup 2 -end -from [get_clocks CK_DAT] -to $read_capture
  set_multicycle_path -hold 1 -end -from [get_clocks CK_DAT] -to $read_capture
}
