P1: vault placed at depth 16
============================

The vault was taken through the project's own floorplan, scan replacement, taps, power grid, global placement, scan stitching
and placement, with the outline of W = 60.75 um by 2W = 121.5 um (1125 sites by 450 rows). From the placement
report::

    clock        wns_ps       tns_ps    failing
    CK_CMD         79.7          0.0          0
    CK_DAT        195.9          0.0          0
    cells 30926
    SLVT 4658 (15.1%)
    cell area 4257.4 um2, macros 0.0 um2, core 7185.5 um2, utilization 59.3%

The worst path runs from the request port register through the queue's same-line compare into the dependency index
of an entry (about 20 cells). Eight chains of 555 flops were stitched by location. A trial global route of the placed
database left no overflow (M2 53%, M3 56% usage).

=============  ============  ============
figure         P0 (depth 32)  P1 (depth 16)
=============  ============  ============
CK_CMD WNS     +77.8 ps      +79.7 ps
CK_DAT WNS     +274.6 ps     +195.9 ps
cells          44,136        30,926
utilization    57.7%         59.3%
=============  ============  ============

Not yet measured: hold, the clock tree and its latency, routing, and utilization after the tree and hold repair,
which the outline aims at 62%.
