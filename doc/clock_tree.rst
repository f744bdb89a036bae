Aubagne-VSC clock trees
=======================

The trees of both levels are built in the stage ``4_1_cts``. The tool's tree builder runs first, and then a clock
script of the level moves sinks and adds padding until the latencies follow the plan in *Aubagne-VSC
specification*, section "Clock latency plan". The plan has four parts:

- CK_CMD and the divided clocks are balanced to one another at their registers, because each crossing between them
  needs the divided edge close to the coincident CK_CMD edge.
- In the vault, CK_DAT runs through its clock gate (``u_dat_clock/u_gate/u_cell``), and the gate's clock input is
  placed on the CK_CMD tree so that the mean CK_DAT register arrival matches the mean CK_CMD arrival.
- At the top, the registers are balanced to the arrival at the vault registers, which lie a whole vault tree behind
  each ``ck_cmd`` pin, and the CK_LNK gate (``u_clocks/u_link_gate/u_cell``) is balanced like the vault's gate.
- The eight SRAM clock pins are clocked 20 to 50 ps ahead of the registers' mean, so the macro's 50 ps hold is met
  with few buffers. Their spare setup pays for it. They count in the domain's skew, which bounds their lead.

The balance uses the mean clock arrival at each group of registers, the same measure from which the SDC counts its port
budgets. Every step is measured with parasitics estimated from placement.

Tree builder settings
---------------------

.. list-table::
   :header-rows: 1

   * - setting
     - vault
     - top
   * - root buffer
     - BUFx12f
     - BUFx12f
   * - tree buffers
     - BUFx4, BUFx8, BUFx12f
     - BUFx4, BUFx8, BUFx12f
   * - sink clusters
     - 20 sinks, 30 um
     - 20 sinks, 30 um
   * - padding buffer
     - BUFx2
     - BUFx2
   * - clock routing layers
     - M4 to M6
     - M4 to M7
   * - clock wire estimate
     - M5
     - M5

Vault
-----

The builder sees the CK_CMD register net (4,016 sinks), the CK_DAT net behind the gate (425 sinks) and a third net
whose only sink is the gate's clock input. It builds and balances the two register nets separately, so CK_DAT starts
one gate behind CK_CMD and ends late.

The builder places both roots near the middle of the vault, 60 to 80 um from the ``ck_cmd`` pin in the north-east
corner. ``flow/vsc_vault/clock.tcl`` first puts one BUFx12f in the row beside the pin and hangs both roots on it, so
that the pin carries one buffer input and a short wire. Before, the pin carried both root wires, 16.39 fF in the
views of run R6, which the top timed as one lumped load behind its vault clock buffer: 30.5 ps there against
25.4 ps in flat timing, where the wire's resistance shields its far end (run T14). With the buffer the views give
the pin 2.36 fF (run R7).

The script then balances the gate with the shared procedure in ``flow/clock_balance.tcl``:

- While CK_DAT is late by more than the tolerance, the gate's clock input moves to the input net of the buffer that
  drives it, one level up the root tree.
- While CK_DAT is early, a padding buffer is placed in front of the gate's clock input.
- A step that does not bring the two means closer is taken back, and the balance stops there.

Both modes pass the same gate, so the balance also holds in shift mode.

Top
---

The root is the output of the root mux (``u_clocks/u_root_mux``). The builder sees a register net (7,920 sinks), a
net with five sinks (the four vault ``ck_cmd`` pins and the CK_LNK gate) and the CK_LNK register net (1,082 sinks).
``flow/vsc_top/clock.tcl`` works in these steps:

1. The SRAM clock pins are disconnected before the builder runs, so it neither balances them nor builds them a macro
   tree. The pins are listed in ``early_clock_pins`` of the level's route settings.
2. The root mux moves next to the ``ck_cmd`` port, in SLVT, with a BUFx12f beside it that drives the long net to the
   trees, and the repeater that placement put on the port net is removed.
