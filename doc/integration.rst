Aubagne-VSC integration notes
=============================

Aubagne-VSC is a hardened block of 243.054 by 248.400 um that schedules four DRAM vaults. The logic die carries
eight copies. Each copy talks to the link transaction layer on its north edge and to four DFI PHYs on its south edge.
Ports, protocol rules and registers are specified in *Aubagne-VSC interface*, and the design in *Aubagne-VSC
specification*.

Measured figures below name their run. R6 (vault) and T14 (top) are release 1.0, one ``make signoff`` from a clean
checkout, and they repeat R4 and T12, the first build with the closure changes (scan pins at the nearest die edge,
hold margins from the measured gap, slew-tabled vault views), to the last digit. R3 and T11 are the release before
those changes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source and use
   * - ``ck_cmd``
     - 850 MHz (1.1765 ns)
     - the logic-die PLL, in every mode
   * - ``sck``
     - 100 MHz
     - the tester, scan shift only, selected when ``scan_mode`` is 1

CK_DAT (425 MHz) and CK_LNK (212.5 MHz) are divided from ``ck_cmd`` inside the block and are synchronous to it. Each
is CK_CMD through a clock gate whose enable is a phase register, so CK_DAT is high for half a CK_CMD period once in
two cycles (25% duty) and CK_LNK once in four (12.5% duty). The block uses only their rising edges, which fall on
CK_CMD rising edges.

No divided clock leaves the block. Each divided interface carries its phase instead:

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - toggles
     - while ``rst_cmd_n`` is in effect
     - through the other resets
   * - ``lnk_phase``
     - CK_LNK
     - at every CK_LNK rising edge, once in 4 CK_CMD cycles
     - rests at 0
     - keeps toggling through ``rst_lnk_n``
   * - ``dfi{k}_dat_phase``
     - CK_DAT of vault *k*
     - at every CK_DAT rising edge, once in 2 CK_CMD cycles
     - rests at 0
     - keeps toggling through ``rst_dat_n``

A neighbour clocks its side from the same PLL output and takes its CK_LNK or CK_DAT phase from the port. It may run
on CK_CMD with the phase as an enable, or make its own divided clock with any duty cycle, as long as its rising edges
fall on the CK_CMD edges that launch the changes of the phase port.

Each phase port is a register of its divided clock and is timed like the other outputs of that clock (see `Port
budgets`_), so its change is only sure to have arrived by the next edge of its own clock. A neighbour that finds the
phase by sampling the port on every CK_CMD edge must time that one path as a single CK_CMD cycle in the chip's
constraints, with the port's clock-to-output arc from the block's Liberty. It then sees each change exactly one
CK_CMD edge after the divided edge that launched it. On the port's own budget alone, the change may first be seen at
any CK_CMD edge up to the next divided edge.

Every ``rst_cmd_n`` restarts the dividers at both of its edges. After a restart in cycle *r*, CK_DAT next rises at
edge *r* + 2. CK_LNK next rises at edge *r* + 2 or *r* + 4 at the start of the reset, by its old phase, and at edge
*r* + 4 at its release, so a neighbour must find the phase again after every ``rst_cmd_n``, and
only then.

The root clock mux is not specified as glitch-free, and ``scan_mode`` is also the test enable of both clock gates,
which it holds open in shift mode. Change ``scan_mode`` only while the clocks are stopped or ``rst_cmd_n`` is
asserted. Assert ``rst_cmd_n`` after a return to func mode, because that reset sets the dividers' phase.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - least low time
     - use
   * - ``rst_cmd_n``
     - 8 CK_CMD cycles
     - whole block, at power-up and after scan
   * - ``rst_dat_n``
     - 8 CK_CMD cycles
     - data paths of all four vaults
   * - ``rst_lnk_n``
     - 8 CK_CMD cycles
     - link pipelines, with the link partner's own reset

The resets are asynchronous and active low, and ``ck_cmd`` must run while they are low, since every register in the
block has a synchronous reset. Each port passes a two-flop synchronizer (``vsc_sync``) into CK_CMD at the top and
then a fixed pipeline of registers, so the cycle in which the logic sees a port change varies only by the one cycle
that the synchronizer may take. For a port change in cycle *a*:

