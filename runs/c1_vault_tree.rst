C1: vault clock tree
====================

The placed vault was taken through the tree stage (``4_1_cts``), the fast-corner hold stage (``4_2_hold``), the
views for the top, global routing and detailed routing. Timing up to ``4_2_hold`` rests on parasitics estimated from
placement.

The tree builder made a CK_CMD register tree of 201 leaf buffers and a CK_DAT tree of 22 leaf buffers behind the
clock gate, and inserted no delay buffers. It balances the two register nets separately, so CK_DAT, which starts at
the gate's output, ended 27.1 ps after CK_CMD. The vault's clock script moved the gate's clock input one level up
the root tree::

    [INFO CTS-0098] Clock net "ck_cmd_regs"
    [INFO CTS-0100]  Leaf buffers 201
    [INFO CTS-0098] Clock net "ck_dat"
    [INFO CTS-0100]  Leaf buffers 22
    [INFO CTS-0036]  inserted 0 delay buffers
    clock balance: CK_DAT 27.1 ps after CK_CMD
    clock balance: gate above clkbuf_1_0__f_ck_cmd, CK_DAT 12.5 ps after CK_CMD

The first version of the balance procedure did not stop there. It climbed once more and overshot, then padded and
overshot the other way, and that run was stopped::

    clock balance: gate above clkbuf_0_ck_cmd, CK_DAT -12.6 ps after CK_CMD
    clock balance: padding buffer 1, CK_DAT 19.4 ps after CK_CMD
    make: *** [Makefile:101: build/flow_vsc_vault/4_1_cts.odb] Terminated

Here one level of the root tree or one padding buffer moved the gap by 15 to 32 ps, close to the whole band of plus
or minus 15 ps, so the procedure can step across it. It now stops inside the tolerance and takes back any step that
does not bring the two means closer.

Hold was repaired at SS in ``4_1_cts`` and at FF in ``4_2_hold``, each in a session with its corner alone::

    [INFO RSZ-0046] Found 48 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    [INFO RSZ-0046] Found 308 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 309 hold buffers.

From the SS report of ``4_2_hold``::

    clock        wns_ps       tns_ps    failing    hold_ps  hold_tns_ps    failing
    CK_CMD         54.5          0.0          0       27.8          0.0          0
    CK_DAT        228.7          0.0          0       31.1          0.0          0
    cells 31829
    cell area 4383.3 um2, macros 0.0 um2, core 7185.5 um2, utilization 61.0%

The FF report gives hold +10.0 ps on CK_CMD and +10.4 ps on CK_DAT. The worst setup path at SS runs from the
``rst_cmd`` register to a bank's ACT counter. The views written from this database hold a mean register latency of
175.6 ps (SS), 136.6 ps (TT) and 114.6 ps (FF), and the abstract blocks M1 to M6 over the vault.

Global routing ended without overflow after three extra iterations::

    M2              172504         99063           57.43%             0 /  0 /  0
    M3              254851        146227           57.38%             0 /  0 /  0
    M4              193438         35449           18.33%             0 /  0 /  0
    M5              188283         49707           26.40%             0 /  0 /  0
    M6              117705           686            0.58%             0 /  0 /  0

Repair on the routed estimate then added 135 buffers for 70 slew violations and found no setup violation. Detailed
routing went from 12,135 violations after the initial pass to 1,858 after the first optimization iteration and to
none after the seventh::

    [INFO DRT-0199]   Number of violations = 1858.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - CK_DAT mean after CK_CMD (builder alone, after balance)
     - 27.1 ps
     - 12.5 ps
   * - CK_DAT register arrival (builder alone, after balance)
     - 221.2 to 269.4 ps
     - 207.4 to 254.0 ps
   * - hold WNS at SS (before repair, ``4_2_hold``)
     - -14.3 ps
     - +27.8 ps
   * - hold WNS at FF (before repair, ``4_2_hold``)
     - -1.9 ps
     - +10.0 ps
   * - CK_CMD setup WNS (P1 ideal clocks, C1)
     - +79.7 ps
     - +54.5 ps
   * - CK_DAT setup WNS (P1, C1)
     - +195.9 ps
     - +228.7 ps
   * - cells (P1, C1)
     - 30,926
     - 31,829
   * - utilization (P1, C1)
     - 59.3%
     - 61.0%

What failed or was not checked:

- The stage's own log of ``4_1_cts`` in the build folder is empty now. The lines above are quoted from the console
  output of the run, and the database still matches the checksum that the run recorded.
- ``5_2_route`` failed twice. The first attempt stopped on ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``.
  The second finished routing with no violations and then stopped on ``[ERROR DPL-0050] No fillers found for RVTN``
  before it wrote the database. The routed database is now written before fill, and fill moves to the final stage.
  A third attempt was running when this record was written, so there is no routed database and no ``6_final`` report.
- No timing report was made after global routing, and nothing has been timed on extracted parasitics.
- The flow's reports do not give register-only skew, insertion delay, crossing alignment or shift-mode timing.