3. The delay buffers that the builder placed in front of the five-sink branch (``delaybuf_*``) are removed. They
   held the vault registers about 490 ps behind the top's registers.
4. The four vault ``ck_cmd`` pins leave the builder's branches, whose lengths differed (flat arrivals 319 to 440 ps
   on the global route of run T4), and get an H-tree of their own: one BUFx12f midway between the outer pins, fed
   from the net where the register tree parts from the rest, one midway between each pair of pins, both in the
   logic strips just above the SRAM row, and one right above each pin in the channel, so that the branch nets carry
   no vault pin load (23 fF each). The builder's buffers left without a load are removed.
5. Each SRAM clock pin is connected to the input net of the nearest CK_CMD leaf buffer. It then climbs one level at a
   time, at most three levels, while it arrives less than 30 ps before the registers' mean. A level is worth 45 to
   60 ps there, more than the 20 to 50 ps window (``early_clock_lead`` in the route settings), so a pin that ends
   more than 50 ps ahead gets a buffer of its own beside it (``clock_sram_lead_*``). The buffer starts as a
   BUFx12f and is weakened one size a round (BUFx8, BUFx4, BUFx2) while the pin is still early, and a second one
   follows when the weakest is not enough. A size that takes the pin under 20 ps is kept only if it lands nearer
   the window than the size before it.
6. The root net is followed through its single-load buffers to the net where the vault branch and the register
   branch part. The vault registers' arrival is taken as the mean arrival at the four ``ck_cmd`` pins plus the
   vault's mean register latency from its views. Padding buffers go on the early branch until the two agree.
7. The CK_LNK gate is balanced against CK_CMD with the same procedure as the vault's gate.

The SRAM pins hang inside the register tree, so the padding of step 6 delays them together with the registers. The
global-route stage repeats step 6 on the router's estimates before any repair, with its own padding buffers
(``clock_route_padding_*``), and then bounds each SRAM pin's lead to the same 20 to 50 ps window. There a pin that
is still more than 50 ps early only gets further BUFx12f in front of it (``clock_route_sram_lead_*``), about 15 to
20 ps each, because a cell resized or removed between incremental routes left the parasitics estimator inconsistent
and stopped the next repair (EST-0104, run T20). With the bound at the tree stage alone, on placement estimates, the routed SRAM pins of
run T16 arrived 96 to 145 ps before the registers' mean, and CK_CMD spanned 176.8 ps with them. With both bounds, the routed pins
of run T24 arrive 32.0 to 65.9 ps before the registers' mean at SS (34.1 to 51.2 ps at FF), and CK_CMD spans 90.8
ps with them at SS and 72.1 ps at FF (``make clock-report``, ``runs/reports/t24_clock_report_ss.txt``). Routing
moves them past the window's 50 ps edge, by up to 17 ps from the global route's estimate on run T21.

The top's global route assigns layers by resistance (``global_route -resistance_aware``, in every incremental
route too). The channel under the SRAMs is full on every horizontal layer, and without it the router took the long
clock nets from the west port over the SRAM row or through the link region on the resistive lower layers. On the
tree stage's database of run T7 the three global routes below differ only in their options:

.. list-table::
   :header-rows: 1

   * - global route
     - vault ``ck_cmd`` pins
     - CK_CMD registers' mean
     - worst setup, before repair
   * - clock nets on M4 to M7
     - 566.2 to 677.8 ps
     - 564.9 ps
     - -465.3 ps
   * - clock nets on M6 and M7
     - 586.1 to 684.4 ps
     - 481.0 ps
     - -479.9 ps
   * - clock nets on M4 to M7, resistance-aware
     - 200.7 to 202.8 ps
     - 359.0 ps
     - -47.4 ps
   * - placement estimates, for comparison
     - 210.9 to 212.3 ps
     - 384.8 ps
     -

Tolerances
----------

