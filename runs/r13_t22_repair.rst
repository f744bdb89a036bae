R13 and T22: three repairs, laid out once
=========================================

R13 (vault) and T22 (top) lay out the RTL of commit 6a0226b: an overdue scrub owns its bank only when it waits for
no demand write, ``rbuf_wr_en``, ``low_word_save`` and ``line_done`` fall in every reset cycle, and the logic behind
the link ports takes a reset at the CK_LNK edge at which ``lnk_req_ready`` falls. Both are one
``make -k -j2 signoff`` in a fresh clone with an empty ``build/``, started at 20:57 UTC at 6a0226b. While it ran,
the clone was fast-forwarded three times, each time before any stage that reads the changed files had started:

==========  =======  ==================================================================================
UTC         commit   what changed
==========  =======  ==================================================================================
20:57       6a0226b  start: RTL mends and the assertions ``outputs_quiet_in_reset`` and ``port_closed_in_reset``
21:33       6abd293  the three new bench phases (testbench only; the vault was being routed)
21:50       a977302  flat timing leaves the scan_mode pins out of its path searches (own check only; the top was
                     being placed)
22:47       051adab  the vault's new sign-off figures in ``runs/signoff.csv`` (below)
==========  =======  ==================================================================================

A second clone started at a977302 at 21:50 was stopped at 22:40, during the vault's first sign-off run, to give this
one the machine: it could not have ended inside the session, and its vault synthesis matched this one's apart from
source paths.

The vault's first sign-off run failed only on the record (wire length 209,999 um against 201,824, 2% allowed), so
make did not start the top's sign-off. ``signoff run signoff/vsc_vault.toml --record`` then wrote the new figures
(commit 051adab), and the next run in the same build compared them: **SIGNOFF PASS**, 27 groups.

Vault, R13
----------

==================================  ==================  ==================
figure                              R12 (release 1.3)   R13
==================================  ==================  ==================
setup, worst (func SS)              +31.1 ps            +14.8 ps
hold, worst (func FF)               +6.1 ps             +8.4 ps
cells synthesized / placed          35,008 / 33,422     35,300 / 33,651
cell area (sign-off)                4,558.2 um2         4,587.1 um2
utilization (``make check-area``)   64.0%               64.4% (fails, limit 64.0%)
wire                                201,824 um          209,999 um
IR drop                             0.417%              0.356% (2.49 mV)
mutants, all / control              30/30, 19/20        30/30, 19/20
line and branch coverage            99.5%, 99.4%        99.5%, 99.4%
==================================  ==================  ==================

The synthesized netlist grew by 292 cells, 183 in ``vsc_req_queue`` and 109 in ``vsc_datapath``, although the
mends change a few gates of logic (a generic ``synth -noabc`` of the queue alone gives 10,834 cells against 10,833).
The flow's mapping is timing driven and restructured both modules. The flip-flop count is unchanged (4,438), and
the hold buffers fell from 762 to 682. The utilization now fails the area check's window of 60 to 64%; no flow
change was tried for it.

The mutant at ``vsc_datapath.sv:443`` that survived R12 (the reset clear of ``rbuf_wr_en`` one cycle earlier) is
caught by ``outputs_quiet_in_reset``. Its neighbour ``vsc_datapath.sv:450`` now survives: ``dat_restart`` stuck at
1 keeps ``rbuf_wr_addr`` from its reset clear. The address only counts while ``rbuf_wr_en`` is high, so no port of
the top shows it, and no test catches it.

Top, T22
--------

The top was placed, given its tree and routed globally without a change to the flow. The global-route repair ended
at +24.7 ps of setup, and detailed routing ended with 0 violations. The routed ECO made 310 edits (305 delay cells
for hold, nearly all for shift mode at FF behind input ports, and 5 splits) and routed on its first attempt, with
no stop on a pin without an access point. Make's own checks ran after the final stage. ``signoff run
signoff/vsc_top.toml --record`` read SIGNOFF PASS (28 groups) and wrote the new figures (commit 57da6a7), and the
compared run read **SIGNOFF PASS**, 29 groups (``runs/reports/t22_signoff_excerpt.txt``).

==================================  ==================  ==================
figure                              T21 (release 1.3)   T22
==================================  ==================  ==================
setup, worst (func SS)              +11.4 ps            +22.7 ps
hold, worst (shift FF)              +2.9 ps             +3.3 ps
hold, func FF                       +4.8 ps             +4.3 ps
cells synthesized / placed          40,158 / 46,353     40,120 / 45,466
cell area (sign-off)                6,797.0 um2         6,611.3 um2
wire                                621,837 um          565,714 um
power                               82.30 mW            81.86 mW
IR drop                             1.158%              1.299% (9.1 mV)
routed ECO edits                    326                 310
CK_CMD skew with the SRAM pins, SS  85.6 ps             86.8 ps
SCK skew in shift mode, SS          93.5 ps             94.7 ps
worst crossing pair, SS             59.3 ps             38.4 ps (in the vault)
mutants, all / control              27/30, 19/20        27/30, 19/20
==================================  ==================  ==================

The top's mutant survivors are the four of T21. The worst crossing pair is now the vault's own CK_DAT to CK_CMD
pair; the top's CK_LNK to CK_CMD pairs span 34.1 ps at SS.

Own checks
----------

Every own check passed except ``check-area`` on the vault's utilization: scan shift (8 of 8 vault chains, 40 of 40
top chains, 26,760 scan flops), ``x-check``, the top's floorplan and its bad cases, the hand-off cases, the bench
cases, ``integrator-timing`` (+22.727, +4.325 and +3.311 ps, equal to sign-off), the clock report of both levels
(``runs/reports/t22_clock_report_*.txt``, ``r13_vault_clock_report_*.txt``) and ``flat-timing``. Flat timing now
ends in both modes, and the boundary table has all 12 rows, worst
+2.0 ps (``t22_boundary_func.txt``, ``t22_boundary_shift.txt``, ``t22_flat_timing_summary.txt``). The vault's clock
report was made by hand afterwards with ``make clock-report FLAT_LEVEL=vsc_vault`` in the same build.

``signoff run --release`` of both levels in the same build read SIGNOFF PASS (vault 27 groups, top 29). A CI dry
run of commit 92825c0 in a fresh clone, with an empty environment and HOME, passed in 25 minutes.

Not done: one uninterrupted ``make -k -j2 signoff`` of the final commit from an empty ``build/``.
