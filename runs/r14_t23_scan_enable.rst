R14 and T23: the vault's scan enable tree by location
=====================================================

R14 (vault) and T23 (top) are one ``make -k -j2 signoff`` in a fresh clone with an empty ``build/``, started at
02:28 UTC at commit f29f41d: release 1.4's RTL with the vault's scan enable tree built by location
(``flow/scan_enable_tree.tcl`` in that commit). The aim was the vault's utilization, 64.4% on R13 against the area
check's window of 60 to 64% and the 62% target at the locked outline. The vault passed sign-off with the record
compared. The top's global-route stage stopped on a router error, so the top was not laid out and nothing was
released from this run. Commit 4368263 reverts the flow change.

Cause of the excess area
------------------------

Cell area of R13's routed vault by origin (read from ``6_final.odb``): the scan enable tree held 389 buffers and
74.5 um2, 1.0% of the core, on a net that func mode holds constant and shift mode times at SCK's 10 ns. The clock
tree stage's ``repair_design`` built it from the port: 169 fanout buffers, 88 slew buffers and 9 wire buffers
(36.4 um2), which left the SE pins at up to 252.8 ps of slew at SS on placement estimates. On routed estimates the
global-route stage's ``repair_design`` then found slew violations on those leaf nets and added 99 more BUFx12f and
BUFx16f and 24 wire buffers (37.4 um2). The other buffers are timing needs: 1,727 placement repair buffers
(137.0 um2), 682 hold buffers (69.6 um2), 954 port buffers (86.0 um2) and the clock tree (48.5 um2).

Trials on R13's placed database (``3_3_place.odb``), the SE tree alone, shift mode at SS on placement estimates:

===========================================  ==============  ==================
variant                                      area added      worst SE slew
===========================================  ==============  ==================
``repair_design`` (release 1.4)              33.7 um2        252.8 ps
``repair_design`` without BUFx6f and larger  22.1 um2        252.8 ps
``repair_design -slew_margin 20``            98.9 um2        88.9 ps
leaves by location, BUFx2, 24 pins, 6 um     28.9 um2        228.8 ps
leaves by location, BUFx3, 32 pins, 9 um     22.2 um2        206.0 ps
leaves by location, BUFx4, 32 pins, 9 um     24.9 um2        159.0 ps
===========================================  ==============  ==================

Leaves of 28 to 32 pins on a BUFx2 broke the 250 ps limit, and ``repair_design`` added 138 to 167 buffers to them.
The flow change takes the last row: the loads binned into 9 um squares, at most 32 SE pins (the fanout limit) to a
BUFx4 leaf, and the leaves into 24 um squares under one BUFx4 each, ahead of ``repair_design``. Taken from R13's
placement to global route, the vault then read 4,572.5 um2 of cells against 4,626.5, no overflow, and
+41.7 ps of setup after the stage's repair against +39.5 ps.

Vault, R14
----------

The tree held 184 leaf and 15 mid buffers (20.3 um2), and ``repair_design`` added three more at the port. The
global-route stage found 7 slew violations (71 on R13). The first sign-off run compared the record of R13 and read
**SIGNOFF PASS**, 27 groups: every figure lay within 2% of R13's.

==================================  ==================  ==================
figure                              R13 (release 1.4)   R14
==================================  ==================  ==================
setup, worst (func SS)              +14.8 ps            +20.1 ps
hold, worst (func FF)               +8.4 ps             +7.8 ps
hold, shift FF                      +8.4 ps             +8.2 ps
cells synthesized / placed          35,300 / 33,651     35,300 / 33,456
cell area (sign-off)                4,587.1 um2         4,533.1 um2
utilization (``check-area``)        64.4% (fails)       63.6% (passes)
hold buffers                        682                 676
wire                                209,999 um          208,792 um
power                               7.25 mW             7.25 mW
IR drop                             0.356%              0.346% (2.42 mV)
CK_CMD / CK_DAT skew, SS            19.5 / 51.6 ps      23.5 / 48.8 ps
worst crossing pair, SS             38.4 ps             34.3 ps
mutants, all / control              30/30, 19/20        30/30, 19/20
==================================  ==================  ==================

