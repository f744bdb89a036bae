Runs
====

Every run that reached a stage of the flow, newest last. Setup slack is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, ideal clocks before the tree. Slack and TNS are in ps. Hold is the worst of SS and FF,
on estimated parasitics for the tree stages and from the sign-off run for routed ones. Cell counts include taps,
port buffers and repair buffers, without fillers.

===  =========  =======================  =====  ================  =====  =====  ========  ===  =======================
run  level      stage reached            depth  WNS CMD / div     TNS    hold   overflow  DRC  area, cells
===  =========  =======================  =====  ================  =====  =====  ========  ===  =======================
S1   vsc_vault  synthesis                32     n/a               n/a    n/a    n/a       n/a  5,615 um2, 46,258 cells
P0   vsc_vault  placement                32     +77.8 / +274.6    0      n/a    n/a       n/a  6,001 um2, 44,136 cells
S2   vsc_vault  synthesis                16     n/a               n/a    n/a    n/a       n/a  4,070 um2, 33,234 cells
P1   vsc_vault  placement, global route  16     +79.7 / +195.9    0      n/a    0         n/a  4,257 um2, 30,926 cells
T0   vsc_top    placement                16     +7.8 / +283.2     0      n/a    n/a       n/a  6,041 um2, 39,808 cells
T1   vsc_top    placement, global route  16     +12.6 / +81.5     0      n/a    0         n/a  5,981 um2, 39,866 cells
T2   vsc_top    placement                16     +21.1 / +123.9    0      n/a    n/a       n/a  5,941 um2, 39,840 cells
C1   vsc_vault  tree, hold repair        16     +54.5 / +228.7    0      +10.0  n/a       n/a  4,383 um2, 31,829 cells
C2   vsc_top    tree, hold repair        16     +24.7 / +29.6     0      +6.8   n/a       n/a  6,457 um2, 44,291 cells
R1   vsc_vault  route, GDS, sign-off     16     -17.9 / n/a       -833   -3.4   0         0    4,385 um2, 31,964 cells
E1   vsc_vault  ECO, stopped in routing  16     +25.0 / n/a       0      n/a    n/a       n/a  n/a
T3   vsc_top    tree, hold repair        16     +31.7 / +29.8     0      +9.7   n/a       n/a  6,448 um2, 44,233 cells
T4   vsc_top    global route, repair     16     -4.4 / +46.3      -4     -76.5  0         n/a  6,942 um2, 46,456 cells
R2   vsc_vault  route, GDS, sign-off     16     +28.7 / n/a       0      +2.2   0         0    4,378 um2, 31,903 cells
T5   vsc_top    trial route, sign-off    16     -35.7 / n/a       n/a    -107   0         18   n/a
T6   vsc_top    global route, repair     16     -712.8 / +114.0   -250k  -446   0         n/a  6,889 um2, 45,533 cells
T7   vsc_top    tree, global route       16     +22.7 / +48.8     0      +10.0  28 / 0    n/a  6,350 um2, 43,193 cells
T8   vsc_top    route, GDS, sign-off     16     +11.3 / +95.0     0      -1.6   0         0    6,781 um2, 45,280 cells
T9   vsc_top    routed ECO, sign-off     16     +5.7 / +95.2      0      +4.2   0         0    6,785 um2, 45,315 cells
T10  vsc_top    routed ECO, sign-off     16     +5.7 / +95.2      0      +4.2   0         0    6,785 um2, 45,315 cells
R3   vsc_vault  make signoff, clean      16     +28.7 / n/a       0      +2.2   0         0    4,378 um2, 31,903 cells
T11  vsc_top    make signoff, clean      16     +5.7 / +95.2      0      +4.2   0         0    6,785 um2, 45,315 cells
R4   vsc_vault  closure, sign-off        16     +26.8 / n/a       0      +2.6   0         0    4,424 um2, 32,339 cells
T12  vsc_top    closure, part sign-off   16     +20.0 / n/a       0      +3.6   0         0    6,591 um2, 44,885 cells
R5   vsc_vault  make signoff, cut off    16     +26.8 / n/a       0      +2.6   0         0    4,424 um2, 32,339 cells
T13  vsc_top    make signoff, cut off    16     +20.0 / n/a       0      +3.6   0         0    6,591 um2, 44,885 cells
R6   vsc_vault  make signoff, release    16     +26.8 / n/a       0      +2.6   0         0    4,424 um2, 32,339 cells
T14  vsc_top    make signoff, release    16     +20.0 / n/a       0      +3.6   0         0    6,591 um2, 44,885 cells
R7   vsc_vault  make signoff, resumed    16     +31.3 / n/a       0      +2.7   0         0    4,425 um2, 32,354 cells
T15  vsc_top    make signoff, resumed    16     +11.5 / n/a       0      +4.6   0         0    6,564 um2, 44,815 cells
R8   vsc_vault  make signoff, release    16     +31.3 / n/a       0      +2.7   0         0    4,425 um2, 32,354 cells
T16  vsc_top    make signoff, release    16     +11.5 / n/a       0      +4.6   0         0    6,564 um2, 44,815 cells
R9   vsc_vault  ECO, sign-off            16     +31.6 / n/a       0      +2.3   0         0    4,425 um2, 32,354 cells
T17  vsc_top    ECO views, sign-off      16     +11.5 / n/a       0      +4.6   0         0    6,564 um2, 44,815 cells
R10  vsc_vault  make signoff, rel. 1.2   16     +31.6 / n/a       0      +2.3   0         0    4,425 um2, 32,354 cells
T18  vsc_top    make signoff, rel. 1.2   16     +11.5 / n/a       0      +4.6   0         0    6,564 um2, 44,815 cells
R11  vsc_vault  gates, spares, glob. rt  16     +32.2 / +113.8    0      +9.7   0         n/a  4,354 um2, 31,054 cells
T19  vsc_top    tree, glob. rt, cut off  16     -55.3 / n/a       -16k   n/a    n/a       n/a  n/a
R12  vsc_vault  route, GDS, sign-off     16     +31.1 / +257.0    0      +6.1   0         0    4,558 um2, 33,422 cells
T20  vsc_top    route, routed ECO        16     -66.9 / n/a       -15k   -11.5  0         n/a  n/a
T21  vsc_top    routed ECO, sign-off     16     +11.4 / n/a       0      +2.9   0         0    6,797 um2, 46,353 cells
R13  vsc_vault  make signoff, rel. 1.4   16     +14.8 / n/a       0      +8.4   0         0    4,587 um2, 33,651 cells
T22  vsc_top    make signoff, rel. 1.4   16     +22.7 / n/a       0      +3.3   0         0    6,611 um2, 45,466 cells
R14  vsc_vault  make signoff, SE tree    16     +20.1 / n/a       0      +7.8   0         0    4,533 um2, 33,456 cells
T23  vsc_top    global route, stopped    16     +20.1 / n/a       n/a    n/a    n/a       n/a  n/a
R15  vsc_vault  make signoff, rel. 1.5   16     +20.1 / n/a       0      +7.8   0         0    4,533 um2, 33,456 cells
T24  vsc_top    make signoff, rel. 1.5   16     +35.6 / n/a       0      +4.9   0         0    6,689 um2, 46,175 cells
R16  vsc_vault  make signoff, 87611cd    16     +20.1 / n/a       0      +7.8   0         0    4,533 um2, 33,456 cells
T25  vsc_top    make signoff, 87611cd    16     +30.6 / n/a       0      +3.7   0         0    6,691 um2, 46,124 cells
===  =========  =======================  =====  ================  =====  =====  ========  ===  =======================

