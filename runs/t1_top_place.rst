T1: top placed with four vault abstracts
========================================

The top was placed on its designed floorplan: the four vaults abutted along the south edge, one column of two
SRAMs above each vault at the column's east side, unrotated with their pins facing the logic strip, and the link
region along the north edge. The vaults come in as the LEF and Liberty views of P1. From the placement report::

    clock        wns_ps       tns_ps    failing
    CK_CMD         12.6          0.0          0
    CK_LNK         81.5          0.0          0
    cells 39866
    SLVT 3450 (8.7%)

=============  ============  ============
figure         T0             T1
=============  ============  ============
CK_CMD WNS     +7.8 ps       +12.6 ps
CK_LNK WNS     +283.2 ps     +81.5 ps
SLVT share     25.6%         8.7%
=============  ============  ============

T0 put 25.6% of the cells in SLVT, over the specification's 25%. T1 drops SLVT to 8.7% with CK_CMD still met. A
trial global route of T1 ended with no overflow on M2 to M7, after 21 extra iterations (13.5 minutes).

T2 is the same floorplan after the placement script's last changes: CK_CMD +21.1 ps, CK_LNK +123.9 ps, 39,840
cells, SLVT 8.7%. Its worst CK_CMD path runs from ``u_link_rx/read_pointer``, which selects about 550 bits, across
roughly 200 um to the SRAM port registers of column 3. It will lose slack after the tree and routing, and a copy of
the pointer per column, or a registered queue head, would shorten it.

The scan enable net is still unbuffered at both levels: the electrical report of T1 lists 9,742 pins of the top and 4,688
of the vault over the 250 ps slew limit, nearly all on ``scan_en``. Func-mode timing does not see it, because
``scan_en`` is held at 0 there, but shift mode and sign-off will. It must be buffered before the clock tree.

Not yet measured: the clock trees, hold, the SRAM hold repair, routing and the crossing alignment.
