T7: top clock root, clock routing and the rebuilt top
====================================================

T7 rebuilt the top from its floorplan with the pin placement of T5's fixes, the SRAM grid's new halo and a new clock
root, and balanced the clock again on the global route. Trials on T6's placed database came first.

Clock root at the port
----------------------

On T6's global route the clock port net and the root mux took 262 ps before the first tree buffer. The placer had
put the mux (``u_clocks/u_root_mux/u_gate``) near the middle of the die, 180 um from the ``ck_cmd`` port on the
west edge, and the port net's repeater left it 230 ps of input slew::

     1   38.1   68.5   33.8   87.9 ^ u_clocks/u_root_mux/wire9877/Y (BUFx6f_ASAP7_75t_SL)
               231.6   75.9  163.8 ^ u_clocks/u_root_mux/u_gate/A1 (AO22x2_ASAP7_75t_L)
     3   22.3  150.6   98.5  262.2 ^ u_clocks/u_root_mux/u_gate/Y (AO22x2_ASAP7_75t_L)

The clock script now removes the repeater, moves the mux next to the port in SLVT and puts a BUFx12f beside it.
On the router's estimates the mux output is then at 25 to 30 ps and the drive buffer's output at 47 ps.

Clock nets at global route
--------------------------

The long clock nets still leave their path at global route. Each trial below ran the tree stage and a global route
without repair on T6's placement, and reads the router's estimates at SS:

==========================================  ================  ==================  =============  =========
trial                                       vault pins, place  vault pins, route   registers      setup
==========================================  ================  ==================  =============  =========
T6, old root, pin buffers in the channel    283 ps            417.7 to 484.3 ps   609.8 ps       -490.5 ps
root at the port, tree in the channel       232.0 to 232.7    515.0 to 685.4      577.3          -863.3
root at the port, trunk beside the SRAMs    234.3 to 235.8    655.7 to 720.4      604.8          -512.7
as above, clock nets also on M2 and M3      234.3 to 235.8    836.4 to 948.7      643.6          -694.0
==========================================  ================  ==================  =============  =========

The router's guides show why. With the trunk and branch buffers in the strips just above the SRAM row, the trunk
net between x = 84 and 206 um at y = 134.5 um went up to y = 243 um, and the root net to y = 237 um. Horizontal
tracks run out in the channel under the SRAMs and over the lower SRAM row, where the buses between the vaults and
the SRAMs turn, while the layers as a whole are a third used (M2 35.7%, M4 32.4%, M6 34.4%). Opening M2 and M3 to
the clock nets made them longer and slower. A global route of the clock nets alone, with every other net marked
special, crashed the router (signal 11), so clock nets cannot be routed first that way.

The flow therefore keeps the vault tree beside the SRAMs and the layer range M4 to M7 for clock nets, and the
global-route stage balances the top's registers against the vaults again on the router's estimates, by the
padding buffers that the tree stage uses, before any repair. The insertion delay that remains is measured below.

Rebuilt top
-----------

The top was rebuilt from its floorplan on commit 203036c's flow (the tree stage of 199d1b2). The SRAM grid's
smaller halo gives the rails of the row under each SRAM nine via stacks to M5 along the macro's width where they
had two; the drop itself is not measured yet, since sign-off's ir check needs the final database. Placement and
tree at SS on placement estimates:

==============================  ==================  ==================
figure                          placement           tree and hold
==============================  ==================  ==================
setup CK_CMD / CK_LNK           +0.1 / +26.5 ps     +22.7 / +48.8 ps
hold at FF, both modes          n/a                 +10.0 ps
cells, SLVT share               39,894, 8.1%        43,193, 7.6%
cell area, utilization          5,949 um2, 32.8%    6,350 um2, 35.0%
==============================  ==================  ==================

The vault clock pins arrived at 211.8 to 213.3 ps, the vault registers 11.7 ps before the top's, and hold repair
added 1,541 buffers in func mode and 478 in shift mode.

The first global route ended with 28 overflowed gcells after 50 rounds, in the link region above the west edge of
``u_write_buffer_1`` (M4 14, M6 7, M7 3, M2 2, M5 2), and the stage stopped (GRT-0116). With M2, M4 and M6 at an
adjustment of 0.15 in place of 0.25 the second global route had no overflow, 742 mm of wire, and took 12 minutes.
On its estimates the vault clock pins arrived at 709.2 to 804.7 ps and the vault registers 332.8 ps after the
top's, so the balance would have put about 330 ps of padding in front of the top's registers. The stage was
stopped there: an insertion delay near 950 ps is not a useful start for the detailed route.

Why the clock nets leave their path
-----------------------------------

Counting the guides that cross a vertical line shows the channel under the SRAMs full on every horizontal layer,
while the die as a whole is a third used. At x = 100 and 115 um (under ``u_read_buffer_1``), each 0.57 um gcell row
of the channel carries 9 to 11 nets on M4, 5 to 7 on M6 and 9 to 14 on M2, about the capacity that the adjustment
leaves. These are the buses from the vaults' north pins under each SRAM to the logic strip west of it. Any clock net
that must cross the channel horizontally is pushed over the SRAM row or into the link region.

Clock in the DFI channel
------------------------

Two more trials on T6's placement took the vault tree out of that channel. Its trunk, branch and one riser buffer
per vault stand in the DFI channel under the vault row, whose nets run vertically, and each riser crosses its vault
on M7 to the pin buffer above the vault pin. In the first trial a feed buffer at the channel's west end took the
clock down over vault 0 from the drive buffer at the port:

==============================  ================  ================
figure                          placement         global route
==============================  ================  ================
vault clock pins                330.3 to 330.9    478.2 to 480.1
registers' mean                 492.4             640.6
worst setup, before repair      +16.0             -504.7
==============================  ================  ================

The four vault pins now stay within 2 ps of each other on the router's estimates, and the nets from the trunk to the
pins follow their placement paths (trunk net 27.9 fF, riser nets 24.2 fF). Both sides lose about 148 ps on the feed
net alone: from the drive buffer at (4.3, 132.0) um to the feed buffer at (3.1, 3.4) um the router went up to
y = 167.6 um and east to the seam between vaults 0 and 1 before it came down, and the register tree's root net
from the same drive buffer crosses the channel too.

In the second trial the drive buffer fed only the feed buffer, and a riser over the seam between vaults 1 and 2
took the clock from the DFI channel up to the register tree's root. The vault pins stayed together (518.3 to
522.0 ps) but the feed net took 244 ps again (60.8 fF), and the registers' mean rose to 733.3 ps. The long clock
nets route cleanly where they run in the DFI channel or straight up across a vault on M7; what remains congested
is the way from the ``ck_cmd`` port, which stands on the west edge inside the crowded channel.

Next top run
------------

The clock enters where its nets can run: ``ck_cmd``, ``sck`` and ``scan_mode`` move to the south edge at the seam
between vaults 1 and 2, with the root mux and its drive buffer in the DFI channel. The vault tree stays in the DFI
channel with a riser per vault, as in the trials, and the register tree's root is fed by a riser over the seam.
This needs a new floorplan and placement. Vault pin arrival and the registers' mean are checked on the router's
estimates before any detailed route.
