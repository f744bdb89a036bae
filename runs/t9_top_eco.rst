T9 and T10: routed ECO of the top with new cells
===============================================

T9 and T10 take run T8's routed top (``5_2_route``, flow of commit 43a517a) through a new ECO stage and sign-off.
Nothing before the detailed route was rebuilt. T9 is the stage of commit 040a65c; T10 is the stage of the commit
after it, which adds a threshold swap on the driver of each split vault input, built by ``make vsc_top-final``.

Diagnosis on T8
---------------

T8's sign-off failed on three items that threshold swaps alone cannot mend:

- ``scan_out[8]``, -4.2 ps at SS in func mode. The final stage's own report read +11.3 ps on the same path with the
  same delays (936.3 ps of arrival in both). The difference was the output delay's reference: the constraints set
  port budgets from the register nearest the mean clock arrival (``at_mean_arrival``), chosen when the constraints
  are read. Sign-off reads the parasitics first; the flow's reports and ECO read the constraints first, chose
  ``u_arbiter/cpl_ready[2]`` (clock at 394.6 ps) where sign-off chose ``u_link_tx/held_data[248]`` (379.1 ps), and
  so saw 15.5 ps more. Reading the extracted parasitics first, a session of the project's own read -4.2 ps, as sign-off did.
  The path runs from ``u_vault_0/scan_out[0]`` through four SLVT buffers; the wire from ``place6290`` to
  ``wire9457`` alone took 63.2 ps, with a 190 ps edge at its end.
- ``wire9902/A``, 254.4 ps of slew on the ``scan_mode`` net, behind an SLVT ``BUFx16f`` 52 um away.
- hold at FF: after the ECO's threshold swaps and ``flow/vsc_top/eco_hold.tcl``, 25 endpoints stayed under 4 ps
  (worst -0.02 ps at ``u_link_tx/lnk_rsp_data[263]``), with no faster cell left to slow on their paths.

Flat timing on T8 read a fourth: -30.6 ps from ``scan_in[37]`` into ``u_vault_3``, which the top's sign-off passed at
+45.9 ps. The vault's Liberty view gives scalar setup constraints characterized from a sharp edge; the top delivered
a 159 ps edge at ``u_vault_3/scan_in[5]`` from an RVT ``BUFx2`` at the end of a long wire, and inside the vault that
edge slowed the hold buffer behind the pin (``hold4465``, 158 ps). At SS, 11 vault inputs had an edge over 100 ps
and less than 150 ps of setup slack at the top, eight of them vault 3's scan inputs.

The stage
---------

``flow/vsc_top/eco_route.tcl`` runs after the swaps, in phases of one corner and one mode each, and reads the
parasitics before the constraints:

- FF, func and shift: every register or macro data input with hold slack under 4 ps;
- SS, func: a path under 12 ps of setup gets a buffer halfway along its longest wire; a pin over 240 ps of slew
  gets a buffer halfway from its driver; a vault input with an edge over 100 ps and under 150 ps of setup slack
  gets a buffer halfway from its driver (T10: and that driver goes to SLVT); each hold endpoint gets a
  ``HB1xp67`` delay cell at its pin if its setup slack at SS is at least 60 ps;
- apply: the swaps, then ``insert_buffer`` at the computed points, legalization of the new cells alone (the others
  locked), the old and new nets' wires removed, ``global_route -start_incremental``/``-end_incremental``
  (resistance-aware), ``detailed_route`` on 10 threads, and the database written as ``5_3_eco``.

The detailed router kept the other nets' wiring but still passed over the whole die in its first two iterations
(about 12 minutes each): 178 violations after the first, then 34, 21, 2, 2 and none; 38 minutes in all, 23.3 GB at
its peak.

``flow/report_timing.tcl`` now reads the parasitics before the constraints as well, so the final report and
sign-off refer the port budgets to the same register.

T9
--