.. list-table::
   :header-rows: 1

   * - reset
     - logic
     - sees the change from cycle
     - ports that follow
   * - ``rst_cmd_n``, ``rst_lnk_n``
     - the top's CK_CMD logic, apart from the link logic
     - *a* + 4 or *a* + 5
     -
   * - ``rst_cmd_n``, ``rst_lnk_n``
     - the link request registers, and on ``rst_cmd_n`` the request queue
     - the first CK_LNK edge from *a* + 4 (or *a* + 5), by *a* + 8
     - link ports at that same edge; the router and the arbiter take a link reset one cycle later
   * - ``rst_cmd_n``, ``rst_dat_n``
     - each vault's CK_CMD logic, behind its input register
     - *s* = *a* + 5 or *a* + 6
     - DFI command ports from *s* + 1, DFI data ports from the first CK_DAT cycle that starts at or after *s* + 3

What each reset does at the ports, and what follows its release:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - while in effect
     - after the release
   * - ``rst_cmd_n``
     - ``lnk_req_ready`` and ``lnk_rsp_valid`` low, no DFI command, ``rddata_valid`` ignored, both phase ports at 0
     - Each vault sends no command for ``INIT_WAIT`` (512) cycles from *s*, sends PREA in cycle *s* + 513, waits
       ``t_rp`` (12 at reset) and returns its 16 queue credits. ``lnk_req_ready`` rises once every vault has done
       so, at least 512 + 1 + ``t_rp`` CK_CMD cycles after *s*.
   * - ``rst_dat_n``
     - No RD or WR is sent. Reads whose data window is open complete with status aborted and their beats are
       dropped. A write cut short completes aborted, and its later beats carry inverted check bits, so a later read
       of the line reports it uncorrectable.
     - RD and WR resume once every data window opened before the reset has closed. Refresh never stops.
   * - ``rst_lnk_n``
     - ``lnk_req_ready`` and ``lnk_rsp_valid`` low, requests queued at the link dropped
     - The link epoch toggles once no request of the new epoch value is outstanding, and ``lnk_req_ready`` stays
       low until it has. Responses to requests from before the reset never arrive, and their writes still complete
       in DRAM.

The block sends no mode-register, calibration or training command, so the PHY must have the DRAM initialised
before ``rst_cmd_n`` is released.

Link partner
------------

- A transfer takes place at a CK_LNK rising edge at which valid and ready are both high. The partner holds a
  request's valid, header and data until it is taken, and the block does the same for a response.
- The block accepts nothing while ``rst_cmd_n`` or ``rst_lnk_n`` is in effect and until it raises
  ``lnk_req_ready`` again. Requests wait in order, so one that cannot be admitted holds back those behind it.
- After a link reset, responses to requests accepted before it never arrive, and their tags may be reused. This
  includes requests that the block had taken but not yet passed to a vault.

PHY
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ratio
     - 1:2, two 72-bit beats per CK_DAT cycle, phase 0 in [71:0]
   * - write latency (``write_latency``)
     - even, 8 to 62, 12 at reset, CK_CMD cycles from WR to the first ``wrdata_en``
   * - read latency (``read_latency``)
     - even, 4 to 62, 16 at reset, CK_CMD cycles from RD to the first ``rddata_en``
   * - read return
     - beats in command order, two at a time with ``rddata_valid`` at ``11``, 1 to 8 CK_DAT cycles after the
       matching ``rddata_en`` cycle
   * - command timing
     - on CK_CMD, at most one command per cycle, RD and WR only in even cycles
   * - data timing
     - on CK_DAT, outputs change only at its rising edges and inputs are sampled only there
   * - refresh
     - per-bank REF, so the device must support refresh of one bank alone

An even cycle is a CK_CMD cycle that starts at a CK_DAT rising edge, which is where ``dfi{k}_dat_phase`` changes.
Because RD and WR go out only in even cycles and both latencies are even (bit 0 of each register is ignored), every
data window starts at a CK_DAT edge. For a WR in cycle *c*, ``wrdata_en`` is ``11`` in the four CK_DAT cycles that
start at *c* + WL, *c* + WL + 2, *c* + WL + 4 and *c* + WL + 6, and ``rddata_en`` follows a RD in the same way with
RL. The least write latency of 8 is set by the write-buffer fetch.

The timing registers reset to values that suit the PHY and device modelled by the testbench. Software must write
the device's own values by configuration flits before the first read or write. The latencies must not be changed
while reads or writes are in flight, so software writes them while the vaults are idle.

