R8 and T16: release 1.1 from a clean checkout
=============================================

R8 (vault) and T16 (top) are one ``make -k -j2 signoff`` in a fresh clone of commit bd8ae70 with an empty
``build/``, started at 22:46 UTC on an otherwise idle machine (15 cores, 4 threads a job). No file of the clone
changed during the run, and both hand-off manifests read "commit bd8ae705f147, tree clean". The flow inputs of
bd8ae70 equal those of aa118e3, the last commit of R7 and T15; later commits add records, documents and the
measurement target ``make vault-pin-slew``, and change no stage's input.

Timeline
--------

========  =====================================================================
UTC       step
========  =====================================================================
22:46     start; 22:47 synthesis of both levels done
22:56     vault placement
23:19     vault detailed route; 23:20 vault GDS (6_final)
23:22     vault views (SS, TT, FF, one session a corner)
23:27     vault sign-off: SIGNOFF PASS
23:38     top placement; 23:42 top tree and hold stages
00:05     top global route
00:27     top detailed route
00:48     top routed ECO (6 edits), 00:49 top GDS
00:57     both hand-off folders with their manifests
01:06     top sign-off: SIGNOFF PASS
01:27     flat timing and boundary table
01:30     clock report: own checks end, every one passes
========  =====================================================================

The whole run took 2 h 44 min. It repeats R7 and T15 (``r7_t15_boundary.rst``) to the last digit. Every figure of
both ``report.json`` files is equal, only the checks' run times differ. These files of the two builds are equal
byte for byte: the vault's Liberty views at SS, TT and FF, its LEF and final netlist, the top's database after
detailed route, its list of routed ECO edits and its final netlist, the flat timing summary, both boundary tables and
the clock reports of both levels. The GDS and SPEF files differ only in the date in their headers. The top's
database after global route differs from R7's by 40 bytes, with equal guides and an equal log; its detailed route
is equal again.

Sign-off
--------

``signoff run signoff/vsc_vault.toml`` on R8: **SIGNOFF PASS**, 27 groups passed; lock, frozen, macros, antenna,
rebuilt, levels and faults had nothing to judge (no lock copy in a clone; see the working tree's run below). Setup +31.3 ps, hold +2.656 ps (func, FF), 33,802 cells synthesized, 32,354 placed, 4,425.1 um2 of
cells, 1.9127e5 um of wire, 7.24 mW, IR drop 0.413%, clock skew 20.3 ps, mutants 30 of 30 and control 20 of 20.

The IR drop rose from R6's 0.276% with the clock pin buffer of R7. The worst static drop of R8 is 2.89 mV on VSS
at the ground pin of ``clock_pin_buffer`` (59.40, 120.96 um, the M1 rail of the top row), 4.6 um east of the last
M5 VSS strap at x = 54.84 um. The buffer draws 13.4 uW (19.1 uA), and east of that strap the rails are fed from one
end only, so its current crosses about 130 ohm of M1 and M2 rail. R6's worst point, 1.93 mV at
``u_req_queue/line[195]`` (59.43, 52.38 um), lies in the same strip and still reads 1.93 mV in R8. With the buffer's
power set to zero in a copy of sign-off's R8 script, the drop is 0.276% again. The grid, the supply pins and the
placement up to the tree stage are equal in R6 and R8; R6 was rebuilt from 53bb309 to find this, and read its
recorded 0.276%.

``signoff run signoff/vsc_top.toml`` on T16: **SIGNOFF PASS**, 29 groups passed. Setup +11.5 ps (func, SS), hold
+4.59 ps (FF; +9.5 ps in shift mode at SS), 40,152 cells synthesized, 44,815 placed, 6,564.1 um2 of cells,
565,262 um of wire, 81.63 mW, IR drop 1.156%, clock skew 73.8 ps, mutants 27 of 30 (survivors
``vsc_rsp_arbiter.sv:234``, ``vsc_req_queue.sv:426`` and ``vsc_req_queue.sv:292``, as before) and control 20 of 20,
routing 0 violations, LVS (metal traced to pins) passes, DRC 0 on the 125 of 625 windows that its seed drew.

``signoff run --release`` on the same build, each level in its own output folder: vault **SIGNOFF PASS**, 27 groups;
top **SIGNOFF PASS**, 29 groups. Run again from the working tree at 13d49e5 on the same ``build/``, where the lock
copy is compared: vault **SIGNOFF PASS**, 28 groups, top **SIGNOFF PASS**, 30 groups, ``lock`` 2 of 2 at each
level.

Own checks
----------

All pass, with R7's and T15's figures:

- ``make check-area``: vault utilization 62.1%, SLVT 14.6%, 822 hold buffers (1.88%); top SLVT 7.7% (3,452 of
  44,815), 2,322 hold buffers and delay cells (3.55%), south channel 4.32 um, under the buffer band 8.10 um.
- ``make scan-shift``: vault 8 of 8 chains, 4,440 scan flops; top 40 of 40 chains, 26,761 scan flops shifted.
- ``make x-check``: no control output unknown from the end of reset to cycle 1,400.
- ``make check-floorplan-vsc_top`` and its bad cases, ``make handoff-cases``: pass, every bad case refused.
- ``make flat-timing``: every row passes, the boundary table's 16 rows among them, worst +2.0 ps (shift setup,
  ``u_vault_3/scan_in[6]``). Func SS setup +11.5 ps, hold +15.5 ps; func FF hold +4.6 ps; shift SS hold +10.3 ps,
  shift FF hold +4.4 ps.