T9's phases were run by hand with the stage's script of commit 040a65c (the apply phase once more after a wrong net
name stopped it before any change), the database written, and ``make vsc_top-final`` then ran the final stage, GDS,
reports and picture from it. 35 edits: one split on the ``scan_out[8]`` path, one on the ``scan_mode`` net, eight at
vault 3's scan inputs, 25 delay cells. The final reports (``6_final_{ss,ff}_timing.rpt``, func mode)::

    SS   CK_CMD  setup +5.7    hold +11.2        CK_LNK  setup +95.2   hold +26.0
    FF   CK_CMD  setup +213.9  hold +4.2         CK_LNK  setup +322.1  hold +4.2
    cells 45315, SLVT 3389 (7.5%), cell area 6785.4 um2, utilization 37.4%
    max slew: no pin over 250 ps

The worst setup path is now ``scan_out[18]`` (+5.7 ps); ``scan_out[8]`` left the five worst.

Sign-off of T9: ``signoff run signoff/vsc_top.toml --record`` with the pending rows of T8 removed, about 45 minutes
with a detailed route and flat runs beside it, ended in **SIGNOFF PASS**: 29 groups passed (drc 3 of 3 items in 2,417
s, lvs 7 of 7, routing 6 of 6, ir 2 of 2, slack 36 of 36, electrical 19 of 19, clocks 13 of 13, gatesim 24 of 24,
mutants, coverage, bench, equiv among them), and frozen, antenna, rebuilt, faults and record had nothing to judge;
record wrote 19 figures to ``runs/signoff.csv``. Its figures: setup slack +5.697 ps, hold slack +4.152 ps, 46,574
timed endpoints, wire 604.6 mm, power 83.38 mW. Its notes, as printed: the top is timed by the vault's Liberty views,
not flat; paths that touch the SRAM are estimates (typical-only views); the equivalence and gate-level comparisons
hold scan_en and scan_mode at 0 and leave the scan outputs out. A run of ``--only slack,electrical`` beside it gave
the same slack figures.

Flat timing and clock report of T9 (``make flat-timing clock-report``):

=================  =========================================================================================
run                finding
=================  =========================================================================================
func, SS           one miss: -1.4 ps from ``scan_in[37]`` into vault 3 (was -30.6 ps); hold +11.2 ps; CK_DAT
                   +226.3 / +29.8 ps, CK_LNK +95.2 / +26.0 ps; through the vault boundary hold +82.0 ps
func, FF           passes: setup +220.9 ps; hold CK_CMD +2.2, CK_DAT +7.5, CK_LNK +4.2 ps; boundary hold +22.5 ps
shift, SS          passes: setup +4402.9 ps, hold +11.2 ps, boundary hold +81.4 ps
shift, FF          setup +4526.8 ps, hold +2.2 ps (the boundary checks had not ended at this record)
clock report       every item passes in both modes at SS and FF; func SS: CK_CMD insertion 383.8 ps, skew
                   70.3 ps, worst crossing pair 41.5 ps; func FF: 251.9 ps, 49.8 ps, 24.8 ps; shift SS: 396.9 ps,
                   70.3 ps; shift FF: 259.3 ps, 49.8 ps
=================  =========================================================================================

The remaining flat miss sits behind ``place6873``, an RVT ``BUFx2`` that still drives half the wire before the new
buffer (155 ps). T10 swaps such drivers to SLVT.

Shift-mode clock report
-----------------------

On T8 the flat clock report in shift mode read about 2.1 ns of insertion. ``scripts/flat_design.tcl`` leaves
``scan_mode`` free in shift mode (so that SCK passes the clock gates in OpenSTA) with the shift budget as an input
delay; that arrival passes the root mux and the gates like SCK's, and the timer's late arrival at each clock pin
took it. The clock report now sets no input delay on ``scan_mode`` (flat timing keeps it, for the gates'
test-enable checks). On T8 it then read CK_CMD insertion 396.4 ps and skew 70.0 ps at SS, 258.8 ps and 49.6 ps at
FF, every item passing.

T10
---

