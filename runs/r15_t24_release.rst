R15 and T24: release 1.5, one make signoff from a clean checkout
=================================================================

R15 (vault) and T24 (top) are one ``make -k -j2 signoff`` in a fresh clone with an empty ``build/``, started at
08:04 UTC at commit 7b4bf21 and not touched while it ran. It ended at 11:11 UTC, after 3 h 07 min, with no target
failed: both levels read **SIGNOFF PASS** with the record compared, ``make handoff`` wrote both manifests ("commit
7b4bf21c0ccd, tree clean"), and every own check passed.

The commit holds release 1.4's RTL, testbench and constraints, with two flow changes:

- the vault's scan enable tree is built by location (``flow/scan_enable_tree.tcl``; the cause and the trials that
  chose it are in ``r14_t23_scan_enable.rst``);
- the top's global-route stage routes afresh ahead of its hold section's ``repair_design``
  (``flow/vsc_top/global_route.tcl``), where T23's incremental routes had stopped on GRT-0183.

Its ``runs/signoff.csv`` holds the figures of R14 (``signoff run signoff/vsc_vault.toml --record`` in R14's build)
and of T23's second trial (``signoff run signoff/vsc_top.toml --record`` in that trial's build), both written before
run, and both read SIGNOFF PASS.

Both levels repeat the recorded runs
------------------------------------

R15's sign-off figures equal R14's in every field (cell area 4,533.1 um2, wire 208,792 um, setup +20.1 ps, hold
+7.8 ps, power 7.248 mW), and T24's equal those of T23's second trial (cell area 6,689.1 um2, wire 586,340 um,
setup +35.58 ps, hold +4.94 ps, power 81.88 mW). T24's global-route stage repeated that trial's log: the setup
repair ended at +28.4 ps with 10 cells resized, electrical repair inserted 519 buffers on 289 nets, and the hold
section inserted 2 hold buffers (17.2 to 20.6 ps at ``u_link_tx/lnk_rsp_data``). The setup repair runs before the
changed line, yet it ended at +20.1 ps with 9 cells resized in the two runs without the fresh route (T23, and the
first trial from T23's tree-stage database; ``r14_t23_scan_enable.rst``) and at +28.4 ps in the two runs with it
(the second trial from that database, and T24). The cause is not known. The vault's stages repeated exactly.

Stages (UTC): vault synthesis to GDS 08:04 to 08:33, vault sign-off passed at 08:39; top placement and tree to
08:55, global route to 09:27, detailed route to 09:51 (0 violations), routed ECO to 10:15 (276 edits, 0 violations,
no stop at a pin without an access point), top sign-off passed at 10:35, own checks to 11:11.

Figures
-------

==================================  =====================  ===============================================
figure                              R13 / T22 (rel. 1.4)   R15 / T24 (rel. 1.5)
==================================  =====================  ===============================================
vault setup, worst (func SS)        +14.8 ps               +20.1 ps
vault hold, worst (func FF)         +8.4 ps                +7.8 ps
vault cells synthesized / placed    35,300 / 33,651        35,300 / 33,456
vault utilization (``check-area``)  64.4% (fails)          63.6% (passes)
vault IR drop                       0.356%                 0.346%
vault CK_CMD / CK_DAT skew, SS      19.5 / 51.6 ps         23.5 / 48.8 ps
top setup, worst (func SS)          +22.7 ps               +35.6 ps
top hold, worst (FF)                +3.3 ps (shift)        +4.9 ps (func and shift, one SRAM input)
top cells placed                    45,466                 46,175
top cell area (sign-off)            6,611.3 um2            6,689.1 um2
top hold buffers and delay cells    3,017 (4.38%)          3,468 (5.03%)
top wire                            565,714 um             586,340 um
top power                           81.86 mW               81.88 mW
top IR drop, worst rail             1.299%                 1.220% (VSS; VDD 1.144%)
flat CK_CMD skew with SRAM pins     86.8 ps SS, 67.5 FF    90.8 ps SS, 72.1 FF
SCK skew, shift mode                94.7 ps SS             97.4 ps SS, 75.0 FF
worst crossing pair, SS             38.4 ps                58.2 ps (CK_CMD to CK_LNK)
flat timing, shift FF hold          +2.3 ps                +3.1 ps
vault pins against flat timing      worst +2.0 ps          worst +2.7 ps (setup, ``u_vault_2/rbuf_wr_en``)
mutants, vault (all, control)       30/30, 19/20           30/30, 19/20
mutants, top (all, control)         27/30, 19/20           27/30, 19/20
==================================  =====================  ===============================================

The own checks (``make own-checks`` inside ``make signoff``): ``check-area`` 3 of 3 at the vault (63.6%, SLVT 17.0%,
hold buffers 1.51%) and 15 of 15 at the top; ``scan-shift`` 8 of 8 vault chains and 40 of 40 top chains;
``flat-timing`` every row in both modes, and the vault boundary table 12 of 12 rows; ``clock-report`` at the top
(``runs/reports/t24_clock_report_{ss,ff}.txt``); ``x-check``; the top's floorplan check with its bad cases;
``handoff-cases``; ``bench-cases``; ``integrator-timing`` equal to sign-off in both modes (func SS setup
+35.580 ps, func FF hold +4.944 ps, shift FF hold +4.944 ps). The vault's clock report
(``make clock-report FLAT_LEVEL=vsc_vault``, ``runs/reports/r15_vault_clock_report_{ss,ff}.txt``) was run by hand
in the same build after make had ended, and passes. ``signoff run --release`` was then run at both levels in the
same build, each with its own ``--out``: SIGNOFF PASS, vault 27 groups and top 29.

What moved, and why
-------------------

The top's worst crossing pair rose from 38.4 to 58.2 ps against the 60 ps limit: the CK_CMD to CK_LNK pairs, whose
CK_LNK registers now arrive 15.1 ps after the CK_CMD registers' mean (405.4 against 390.3 ps at SS), where on T22
they arrived 13.3 ps before it (382.8 against 396.1 ps). The CK_LNK to CK_CMD pairs read 51.4 ps (34.1 on T22). The
cause has not been traced; the top's tree stage and its balance at global route are the same scripts as T22's, so
the new vault views and the fresh route are the candidates.
SCK's shift-mode skew is 97.4 ps against 100 ps. Both pass and both are listed under Open in the README.

Hold buffers and delay cells at the top rose by 451, from 4.38% to 5.03% of the cell area, and the wire by 3.6%.

Reports: ``runs/reports/r15_signoff_excerpt.txt``, ``t24_signoff_excerpt.txt``, ``t24_clock_report_{ss,ff}.txt``,
``t24_boundary_{func,shift}.txt``, ``t24_flat_timing_summary.txt``, ``r15_vault_clock_report_{ss,ff}.txt``; pictures
``runs/images/vsc_top_route.png``, ``vsc_top_regions.png`` and ``vsc_vault_route.png``.
