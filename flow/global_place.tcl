source flow/common.tcl

read_db [stage_db 2_4_pdn]
read_libraries SS
set_parasitics
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PINS NEAR THEIR LOGIC
# A first pass without pins places the logic, the pins move to it, and the second pass places the logic again.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl

global_placement -timing_driven -routability_driven -density $place_density

write_db [stage_db 3_1_global_place]