Port budgets
------------

The SDC gives each port group the delay outside the block, counted from the register nearest the mean arrival of
its clock at the block's registers. A minimum delay of 0 ps means that an input changes no earlier than that edge,
and that an output may change right after it.

.. list-table::
   :header-rows: 1

   * - ports (func mode)
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``lnk_*``, ``lnk_phase`` included
     - CK_LNK, 4,706 ps
     - 2,100 ps and 0 ps
     - 2,100 ps and 0 ps
   * - ``dfi{k}_cmd_*``
     - CK_CMD, 1,176.5 ps
     -
     - 470 ps and 0 ps
   * - ``dfi{k}_dat_*``, ``dfi{k}_dat_phase`` included
     - CK_DAT, 2,353 ps (virtual at the top)
     - 940 ps and 0 ps
     - 940 ps and 0 ps
   * - ``rst_cmd_n``, ``rst_dat_n``, ``rst_lnk_n``
     - none
     - at most one CK_CMD period to the first synchronizer flop, no hold check
     -
   * - ``scan_in``, ``scan_out``
     - none
     - false paths, since nothing drives or samples them in func mode
     - false paths

The vault's own SDC times its DFI data ports on CK_DAT with 1,010 ps outside, the 940 ps of the die's pins and
70 ps for the top's port buffer and channel wire. At the top each vault is a Liberty view against ``ck_cmd``, so
the top's SDC times ``dfi{k}_dat_*`` against a virtual CK_DAT whose latency is the mean CK_CMD arrival, with a
multicycle of 2 for setup and 1 for hold from and to CK_CMD.

In shift mode every ``lnk_*``, ``dfi*`` and ``scan_in`` input and every output has 3,000 ps (30% of the SCK period)
outside, counted from the mean SCK arrival, and the resets are bounded to one SCK period.

Both modes set a setup uncertainty of 3% of each period (35.3, 70.6, 141.2 and 300 ps for CK_CMD, CK_DAT, CK_LNK and
SCK), the larger of the two on paths between clocks, a hold uncertainty of 8 ps, derates of 5% early and late (10% on
the SRAM), a BUFx4_ASAP7_75t_R driving every input, 4 fF on every output, a transition limit of 250 ps and a fanout
limit of 32. R3 and T11 signed off with the same link and DFI command budgets. The false paths of the scan ports in
func mode came with R4 and T12, in place of a budget of half a CK_CMD period.

Pins
----

The top's pins are placed by ``place_pins`` at 0.144 um spacing with 1 um kept free at each corner, on M4 at the
west and east edges and on M3 and M5 at the north and south edges. The counts below are read from T12's placed
database, where the floorplan check finds all 2,456 signal pins on their edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M3
     - 558
     - ``lnk_*``
   * - north
     - M5
     - 527
     - ``lnk_*``
   * - south
     - M3
     - 688
     - ``dfi{k}_*`` (164 per vault), ``scan_in`` and ``scan_out`` bits 31 to 16
   * - south
     - M5
     - 628
     - ``dfi{k}_*`` (157 per vault)
   * - west
     - M4
     - 31
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in`` bits 7 to 0, ``scan_in`` and ``scan_out`` bits 15
       to 8
   * - east
     - M4
     - 24
     - ``scan_out`` bits 7 to 0, ``scan_in`` and ``scan_out`` bits 39 to 32

Each vault's DFI pins stand on the south edge under that vault, vault 0 at the west, and the link pins spread over
the north edge. The other pins stand as follows in T12, as pin centres measured from the die's south-west corner.
The vault row spans 4.32 to 125.82 um, the SRAM columns end at 228.24 um, and the link region lies above them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``scan_in`` and ``scan_out`` bits 15 to 8 (vault 0)
     - west
     - y 1.74 to 3.90 um, in the DFI channel
   * - ``scan_in`` and ``scan_out`` bits 23 to 16 (vault 1)
     - south
     - x 64.95 to 74.31 um, under vault 1
   * - ``scan_in`` and ``scan_out`` bits 31 to 24 (vault 2)
     - south
     - x 125.72 to 135.08 um, under vault 2
   * - ``scan_in`` and ``scan_out`` bits 39 to 32 (vault 3)
     - east
     - y 1.74 to 3.90 um, in the DFI channel
   * - ``ck_cmd``, ``sck``, ``scan_mode``, ``rst_dat_n``
     - west
     - y 127.60 to 128.60 um, just above the vault row
   * - ``rst_cmd_n``, ``rst_lnk_n``
     - west
     - y 160.57 and 160.86 um, beside the buffer band
   * - ``scan_en``, ``scan_in`` bits 7 to 0
     - west
     - y 246.11 to 247.26 um, beside the link region
   * - ``scan_out`` bits 7 to 0
     - east
     - y 229.26 to 230.27 um, beside the link region