- ``make clock-report``: top flat CK_CMD insertion 431.2 ps at SS (445.1 in shift mode), skew 73.8 ps, worst
  crossing pair 41.8 ps (CK_LNK to CK_CMD); at FF 270.3 ps, 57.4 ps and 33.9 ps. The vault's, from
  ``make clock-report FLAT_LEVEL=vsc_vault``: equal to R7's reports byte for byte (CK_CMD insertion 207.8 ps, skew
  15.4 ps at SS; worst crossing pair 10.9 ps at SS, 12.5 ps at FF).
- ``make integrator-timing`` from the hand-off folders alone: func SS setup +11.542 ps, hold +15.550 ps; func FF
  hold +4.592 ps, equal to sign-off's. In shift mode it read hold +10.296 ps at SS (sign-off +9.524 ps) and setup
  +4405.737 ps at SS and +4534.418 ps at FF (sign-off +4404.810 and +4533.712 ps), so shift mode was not equal to
  sign-off. The hand-off of commit aa6da0a gives sign-off's figures in both modes (``doc/integration.rst``).
- ``make vault-pin-slew`` (added after bd8ae70 and run on this build afterwards; it changes no stage's input): the
  vault clock pins receive 8.9 to 9.7 ps at SS, 6.4 to 6.8 ps at TT and 5.4 to 5.7 ps at FF as sign-off times the
  top, and the same to 0.1 ps flat at each vault's pin buffer, against view slews of 11, 8 and 6 ps
  (``reports/t16_vault_pin_slew.txt``; equal on T15's build).

Before and after
----------------

R3 and T11 are the release before the closure changes (commit bfe8bc9), R6 and T14 release 1.0 (commit 53bb309).

==========================================  ====================  ====================  ====================
figure                                      R3 / T11              R6 / T14              R8 / T16
==========================================  ====================  ====================  ====================
vault setup (SS)                            +28.7 ps              +26.8 ps              +31.3 ps
vault hold (worst corner)                   +2.2 ps               +2.6 ps               +2.7 ps
vault CK_CMD insertion, skew (SS)           204.4, 14.3 ps        204.5, 16.7 ps        207.8, 15.4 ps
vault worst crossing pair, SS / FF          14.9 / 13.5 ps        12.9 / 14.0 ps        10.9 / 12.5 ps
vault IR drop                               0.279%                0.276%                0.413%
vault SLVT share, hold-buffer share         14.7%, 0.93%          14.6%, 1.85%          14.6%, 1.88%
vault cells placed                          31,903                32,339                32,354
vault routed ECO threshold swaps            4                     7                     5
top setup (SS)                              +5.7 ps               +20.0 ps              +11.5 ps
top hold (worst corner)                     +4.15 ps              +3.65 ps              +4.59 ps
top flat CK_CMD insertion, skew (SS)        383.8, 70.3 ps        388.4, 71.1 ps        431.2, 73.8 ps
top flat CK_CMD insertion, skew (FF)        251.9, 49.8 ps        250.3, 47.4 ps        270.3, 57.4 ps
top worst crossing pair, SS / FF            41.5 / 24.8 ps        36.8 / 26.0 ps        41.8 / 33.9 ps
top IR drop                                 1.21%                 1.16%                 1.16%
top SLVT share, hold-buffer share           7.5%, 3.31%           8.0%, 3.47%           7.7%, 3.55%
top cells placed                            45,315                44,885                44,815
top routed ECO edits                        43                    17                    6
worst boundary difference (top less flat)   +84.3 ps              +5.7 ps (fails)       +2.0 ps
==========================================  ====================  ====================  ====================

Not run or not met
------------------

- drc judged 125 of 625 windows, those drawn by its seed;
- a clone has no lock copy beside it, so the lock was compared in the working tree's run above.
