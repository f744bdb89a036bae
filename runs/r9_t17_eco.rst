R9 and T17: release 1.2, the refresh postponement ECO
=====================================================

R9 (vault) and T17 (top) are the ECO of release 1.2 (``REFRESH_POSTPONE`` 2, was 4) made by ``make eco`` on the
routed databases of R8 and T16 in their own ``build/``, at commit 84a82ca. Release 1.1's RTL, bench, constraints and
flow are unchanged, so ``make`` still rebuilds R8 and T16. The RTL change and its test change are
``eco/refresh_postpone_2.patch``, applied to a copy in ``build/eco/src``.

The change
----------

The patched copy, synthesized with release 1.1's settings, differs from release 1.1's synthesis in one module,
``vsc_refresh``. ``flow/eco_diff.py`` reads the routed vault's netlist and the patched synthesis as flat netlists and
simulates both on 4,096 random states, with the scan controls low, so that registers of the same name start equal:

::

  eco_diff: 4436 registers compared, 1 changed: u_refresh/claimed$_SDFFE_PP0P_
  eco_diff: u_refresh/claimed$_SDFFE_PP0P_: data net u_refresh/_046_, cone root u_refresh/_046_, 106 cells in its fanout-free cone
  eco_diff: 4 new cells, 9 nets of the release reused

The claim register's new data cone is copied from the patched synthesis down to the first nets whose function the
released netlist already has: the five ``owed`` flops and ``claimed`` itself, ``go`` and ``go_ref`` through their
released gates, the reset term and ``refresh_pending``. That takes four cells (AND3, INV, AND5 and MAJ), which
compute the claim condition "owed above 2, or owed not zero and no demand waiting". ``flow/eco_vault.tcl`` applies
them to R8's routed database: the new root drives the old root's net ``u_refresh/_046_``, and the four cells of the
old condition (``u_refresh/_581_`` to ``_584_``: MAJ, AND4, OR4 and INV) lose their last load and are removed. No
instance name is typed in anywhere: the register, the nets and the removed cells are all found from the netlists.

Placement and routing
---------------------

The released cells are locked, fill is removed, and the new cells start at the mean of the cells they connect to,
so that the legalizer puts them in the nearest free sites: three at (18.1 to 18.8, 59.1 to 59.9 um), the MAJ at
(18.6, 64.3 um) in sites that the removed cells left. The 17 nets whose pins changed lose their wires and are
routed again in an incremental global route and a detailed route: 0 violations after four passes, 7 min 24 s on
8 threads. The release's own final stage then fills the rows again (99,099 fillers, one fewer than R8; fillers
differ only in two rows beside the edit), and its GDS, view and report scripts run unchanged from ``build/eco_root``.
The whole vault ECO took 15 minutes, views included.

The vault has no spare cells, so the ECO uses base layers: it adds and removes cells. A metal-only version of the
same change needs one spare two-input AND gate within reach of ``u_refresh/_582_`` (near 18.9, 64.3 um). The old
condition's MAJ takes ``owed[1]``, ``owed[0]`` and the demand term in place of ``owed[2]`` and ``owed[0] & owed[1]``,
and the spare AND puts ``!owed[2]`` into the AND4's last input, which is then "owed at most 2 and, with owed not
zero, demand waiting". That rewires three nets on metal and leaves the old AND2 (``u_refresh/_502_``) with one load
fewer. The picture below marks the four new cells (yellow) and the places of the four removed ones (cyan), 8 um
around them; ``images/vsc_vault_eco.png`` shows them on the whole vault. Both are copies of what ``make eco`` draws
with ``flow/eco_image.tcl`` (``build/eco/flow_vsc_vault/6_final_eco.png`` and ``6_final_eco_zoom.png``).

.. image:: images/vsc_vault_eco_zoom.png

Sign-off
--------

``signoff run signoff/vsc_vault_eco.toml`` on R9: every group passes, record included once its row was written
(``--record``). The frozen check compares R9 with R8's routed database: placement, pins, pin order, outline, clock
tree and ports kept, with the four removed cells listed under ``except``. Its figures: 4 cells added, 4 removed,
0 resized, 0 moved, 36 nets rerouted (the 17 rewired ones and 19 neighbours whose tracks the router took). equiv
proves R9 against the patched synthesis, and rtl against the patched RTL.