.. list-table::
   :header-rows: 1

   * - balance
     - tolerance
   * - vault CK_DAT mean against CK_CMD mean
     - 15 ps
   * - top CK_LNK mean against CK_CMD mean
     - 15 ps
   * - vault registers against top registers
     - 15 ps
   * - SRAM clock pin against the top registers' mean
     - 20 to 50 ps early: climbs while less than 30 ps early, at most three levels, and is padded while more than 50

Repair after the tree
---------------------

The constraints are read again once the tree is built, so port budgets count from the registers' mean arrival. In
``4_1_cts`` setup is repaired at SS with a 20 ps margin and hold at SS with a 15 ps margin. The scan enable's case
analysis is lifted for both repairs, so that the shift paths get hold buffers too. The hold cells (``HB*xp67``) are
allowed only during hold repair.

Hold at FF is repaired in ``4_2_hold``, in two sessions that load the FF libraries alone, each with a 10 ps margin:
first in func mode, then in shift mode on its result. Each session loads one corner because, with both corners
loaded, a generated clock takes the slow latency up to its gate at the fast corner as well, and the repair would answer
misses that the fast corner does not have. Each session times one mode because the two modes declare different
clocks on the same pins. In both the scan enable is left free. In shift mode ``scan_mode`` is left free as well:
OpenSTA passes no rising edge through an integrated clock gate whose test enable is held at 1, so with the mode's
case analysis the registers behind every gate would have no clock and no hold repair. On the routed vault of run R1
the shift session found 48 endpoints that the func session had left, among them the DFI read-data inputs that
sign-off's shift mode failed by 3.4 ps.

Vault views
-----------

The top reads the vault as a macro. Its views are written from the vault's final database (``6_final``), routed and
extracted with the cut resistances of ``flow/extract.tcl``, one session per corner (SS, TT, FF):

- an abstract LEF, written at SS
- a Liberty timing model per corner
- the vault's mean CK_CMD register latency behind ``ck_cmd``, in ``vsc_vault_latency_<corner>.txt``

The views are characterized against CK_CMD alone, and the CK_DAT registers count as CK_CMD registers behind their
gate. No driving cell is set on ``ck_cmd`` in these sessions, because it would go into every arc. The model gives the
extremes of the vault tree (``min_clock_tree_path`` and ``max_clock_tree_path``) but not its mean, hence the latency
file.

The scan enable is left free in these sessions, so that the model keeps the arcs of the scan inputs and the top's
hold repair sees the chains that enter each vault. The top's floorplan still blocks M1 to M6 over each vault copy.

Measured figures
----------------

The vault figures come from sign-off of the routed vault (run R2) and from ``make clock-report
FLAT_LEVEL=vsc_vault`` on the same database. The top figures come from its tree stage in run T6, on parasitics
estimated from placement, at SS.

.. list-table::
   :header-rows: 1

   * - vault, routed
     - SS
     - FF
   * - CK_CMD register arrival
     - 190.1 to 204.4 ps
     - 114.0 to 125.1 ps
   * - CK_DAT register arrival
     - 188.9 to 209.9 ps
     - 110.5 to 130.4 ps
   * - worst crossing pair, divided edge against CK_CMD
     - 14.9 ps
     - 13.5 ps
   * - latency file (views)
     - 165.7 ps
     - 108.6 ps

.. list-table::
   :header-rows: 1

   * - top, tree stage
     - SS
   * - vault ``ck_cmd`` pins
     - 282.9 to 283.5 ps
   * - CK_CMD registers' mean
     - 443.2 ps
   * - vault registers (pin plus 165.7 ps)
     - 5.7 ps after the top's registers, within the tolerance, so no padding
   * - CK_LNK registers' mean
     - 2.1 ps before CK_CMD, after two padding buffers at the gate
   * - SRAM clock pins
     - 350.7 to 404.2 ps, 39 to 92 ps ahead of the registers

Flat across the levels, routed top
----------------------------------

``make clock-report`` on run T9, from the top's ``ck_cmd`` (``sck`` in shift mode) through the routed top and the
four routed vault copies, each with its SPEF. Registers only; the SRAM clock pins are listed apart.

