R6 and T14: release 1.0 from a clean checkout
=============================================

R6 (vault) and T14 (top) are one ``make -k -j2 signoff`` in a fresh clone of commit 53bb309 with an empty
``build/``, started at 09:51 UTC on an otherwise idle machine (15 cores, 4 threads a job). No file of the clone
changed during the run, and both hand-off manifests read "commit 53bb3096ea67, tree clean". The release commit,
b522c83, changes only documents and these records after 53bb309.

An earlier run of the same flow inputs (R5 and T13, in a clone moved from f76a952 to 53bb309 while it ran) read
SIGNOFF PASS at both levels with the same figures, but its machine was replaced before its own checks ended, and its
logs and databases went with it; its figures are not used here.

Timeline
--------

========  =====================================================================
UTC       step
========  =====================================================================
09:52     synthesis of both levels done
10:21     vault GDS (6_final)
10:23     vault views (SS, TT, FF, one session a corner)
10:27     vault sign-off: SIGNOFF PASS
10:41     top tree and hold stages
11:07     top global route
11:28     top detailed route
11:46     top routed ECO (17 edits), 11:47 top GDS
11:55     both hand-off folders with their manifests; area check
12:04     top sign-off: SIGNOFF PASS
12:15     x-check; scan shift of both levels before it
12:27     flat timing, boundary table, clock report: own checks end
========  =====================================================================

The whole run took 2 h 36 min. Both levels repeat R4 and T12 (``r4_t12_closure.rst``) to the last digit: the same
sign-off figures, 17 ECO edits, the same flat timing and boundary table.

Sign-off
--------

``signoff run signoff/vsc_vault.toml`` on R6: **SIGNOFF PASS**, 27 groups passed; lock, frozen, macros, antenna,
rebuilt, levels and faults had nothing to judge (no lock copy in a clone). ``record`` passed 23 of 23 figures.
Setup +26.76 ps, hold +2.616 ps, 33,802 cells synthesized, 32,339 placed, 4,424.1 um2 of cells, 1.9115e5 um of wire,
7.22 mW, IR drop 0.276% (1.93 mV, VSS), lines 99.50%, branches 99.38%, mutants 30 of 30 and 20 of 20, DRC 0.

``signoff run signoff/vsc_top.toml`` on T14: **SIGNOFF PASS**, 29 groups passed; lock, frozen, antenna, rebuilt and
faults had nothing to judge. ``record`` passed 24 of 24. Setup +19.98 ps, hold +3.645 ps (shift, SS), 40,152
cells synthesized, 44,885 placed, 6,591.3 um2 of cells, 573,030 um of wire, 81.71 mW, IR drop 1.156% (8.09 mV,
VDD), clock skew 71.1 ps, lines 99.59%, branches 99.36%, mutants 27 of 30 (survivors ``vsc_rsp_arbiter.sv:234``,
``vsc_req_queue.sv:426``, ``vsc_req_queue.sv:292``) and control 20 of 20, routing 0 violations, 0 shorts, 0 opens,
LVS (metal traced to pins) passes, DRC 0 violations on the 125 of 625 windows that its seed drew (97,286 markers in
18 rules that stock blocks break too, not judged).

Own checks
----------

- ``make check-area``: vault 3 of 3 (utilization 62.1%, SLVT 14.6%, 807 hold buffers, 1.85%); top 15 of 15
  (channels south 4.32 um, under the buffer band 8.10 um, between vaults 0.02 um; SLVT 8.0%, 3,612 of 44,885;
  2,283 hold buffers and delay cells, 3.47%).
- ``make scan-shift``: vault 8 of 8 chains (555 flops each, 67 s); top 40 of 40 chains, 26,761 scan flops
  shifted, 914,811 cells simulated in 757 s.
- ``make x-check``: no control output unknown from the end of reset to cycle 1,400 (8 requests, 8 responses).
- ``make check-floorplan-vsc_top``: 49 of 49 on the placed top, and both bad cases refused (flipped SRAM, scan pin
  moved to the wrong side).
- ``make handoff-cases``: both bad manifests refused (empty LEF, missing SPEF).
- ``make clock-report``: every skew, insertion and alignment item passes (``reports/t14_clock_report_ss.txt``,
  ``reports/t14_clock_report_ff.txt``; the vault's, from ``make clock-report FLAT_LEVEL=vsc_vault`` on R6,
  ``reports/r6_vault_clock_report_ss.txt`` and ``_ff.txt``).