The top's ECO stage keeps T16's routed database: the ECO's vault LEF equals R8's byte for byte, which the stage
checks before it copies the database, and only the vault's views and GDS change under it. The views moved by
0.06 ps or less (the check tables of the rerouted neighbours). T17's timing reports equal T16's (setup +11.5 ps at
SS, hold +4.6 ps at FF). ``signoff run signoff/vsc_top_eco.toml --record`` on T17: **SIGNOFF PASS**, 30 groups,
levels among them (on R9's run). Its frozen check starts from the DEF that T16 wrote with its final database, since
sign-off refuses a start database of the same content as the final one (``frozen.start is the final layout
itself``); it keeps ports, netlist, logic, clock tree, placement, base layers, pins, pin order, outline and every
metal and via layer, and reads 0 cells added, removed, resized or moved and 0 nets rerouted. Setup +11.542 ps,
hold +4.592 ps (func FF), IR drop 1.156%, power 81.634 mW (T16 81.634 mW), as T16.

The vault's ECO run took 9 minutes for its ECO session and 5 for the final stage, GDS and views; its sign-off took
7 minutes and the top's 17.

``signoff run --release`` on the same build, each level in its own output folder: vault **SIGNOFF PASS**, 29 groups;
top **SIGNOFF PASS**, 31 groups (record included, against the rows that ``--record`` wrote).

Hand-off and own checks
-----------------------

``make eco-handoff`` writes both folders (16 files each, manifests passing). ``make eco-own-checks`` passes on this
build: check-area (vault utilization 62.1%, top channels and shares as T16), scan shift (vault 8 of 8 chains, 4,440
scan flops; top 40 of 40 chains), flat timing with its boundary table (every row passes, worst difference +2.0 ps
at ``u_vault_3/scan_in[6]``), the clock report (42 items), the four-state simulation on the patched RTL,
``eco-test-on-release-1.1`` and ``eco-cases``. The integrator's timing of the ECO's hand-off folders equals sign-off's
(func SS setup +11.542 ps, hold +15.550 ps; func FF hold +4.592 ps; shift SS hold +9.524 ps). Its hold at SS through
the vault pins reads +74.991 ps in func mode (flat +73.7 ps) and +33.938 ps in shift mode (flat +34.7 ps).

Two own checks failed at first in ``build/eco_root`` and were fixed before the figures above: the scan shift
simulation took its root from its resolved path and so found the project's folder, and flat timing read its
reference registers before the run that writes them, because the variable that adds that prerequisite was set below
the rule (commits c7e1622 and 88b6edb).

Tests of the change
-------------------

The directed run ``refresh_postpone`` keeps bank 15 of vault 0 busy with row hits across its first due refresh.
On the patched RTL the bank is closed 2.02 and refreshed 2.08 intervals after it fell due, with 51 row hits between.
``make eco-test-on-release-1.1`` runs the patched bench with release 1.1's RTL, which must fail, and does:

::

  CHECK refresh_claims_after_postponement FAIL
  vault 0: refresh of bank 15 due at cycle ... closed the bank at cycle 4697 (4.03 intervals)
  vault 0: refresh of bank 15 due at cycle ... still not sent after 2 intervals
  vault 0: bank 15 not refreshed for 4141 cycles (limit 4140)

An RTL copy with a postponement of 1 fails the same check on the early side (bank closed after 1.02 intervals).
The stream workload gives 16.03 cycles per line and the read latency is 22 cycles, as in release 1.1.

Before and after
----------------

========================================  ===================  ===================
figure                                    R8 / T16             R9 / T17
========================================  ===================  ===================
vault setup (SS)                          +31.3 ps             +31.6 ps
vault hold (worst corner and mode)        +2.66 ps (func FF)   +2.34 ps (shift FF)
vault cells added, removed, resized       n/a                  4, 4, 0
vault cells moved, nets rerouted          n/a                  0, 36
vault cells placed, cell area             32,354, 4,425.1 um2  32,354, 4,425.1 um2
vault IR drop                             0.413%               0.413%
vault power                               7.2367 mW            7.2368 mW
top setup (SS), hold (worst)              +11.5 ps, +4.59 ps   +11.5 ps, +4.59 ps
top cells changed, nets rerouted          n/a                  0, 0
top IR drop, power                        1.156%, 81.63 mW     1.156%, 81.63 mW
top mutants caught, all / control         27 of 30, 20 of 20   27 of 30, 19 of 20
stream throughput, cycles per line        16.03                16.03
read latency, cycles                      22                   22
========================================  ===================  ===================

Not run or not met
------------------

- drc judged the windows that its seed drew;
- the top's control mutant 94 (``vsc_scrub.sv:119``, ``phase == READ`` stuck at 1) survives under the ECO's
  configuration: T16 set it aside by a proof, and here that proof stopped undecided after about 16 s; 19 of 20
  control mutants are caught, above the 70% bar, and no test yet catches this one;
- the ECO's bench runs ``refresh_postpone`` in place of ``refresh``, since sign-off allows 12 runs in a design's
  bench; ``refresh_postpone`` runs the directed test and then the whole refresh test;
- the vault's worst hold fell by 0.33 ps in shift mode at FF (+2.668 to +2.338 ps). It is R8's worst path, the port
  path from ``scan_in[6]`` to the SI pin of ``u_datapath/rbuf_wr_data[110]``, away from the edit; the mean CK_CMD
  clock arrival that its budget counts from moved by 0.03 ps, and the change was not traced further.
