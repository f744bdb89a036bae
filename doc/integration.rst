Aubagne-VSC integration notes
=============================

Aubagne-VSC is a hardened block of about 242 by 246 um that schedules four DRAM vaults. The logic die carries eight
copies. Each copy talks to the link transaction layer on its north edge and to four DFI PHYs on its south edge. Ports,
protocol rules and registers are specified in *Aubagne-VSC interface*, and the design in *Aubagne-VSC
specification*.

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

No divided clock leaves the block. Each divided interface carries its phase instead: ``lnk_phase`` and
``dfi{k}_dat_phase`` toggle at every rising edge of their clock. A neighbour clocks its side from the same PLL output
and takes its CK_LNK or CK_DAT phase from that port. It may run on CK_CMD with the phase as an enable, or make its own
divided clock with any duty cycle, as long as its rising edges fall on the CK_CMD edges that the phase port marks.
Both phase ports rest at 0 while ``rst_cmd_n`` is in effect, and ``lnk_phase`` keeps toggling through link resets,
so a neighbour must find the phase again after every ``rst_cmd_n``.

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
block has a synchronous reset. After ``rst_cmd_n`` the block keeps ``lnk_req_ready`` low for at least 512 + 1 +
``t_rp`` CK_CMD cycles while it brings the DRAM to a known state. The block sends no mode-register, calibration or
training command, so the PHY must have the DRAM initialised before ``rst_cmd_n`` is released.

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

``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains of about 700 flops each: bits 7 to 0 are the top's chains,
then 8 chains for each vault in vault order. ASAP7's scan flop has only an inverted output, so a bit's polarity at
``scan_out`` depends on its position in the chain. The test program must use the chain order from the stitched
netlist. Only the two modes above are timed.

Link partner
------------

- A transfer takes place at a CK_LNK rising edge at which valid and ready are both high. The partner holds a
  request's valid, header and data until it is taken, and the block does the same for a response.
- The block accepts nothing while ``rst_cmd_n`` or ``rst_lnk_n`` is in effect and until it raises
  ``lnk_req_ready`` again. Requests wait in order, so one that cannot be admitted holds back those behind it.
- After a link reset, responses to requests accepted before it never arrive, and their tags may be reused. This
  includes requests that the block had taken but not yet passed to a vault.
- Input and output delays at the link ports are 2.1 ns of the 4.706 ns CK_LNK period each, counted from the mean
  clock arrival at the block's port registers.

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
     - 470 ps output delay on CK_CMD, at most one command per cycle, RD and WR only in even cycles
   * - data timing
     - 940 ps input and output delay on CK_DAT
   * - refresh
     - per-bank REF, so the device must support refresh of one bank alone

The timing registers reset to values that suit the PHY and device modelled by the testbench. Software must write
the device's own values by configuration flits before the first read or write. The latencies must not be changed
while reads or writes are in flight, so software writes them while the vaults are idle.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``lnk_*``
     - 1,085
   * - south
     - ``dfi{k}_cmd_*`` and ``dfi{k}_dat_*``, vault 0 at the west, each vault's pins under it
     - 1,284
   * - south, in the DFI channel under vaults 1 and 2
     - ``scan_in`` and ``scan_out`` bits 23 to 16 (vault 1) and 31 to 24 (vault 2)
     - 32
   * - west, in the DFI channel
     - ``scan_in`` and ``scan_out`` bits 15 to 8 (vault 0)
     - 16
   * - east, in the DFI channel
     - ``scan_in`` and ``scan_out`` bits 39 to 32 (vault 3)
     - 16
   * - west, beside the link region
     - clocks, resets, ``scan_mode``, ``scan_en``, ``scan_in`` bits 7 to 0
     - 15
   * - east, above the SRAM column
     - ``scan_out`` bits 7 to 0
     - 8

Signals route on M1 to M7, and M8 and M9 carry the block's power, so no chip signal can cross the block.

Power
-----

M8 and M9 carry only power (VDD and VSS). The block's IR analysis feeds each rail at bumps on a 40 um pitch and
allows a static drop of 3% inside the block, 1% in each vault and 2% at the top. The chip's grid must feed the block
at least that densely, and any drop above the block's feed points comes on top of the 3%. For IR analysis each of
the eight SRAMs counts as 2 mW.

Hand-off views
--------------

``make handoff`` writes these views into ``build/flow_vsc_vault/handoff`` and ``build/flow_vsc_top/handoff`` from
the final databases of both levels. Each file name starts with its level (``LEVEL`` below).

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
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS, TT and FF, each written in a session with that corner alone
   * - netlist (Verilog)
     - ``LEVEL.v``
     -
   * - SPEF
     - ``LEVEL_ss_tt_ff.spef``
     - one extraction for SS, TT and FF, since the kit has a single RC set
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func and shift
   * - manifest
     - ``MANIFEST.txt``
     -

The manifest gives the size and SHA-256 checksum of every other file, with the commit that built them and whether
the checkout differed from it. It is written only when every file is present and not empty. ``make handoff-cases``
shows it refusing a folder with an empty LEF and one without its SPEF.

The Liberty views are characterized against CK_CMD alone, with port budgets and drivers left to the level above, so
registers behind a divided clock's gate count as CK_CMD registers. Every setup and hold check of a data pin is a
table over that pin's slew, from 5 to 250 ps, with 250 ps as the pin's max_transition. The checks are read from the
timer at six input slews under 5% derates, the scan inputs with the scan enable held at 1, and the FF view's output
arcs give the earliest arrival. The vault's hand-off Liberty is a copy of the views that the top's own flow and
sign-off read, whose clock pin is at 25, 20 and 15 ps (SS, TT and FF), the slews that the top's vault clock buffers
give it. The top's ``ck_cmd`` is characterized at 15.5, 9.9 and 7.0 ps, the slews that the constraints' driving cell
(BUFx4_ASAP7_75t_R) gives the pin with its routed load. ``sck`` and ``scan_mode`` take the same slews, because they
meet ``ck_cmd`` in the root clock mux. In both levels the scan enable is otherwise left free, so that the scan
inputs keep their arcs.

The netlist leaves out taps, fillers and decaps, which have no Liberty view. The GDS contains them. The kit ships no
layout for the SRAM macro (fakeram7_64x256), so the GDS refers to it by cell name only. The SDC of the top times
the ``dfi{k}_dat_*`` ports on CK_CMD with a multicycle of 2, because a vault drives and samples them only at CK_DAT
edges.

The SDC files count port budgets from the register nearest the mean clock arrival, which they choose with
``at_mean_arrival`` from the sign-off command's ``sdc.tcl``. They must therefore be read after the parasitics, with
``::clock_tree_built`` set and the clocks then propagated. ``make integrator-timing`` times the top in this way from
the two hand-off folders and the kit alone (``scripts/integrator_sta.tcl``, in OpenSTA), with setup at SS and hold
at FF in both modes. OpenSTA passes no rising edge through the CK_LNK clock gate while ``scan_mode`` is held at 1, so
in shift mode the script leaves ``scan_mode`` free with the budget of the other shift inputs. The run stops on any
endpoint left untimed, except those reached only from ``scan_in``, whose paths are false in func mode.

Estimates
---------

These figures are estimates and may move:

- cell counts
- every timing figure through the SRAM, since the kit's view of it is typical only and sign-off derates it by 10%
- FF clock latencies, which scale from SS by a ratio measured at the first clock tree
- the SRAM's power, taken as 2 mW per macro
