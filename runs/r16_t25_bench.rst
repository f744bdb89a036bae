R16 and T25: the first-PREA check at sign-off, one make signoff from a clean checkout
=====================================================================================

R16 (vault) and T25 (top) are one ``make -k -j2 signoff`` in a fresh clone with an empty ``build/``, started at
09:05 UTC at commit 87611cd and not touched while it ran. Make ended at 13:00 UTC (3 h 55 min) with no target
failed: both levels read **SIGNOFF PASS** with the record in ``runs/signoff.csv`` compared, ``make handoff`` wrote
both manifests ("commit 87611cde2f02, tree clean"), and every own check passed. ``signoff run --release`` was then
run at both levels in the same build, each with its own ``--out``: SIGNOFF PASS, vault 27 groups and top 29.

The commit holds release 1.5's RTL, constraints and flow. Its testbench holds each vault's first PREA after
``rst_cmd_n`` to cycle *s* + ``INIT_WAIT`` + 1, with *s* read from the phase ports' first toggles after the release,
where before it allowed *a* + 518 and *a* + 519. The run shows the new check at sign-off, where the bench runs on
the RTL and the gate-level simulation runs every bench run on the synthesized and the final netlists from three
random starts and from all ones:

- vault: ``bench`` 15 of 15, ``gatesim`` 24 of 24, ``mutants`` 30/30 and 19/20;
- top: ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``mutants`` 27/30 and 19/20;
- ``bench-cases``: the late PHY refused (20 launch and 20 capture errors), and the RTL copy with
  ``INIT_WAIT - 0`` at ``vsc_dfi_cmd.sv`` line 66 refused on each vault's first PREA, in cycle *s* + 514, and on
  nothing else.

Before the commit, with the previous testbench, ``tests/cases/init_wait_late.sh`` failed: the bench passed the
mutated copy ("the bench passed a vault that sends its first PREA one cycle late").

The top did not repeat T24
--------------------------

R16's sign-off figures equal R15's in every field (cell area 4,533.1 um2, wire 208,792 um, setup +20.1 ps, hold
+7.8 ps, power 7.248 mW). T25's do not equal T24's, although the two commits differ only in the testbench, its
bench cases, the ``ci`` target, run records and documents, none of which the flow reads:

==================================  ============================  ==============================================
figure                              T24 (7b4bf21)                 T25 (87611cd)
==================================  ============================  ==============================================
global route: setup repair          +28.4 ps, 10 resized          +27.9 ps, 10 resized
global route: electrical repair     519 buffers on 289 nets       586 buffers on 309 nets
global route: hold buffers          2                             1
routed ECO                          276 edits, first attempt      159 edits; the first attempt stopped
                                                                  on DRT-1231 at
                                                                  ``u_link_rx/entry_data[26]`` SE, the
                                                                  second routed with 0 violations
top setup, worst (func SS)          +35.6 ps                      +30.6 ps
top hold, worst (FF)                +4.9 ps (func and shift)      +3.7 ps (shift, ``u_vault_0/scan_in[4]``;
                                                                  func +5.3 ps)
top cells placed                    46,175                        46,124
top cell area (sign-off)            6,689.1 um2                   6,691.3 um2
top hold buffers and delay cells    3,468 (5.03%)                 3,346 (4.92%)
top wire                            586,340 um                    589,809 um
top power                           81.88 mW                      81.90 mW
top IR drop, worst rail             1.220%                        1.225%
flat CK_CMD skew with SRAM pins     90.8 ps SS, 72.1 FF           89.4 ps SS, 70.4 FF
SCK skew, shift mode                97.4 ps SS, 75.0 FF           96.0 ps SS, 73.3 FF
worst crossing pair, SS             58.2 ps (CK_CMD to CK_LNK)    58.0 ps (CK_CMD to CK_LNK)
flat timing, shift FF hold          +3.1 ps                       +1.6 ps
vault pins against flat timing      worst +2.7 ps                 worst +2.9 ps (setup, ``u_vault_2/rbuf_wr_en``)
==================================  ============================  ==============================================

The global-route stage's setup repair already ends elsewhere, so the difference arises in that stage or before it.
T24's build is not on the machine that ran T25, so the stages could not be compared and the first difference is not
known. Every figure passes its limit, and sign-off compared the record within its tolerance. The released figures
stay T24's.

Own checks
----------

``check-area`` 3 of 3 at the vault (63.6%, SLVT 17.0%, hold buffers 1.51%) and 15 of 15 at the top (SLVT 8.6%, hold
buffers 4.92%); ``scan-shift`` 8 of 8 vault chains and 40 of 40 top chains; ``flat-timing`` every row in both modes
and the vault boundary table 12 of 12 rows; ``clock-report``; ``x-check``; the top's floorplan check (49 items) with
its two bad cases; ``handoff-cases``; ``bench-cases``; ``integrator-timing`` equal to sign-off (func SS setup
+30.567 ps, func FF hold +5.252 ps, shift FF hold +3.660 ps).

Stages (UTC): vault synthesis to GDS 09:05 to 09:44, vault sign-off passed at 09:51; top placement to 10:05, tree to
10:09, global route to 10:42, detailed route to 11:06, routed ECO and final stage to 11:40, top sign-off passed at
11:59, own checks to 13:00.

Reports: ``runs/reports/r16_signoff_excerpt.txt``, ``t25_signoff_excerpt.txt``, ``t25_flat_timing_summary.txt``,
``t25_clock_report_summary.txt``.