.. list-table::
   :header-rows: 1

   * - T9, flat
     - SS
     - FF
   * - CK_CMD insertion, skew
     - 383.8 ps, 70.3 ps
     - 251.9 ps, 49.8 ps
   * - CK_DAT insertion, skew
     - 371.0 ps, 27.6 ps
     - 247.6 ps, 24.4 ps
   * - CK_LNK insertion, skew
     - 382.3 ps, 28.8 ps
     - 241.3 ps, 20.8 ps
   * - worst crossing pair (CK_LNK to CK_CMD)
     - 41.5 ps
     - 24.8 ps (CK_CMD to CK_LNK)
   * - shift mode, SCK at the CK_CMD registers, skew
     - 396.9 ps, 70.3 ps
     - 259.3 ps, 49.8 ps

In shift mode the report leaves ``scan_mode`` without an input delay: with one, its arrival passed the root mux and
the clock gates and was read as about 2.1 ns of latency (run T8).

Open points
-----------

- Leaf clock nets run on the signal layers, because the global router keeps the clock layer range (M4 to M7) for
  clock nets that drive no register. A branch whose sinks lie on both sides of an SRAM column is routed around the
  macro. On the trial route of the top (run T5) one such branch put the leaf buffer of ``u_read_buffer_0``'s port
  registers 147 ps behind its parent at FF, which failed hold by 107 ps at SS and the port skew limit.

Vault views
-----------

The top times each vault from Liberty views of the routed vault, one corner a session. ``write_timing_model`` gives
an input's setup and hold check as one number, taken at one input slew and without derates, and its clock-to-output
arcs give the latest arrival. On T11 that made the top read up to 84.9 ps better than flat timing at a slow vault
input (``u_vault_2/scan_in[4]``, setup at SS, 196 ps of slew), and up to 12.4 ps better for hold at FF on paths from
vault outputs. About 17 ps of the input figure was the vault's own on-chip variation, which no derate of the top
reaches, and the rest the slew.

The views stage (``flow/write_views.tcl``, ``flow/merge_views.py``) therefore builds each view in three parts:

- the model itself, for output arcs, clock tree arcs and pin capacitances;
- every input's setup and hold check, read from the timer at input delay 0 under the top's 5% derates, at input
  slews of 5, 20, 40, 80, 160 and 250 ps, by edge, and written as a table over the data pin's slew, with 250 ps, the
  top's transition limit, as each data pin's max_transition (the scan inputs are read with the scan enable held, as
  shift mode times them);
- in the FF view, each output arc moved to the earliest arrival, by the min less max arrival at the port (9 to 12 ps
  earlier on R3).

The clock pin was characterized at 25, 20 and 15 ps (SS, TT and FF), the slews that the top's vault clock buffers
gave it on T11 against its 16.39 fF. Since the pin buffer of run R7 it is characterized at 11, 8 and 6 ps, the slews
that the top's BUFx12f_ASAP7_75t_L gives into 3 fF from a 40 ps edge, by its Liberty tables. On the routed tops of runs
T15 and T16, ``make vault-pin-slew`` measured 8.9 to 9.7 ps at SS, 6.4 to 6.8 ps at TT and 5.4 to 5.7 ps at FF at the four
vault clock pins as sign-off times them, and the same to 0.1 ps flat at the vaults' pin buffers
(``runs/reports/t16_vault_pin_slew.txt``): each view slew is 0.3 to 2.1 ps above the measured one. Without derates, the timer's checks at 5 ps equal the model's own to 0.0003 ps at all 1,908 checks
of R3's FF view. The SS and TT views keep the latest output arrival, so hold at SS and TT read from the views is
optimistic by up to the same 12 ps, and so is setup at FF read from the FF view.

Flat timing compares the two at the vault pins (``make flat-timing``, ``build/flat/boundary_MODE.txt``). With R3's
vault in these views on T11's top, the worst differences fell as follows (top less flat, over the 50 worst pins of
each kind):