This follows the current pin script. The released top of T11 placed every ``scan_in`` bit on the west edge and
every ``scan_out`` bit on the east edge, vaults 1 and 2 included, with 532 link pins on M3 and 553 on M5. Views
made from T11's database show that arrangement.

The top routes signals up to M7 and carries its power on M8 and M9. Its abstract LEF blocks every layer from M1 to
M9 over the whole outline, so no chip signal can cross the block.

Power
-----

.. list-table::
   :header-rows: 1

   * - item
     - vault
     - top
   * - supply pins
     - VDD and VSS on M6, 23 straps each (R4)
     - VDD and VSS on M9, 12 straps each over the full height, 1.6 um wide and 20 um apart, and the ends of the
       M8 straps at the west and east edges
   * - grid
     - M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um, M8 and M9 at 20 um, M7 down to each vault's
       M6 pins
   * - feed in the IR analysis
     - its M6 pins
     - bumps on a 40 um pitch for each rail, VSS offset by half a pitch from VDD, each 16 um pad landing on the M9
       strap of its net
   * - static IR limit
     - 1%
     - 2%
   * - static IR drop
     - 0.276% (R6; 0.279% in R3)
     - 1.16% (T14; 1.21% in T11)

The limit of 3% per rail is split between the levels because their drops add. The chip's grid must feed the block
at least as densely as those bumps, and any drop above the block's feed points comes on top of the 3%. The abstract
LEF also lists the ends of the M1, M2 and M6 rails and straps at the die edge as parts of the supply pins, but the
block's own analysis feeds it only at the bumps on M9.

For IR analysis each of the eight SRAMs counts as 2 mW, and each vault counts with its own run's power from the
testbench's ``stream`` workload.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clock
   * - func
     - 0
     - 0
     - ``ck_cmd``
   * - shift
     - 1
     - 1
     - ``sck`` on every register

In shift mode ``sck`` passes the root clock mux, and ``scan_mode`` holds every clock gate open, so every register of
the top and, through their ``ck_cmd`` pins, of the vaults shifts on SCK. The shift SDC runs SCK at 100 MHz (10 ns).
Only the two modes above are timed.

``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains, whose lengths are read from the stitched databases of R4
(vault) and T12 (top):

.. list-table::
   :header-rows: 1

   * - bits
     - chains of
     - flops per chain
     - lockup latch
     - ``scan_out`` against ``scan_in``
   * - 7 to 0
     - the top
     - 1,125, and 1,126 on bit 7
     - one, on bit 7
     - inverted, not inverted on bit 7
   * - 15 to 8
     - vault 0
     - 555
     - one, on bit 15
     - inverted
   * - 23 to 16
     - vault 1
     - 555
     - one, on bit 23
     - inverted
   * - 31 to 24
     - vault 2
     - 555
     - one, on bit 31
     - inverted
   * - 39 to 32
     - vault 3
     - 555
     - one, on bit 39
     - inverted

Vault *k*'s chain *i* is bit 8\ *k* + 8 + *i*. Chains are stitched by location, and a lockup latch (DLLx1 on the
launching clock) is placed where a chain passes from one clock domain to the other. The latch opens while that clock
is low, so it adds no shift cycle. A load of the longest chain takes 1,126 SCK cycles, or 11.26 us.

ASAP7's scan flop has only an inverted output, so every flop inverts the bit that it passes on. A chain with an odd
number of flops delivers its ``scan_in`` pattern inverted, and the polarity of a bit inside a chain depends on its
position. The test program must take the chain order from the stitched netlist. The scan shift simulation checks
each chain's length and polarity, and in R3 and T11 it shifted all 8 chains of the routed vault and all 40 of the
routed top (26,761 scan flops).

