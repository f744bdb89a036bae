R7 and T15: the vault's clock pin buffer, and the boundary table closed
========================================================================

R7 (vault) and T15 (top) are one ``make -k -j2 signoff`` in a fresh clone with an empty ``build/``, started at
17:05 UTC from commit 5e25066 (15 cores, 4 threads a job). The run stopped twice in the top's flow, and each time the
clone was moved to the commit that fixed the cause and ``make`` was started again in the same ``build/``. The
content stamps then redid each stage whose inputs had changed and kept the others:

========  =========================================================================================================
UTC       step
========  =========================================================================================================
17:05     start at 5e25066 (the vault's clock pin buffer and its view slews)
17:46     vault views; vault sign-off: SIGNOFF PASS
~18:20    top global route stopped in the clock balance: ``insert_buffer`` took signal 8 in the detailed placer
          (``Opendp::pointOffMacro``), whose grid no legalization had set up yet in that session
18:46     clone moved to 53c69e5 (one legalization before the global-route balance pads); global route done again
20:14     top sign-off: FAIL, one hold endpoint in shift mode at SS (``scan_in[7]`` to
          ``u_link_tx/held_data[180]``, -5.7 ps), which the routed ECO did not list, since it read hold at FF only
20:24     clone moved to 627b4da (the routed ECO lists hold at SS as well); the ECO stage stopped at once on a comma
          in its recipe, inside make's ``$(if)``
20:47     clone moved to aa118e3 (recipe mended); routed ECO, final stage and GDS done again
21:37     top sign-off: SIGNOFF PASS
22:03     own checks end; every one passes
========  =========================================================================================================

So the vault and the top up to the tree and hold stages come from 5e25066, whose inputs to those stages equal
aa118e3's, the top's global route and detailed route from 53c69e5, and the top's routed ECO, final stage, sign-off,
hand-off and own checks from aa118e3. Both hand-off manifests read "commit aa118e3ac722, tree clean". A second clone
of 53c69e5 (started 18:46, stopped before its top's ECO) wrote vault views equal to R7's, byte for byte. No single
uninterrupted ``make signoff`` of aa118e3 has run yet.

The change
----------

On T14 the top read every vault input 4.5 to 4.8 ps (func) and 5.5 to 5.7 ps (shift) more optimistically than flat
timing, and ``views/shift/setup/input`` failed at +5.7 ps against the 5 ps limit. The vault's tree builder had put
both roots near the middle of the vault, 60 to 80 um from the ``ck_cmd`` pin in the north-east corner, so the pin
carried both root wires: 16.39 fF in the views. The top's buffer above each vault pin took 30.5 ps into that lumped
load against 25.4 ps flat, where the wire's resistance shields its far end.

``flow/vsc_vault/clock.tcl`` now puts one BUFx12f in the row beside the pin, ahead of both roots. The views give the
pin 2.36 fF (R7), and its slews in the views are those that the top's BUFx12f_ASAP7_75t_L gives into 3 fF: 11, 8
and 6 ps at SS, TT and FF (25, 20 and 15 ps before).

Sign-off
--------

``signoff run signoff/vsc_vault.toml`` on R7: **SIGNOFF PASS**, 27 groups. Setup +31.3 ps, hold +2.656 ps (func,
FF), 33,802 cells synthesized, 32,354 placed, 4,425.1 um2 of cells, 1.9127e5 um of wire, 7.24 mW, IR drop 0.413%
(2.89 mV), clock skew 20.3 ps, mutants and coverage as R6.

``signoff run signoff/vsc_top.toml`` on T15: **SIGNOFF PASS**, 29 groups. Setup +11.5 ps (func, SS), hold +4.59 ps
(FF; +9.5 ps in shift mode at SS), 40,152 cells synthesized, 44,815 placed, 6,564.1 um2 of cells, 565,262 um of
wire, 81.63 mW, IR drop 1.156% (8.09 mV), clock skew 73.8 ps, mutants 27 of 30 (the same three survivors) and
control 20 of 20, routing 0 violations, LVS (metal traced to pins) passes, DRC 0 on the 125 of 625 windows that its
seed drew.

Own checks
----------

- ``make check-area``: vault 3 of 3 (utilization 62.1%, SLVT 14.6%, 822 hold buffers, 1.88%); top 15 of 15
  (channels as T14; SLVT 7.7%, 3,452 of 44,815; 2,322 hold buffers and delay cells, 3.55%).
- ``make scan-shift``: vault 8 of 8 chains; top 40 of 40 chains, 26,761 scan flops shifted.
- ``make x-check``: no control output unknown from the end of reset to cycle 1,400.
- ``make check-floorplan-vsc_top`` and its bad cases, ``make handoff-cases``: pass, every bad case refused.
- ``make clock-report``: every item passes (``reports/t15_clock_report_ss.txt``, ``_ff.txt``; the vault's, from
  ``make clock-report FLAT_LEVEL=vsc_vault`` on R7, ``reports/r7_vault_clock_report_ss.txt`` and ``_ff.txt``: CK_CMD
  insertion 207.8 ps, skew 15.4 ps at SS; worst crossing pair 10.9 ps at SS, 12.5 ps at FF).
- ``make flat-timing``: every row passes, the boundary table's 16 rows among them
  (``reports/t15_flat_timing_summary.txt``, ``reports/t15_boundary_func.txt``, ``reports/t15_boundary_shift.txt``).

Boundary table, top less flat over the 50 worst vault pins of each kind:

====================================  ===================  ===================
row                                   T14 (R6's views)     T15 (R7's views)
====================================  ===================  ===================
func, setup SS, inputs                +4.8 ps              +1.1 ps
func, setup SS, outputs               -2.8 ps              +1.5 ps
func, hold FF, inputs                 -1.8 ps              +0.6 ps
func, hold FF, outputs                +2.7 ps              +0.6 ps
shift, setup SS, inputs               +5.7 ps (fails)      +2.0 ps
shift, setup SS, outputs              -3.1 ps              +1.1 ps
shift, hold FF, inputs                -0.1 ps              +1.3 ps
shift, hold FF, outputs               +2.7 ps              +0.6 ps
====================================  ===================  ===================

Flat timing: func SS setup +11.5 ps, hold +15.5 ps; func FF hold +4.6 ps; shift SS hold +10.3 ps, shift FF hold
+4.4 ps. Flat clocks at SS: CK_CMD insertion 431.2 ps (445.1 in shift mode), skew 73.8 ps; worst crossing pair
41.8 ps (CK_LNK to CK_CMD); at FF 270.3 ps, 57.4 ps and 33.9 ps.

Hand-off and integrator timing
------------------------------

``make handoff`` wrote both folders with their manifests, and ``make integrator-timing`` timed the top in OpenSTA
from them and the kit alone:

=============  ==========  =========
mode, corner   setup       hold
=============  ==========  =========
func SS        +11.542 ps  +15.550
func FF        +282.880    +4.592
shift SS       +4,405.7    +10.296
shift FF       +4,534.4    +4.592
=============  ==========  =========

Setup and hold equal sign-off's at every corner and mode that sign-off reports.

``signoff run --release`` on the same build: vault SIGNOFF PASS, 27 groups; top SIGNOFF PASS, 29 groups (drc on the
same 125 of 625 windows).

What it cost
------------

The vault's registers now sit one buffer further behind ``ck_cmd``. At the top's tree stage the balance left them
9.9 ps after the top's registers, and on the router's estimates 24.5 ps, over the 15 ps tolerance, so the
global-route stage padded twice (one buffer on the register side, then one on the vault side) and ended at -0.7 ps.
The top's flat CK_CMD insertion rose from 388.4 to 431.2 ps at SS (limit 600), its worst crossing pair from 36.8 to
41.8 ps (limit 60), and its setup slack fell from +20.0 to +11.5 ps. The vault's IR drop rose from 0.276% to
0.413% (limit 3%). The routed ECO made 6 edits (T14 17): three splits and three delay cells, one of them the SS
shift endpoint above.

Before and after
----------------

R3 and T11 are the release before the closure changes (commit bfe8bc9), R6 and T14 release 1.0.

==========================================  ====================  ====================  ====================
figure                                      R3 / T11              R6 / T14              R7 / T15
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
worst boundary difference (top less flat)   +84.3 ps              +5.7 ps               +2.0 ps
==========================================  ====================  ====================  ====================

Not run or not met
------------------

- no single uninterrupted ``make signoff`` from a clean checkout of aa118e3 had run; R7 and T15 are one build
  resumed three times as above. R8 and T16 (``r8_t16_release.rst``) are that run, of bd8ae70, with equal figures;
- drc judged 125 of 625 windows, those drawn by its seed;
- the clock pin's view slews (11, 8, 6 ps) come from the Liberty tables of the top's pin buffer into 3 fF; measured
  afterwards on T15's routed top by ``make vault-pin-slew`` (added after this run): 8.9 to 9.7 ps at SS, 6.4 to
  6.8 ps at TT, 5.4 to 5.7 ps at FF, each under its view slew, equal on T16 (``runs/reports/t16_vault_pin_slew.txt``).