.. list-table::
   :header-rows: 1

   * - mode, check, side
     - scalar views
     - tabled views
   * - func, setup SS, inputs
     - +84.3 ps
     - +6.8 ps
   * - func, setup SS, outputs
     - +27.4 ps
     - -2.4 ps
   * - func, hold FF, inputs
     - +6.1 ps
     - -1.2 ps
   * - func, hold FF, outputs
     - +12.4 ps
     - +3.4 ps
   * - shift, setup SS, inputs
     - +84.9 ps
     - +7.4 ps
   * - shift, hold FF, outputs
     - +12.4 ps
     - +3.4 ps

The output figures of the tabled views also take the worst path through each output pin as the top's figure,
where the first table took the slack property at the pin. The remaining input difference is a constant 6.7 to
6.8 ps at every ``scan_in`` pin whatever its slew, and is open.

Hold margin before the route
----------------------------

The hold stage repairs FF hold on parasitics estimated from placement, with a 10 ps margin. After the detailed route
the extracted slack is lower at some endpoints. On the top of run T11, 25 endpoints were under 4 ps after the route,
and only the delay cells of the routed ECO mended them. The routed ECO is meant to trim, so the margin before the
route must cover the loss that the route brings.

That loss was measured on the databases of runs R3 (vault) and T11 (top), built from commit bfe8bc9, with
``scripts/hold_gap.tcl``. Each view is read at FF in one mode, with the scan enable (and ``scan_mode`` in shift)
left free as in the hold stage:

- ``4_2_hold`` with placement estimates, which is what the hold stage saw
- ``5_2_route`` with placement estimates
- ``5_2_route`` with its extracted SPEF (``5_3_eco_before.spef``)
- ``6_final`` with its FF SPEF, as a check against sign-off (vault +2.23 ps, top +4.15 ps)

The endpoints are the data inputs of registers and macros and the output ports. The gap is the estimated slack less
the extracted slack, so a positive gap is slack that the route takes away. It is taken over the endpoints whose
estimate is under 40 ps. The two views of ``5_2_route`` give the error of the estimate alone. Set against the
extracted ``5_2_route``, the view of ``4_2_hold`` adds the cells that the global-route repair inserts and moves.
Percentiles are nearest-rank.

.. list-table::
   :header-rows: 1

   * - level, mode
     - endpoints
     - gap on ``5_2_route``: median, p95, p99, max (ps)
     - gap from ``4_2_hold`` to ``5_2_route``: median, p95, p99, max (ps)
   * - vault, func
     - 4,701
     - 0.10, 1.81, 4.05, 14.47
     - 0.10, 1.80, 4.09, 14.36
   * - vault, shift
     - 4,796
     - 0.10, 1.89, 4.05, 14.47
     - 0.10, 1.90, 4.09, 14.36
   * - top, func
     - 11,143
     - 0.03, 4.46, 10.71, 25.75
     - 0.02, 6.06, 13.06, 28.54
   * - top, shift
     - 11,323
     - 0.03, 4.95, 11.84, 25.75
     - 0.00, 6.32, 13.61, 28.55

Most of the gap comes from the estimate, not from the later cell changes. Its tail comes from the clock. The
extracted register clock arrives earlier than the estimate says, by 10.0 ps at the median in the vault (2.9 to 14.1
ps) and by 31.1 ps on the top (7.9 to 56.6 ps). The estimate gives every clock wire the RC of M5, and the routed
clock nets come out faster. On the top the gain differs from region to region, so skew moves. The 300 top endpoints
that lose more than 8 ps on the same database capture at registers whose clock gains about 15 ps less than the
median. Of the 25 endpoints under 4 ps after the route, which are exactly those that the routed ECO listed, 20 are
``lnk_rsp_data`` inputs of the CK_LNK response registers in ``u_link_tx``, two are the link registers ``lnk_phase``
and ``lnk_req_ready``, and three are scan inputs.