Hand-off views
--------------

``make handoff`` writes these views into ``build/flow_vsc_vault/handoff`` and ``build/flow_vsc_top/handoff`` from
the final databases of both levels. Each file name starts with its level (``LEVEL`` below), and ``CORNER`` is
``ss``, ``tt`` or ``ff``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners and modes
   * - GDS
     - ``LEVEL.gds``, the top with the vaults merged
     -
   * - LEF
     - ``LEVEL.lef``
     -
   * - Liberty
     - ``LEVEL_CORNER_early.lib``, ``LEVEL_CORNER_late.lib``
     - SS, TT and FF, an early and a late view of each, written in a session with that corner alone
   * - netlist (Verilog)
     - ``LEVEL.v``
     -
   * - SPEF
     - ``LEVEL_ss_tt_ff.spef``
     - one extraction for SS, TT and FF, since the kit has a single RC set
   * - SDC
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - func and shift, at SS, TT and FF
   * - manifest
     - ``MANIFEST.txt``
     -

The manifest gives the size and SHA-256 checksum of every other file, with the commit that built them and whether
the checkout differed from it. It is written only when every file is present and not empty, and when no SDC reads
another file or names an absolute path. ``make handoff-cases`` shows it refusing a folder with an empty LEF, one
without its SPEF and one whose func SDC at SS sources ``/opt/signoff/sdc.tcl``.

The rules are a make macro over a level's flow folder and the vault's folder (``mk/handoff.mk``), and the scripts
take both from ``FLOW_DIR`` and ``VAULT_DIR``, so that a second build of both levels gets its hand-off from the same
rules.

Release 1.2 is the refresh postponement ECO on release 1.1's databases (runs R9 and T17, ``runs/r9_t17_eco.rst``).
``make eco-handoff`` writes its folders, ``build/eco/flow_vsc_vault/handoff`` and ``build/eco/flow_vsc_top/handoff``,
with the same files, and ``make eco-integrator-timing`` times them as below. The top's GDS, LEF, netlist and SPEF
are release 1.1's, since the ECO changes nothing at the top and nothing in the vault's abstract. The vault's GDS,
netlist, SPEF and Liberty are the ECO's.

Liberty
~~~~~~~

The Liberty views are characterized against CK_CMD alone, with port budgets and drivers left to the level above, so
registers behind a divided clock's gate count as CK_CMD registers. Every setup and hold check of a data pin is a
table over that pin's slew, from 5 to 250 ps, with 250 ps as the pin's max_transition. The checks are read from the
timer at six input slews under 5% derates, the scan inputs with the scan enable held at 1.

The early and late views of a corner have the same checks, pin capacitances and clock tree arcs. They differ in the
output arcs only. The late view gives every output its latest arrival, as ``write_timing_model`` writes it, and the
early view its earliest, each output's min less max arrival being added to its arcs. The library is named after the
file (``vsc_vault_ss_early``, for example), because OpenSTA refuses two libraries of one name. An integrator reads
both views of the corner being timed:

.. code-block:: tcl

   read_liberty -min vsc_vault_ss_early.lib
   read_liberty -max vsc_vault_ss_late.lib

The vault's views are built from the same base models and check tables as the views that the top's own flow and
sign-off read. Its late SS and TT views and its early FF view equal those views apart from the library name, and
``make handoff`` stops if they do not. The views' clock pin is at 11, 8 and 6 ps (SS, TT and FF), the slews that the
top's vault clock buffer (BUFx12f_ASAP7_75t_L, right above the pin) gives into about 3 fF. On the routed top of
runs T15 and T16 the pins received 8.9 to 9.7, 6.4 to 6.8 and 5.4 to 5.7 ps (``make vault-pin-slew``). The pin
drives one clock buffer inside the vault, and its capacitance in the views is 2.36 fF (run R7). The top's ``ck_cmd``
is characterized at 15.5, 9.9 and 7.0 ps, the slews that the constraints' driving cell (BUFx4_ASAP7_75t_R) gives the
pin with its routed load. ``sck`` and ``scan_mode`` take the same slews, because they meet ``ck_cmd`` in the root
clock mux. In both levels the scan enable is otherwise left free, so that the scan inputs keep their arcs.

Netlist, GDS and SDC
~~~~~~~~~~~~~~~~~~~~