T10 is the same stage with the driver swap, built by ``make vsc_top-eco`` and ``make vsc_top-final`` from commit
86bb2a1 on T8's routed database: the whole of stage 5_3 (setup swaps, hold swaps, apply, the routed ECO's phases)
in 64 minutes with a sign-off run and flat runs beside it, then the final stage, GDS, reports and picture in 8. The
threshold-swap ECO and hold swaps repeated T9's (22 and 4 swaps); the routed ECO found the same 25 hold endpoints
and the same 10 splits, and swapped the eight RVT ``BUFx2`` drivers of vault 3's split scan inputs to SLVT (43
edits). The detailed router went through the same counts as in T9 (178, 34, 21, 2, 2, 0 violations). The final
reports match T9's, with eight more SLVT cells::

    SS   CK_CMD  setup +5.7    hold +11.2        CK_LNK  setup +95.2   hold +26.0
    FF   CK_CMD  setup +213.9  hold +4.2         CK_LNK  setup +322.1  hold +4.2
    cells 45315, SLVT 3397 (7.5%), cell area 6785.4 um2, utilization 37.4%

Flat timing of T10 (``make flat-timing``): func SS passes, setup +8.9 ps (``scan_out[18]``; the ``scan_in[37]`` path
left the ten worst), hold +11.2 ps; func FF passes, hold +2.2 ps (CK_CMD), +4.2 ps (CK_LNK), boundary hold
+22.5 ps; shift SS passes (hold +11.2 ps, boundary hold +81.4 ps).

Own checks of T10: ``make check-area-vsc_top`` passes 15 of 15 items (SLVT 3,397 of 45,315 cells, 7.5%; 2,212 hold
buffers and delay cells, 3.31% of the cell area; channels as in T8) after the census learned the ECO's delay-cell
names; ``make scan-shift-vsc_top`` passes 40 of 40 chains (1,446 shift cycles, 1,158 s); ``make clock-report``
gives T9's figures in both modes at both corners (``runs/reports/t10_clock_report_{ss,ff}.txt``).

Flat timing in shift mode at FF printed setup +4526.8 ps and hold +2.2 ps, then did not end its checks through the
vault boundary (``-through`` every vault pin): 80 minutes on T9 and 40 on T10 before they were stopped. In shift mode
``scan_mode`` is free with an input delay, so a data arrival runs through the root mux and the clock tree to each
vault's ``ck_cmd`` pin, and the search through those pins did not end at FF. With the clock pins left out of the
boundary (3,824 pins remain) the run took 443 s. ``make flat-timing`` on T10 with that change passes every item in
both modes at both corners:

=================  ===========================================================================================
run                finding
=================  ===========================================================================================
func, SS           setup +8.9 ps (``scan_out[18]``), hold +11.2 ps; boundary setup +8.9 ps, hold +82.0 ps
func, FF           setup +220.9 ps; hold CK_CMD +2.2, CK_DAT +7.5, CK_LNK +4.2 ps; boundary hold +22.5 ps
shift, SS          setup +4402.9 ps, hold +11.2 ps; boundary hold +81.4 ps
shift, FF          setup +4526.8 ps, hold +2.2 ps; boundary setup +6368.0 ps, hold +22.5 ps
=================  ===========================================================================================

Sign-off of T10: ``signoff run signoff/vsc_top.toml --record`` with one project row in ``signoff/pending``
(``lock:cells``, which no check reads), 48 minutes beside the flat runs and the scan shift simulation: **SIGNOFF
PASS**, 29 groups passed, the same five not applicable. drc passed 3 of 3 items in 2,058 s (the deck on 125 of the
die's 625 windows; 100,078 markers in 17 rules that stock blocks break too are not judged), lvs 7 of 7, ir 1.21% on
VDD and VSS (8.5 mV at ``clkbuf_3_3_0_clk_cmd_regs``), slack 36 of 36 (setup +5.697 ps, hold +4.152 ps), mutants
27 of 30 and 19 of 20 (control), coverage 99.6% of lines and 99.4% of branches. The figures in ``runs/signoff.csv``
are T10's and equal T9's.
