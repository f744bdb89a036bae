C2: top clock tree
==================

The top was placed on the views of C1 and taken through the tree stage (``4_1_cts``) and the fast-corner hold stage
(``4_2_hold``). All figures rest on parasitics estimated from placement, and every path through a vault or an SRAM
rests on a timing model, so they are estimates.

The tree builder saw the four vault ``ck_cmd`` pins and the CK_LNK gate as the five sinks of one macro net. Its
latency balancing put a chain of 24 BUFx12f delay buffers (``delaybuf_*``) between the root mux and that branch. From
the log and the tree's latency report::

    [INFO CTS-0033] Balancing latency for clock CK_CMD
    [INFO CTS-0036]  inserted 24 delay buffers
     290.81         network latency u_write_buffer_2/read_data[212]$_SDFF_PN0_/CLK
             720.57 network latency u_vault_0/ck_cmd
             629.19 skew

The vault registers lie a further 175.6 ps behind their pins. In a trial on the placed database outside the flow the
top registers' mean was 335.4 ps and the CK_LNK registers' mean 746.8 ps. An earlier flow run that kept the chain
and padded the register branch began at ``vault registers 493.0 ps after the top's registers``. Each padding buffer
took about 17.6 ps off, and after 12 of them the gap was still 290.7 ps. That run was stopped while the CK_LNK gate
was climbing into the chain.

The top's clock script now removes the chain and balances from measured arrivals. It hangs the SRAM clock pins on the
register tree ahead of the registers, pads the early side of the root until the vault registers (pin arrival plus
175.6 ps) meet the top's registers, and balances the CK_LNK gate against CK_CMD. From the flow run::

    clock balance: vault and register trees part at net clk_cmd
    clock balance: vault registers 67.5 ps after the top's registers
    clock balance: 1 padding buffers, vault registers 42.1 ps after the top's registers
    clock balance: 3 padding buffers, vault registers 24.5 ps after the top's registers
    clock balance: 5 padding buffers, vault registers 6.9 ps after the top's registers
    clock balance: CK_LNK -75.1 ps after CK_CMD
    clock balance: padding buffer CK_LNK_padding_2, CK_LNK -12.6 ps after CK_CMD
    early sink: u_read_buffer_0/u_sram/u_macro at 366.7 ps, registers' mean 464.6 ps
    early sink: u_read_buffer_2/u_sram/u_macro at 474.5 ps, registers' mean 464.6 ps
    early sink: u_write_buffer_3/u_sram/u_macro at 480.8 ps, registers' mean 464.6 ps

Repair after the tree, at SS in ``4_1_cts`` and at FF in ``4_2_hold``::

    [INFO RSZ-0094] Found 247 endpoints with setup violations.
    [INFO RSZ-0046] Found 680 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 535 hold buffers.
    [INFO RSZ-0046] Found 3280 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -47.869 | -14289.481 | u_read_buffer_2/u_sram/u_macro/wd_in[226]
    [INFO RSZ-0032] Inserted 2767 hold buffers.

From the SS and FF reports of ``4_2_hold``::

    clock        wns_ps       tns_ps    failing    hold_ps  hold_tns_ps    failing
    CK_CMD         24.7          0.0          0       17.2          0.0          0
    CK_LNK         29.6          0.0          0       29.8          0.0          0

    CK_CMD        214.9          0.0          0        6.8          0.0          0
    CK_LNK        271.4          0.0          0        9.9          0.0          0

    cells 44291
    SLVT 3536 (8.0%)

The worst setup path runs from ``u_vault_3`` (``rbuf_wr_en``) into the arbiter. The worst FF hold path ends at an
SRAM data input of ``u_read_buffer_2`` behind one hold buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's tree
     - after the clock script
   * - delay buffers in front of the vault branch
     - 24
     - 0
   * - vault ``ck_cmd`` pin arrival
     - 720.6 ps
     - about 296 ps (464.6 + 6.9 - 175.6)
   * - vault registers after the top registers' mean
     - 493.0 ps
     - 6.9 ps
   * - top registers' mean
     - 335.4 ps (trial)
     - 464.6 ps
   * - CK_LNK registers' mean against CK_CMD
     - +411.4 ps (trial)
     - -12.6 ps
   * - spread in the CK_CMD latency report
     - 629.2 ps
     - 247.2 ps, SRAM pins included

What failed or was not checked:

- The first tree run stopped on ``Error: cts.tcl, 40 no clock arrival at 4 pins``, because the arrival procedure of
  that version found none at the vault pins. It now takes the midpoint of each pin's early and late arrival.