With a margin M, an endpoint leaves the hold stage at the larger of M and its estimate, and it is taken to keep its
measured gap. The count of endpoints under 4 ps after the route follows. For 10 ps it is the measured count, and
both modes give the same figures. The hold stage was also run from ``4_1_cts`` with larger margins and counted its
hold cells (``HB*``) against the standard-cell area of ``4_2_hold``. The run with 10 ps gives exactly the release's
404 and 2,183 hold cells. This share reads 3.57% on the top where the sign-off area check read 3.31% for T11, so it
runs somewhat above sign-off's measure.

.. list-table::
   :header-rows: 1

   * - margin
     - vault, under 4 ps
     - vault, hold cells
     - top, under 4 ps
     - top, hold cells
   * - 10 ps
     - 2 (measured)
     - 404, 0.95%
     - 25 (measured)
     - 2,183, 3.57%
   * - 13 ps
     - 0
     - 799, 1.86%
     - 25
     - not run
   * - 15 ps
     - 0
     - 1,228, 2.83%
     - 22
     - 4,406, 6.95%
   * - 20 ps
     - 0
     - 3,732, 8.14%
     - 9
     - 8,384, 12.45%
   * - 25 ps
     - 0
     - 4,488, 9.63%
     - 1
     - 9,080, 13.34%

The vault takes 13 ps. Near the margin (estimate under 15 ps) the vault's gap has a 99th percentile of 5.0 ps
and a largest value of 8.3 ps, and 4 ps plus 8.3 ps rounds up to 13 ps. On the hold stage run with 13 ps, the worst
endpoint less its gap comes to +8.3 ps, the hold cells stay under 2% of the area, and the worst setup slack at SS on
estimates stays at +47.8 ps.

A larger vault margin buys little. With 20 ps the worst endpoint comes to +13.6 ps after the route, but the hold
cells take 8.14% of the area, about at the 8% limit. The largest gap over all endpoints (14.4 ps) is not the measure,
because it falls on an endpoint whose estimate is 28.4 ps.

For the top a uniform margin does not pay. With 20 ps the hold stage run leaves 2 endpoints under 4 ps when its own
estimates are used in place of the model, but its hold cells take 12.45% of the area, over the 8% limit, and 25 ps
takes 13.34%. With 15 ps it takes 6.95% and still leaves 20. The top takes 10 ps, with 22 ps at the link port
registers (the ``lnk_rsp_*`` and ``lnk_phase`` inputs in ``u_link_tx`` and ``lnk_req_ready`` in ``u_link_rx``, 1,054
endpoints). The model then leaves 4 endpoints under 4 ps, three of them scan inputs, and raises
538 endpoints. ``repair_timing`` has no margin by endpoint, so the hold stage raises the hold uncertainty of the
CK_CMD to CK_LNK crossing, which feeds those registers, from the SDC's 8 ps to 20 ps for its repair in func mode
(``placed_hold_crossings`` in ``flow/vsc_top/settings_route.tcl``). A clock wire estimate that follows the routed
layers would shrink the top's gap at its source.

The figures assume that every endpoint keeps its measured gap under a larger margin. Setup at SS was read on
estimates only. Runs R4 and T12 are the first routes with these margins.

To remake the figures, run every view in both modes and then the comparison, from the project's root on a built
level, with ``LEVEL`` and ``DONT_USE_CELLS`` as the Makefile sets them:

.. code-block:: sh

   for view in hold route_estimate route final; do
     for mode in func shift; do
       GAP_VIEW=$view HOLD_MODE=$mode openroad -exit -no_init -no_splash -threads 4 scripts/hold_gap.tcl
     done
   done
   GAP_VIEW=compare openroad -exit -no_init -no_splash -threads 4 scripts/hold_gap.tcl

Each view writes its slacks to ``build/flow_<level>/reports/hold_gap_<view>_<mode>.txt``, and the comparison writes
``hold_gap.txt`` beside them.
