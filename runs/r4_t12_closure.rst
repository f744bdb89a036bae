R4 and T12: both levels rebuilt with the closure changes
========================================================

R4 (vault) and T12 (top) are ``make`` runs in the development build, from the commits that carry the closure
changes. Synthesis of both levels was reused, since its inputs did not change. The vault was rebuilt from its
floorplan, the top from its floorplan. The changes:

- the vault's scan pins moved to its south edge, and the top places each chain's ports at the die edge nearest its
  copy (vault 0 west and vault 3 east in the DFI channel, vaults 1 and 2 south under their copy);
- func-mode scan paths are false, with their reason, in place of a half-period budget;
- every stage that times reads its parasitics before the constraints, as sign-off does;
- the hold stage's margin follows the measured gap between estimated and extracted hold (``doc/clock_tree.rst``):
  vault 13 ps, top 10 ps with the CK_CMD to CK_LNK crossing at 22 ps;
- the vault's views give every input check as a table over the input slew, read from the timer under the top's
  derates, and the FF view's output arcs the earliest arrival.

Port slack and the order of constraints and parasitics
------------------------------------------------------

On the global-route databases of R3 and T11, with the same constraints, the worst port slack at SS moved by a few ps
when the constraints were read after the parasitics, because the port budgets then count from another register near
the mean clock arrival (mean arrival 223.0 ps in the vault and 360.8 ps at the top, unchanged):

==========  ============================  ============================
level       constraints first: in / out   parasitics first: in / out
==========  ============================  ============================
vsc_vault   +143.1 / +157.4 ps            +141.9 / +159.3 ps
vsc_top     +1025.0 / +461.4 ps           +1033.7 / +454.3 ps
==========  ============================  ============================

R4, the vault
-------------

``signoff run signoff/vsc_vault.toml`` read every check but ``record`` as passed (27 groups). ``record`` failed
because ``runs/signoff.csv`` still held R2's figures and lacked the bench's single-vault rates. The run with
``--record`` wrote the new figures.

=========================================  ===============  ===============
figure                                     R3               R4
=========================================  ===============  ===============
setup at SS (sign-off)                     +28.7 ps         +26.8 ps
hold, worst mode and corner (sign-off)     +2.2 ps          +2.6 ps (shift, FF)
hold buffers (area check)                  404, 0.93%       807, 1.85%
routed ECO: threshold swaps                4                7
IR drop                                    0.279%           0.276%
placed cells                               31,903           32,339
utilization                                61.5%            62.1%
SLVT share                                 14.7%            14.6%
CK_CMD latency and skew (vault alone)      200.1 / 21.1 ps  195.9 / 20.3 ps
die area                                   7,381.1 um2      7,381.1 um2 (goal 7,382)
=========================================  ===============  ===============

The hold stage inserted 792 hold buffers in func mode at 13 ps, against 387 at 10 ps. The vault's worst hold is
still a port path: ``scan_in[6]`` into the first flop of its chain (+3.0 ps at FF in the final report), whose
budget counts from the register nearest the mean clock arrival, so no margin before the route moves it.

T12, the top
------------

The top was rebuilt from its floorplan on R4's views. Its scan pins stand where the floorplan check expects them
(2,456 of 2,456 signal pins on their edge on the placed top; T11's placed top fails on the 48 scan pins of vaults
0 to 3 that stood on the wrong edge). The global route used 687,370 um of wire (T11 728,781 um), with no overflow
after its extra rounds, as in T11. The detailed router's violations fell 19,775, 2,908, 2,254, 89, 5, 5, 1 and 0
(T11: 20,845, 3,093, 2,416, 88, 15, 15, 0).

==============================================  ==================  ==================
figure                                          T11                 T12
==============================================  ==================  ==================
hold buffers: tree, hold (func, shift), GR      164, 1,541, 478, 4  248, 1,774, 246, 1
global route wire                               728,781 um          687,370 um
routed setup at SS before and after the swaps   -10.0 / +11.3 ps    -16.0 / +20.1 ps
routed hold at FF (func) after the swaps        -1.6 ps             +0.5 ps
hold endpoints under the ECO's margin           50                  26
routed ECO edits (hold, split, swap)            43 (25, 10, 8)      17 (14, 3, 0)
final report, func: setup SS, hold SS, hold FF  +5.7, +11.2, +4.2   +20.0, +14.9, +4.0
final cells, SLVT share                         45,315, 7.5%        44,885, 8.0%
cell area, utilization                          6,785 um2, 37.4%    6,700 um2, 36.9%
==============================================  ==================  ==================

The CK_LNK port registers, 22 of T11's 25 late endpoints, no longer appear among the routed hold misses. The ones
left are scan inputs of buffer-port and arbiter registers, with the routed ECO's delay cells as before.

Sign-off of T12, in part
------------------------

``signoff run signoff/vsc_top.toml --only`` with every layout and timing check but drc, on T12 (commit 1a34d77 for the
flow; later commits changed only SDC comments and documents): lock, size, structure, grid, placement, parasitics,
electrical, slack (36 items), corners, macros, power, routing, lvs, ir, clocks, exceptions, constrained, sdc and
levels passed. Setup slack +19.98 ps and hold slack +3.65 ps over every mode and corner (T11: +5.70 and +4.15 ps),
cell area 6,591.3 um2, power 81.7 mW. ``crossings`` failed on the 32 vault scan inputs, which the false paths made
asynchronous inputs in func mode; with them listed as a static crossing in func mode (commit 68907fb) the check
passed alone, 4 of 4. ``goals`` had no bench figure, since the bench was not run. Not run: design, bench, coverage,
mutants, gatesim, equiv, rtl, drc and record, so T12 is not signed off.

Own checks on T12: the floorplan check passes on the placed top (all 2,456 signal pins on their edge); the area
check passes (SLVT 8.0%, 2,283 hold buffers, 3.47% of cell area, channels as before); scan shift passes through 40
of 40 chains. Flat timing's four runs finished; its summary and the clock report had not when the session ended.
The boundary table, made by hand from those flat runs and four runs of ``scripts/view_boundary.tcl`` on T12 with R4's
views (top less flat, 50 worst pins of each kind):

=================================  =============================================
mode, check, side                  worst difference
=================================  =============================================
func, setup SS, inputs             +4.8 ps (``u_vault_3/rst_dat_n``), passes
func, setup SS, outputs            -2.8 ps, passes
func, hold FF, inputs              -1.1 ps, passes
func, hold FF, outputs             +24.2 ps (``u_vault_2/dfi_dat_wrdata[77]``), fails
shift, setup SS, inputs            +13.8 ps (``u_vault_3/scan_in[3]``), fails
shift, setup SS, outputs           -11.2 ps, passes
shift, hold FF, inputs             -1.8 ps, passes
shift, hold FF, outputs            +2.7 ps, passes
=================================  =============================================

The DFI data outputs are timed on CK_CMD with a multicycle at the top and on CK_DAT flat, so that row compares two
constraints as much as two models; the scan-input residual grew from T11's 7.4 ps. Neither is explained yet.