The divided clock is CK_DAT for the vault and CK_LNK for the top. "n/a" marks a figure that the stage does not give.
The global routes of P1 and T1 were trial runs on the placed databases, not stages of the flow.

T3 is the top on its final floorplan (vaults at a 60.768 um pitch) and the RTL of the freeze, and T4 its global
route stage. T4's hold figure is at SS on the router's estimates with the scan enable free. The detailed route of
T4's database (trial run, not in the table) confirmed it: sign-off read -107 ps of hold at SS on the same scan path,
with the leaf buffer of the SRAM port registers 147 ps behind its parent at FF. R2 is the rebuilt vault and its
first full sign-off pass. T5 is the trial route of T4's database, whose DRC column counts router markers, and T6 the
top on the views of R2 (``t5_top_trial_route.rst``, ``t6_top_route.rst``). T7 is the top rebuilt from its floorplan
with the clock root at the port; its slack and hold are from the tree stage, and its overflow column gives the first
global route (28 gcells) and the second, with more horizontal tracks (0). Its global-route stage was stopped in the
clock balance (``t7_top_route.rst``). E1's slack is the ECO session's own, on extracted parasitics, before its
routing failed. The divided clock of R1 is not reported apart, since sign-off gives the worst slack over every
clock. Its TNS counts the 121 failing endpoints. T8 is T7 taken through a resistance-aware global route, detailed
route, ECO and GDS: its slack is the final stage's at SS on extracted parasitics (func mode), its hold the FF
miss of three CK_LNK endpoints, and its DRC column counts router markers (``t8_top_route.rst``). T9 is T8's routed
database taken through the routed ECO stage with new cells and an incremental route, then sign-off (SIGNOFF PASS); its
slack and hold are sign-off's, its DRC column counts router markers after the ECO's route (``t9_top_eco.rst``). T10
is the same with the drivers of the split vault inputs swapped to SLVT, built by ``make`` from T8's routed database
(SIGNOFF PASS). R3 and T11 are one ``make signoff`` of both levels from a clean checkout of commit bfe8bc9; their
figures equal R2's and T10's (``r3_t11_release.rst``). T11's hold is the final stage's FF report. R4 is the vault rebuilt from its floorplan with the closure
changes (scan pins south, hold margin 13 ps, slew-tabled views), SIGNOFF PASS; T12 is the top rebuilt from its
floorplan on R4's views, signed off in part without drc and the function checks (``r4_t12_closure.rst``). R5 and
T13 were one ``make signoff`` of both levels from a clean clone moved from f76a952 to 53bb309 while it ran: both read
SIGNOFF PASS with R4's and T12's figures, but the machine was replaced before its own checks ended and its logs were
lost. R6 and T14 are release 1.0, one ``make signoff`` from a clean checkout of 53bb309; their figures equal R4's
and T12's (``r6_t14_release.rst``). R7 and T15 are one ``make signoff`` in a clean clone, started at 5e25066 with the
vault's clock pin buffer and resumed three times in the same ``build/`` after flow fixes, the last at aa118e3
(``r7_t15_boundary.rst``). R8 and T16 are release 1.1, one uninterrupted ``make signoff`` from a clean checkout of
bd8ae70, whose flow inputs equal aa118e3's; their figures equal R7's and T15's (``r8_t16_release.rst``). R9 and T17
are release 1.2, the refresh postponement ECO made by ``make eco`` at 84a82ca on R8's and T16's routed databases:
R9 adds and removes four cells of the vault, T17 is T16's database on R9's views and GDS (``r9_t17_eco.rst``). R10
and T18 are one ``make signoff`` from a clean checkout of 9172216, release 1.1 and then the ECO; their figures equal
R8's, T16's, R9's and T17's (``r10_t18_release.rst``).

