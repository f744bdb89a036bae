S2: queue depth from the first synthesis
========================================

The plan sets ``QUEUE_DEPTH`` after the first synthesis to the value, within 16 to 48, whose vault comes nearest
26,000 cells. The plan's figure rests on 0.16 um2 a cell, so it also stands for about 4,160 um2.

The full vault was synthesized with the flow's settings (ORFS, hierarchical, no ABC adder map, LVT and RVT with SLVT
allowed) at depths 32 (S1) and 16 (S2). From the synthesis report::

    46258  5615.02 vsc_vault      (QUEUE_DEPTH 32)
    33234  4.07E+03 vsc_vault     (QUEUE_DEPTH 16)

=========  ========  ==========  =================================
depth      cells     area um2    note
=========  ========  ==========  =================================
32         46,258    5,615       the queue alone is about 15,400
16         33,234    4,070       nearest by count and by area
=========  ========  ==========  =================================

Depth 16 is the nearest by both measures, so ``QUEUE_DEPTH`` is 16. The counts are over the plan because ASAP7's
scan flop has only an inverted output and every flop brings an inverter, and because every register has a
synchronous reset. Nothing was added or taken out to move the count.

The plan's throughput line then asks for 20 cycles per line. The locked limit asks for 18, and the bench's stream run
measures 16.03 at depth 16, as it did at 32, because the link, not the queue, sets the rate of a streaming read.