The netlist leaves out taps, fillers and decaps, which have no Liberty view. The GDS contains them. The kit ships no
layout for the SRAM macro (fakeram7_64x256), so the GDS refers to it by cell name only. The SDC of the top times
the ``dfi{k}_dat_*`` ports against a virtual CK_DAT with a multicycle of 2 from and to CK_CMD, because a vault
drives and samples them only at CK_DAT edges. Its latency is written in as the mean CK_CMD arrival that the session
measured at that corner.

The SDC files count port budgets from the register nearest the mean clock arrival. The constraints in the repository
choose that register with ``at_mean_arrival``, a procedure of the sign-off installation. ``make handoff`` reads them
as sign-off does, on the routed database with its SPEF and the tree taken as built, once for each mode and corner,
and writes a copy that names the register chosen there (``-reference_pin``) with a comment that gives the run and
corner. The copies propagate every clock and read nothing outside their folder. The chosen register moves with the
corner, so each corner has its own pair of SDC files. On R8 and T16 the copies name, in every mode and at every
corner, the same registers as sign-off's own reading of the constraints.

Integrator timing
~~~~~~~~~~~~~~~~~

``make integrator-timing`` times the top from the two hand-off folders and the kit alone
(``scripts/integrator_sta.tcl``, in OpenSTA) at SS and FF in both modes. It reads the vault's early view with
``-min``, its late view with ``-max`` and the top's SDC of the same mode and corner, and reports the worst setup and
hold over the whole top and over the paths through the vault pins. OpenSTA passes no rising edge through the
CK_LNK clock gate while ``scan_mode`` is held at 1, so in shift mode the script leaves ``scan_mode`` free with the
budget of the other shift inputs, counted from the SDC's SCK reference register. It holds the two select inputs of
the root clock mux at the values that ``scan_mode`` gives them, because the mux's arcs depend on them. The run stops
on any endpoint left untimed, except those reached only from ``scan_in``, whose paths are false in func mode.

On T24 with R15's vault (release 1.5), ``make integrator-timing`` gives func SS setup +35.580 ps, func FF hold
+4.944 ps and shift FF hold +4.944 ps, each equal to sign-off's; flat timing gives +20.1, +4.9 and +3.1 ps.

On T16 with R8's vault (slack in ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - ``make integrator-timing``
     - sign-off
     - ``make flat-timing``
   * - func
     - SS
     - setup
     - +11.542
     - +11.542
     - +11.5
   * - func
     - SS
     - hold
     - +15.550
     - +15.550
     - +15.5
   * - func
     - FF
     - setup
     - +282.880
     - +282.880
     - +282.9
   * - func
     - FF
     - hold
     - +4.592
     - +4.592
     - +4.6
   * - shift
     - SS
     - setup
     - +4,404.811
     - +4,404.810
     - +4,402.5
   * - shift
     - SS
     - hold
     - +9.524
     - +9.524
     - +10.3
   * - shift
     - FF
     - setup
     - +4,533.711
     - +4,533.712
     - +4,530.7
   * - shift
     - FF
     - hold
     - +4.592
     - +4.592
     - +4.4

The sign-off figures are those of T16's ``signoff run``, and the flat figures those of ``make flat-timing`` on the same
build. Every figure of the integrator equals sign-off's to 0.001 ps. Release 1.1's own run of this target read
+10.296 ps for shift hold at SS, because it chose the SCK reference register in its own session and left the root
clock mux free. Hold at SS through the vault pins, against flat timing:

.. list-table::
   :header-rows: 1

   * - mode
     - hold at SS through the vault pins
     - ``make integrator-timing``
     - ``make flat-timing``
   * - func
     - worst path
     - +74.887 (into ``u_vault_1/dfi_dat_rddata[93]``)
     - +73.6 (the same path)
   * - func
     - worst path from a vault output
     - +94.484 (``u_vault_3/rbuf_wr_data[49]``), +116.170 on the late view alone
     - above +81.6, none among its 10 worst
   * - shift
     - worst path
     - +33.868 (into ``u_vault_0/scan_in[5]``)
     - +34.7

The worst hold through the vault pins at SS is a path into a vault input, whose check is the same in both views. The
worst path out of a vault reads 21.7 ps less slack on the early view than on the late view alone, which is how the
top was timed from the release 1.1 hand-off at SS. Flat timing's boundary report lists only its 10 worst paths, so
the flat slack of that path was not read.