- ``make flat-timing``: **fails on one row**. Flat timing passes at both corners and modes (func SS setup +23.5 ps,
  hold +14.9 ps; func FF hold +4.0 ps; shift SS hold +2.5 ps, shift FF hold +4.0 ps;
  ``reports/t14_flat_timing_summary.txt``). Of the boundary table's 16 rows, ``views/shift/setup/input`` fails:
  the top reads ``u_vault_3/scan_in[3]`` 5.7 ps more optimistically than flat timing (limit 5.0 ps), at 6,397 ps of
  slack. In func mode the same inputs read +4.5 to +4.8 ps (``reports/t14_boundary_func.txt``,
  ``reports/t14_boundary_shift.txt``). The row is listed in ``signoff/pending`` with its cause (the lumped
  capacitance of the vault's ``ck_cmd`` pin in the views).

Before and after
----------------

R3 and T11 are the release before the closure changes (commit bfe8bc9). Flat figures of the top come from
``make clock-report``, the vault's clock figures from ``make clock-report FLAT_LEVEL=vsc_vault`` (R2's reports
for R3, whose database equals R2's).

==========================================  ====================  ====================
figure                                      R3 / T11              R6 / T14
==========================================  ====================  ====================
vault setup (SS)                            +28.7 ps              +26.8 ps
vault hold (worst corner)                   +2.2 ps               +2.6 ps
vault CK_CMD insertion, skew (SS)           204.4, 14.3 ps        204.5, 16.7 ps
vault worst crossing pair, SS / FF          14.9 / 13.5 ps        12.9 / 14.0 ps
vault IR drop                               0.279%                0.276%
vault SLVT share, hold-buffer share         14.7%, 0.93%          14.6%, 1.85%
vault cells placed                          31,903                32,339
vault routed ECO threshold swaps            4                     7
top setup (SS)                              +5.7 ps               +20.0 ps
top hold (worst corner)                     +4.15 ps              +3.65 ps
top flat CK_CMD insertion, skew (SS)        383.8, 70.3 ps        388.4, 71.1 ps
top flat CK_CMD insertion, skew (FF)        251.9, 49.8 ps        250.3, 47.4 ps
top worst crossing pair, SS / FF            41.5 / 24.8 ps        36.8 / 26.0 ps
top IR drop                                 1.21%                 1.16%
top SLVT share, hold-buffer share           7.5%, 3.31%           8.0%, 3.47%
top cells placed                            45,315                44,885
top routed ECO edits                        43                    17
==========================================  ====================  ====================

Hand-off and integrator timing
------------------------------

``make handoff`` wrote ``build/flow_vsc_vault/handoff`` and ``build/flow_vsc_top/handoff``, 9 files each (GDS, LEF,
Liberty at SS, TT and FF, netlist, one SPEF for the kit's single RC set, SDC of func and shift), each with a
manifest of sizes and SHA-256 sums at commit 53bb3096ea67, tree clean. ``make integrator-timing`` then timed the top
in OpenSTA from the two folders and the kit's Liberty alone (``scripts/integrator_sta.tcl``: the top's netlist and
SPEF, the vault's Liberty of the corner, the top's SDC of the mode):

=============  ==========  =========  ====================
mode, corner   setup       hold       sign-off
=============  ==========  =========  ====================
func SS        +19.982 ps  +14.862    setup +19.982 ps
func FF        +272.561    +4.040     hold at FF +4.04 ps
shift SS       +4,397.8    +2.514     hold +3.645 ps
shift FF       +4,524.1    +4.040
=============  ==========  =========  ====================

Setup and func hold equal sign-off's. Shift hold at SS reads 1.1 ps worse from the hand-off views than in
sign-off, which times the top with its own copy of the vault views, so an integrator's figure is the more
conservative.

Release bars
------------

- ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels; ``make handoff`` passes; every own check
  passes but the one boundary row above.
- ``signoff run signoff/vsc_vault.toml --release`` on R6's build: SIGNOFF PASS, 27 groups.
- ``signoff run signoff/vsc_top.toml --release`` on T14's build: SIGNOFF PASS, 29 groups (drc on the same 125
  windows, 1,120 s).

Not run or not met
------------------

- the boundary row ``views/shift/setup/input`` (+5.7 ps against 5.0) is not met, and stays in ``signoff/pending``;
- the pending row is the project's own key, not a group of the sign-off command, so both --release runs pass
  with it listed;
- drc judged 125 of 625 windows, those drawn by its seed;
- no vault view fix for the ``ck_cmd`` pin capacitance was tried in this run.
