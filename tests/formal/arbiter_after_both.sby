[options]
mode bmc
depth 24
expect fail

[engines]
smtbmc yices

[script]
! sh mutate.sh arbiter_after_both vsc_rsp_arbiter.sv vsc_rsp_arbiter_mutant.sv
read_slang --ignore-assertions --empty-blackboxes formal_check.sv vsc_pkg.sv vsc_rsp_arbiter.sv vsc_rsp_arbiter_mutant.sv arbiter_miter.sv --top arbiter_miter
delete =formal_assert =formal_assume
read_slang -D FORMAL_CHECKS formal_check.sv --top formal_assert --top formal_assume
prep -top arbiter_miter

[files]
tests/formal/mutate.sh
tests/formal/formal_check.sv
rtl/vsc_pkg.sv
rtl/vsc_rsp_arbiter.sv
tests/formal/arbiter_miter.sv