Limits of the views
-------------------

- **Characterization slew.** A data pin's checks are not valid beyond the slews of their table. The clock pin was
  characterized at one slew per corner, so the views do not follow a slower ``ck_cmd`` edge than the one given
  above. The chip must drive ``ck_cmd`` at least that sharply or allow for the difference itself.
- **Checks and arcs.** Only the setup and hold checks are tables over the data pin's slew, and they
  already hold the block's own 5% derates. The output arcs come from ``write_timing_model``. They are tables over
  the output load alone, taken at the characterized clock slew and without derates, so the chip's derates apply to
  them as to any cell. The clock tree arcs are single values, ``min_clock_tree_path`` for the earliest register and
  ``max_clock_tree_path`` for the latest, and are the same in the early and the late view.
- **Early and late views.** A view's output arcs hold one arrival, so hold read from a late view and setup read from
  an early view are optimistic. The difference between the views is up to 25.6 ps at SS, 17.1 ps at TT and 12.8 ps
  at FF for the vault (R8), and up to 38.1, 26.3 and 20.3 ps for the top (T16). A timer that cannot take a min and
  a max library must time hold on the early view and setup on the late view in separate runs.
- **Reference registers.** The SDC of each corner names the register that sign-off chose at that corner on R8 and
  T16. Read with the views of another corner, it counts the port budgets from a register that may lie a few ps from
  that corner's mean. In shift mode the register is chosen with ``scan_mode`` left free, because OpenSTA with the
  kit's clock gate views would otherwise leave the registers behind the gates out of the mean. A rebuilt database
  needs new copies from ``make handoff``.
- **Divided-clock ports.** The Liberty views know only CK_CMD, so the checks and arcs of the ``lnk_*`` and
  ``dfi{k}_dat_*`` ports are against ``ck_cmd``. When the chip times the top from its Liberty, its constraints must
  give these ports the multicycles of their clock as the top's own SDC does for the vaults: 4 for setup and 3 for
  hold on ``lnk_*``, and 2 and 1 on ``dfi{k}_dat_*`` (``-start`` for outputs, ``-end`` for inputs), with the setup
  uncertainty of the divided clock, 141.2 ps and 70.6 ps.
- **Vault views against flat timing.** On T15 with R7's views, counted from the same port reference registers,
  the top reads no vault pin more than 2.0 ps more optimistically than flat timing over the 50 worst pins of each
  kind, mode and check (``u_vault_3/scan_in[6]``, shift setup at SS; func setup at inputs +1.1 ps, hold at FF
  +0.6 ps). Each vault's ``ck_cmd`` pin drives one clock buffer, so its lumped pin capacitance in the views (2.36 fF)
  loads the chip's driver as the flat netlist does. On T14, with 16.39 fF of root wires on the pin, the difference
  was up to 5.7 ps.
- **SRAM.** The kit's view of fakeram7_64x256 is typical only. Both SDCs derate its arcs by 10%, twice the 5% of the
  cells around it, and every timing figure through the macro is an estimate, as is the macro's power.

Crossing-alignment reports
--------------------------

The reports of every divided edge against the coincident CK_CMD edge, at both corners, are kept in
``runs/reports/``. They were written by ``make clock-report`` (with ``FLAT_LEVEL=vsc_vault`` for the vault alone)
and copied there. The limit is 60 ps.

.. list-table::
   :header-rows: 1

   * - file
     - made on
     - corner
     - worst crossing pair
   * - ``t14_clock_report_ss.txt``
     - run T14, the routed top flat with its routed vault copies
     - SS
     - 36.8 ps, CK_LNK to CK_CMD
   * - ``t14_clock_report_ff.txt``
     - run T14
     - FF
     - 26.0 ps, CK_LNK to CK_CMD
   * - ``r6_vault_clock_report_ss.txt``
     - run R6, the routed vault alone
     - SS
     - 12.9 ps, CK_DAT to CK_CMD
   * - ``r6_vault_clock_report_ff.txt``
     - run R6
     - FF
     - 14.0 ps, CK_DAT to CK_CMD

Estimates
---------

These figures are estimates and may move:

- cell counts
- every timing figure through the SRAM, whose view is typical only
- the SRAM's power, and the top's IR drop, which rests on it
