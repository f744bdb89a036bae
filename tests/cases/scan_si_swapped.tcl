# Swaps the scan inputs of the tenth flops of vault chains 2 and 5, so that each chain goes on in the other.
source tests/cases/scan_walk.tcl
read_db $::env(CHECK_DB)

set first [lindex [chain_flops 2] 9]
set second [lindex [chain_flops 5] 9]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_db $::env(BAD_DB)
