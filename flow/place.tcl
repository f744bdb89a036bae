source flow/common.tcl

read_db [stage_db 3_2_scan_stitch]
read_libraries SS
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints func

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# SETUP REPAIR
# Ideal clocks until the tree is built. The SS derates of the SDC apply here already.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

# THRESHOLD MIX
# Paths with slack to spare go back to slower threshold flavours of lower leakage. This holds SLVT under a quarter
# of the cells, and 50 ps of setup margin stays for the tree and routing.
repair_timing -recover_power 100 -setup_margin 50
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db [stage_db 3_3_place]