``check-area`` was run by hand on R14's ``6_final.odb`` (utilization 63.6%, SLVT 17.0%, hold buffers 1.51%: 3 passed,
0 failed), and the clock report with ``make clock-report FLAT_LEVEL=vsc_vault`` in the same build
(every item passes). The other own checks need the top and did not run.

Top, T23
--------

Placement, the tree and hold stages ran as on T22. The global-route stage balanced the vault clock pins (207.9 to
210.1 ps, one padding buffer) and repaired slew and setup (+20.1 ps), and then stopped in the hold section, in
``repair_design -slew_margin 20``::

    [ERROR GRT-0183] Net net14103: heap underflow during 3D maze routing.
    Error: global_route.tcl, 79 GRT-0183

``net14103`` is a net that the same ``repair_design`` had just made: a signal net, with no non-default rule, from
``wire14111`` to ``wire14110`` (two BUFx12f about 45 um apart in the link region). The router takes it while the
resizer reroutes the nets that it changed, and its three-dimensional maze search ran out of candidates. The
OpenROAD issue tracker lists the same error for incremental routes (for example The-OpenROAD-Project/OpenROAD
issues 10273 and 10156); later OpenROAD versions restore the edge and go on, and the installed one stops.

Two trials from T23's ``4_2_hold.odb``, each with 4 threads, in clones of their own:

- the stage as committed, with the failing ``repair_design`` caught and the design routed again from scratch
  before it is repeated. Its first part repeated T23 exactly (setup +20.1 ps, the same error on the same net), and
  the new route then aborted inside the same maze search (signal 6 in ``mazeRouteMSMDOrder3D``): after the error
  the router's state cannot be reused in that session;
- a fresh ``global_route`` ahead of the hold section's ``repair_design``. Its setup repair, before the changed
  line, ended at +28.4 ps with 10 cells resized, against +20.1 ps and 9 resized in T23 and the first trial, from the
  same database and script: this stage does not repeat exactly from run to run. Its hold section then ran without the
  error (2 hold buffers), and the stage wrote its database with no overflow.

So the error depends on the run as well as on the design, and the trials show no cause that the flow can remove;
a fresh route ahead of the repair passed once. T22 passed the same stage on release 1.4's vault.

The second trial's database was then taken on by make in its own clone (detailed route, routed ECO, final stage
and both sign-off runs). This is a trial on an uncommitted stage script, not a release. The top's sign-off passed
28 groups and failed only the record (``fail wire_length_um: 5.8634e+05, recorded as 5.6571e+05 (within
1.13e+04)``); the vault's sign-off, run again by make, read SIGNOFF PASS as in R14:

==================================  ==================  ==========================
figure (top sign-off)               T22 (release 1.4)   T23, second trial
==================================  ==================  ==========================
detailed route                      0 violations        0 violations
routed ECO edits                    310                 276, routed clean
setup, worst (func SS)              +22.7 ps            +35.6 ps
hold, worst (FF)                    +3.3 ps (shift)     +4.9 ps (func and shift)
cells placed                        45,466              46,175
cell area                           6,611.3 um2         6,689.1 um2
wire                                565,714 um          586,340 um (record fails)
power                               81.86 mW            81.88 mW
IR drop                             1.299%              1.220%
==================================  ==================  ==========================

The own checks were not run on the trial.

Outcome
-------

The scan enable tree by location meets the utilization target on the vault without any other figure moving by more
than 2%. The top has not been laid out on it, and the flow change is reverted (commit 4368263), so the released
design stays release 1.4 (R13 and T22). To go on, the change returns with the top's global-route stage made to
survive GRT-0183, and one uninterrupted ``make -k -j2 signoff`` of that commit follows.
