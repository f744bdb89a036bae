R10 and T18: release 1.2 from a clean checkout
==============================================

R10 (vault) and T18 (top) are one ``make -k -j2 signoff`` in a fresh clone of commit 9172216 with an empty
``build/``, started at 07:27 UTC: release 1.1 from synthesis to sign-off, then the ECO of release 1.2 on the
databases just built, with both hand-offs and both sets of own checks. 9172216 has the flow of 84a82ca, the commit of
runs R9 and T17. During the run the clone was moved to 88b6edb (08:27), which changes only own-check make files,
``scripts/scan_shift.py``, documents and ``runs/signoff.csv`` (the top ECO's row), and no stage's input. The running
make kept the rules it had read, so the ECO folders' scan stitch reports, which its rules of 9172216 do not make,
were made by ``make build/eco/flow_vsc_vault/reports/scan_chains.txt build/eco/flow_vsc_top/reports/scan_chains.txt``
in the clone at 08:27; the own checks' sub-makes read the files of 88b6edb.

Timeline
--------

========  =====================================================================
UTC       step
========  =====================================================================
07:27     start; 07:28 synthesis of both levels and of the patched vault done
07:37     vault placement
08:00     vault detailed route; 08:02 vault GDS
08:11     vault views; vault sign-off: SIGNOFF PASS
08:20     vault ECO routed; 08:25 its views
08:30     vault ECO sign-off: SIGNOFF PASS
08:29     top placement; 08:34 top tree and hold stages
08:53     top global route
09:15     top detailed route
09:36     top routed ECO and GDS
09:52     top sign-off: SIGNOFF PASS; hand-off folders of release 1.1
09:53     top ECO on R10's views and GDS; 10:13 its sign-off: SIGNOFF PASS; 10:23 ECO hand-off
10:59     the own checks of both releases end; every check passes
========  =====================================================================

The whole run took 3 h 32 min (``real 212m12s``) on 15 cores, with other runs beside it for much of it.

Sign-off
--------

======================  ========================  ======================================================
configuration           verdict                   figures
======================  ========================  ======================================================
``vsc_vault``           SIGNOFF PASS, 27 groups   setup +31.3 ps, hold +2.656 ps, IR 0.413%
``vsc_top``             SIGNOFF PASS, 29 groups   setup +11.542 ps, hold +4.592 ps, IR 1.156%
``vsc_vault_eco``       SIGNOFF PASS, 28 groups   setup +31.57 ps, hold +2.338 ps, 4 cells added, 4 removed, 0 moved, 36 nets rerouted
``vsc_top_eco``         SIGNOFF PASS, 30 groups   setup +11.542 ps, hold +4.592 ps, 0 cells and 0 nets changed
======================  ========================  ======================================================

The ECO configurations' record check compares with the rows that R9 and T17 wrote, and passes. Every figure of the
four ``report.json`` files equals those of R8, T16, R9 and T17, apart from run times. The ECO's edit list, summary,
DEF, netlist, LEF, Liberty views and the top's timing reports are equal byte for byte to R9's and T17's, and release
1.1's final netlists, Liberty, DEFs and routed ECO edit list to R8's and T16's. GDS files differ in their header
dates only.

Own checks
----------

All pass, at both releases: check-area, scan shift (vault 8 of 8 chains, top 40 of 40), flat timing with the
boundary table (release 1.1 and ECO summaries without a failure), the clock reports, the four-state simulation,
``bench-cases`` (the late PHY refused, 20 launch and 20 capture errors), the floorplan and hand-off bad cases (the SDC
that sources a file outside its folder among them), ``eco-test-on-release-1.1`` (release 1.1's RTL fails the directed
run), and ``integrator-timing`` and ``eco-integrator-timing``, which read sign-off's figures in both modes (func SS
setup +11.542 ps, hold +15.550 ps; FF hold +4.592 ps; shift SS hold +9.524 ps). All four hand-off manifests pass
(release 1.1's vault folder names 9172216, the other three 88b6edb, each with a clean tree).

Not run or not met
------------------

- ``eco-cases`` is not in the running make's rules of 9172216, and was run on R9's build only;
- drc judged the windows that its seed drew;
- the top's control mutant 94 survives under the ECO's configuration (``r9_t17_eco.rst``).
