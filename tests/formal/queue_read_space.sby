[tasks]
proof
bad

[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
proof: ! sh mutate.sh queue_read_space vsc_req_queue.sv vsc_req_queue_mutant.sv
bad: ! sh mutate.sh queue_read_space_bad vsc_req_queue.sv vsc_req_queue_mutant.sv
read_slang --ignore-assertions --empty-blackboxes formal_check.sv vsc_pkg.sv vsc_req_queue.sv vsc_req_queue_mutant.sv vsc_picker.sv queue_read_space_miter.sv --top queue_read_space_miter
delete =formal_assert =formal_assume
read_slang -D FORMAL_CHECKS formal_check.sv --top formal_assert --top formal_assume
prep -top queue_read_space_miter

[files]
tests/formal/mutate.sh
tests/formal/formal_check.sv
rtl/vsc_pkg.sv
rtl/vsc_req_queue.sv
rtl/vsc_picker.sv
tests/formal/queue_read_space_miter.sv