- A loop index named ``level`` in the top's clock script overwrote the flow's ``level`` variable, and the stage
  stopped on ``[ERROR STA-0340] cannot open 'constraints/2/func.sdc'``. The index is now ``climb``.
- The balance log counts five root padding buffers, but three were placed. The resizer appends a number to the
  requested name (``clock_root_padding_19900``), so the lookup of ``clock_root_padding_1/A`` failed
  (``[WARNING STA-0363]``) and the next insertion had no loads (``[WARNING RSZ-3015]``). The result is within the
  tolerance, but the padding chain and the take-back of a padding buffer both look buffers up by the requested name.
- Of the eight SRAM clock pins, two end 30.5 and 33.8 ps ahead of the registers' mean, two 50.8 and 54.0 ps ahead
  and two about 100 ps ahead. ``u_read_buffer_2`` and ``u_write_buffer_3`` end 9.9 and 16.2 ps after it. The FF hold
  repair found its worst miss at the SRAM of ``u_read_buffer_2``.
- The SS electrical report lists clock pins over the 250 ps slew limit: ``u_vault_3/ck_cmd`` 371.0 ps,
  ``u_write_buffer_3/u_sram/u_macro/clk`` 370.7 ps and ``u_vault_0/ck_cmd`` 355.4 ps. Pins on the ``scan_mode`` net
  reach 1,199.6 ps, among them the root mux gate and the CK_LNK gate's SE pin. The vault model does not depend on the
  slew at ``ck_cmd``, so the registers behind a slow vault pin arrive later than the balance assumed, by an amount
  not yet measured.
- The latest CK_CMD register (``u_write_buffer_3/read_data[238]``) is at 559.5 ps in the latency report, against a
  mean of 464.6 ps. Register-only skew, insertion delay, crossing alignment, shift mode and the hold-buffer share were
  not measured, and the top has not been routed.

T3: the same stages on the final floorplan
------------------------------------------

The first global route of C2 stopped with ``[ERROR DRT-0073] No access point for u_vault_1/cfg_addr[0]`` (and the
same pin of vaults 2 and 3). At a 60.75 um pitch each copy's M3 and M5 pins sat off the top's tracks by a different
amount, so the vaults now repeat every 60.768 um, a multiple of 0.144 um. The die is 243.054 um wide. The clock
script also gained a repair of the long clock wires left by the removed chain, and a repair of ``scan_mode``. From
the tree stage of T3::

    clock balance: vault registers 76.1 ps after the top's registers
    clock balance: 4 padding buffers, vault registers -1.7 ps after the top's registers
    clock balance: CK_LNK -81.1 ps after CK_CMD
    clock balance: padding buffer u_clocks/u_link_gate/CK_LNK_padding_39997, CK_LNK -1.2 ps after CK_CMD

.. list-table::
   :header-rows: 1

   * - figure, estimated parasitics
     - C2
     - T3
   * - setup at SS, CK_CMD / CK_LNK
     - +24.7 / +29.6 ps
     - +31.7 / +29.8 ps
   * - hold at SS / FF
     - +17.2 / +6.8 ps
     - +18.2 / +9.7 ps
   * - cells, cell area
     - 44,291, 6,457 um2
     - 44,233, 6,448 um2
   * - hold buffers (area check)
     - not measured
     - 3,139, 4.97% of cell area
   * - SLVT share
     - 8.0%
     - 7.7%

Six of the eight SRAM clock pins arrive 40 to 98 ps ahead of the registers' mean of 473.8 ps.
``u_read_buffer_2`` arrives with the registers (471.1 ps) and ``u_write_buffer_3`` 49 ps after them (523.2 ps), so
the climb by arrival is not yet enough for every SRAM.

T4: global route of T3
----------------------

The global router needed extra iterations against overflow and ended with none on any layer (M3 46%, M5 42%, M2 35%,
M6 36%, M4 31%, M7 21% of the resources, 784 mm of wire). Repair on the routed estimates then left, at SS::

    clock        wns_ps       tns_ps    failing    hold_ps  hold_tns_ps    failing
    CK_CMD         -4.4         -4.4          1      -76.5       -793.3         45
    CK_LNK         46.3          0.0          0       29.1          0.0          0

The hold misses are scan shift paths, timed here in func mode with the scan enable free: ``scan_in[2]`` and flop
outputs into the scan inputs of the SRAM port registers (``u_read_buffer_0/sram_data[171]`` at -76.5 ps), which
hold repair before the route did not see at these lengths. The stage repairs setup only, so hold repair on the routed
estimates comes next, ahead of detailed routing. Detailed routing of the top was not started.
