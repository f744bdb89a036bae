R12 and T20: the repair of release 1.2, laid out again
=======================================================

R12 (vault) and T20 (top) are one ``make -k -j2 signoff`` in a fresh clone with an empty ``build/``, started at
05:16 UTC at commit a06615f (the repaired RTL, the new bench phases, the DFI data constraints and the SRAM clock
bound of the tree stage). The clone was stopped and resumed in the same ``build/`` five times, each time after a
flow fix was committed and pulled, and make redid only the stages whose inputs had changed:

==========  =======  ==================================================================================
UTC         commit   what changed, and what make redid
==========  =======  ==================================================================================
06:09       40e0999  the top's DFI output multicycle without ``-from CK_CMD`` and the SRAM lead by a pin's own
                     buffer; the vault had been finished at a06615f (its routed ECO redone once after a stop)
06:29       e8554a1  SRAM pins inside the window judged every round; top tree stage redone
07:02       e1b5cc3  only further BUFx12f at global route (EST-0104 at the repair after a resize); top tree stage
                     redone to an identical database, global route redone
08:35       9ead5d1  the routed ECO's edit cap raised to 400; top routed ECO redone
10:35       33e9f57  the routed ECO also routes the nets beside each new cell; top routed ECO redone
10:58       b6a7c4d  the new cells are found as their nets' drivers (the resizer appends a number to a given
                     name, and the neighbour search stopped on ``invalid command name "NULL"``); routed ECO redone
==========  =======  ==================================================================================

The vault's flow inputs did not change after a06615f, so R12 is the vault of that commit.

Vault, R12
----------

``signoff run signoff/vsc_vault.toml --record`` wrote the new figures to ``runs/signoff.csv`` and read SIGNOFF PASS
(26 groups, record not compared); the next run in the same build compared them and read SIGNOFF PASS, 27 groups.

======================  ================  ===============
figure                  R8 (release 1.1)  R12
======================  ================  ===============
cells, synthesized      33,802            35,008
cells, placed           32,354            33,422
cell area               4,425.1 um2       4,558.2 um2
utilization             62.1%             64.0%
setup at SS             +31.3 ps          +31.1 ps
hold, worst             +2.66 ps          +6.13 ps (func FF)
static IR drop          0.413%            0.417%
power, stream           7.24 mW           7.26 mW
wire                    191,266 um        201,824 um
mutants                 30/30, 20/20      30/30, 19/20
======================  ================  ===============

The bank-owner term adds about 1,200 cells to the queue, which takes the vault from 62.1% to 64.0% of its locked
outline, the top of the 60 to 64% that the area check accepts.

Top, T20
--------

Tree stage: the SRAM pins climbed to 60 to 128 ps before the registers' mean on placement estimates, and their own
buffers brought seven of them to 32.6 to 47.1 ps. The eighth (``u_write_buffer_3``) stopped climbing late, 11.7 ps
after the mean, and was left there. At global route, after the vault balance (one padding buffer, vault registers
10.3 ps after the top's), two pins got one and two further BUFx12f, and the eight pins ended 11.1 to 46.4 ps before
the registers' mean of 390.5 ps. On release 1.2's flow (T16) the routed pins were 96 to 145 ps early.

The first global-route run stopped at the repair after the SRAM bound had resized a buffer between incremental
routes::

    Error: global_route.tcl, 62 EST-0104

With add-only steps at global route the stage passed. Its setup repair started at -66.9 ps on
``u_arbiter/read_data``, a single-cycle CK_LNK to CK_CMD path that now carries CK_LNK's 141.2 ps of setup
uncertainty (the rule that a path between clocks takes the larger of the two figures), and ended above its 20 ps
margin; detailed route finished with no setup endpoint for the routed ECO.

The routed ECO then listed 423 hold endpoints under its 4 ps margin, 326 of them at FF in shift mode (worst
-11.5 ps), from input ports to the ``u_link_rx`` request registers and to the vaults' ``dfi_dat_rddata`` pins, and
stopped at its cap of 60 edits. The global-route stage repairs hold in func mode only, and its vault balance put one
padding buffer ahead of the top's registers after the tree stage's shift-mode repair, which is the likely cause.
With the cap at 400 the ECO's detailed route stopped on a pin, taken at first for one beside a new delay cell (run
T21 found no new cell within 30 um of it, ``t21_top_release.rst``)::

    [ERROR DRT-1231] Pin u_arbiter/entry_slot\[8\]$_SDFFE_PP0P_/SE does not have access point

The ECO now routes again the signal nets of the standard cells beside each new cell. Its first run stopped on a
name lookup in that code, and the run after the fix had not finished when this record was written, so T20 has no
final database, sign-off, clock report or own checks.

Trial
-----

Before the release clone reached the top's tree stage, the new clock code was tried on release 1.2's placed top
(a clone of fe536cf to placement): it stalled for minutes in the clock arrival measure, whose exception tags carried
the new ``-from CK_CMD`` multicycle with every DFI output pin, and its padding buffers (BUFx2, 60 to 77 ps a step
into the SRAM's 25 fF clock pin) overshot the 30 ps window. Both led to commit 40e0999.

Not run
-------

The top's sign-off, the hand-off folders, flat timing, the clock report with the SRAM pins in the skew, the scan
shift simulation and the area check of this layout.