R12 and T20 are the repair of release 1.2 (bank owner, link ports at a block reset, two reset assertions, the DFI
data uncertainty and the SRAM clock lead), one ``make signoff`` in a clean clone started at a06615f and resumed in
the same ``build/`` after flow fixes up to b6a7c4d. T20's WNS is that at the start of the global-route repair and
its hold the worst routed shift-mode FF endpoint before the routed ECO (``r12_t20_repair.rst``). T21 is T20's routed
database taken through the routed ECO (with the apply phase repeated on a stop at a pin without access point),
the final stage, sign-off (SIGNOFF PASS, 29 groups), the hand-off and the own checks, in the same ``build/``
resumed at 5c22994 (``t21_top_release.rst``).

R13 and T22 lay out the three repairs of release 1.4 (the overdue scrub's bank ownership, the read-return pulses
in a reset, the link logic's reset at the edge at which the port closes): one ``make signoff`` in a fresh clone
started at 6a0226b and fast-forwarded while it ran to commits that no running stage had read, with the sign-off
figures recorded and compared by hand (``r13_t22_repair.rst``). R13 fails the area check's utilization window
(64.4%).

R14 and T23 are one ``make signoff`` in a fresh clone of f29f41d, which builds the vault's scan enable tree by
location. R14 passes sign-off with R13's record compared and the area check at 63.6%; T23's global-route stage
stopped on GRT-0183 in its hold section, and the flow change was reverted (``r14_t23_scan_enable.rst``). T23's setup
is the stage's repair before the stop.

R15 and T24 are release 1.5: one ``make signoff`` in a fresh clone of 7b4bf21, untouched while it ran, with the scan
enable tree by location and the top's global route made afresh ahead of its hold repair. Both levels pass sign-off
with the record compared and every own check passes; their figures equal R14's and those of T23's second trial
(``r15_t24_release.rst``).

R16 and T25 are one ``make signoff`` in a fresh clone of 87611cd, untouched while it ran, whose testbench holds each
vault's first PREA to cycle *s* + ``INIT_WAIT`` + 1. Both levels pass sign-off with the record compared, gate-level
simulation included, and every own check passes. R16 equals R15; T25 differs from T24 (setup +30.6 against +35.6 ps,
wire 589,809 against 586,340 um), although the flow's inputs are the same; the first difference is not known
(``r16_t25_bench.rst``).

Records: ``s2_queue_depth.rst`` (the sizing run), ``p1_vault_place.rst``, ``t1_top_place.rst`` (T1 and T2),
``c1_vault_tree.rst``, ``c2_top_tree.rst`` (C2, T3 and T4), ``r1_vault_route.rst``, ``e1_vault_eco.rst``,
``r2_vault_signoff.rst``, ``t8_top_route.rst``, ``t9_top_eco.rst`` (T9 and T10), ``r3_t11_release.rst``,
``r4_t12_closure.rst``, ``r6_t14_release.rst``, ``r7_t15_boundary.rst``, ``r8_t16_release.rst``,
``r9_t17_eco.rst``, ``r10_t18_release.rst``, ``r11_t19_gating.rst``, ``r12_t20_repair.rst``,
``t21_top_release.rst``, ``r13_t22_repair.rst``, ``r14_t23_scan_enable.rst``, ``r15_t24_release.rst``,
``r16_t25_bench.rst``.
