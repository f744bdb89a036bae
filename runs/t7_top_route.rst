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
