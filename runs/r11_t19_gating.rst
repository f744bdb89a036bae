R11 and T19: release 2.0 base with clock gates and spare cells, to global route
===============================================================================

R11 (vault) and T19 (top) are the first runs of the release 2.0 RTL: release 1.2's function with 21 clock gates in
the vault and 18 at the top, and spare clusters placed before global placement. Both ran in one development
``build/`` with the sources of commits 82ae917 (vault) and 5b54756 (top), which differ in the views script only. The top took the
vault's views from R11's tree stage (``VIEWS_STAGE=4_2_hold``), as CI does. Neither run reached sign-off, so no power
figure of release 2.0 exists yet. The runs judge the gates at the tree stage and at global route, as planned, before
any detailed route.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1 (R8, T16)
     - R11, T19
     - gated flops
   * - vault
     - 33,802 cells, 4,110 um2
     - 30,973 cells
     - 1,928 of 4,441 behind 21 gates
   * - top
     - 40,152 cells
     - 39,721 cells
     - 5,196 of 9,012 behind 18 gates

``make check-gates`` on R11's placed vault passes all 21 group gates: every enable is one or two levels of logic
from CK_CMD or CK_DAT registers of the gate's own clock, and every test enable is ``scan_en``. Three candidates of
the plan failed that rule in the first RTL and stay free (the vault's DFI write register and read word, the top's
CK_LNK request payload). A fourth, the 16 queue entry gates' shared ``request_valid``, passes the rule but drives
16 enables: at the tree stage the worst setup path runs from it through an inverter with 14 loads (219 ps slew) to
the scrubber's line register.

Vault, R11
----------

.. list-table::
   :header-rows: 1

   * - stage, SS unless named
     - R8 (release 1.1)
     - R11
   * - placement: setup CK_CMD / CK_DAT, cells, utilization
     - +80.4 / +273.0 ps, 30,842, 59.1%
     - +59.2 / +280.1 ps, 29,073, 56.7%
   * - tree and hold repair: setup, hold SS / FF
     - +58.4 ps, +33.2 / +13.0 ps
     - +46.4 ps, +35.1 / +13.0 ps
   * - global route: setup CK_CMD / CK_DAT, hold FF
     - n/a
     - +32.2 / +113.8 ps, +9.7 ps
   * - global route: cells, cell area, utilization
     - n/a
     - 31,054, 4,354 um2, 60.6%
   * - global route overflow, wire
     - 0
     - 0, 248,376 um (M2 55%, M3 56%)
   * - spare clusters, cells
     - none
     - 18 on a 21.6 um grid, 252 cells
   * - final setup, hold, utilization
     - +31.3 ps, +2.7 ps, 62.1%
     - not reached

The spare clusters of R11's placed vault (magenta), each with its 20 um reach, drawn by ``make vsc_vault-spare-image``:

.. image:: images/vsc_vault_r11_spares.png

The clock stage built one branch below each gate and balanced it against the free registers. Its check, from
``reports/4_2_hold_clock_check.txt`` and ``5_1_global_route_clock_check.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage SS / FF
     - global route SS / FF
     - limit
   * - CK_CMD skew (1,821 of 4,036 registers gated)
     - 46.0 / 35.3 ps
     - 47.0 / 35.1 ps
     - 100 ps
   * - CK_DAT skew (131 of 427 gated)
     - 9.2 / 5.8 ps
     - 10.9 / 8.0 ps
     - 100 ps
   * - CK_CMD insertion, vault part
     - 256.5 / 165.7 ps
     - 262.4 / 168.7 ps
     - 420 ps (600 less 180 for the top's tree)
   * - worst crossing pair, CMD to DAT (1,200 of 1,509 with a gated end)
     - 41.2 / 16.5 ps
     - 42.6 / 17.7 ps
     - 50 ps before the route
   * - worst crossing pair, DAT to CMD (258 of 527 with a gated end)
     - 40.3 / 16.4 ps
     - 40.3 / 16.6 ps
     - 50 ps before the route

Both checks pass, but the SS pairs are four times R8's (10.9 ps routed) and the CK_CMD skew three times (15.4 ps).
The cause is in ``reports/4_1_clock_gates.rpt``: the entry gates' groups end up to 27 ps after the free registers,
because a group of 41 registers sits behind a BUFx2 padding step of about 24 ps, and the balance takes back a step
that does not bring the means closer. The CMD-to-DAT pairs are launched by those late entry registers. A finer
padding cell, or the entry gates one level lower with a smaller branch, is the next change.

The detailed route of R11 was started and stopped with the session: 12,176, 2,326, 1,899 and 414 violations after
the first four iterations, at about 10 minutes each on 8 threads beside the top's run and CI.

Top, T19
--------

T19 ran from synthesis through the tree and hold repair on R11's tree-stage views, and its global route was still
repairing when the session ended. ``reports/4_1_clock_gates.rpt`` gives each gate's group against the free
registers on placement estimates: 14 of 18 within 17 ps, the two link entry gates 31 and 35 ps late, and
``u_write_buffer_3``'s read data gate 58 ps late. The groups' arrivals are 537 to 715 ps, where T16's flat CK_CMD
insertion was 431 ps. The global route's clock balance reads the same:

::

  clock balance: vault registers -252.5 ps after the top's registers
  clock balance: registers' mean 724.7 ps
  [INFO RSZ-0034] Found 795 slew violations.
     0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -55.265 |   -16570.5 | ...

The top's tree is far too long with the gates: its registers arrive about 250 ps after the vaults', and the
registers' mean alone exceeds the 600 ps insertion limit. The gated branches sit at the depth of the free
branches, and the balance then pads every free register up to the latest gated group. The top's tree stage needs
the gates placed nearer their SRAM columns and a shallower branch below each, judged at the tree stage, before the
next global route. The top's tree-stage check is a report only, since its placement estimates read up to 20 ps
worse than the routed top; the global-route check gates the detailed route.

What was not run
----------------

- sign-off at either level, so power, IR drop, equivalence with the gates, gate-level simulation and the gating
  check at SS in sign-off;
- the detailed route and the ECO stage;
- the own checks in shift mode on a gated design other than the clock report (flat timing and the integrator's
  timing hold ``scan_en`` at 1 by case analysis, which stops the gated clocks in OpenSTA);
- the release run.
