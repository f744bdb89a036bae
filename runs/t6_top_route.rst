T6: top on the routed vault, global route
=========================================

The top was rebuilt on the views of the routed vault (run R2), with the vault clock H-tree, hold repair in both
modes and a 20 ps setup margin at global route, on commit e354880 (pins and global-route script as in T5).

Tree stage
----------

On placement estimates at SS the four vault ``ck_cmd`` pins arrived within 0.6 ps of each other (282.9 to
283.5 ps), the vault registers 5.7 ps after the top's (mean 443.2 ps), CK_LNK 2.1 ps before CK_CMD, and every SRAM
clock pin 39 to 92 ps ahead of the registers. Hold repair inserted 1,392 buffers in func mode and 420 more in shift
mode, and setup stood at +18.3 ps after it.

Global route
------------

The global route itself took 26 minutes with no overflow (M3 48.5%, M5 44.4% of the resources, 801 mm of wire), and
the stage 80 minutes in all. Its repair ended at -545 ps of setup, and the report on the router's estimates reads::

    clock        wns_ps       tns_ps    failing    hold_ps  hold_tns_ps    failing
    CK_CMD       -712.8    -250268.6       1663     -445.7    -530693.0       1944
    CK_LNK        114.0          0.0          0      -11.2        -11.2          1

Both ends come from the vault clock H-tree::

     2  103.0   24.0   62.6  324.8 ^ clock_vault_trunk/Y (BUFx12f_ASAP7_75t_L)
     2   67.9   93.2  519.7  844.5 ^ clock_vault_branch_0/Y (BUFx12f_ASAP7_75t_L)
               268.9   83.6  928.1 ^ u_vault_1/ck_cmd (vsc_vault)

The router took the H-tree's nets far out of the channel above the vault row: the guides of the west branch reach
y = 197 um, over the SRAM column, for pins 30 um from their buffer, and those of the trunk reach the north edge. The
vault pins of ``u_vault_0`` and ``u_vault_1`` then arrive 928 ps after the clock edge against 500 ps at the top's
registers, which fails setup from the vault outputs and hold into the vault inputs. The tree stage, on placement
estimates, could not see it.

Open for the next top run: keep the H-tree's nets in the channel or on the upper layers (a non-default rule or
layer range for those nets, or routing them before the global route), and check the vault pin arrival on the
router's estimates before the detailed route. The detailed route of this database was started to measure the
routed result; its figures are not part of this record.

Experiment: a buffer above each vault pin
-----------------------------------------

The clock script now puts a fourth BUFx12f right above each vault pin, so that the branch nets carry only buffer
inputs. On T6's placed database, through the tree and both hold sessions and a global route alone (28 minutes, no
repair), the router's estimates at SS read:

==================================  ===============  ==========================
figure                              T6, stage        with the pin buffers
==================================  ===============  ==========================
vault ``ck_cmd`` pins               up to 928 ps     417.7 to 484.3 ps
top registers' mean                 n/a              609.8 ps
worst setup, before repair          -821.5 ps        -490.5 ps
worst hold, before repair           n/a              -113.6 ps
==================================  ===============  ==========================

The pins now spread over 66 ps instead of 500 ps, but on the router's estimates every branch of the top's tree
is about 170 ps later than on placement estimates (registers' mean 443.2 ps after the tree stage), which points at
the clock nets' routes as a whole: leaf nets on the signal layers, and detours in the channels. The vault registers
would then sit about 616 ps behind the clock port, over the 600 ps limit. The next top run must route the clock on
the upper layers before it can close.

The clock root mux (``u_clocks/u_root_mux/u_gate``, an AO22x2 in LVT) takes 152 to 174 ps on those estimates, with
68 ps at its input and 21 to 22 fF of load, a third of the way to the registers.
