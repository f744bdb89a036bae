T21: the repaired top signed off
================================

T21 is the top of release 1.3: T20's routed database (``r12_t20_repair.rst``) taken through the routed ECO, the
final stage, sign-off, the hand-off folders and the own checks, in the same clone and ``build/`` as R12 and T20.
``make -k -j2 signoff`` was resumed there at commit d6d7ecd (its flow inputs equal b6a7c4d's) and again at 5c22994,
and make redid only the routed ECO and what follows it. The vault is R12's: its flow inputs have not changed since
a06615f, and ``signoff run signoff/vsc_vault.toml`` in this build read SIGNOFF PASS again, 27 groups, record
compared.

Timeline
--------

========  =======  =====================================================================================
UTC       commit   step
========  =======  =====================================================================================
12:41     d6d7ecd  resumed; vault sign-off (SIGNOFF PASS), then the top's routed ECO from its first phase
14:12              routed ECO: 326 edits listed; the detailed route stopped at 14:20 on DRT-1231 at
                   ``u_arbiter/entry_slot[8]`` SE, as in T20
14:38     5c22994  resumed with the apply phase repeated on a stop at a named pin; routed ECO from its first
                   phase again
14:50              attempt 1 stopped on ``u_arbiter/entry_slot[8]`` SE, attempt 2 on
                   ``u_link_rx/entry_data[134]`` SE; attempt 3 routed, 0 violations after 5 rounds (15:27)
15:27              top final database and GDS; hand-off folders of both levels (manifests "commit 5c22994e5c3c,
                   tree clean")
15:31              ``signoff run signoff/vsc_top.toml --record``: SIGNOFF PASS, 28 groups, 22 figures written to
                   ``runs/signoff.csv``
16:03              ``signoff run signoff/vsc_top.toml``, record compared: SIGNOFF PASS, 29 groups
17:40              own checks (below) and ``signoff run --release`` of both levels end
========  =======  =====================================================================================

The first top sign-off that make started at 15:31 was stopped before its end, so that the recording run could go
first: two ``signoff run`` are never run at once.

The routed ECO's stops
----------------------

Both pins named by DRT-1231 are scan-enable pins of SDFHx1 flops on scan-enable buffer nets that the ECO did not
touch. No edit lies within 30 um of ``u_arbiter/entry_slot[8]`` (at 95.5, 127.7 um); the nearest, on
``u_router/admitted`` SI, is at 71.6, 154.8 um. So the cause given in T20's record, a new delay cell beside the
pin, is wrong: the neighbour reroute of commit 33e9f57 (3,587 nets) did not change the stop. The router's pin access
reported no pin without an access point (``#stdCellPinNoAp = 0``), and the stop came in the first round of the
detailed route. ``flow/eco_route_apply.sh`` now runs the apply phase again from the ECO's input database with the
named pin's net routed again as well, up to four times; a pin named twice, a stop that names no pin or any other
failure ends the stage with an error. Each failed attempt cost about 8 minutes.

The 326 edits are delay cells: one for func-mode hold at FF (``u_router/admitted`` SI, +3.65 ps against the 4 ps
margin) and 325 for shift-mode hold at FF, nearly all from input ports (143 at ``u_link_rx/request_data``, 15 at
``request_header``, 161 at the vaults' ``dfi_dat_rddata`` pins, two at ``dfi_dat_rddata_valid``, three at vault
``scan_in`` pins and one at ``u_write_buffer_0/read_data``; worst -10.1 ps). The 96 endpoints listed at SS in shift
mode share those pins. The global-route stage repairs hold in
func mode only, which leaves these to the routed ECO (open, see the README).

Sign-off
--------

``signoff run signoff/vsc_top.toml`` on T21 (compared with the record): **SIGNOFF PASS**, 29 groups; lock, frozen,
antenna, rebuilt and faults had nothing to judge. Excerpt in ``runs/reports/t21_signoff_excerpt.txt``.

======================  ==============================  ==============================
figure                  T16 (release 1.1)               T21 (release 1.3)
======================  ==============================  ==============================
setup at SS (func)      +11.5 ps                        +11.4 ps, ``u_vault_0/rbuf_wr_en`` to
                                                        ``u_arbiter/read_data``
hold, worst             +4.59 ps (func FF)              +2.89 ps (shift FF, ``lnk_req_data[49]``)
hold, func FF           +4.59 ps                        +4.83 ps
cells, synthesized      40,152                          40,158
cells, placed           44,815                          46,353
cell area               6,564.1 um2                     6,797.0 um2 (sign-off), 6,906.0 um2 (area check,
                                                        tap and fill cells included)
wire                    565,262 um                      621,837 um
power, stream           81.63 mW                        82.30 mW
static IR drop          1.156%                          1.158% (8.1 mV, VDD at ``u_write_buffer_3``)
DRC, routing            0 on 125 of 625 windows, 0      0 on 125 of 625 windows, 0 router violations
mutants                 27/30, 20/20                    27/30, 19/20
======================  ==============================  ==============================

The wire grew by 10%: the SRAM clock pins now have buffers of their own, and the 326 delay cells of the ECO sit at
the north edge and at the vault inputs.

Own checks
----------

- ``make check-area``: vault 3 of 3 (64.0% utilization), top 15 of 15 (SLVT 8.3%, hold buffers 4.25% of cell
  area, 3,016 cells).
- ``make scan-shift``: vault 8 of 8 chains, top 40 of 40 chains, 26,761 scan flops shifted.
- ``make x-check``: no control output unknown from the end of reset to cycle 1,400.
- ``make check-floorplan-vsc_top``: 49 of 49, both bad cases refused; ``make handoff-cases``: three bad cases
  refused; ``make bench-cases``: the late PHY refused.
- ``make integrator-timing``: func SS setup +11.447 ps, func FF hold +4.827 ps, shift FF hold +2.893 ps, equal to
  sign-off's; boundary func FF hold +13.5 ps, shift FF hold +6.5 ps.
- ``make clock-report`` (top, flat; excerpts in ``runs/reports/t21_clock_report_ss.txt`` and ``_ff.txt``) and
  ``make clock-report FLAT_LEVEL=vsc_vault``: every item passes. CK_CMD's skew with the eight SRAM clock pins is
  85.6 ps at SS and 74.4 ps at FF (limit 100 ps; T16's routed pins, 96 to 145 ps early, gave 176.8 ps); the pins
  arrive 26.6 to 63.8 ps (SS) and 30.3 to 53.5 ps (FF) before the registers' mean. SCK in shift mode: 93.5 ps at
  SS, 75.0 ps at FF. The worst crossing pair is 59.3 ps at SS (CK_LNK to CK_CMD, ``u_link_rx/request_valid`` to
  ``entry_header[39]``), against the 60 ps limit. Vault: CK_CMD 17.0 and CK_DAT 14.9 ps at SS.
- ``make flat-timing``: func SS setup +11.2 ps at the vault boundary, func FF hold +4.8 ps; shift SS hold +8.2 ps,
  shift FF hold +0.7 ps, every verdict printed passes. The func boundary table (6 of 6 rows pass, worst +2.4 ps
  at ``u_vault_1/wbuf_rd_en``, setup at outputs) was made by the target's own command by hand, since the make that
  ran the own checks was stopped (below). The two shift-mode runs printed setup and hold and then searched through
  the vault pins: that search had not ended after two hours at SS and FF (T16: about 7 minutes), so the shift rows
  of the boundary table and the target's summary are missing. The cause is not known.
- ``make flat-cases``: all six bad cases refused, among them the new ``clock_sram_late`` (twelve buffers ahead of
  ``u_write_buffer_0``'s SRAM clock pin: CK_CMD's skew 300.7 ps, FAIL as required).

The make that ran the own checks was stopped at 16:57 with both shift-mode flat runs still searching, so that the
floorplan check, the hand-off cases and the integrator timing could run beside them; ``make clock-report`` was run
again on its own at 16:59.

``signoff run --release`` in this build: vault SIGNOFF PASS (27 groups), top SIGNOFF PASS (29 groups).

Not run
-------

The shift-mode half of ``make flat-timing`` did not end (above). One uninterrupted ``make -k -j2 signoff`` of the
final commit from an empty ``build/`` has not been run.
