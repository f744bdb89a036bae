T5: trial route and sign-off of the top
=======================================

To see the top's layout misses before the rebuilt vault reached it, T4's global route (run on the vault of R1, with
the tree builder's vault branches) was taken through detailed route, the threshold-swap ECO, fill and GDS with the
flow's current scripts, and through ``signoff run signoff/vsc_top.toml`` (every group but drc, which was still
running at this record). The run stands for the flow and floorplan, not for the final top: its vault and clock
tree are older than the top of run T6.

Routing and ECO
---------------

The detailed router took 37 minutes for its first pass on 6 threads (4,014 violations) and about 100 minutes in all,
and stopped with 18 violations, all at pins: ``ck_cmd`` and ``sck`` on M6 at the west edge against the M6 supply
straps, and the eight ``scan_out`` pins nearest the SRAM ``u_read_buffer_3``, which reaches the east edge, shorted to
the macro and its rails on M4. ``flow/vsc_top/pins.tcl`` now places the west and east pins on M4 alone and the scan
outputs above the SRAM column.

On extracted parasitics the routed top read -35.7 ps of setup at SS. The ECO's 21 threshold swaps brought it to
+11.9 ps, and 191 driver swaps took 757 pins over 240 ps down, but 164 pins stayed over the 250 ps limit: the
vault clock pins of the builder's branches (614 ps) and long nets across the SRAM columns (582 ps on a BUFx16f net of
54 fF).

Sign-off
--------

=============  ===========================================================================================
group          finding
=============  ===========================================================================================
structure      ``lnk_req_header[13:8]`` unread; they carry the ignored byte offset and are now under [[allow]]
electrical     164 pins over 250 ps at SS, worst ``u_vault_3/ck_cmd`` 614 ps
slack          hold -107 ps at SS, from ``scan_in[2]`` into ``u_read_buffer_0/sram_data[171]``; 946 endpoints at FF
lvs, routing   the pin shorts and spacing above
clocks         port skew 78.6 ps against 58.8 ps, the same SRAM port register
ir             VSS drop 2.31% against 2%, at a clock buffer in the channel below ``u_read_buffer_0``
=============  ===========================================================================================

Placement, size, design, grid, crossings, parasitics, corners, equiv, rtl, macros, bench, power, coverage,
exceptions, constrained, sdc and gatesim passed.

The hold miss and the port skew have one cause. A clock branch whose sinks lie on both sides of an SRAM runs on the
signal layers around it, and the leaf buffer of the SRAM port registers arrived 147 ps after its parent at FF. The
global router's estimates had shown it (T4, -76.5 ps), and the global-route stage repairs setup only. The top now
repairs hold and slew on the router's estimates in its own global-route script before the detailed route.
