Runs
====

Every run that reached a stage of the flow, newest last. Setup slack is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, ideal clocks before the tree. Hold, DRC and routed figures wait for the clock tree and
routing. Cell counts include taps, port buffers and repair buffers.

===  =========  =======================  =====  ==============  ===  ====  ========  ===  =======================
run  level      stage reached            depth  WNS CMD / div   TNS  hold  overflow  DRC  area, cells
===  =========  =======================  =====  ==============  ===  ====  ========  ===  =======================
S1   vsc_vault  synthesis                32     n/a             n/a  n/a   n/a       n/a  5,615 um2, 46,258 cells
P0   vsc_vault  placement                32     +77.8 / +274.6  0    n/a   n/a       n/a  6,001 um2, 44,136 cells
S2   vsc_vault  synthesis                16     n/a             n/a  n/a   n/a       n/a  4,070 um2, 33,234 cells
P1   vsc_vault  placement, global route  16     +79.7 / +195.9  0    n/a   0         n/a  4,257 um2, 30,926 cells
T0   vsc_top    placement                16     +7.8 / +283.2   0    n/a   n/a       n/a  6,041 um2, 39,808 cells
T1   vsc_top    placement, global route  16     +12.6 / +81.5   0    n/a   0         n/a  5,981 um2, 39,866 cells
T2   vsc_top    placement                16     +21.1 / +123.9  0    n/a   n/a       n/a  5,941 um2, 39,840 cells
===  =========  =======================  =====  ==============  ===  ====  ========  ===  =======================

The divided clock is CK_DAT for the vault and CK_LNK for the top. "n/a" marks a figure that the stage does not give.
The global routes of P1 and T1 were trial runs on the placed databases, not stages of the flow.

Records: ``s2_queue_depth.rst`` (the sizing run), ``p1_vault_place.rst``, ``t1_top_place.rst`` (T1 and T2).
