# Aubagne-VSC

Aubagne-VSC is a refresh-aware DRAM bank scheduler with ECC scrub for four vaults of a memory cube's logic die. It takes
512-bit request flits from the link transaction layer, keeps the state of 16 banks in each vault, refreshes one bank at
a time across the 3.9 us interval, scrubs every line with a (72,64) SEC-DED code, and returns one response flit per
request under its tag, in completion order. It is built in ASAP7 for an 850 MHz main clock: a vault partition
(`vsc_vault`) hardened once and placed four times, and a top (`vsc_top`) with eight 64x256 SRAMs.

![vsc_top by region](runs/images/vsc_top_regions.png)

The routed top of run T24, 243.05 by 248.4 um: the four vault copies along the south edge (red), the eight SRAMs
in four columns above them (light blue), the buffer-port cells in the strips beside each column (orange), the link
pipeline, router and arbiter (blue) along the north edge and reaching down the strips, and the clock cells
(yellow). Pictures of the routed vault and top by threshold flavour are in `runs/images/`.

## Status

Release 1.5 is the released design: release 1.4's RTL, testbench and constraints, laid out again with the vault's
scan enable tree built by location, which brings the vault's utilization inside the area check's window, and with
the top's global-route stage routing afresh ahead of its hold repair. The vault is run R15 and the top run T24
(`runs/r15_t24_release.rst`). The figures in the first table come from one uninterrupted `make -k -j2 signoff` in a
fresh clone with an empty `build/`, started at commit 7b4bf21 and not touched while it ran (3 h 07 min): both levels
read SIGNOFF PASS with the record compared (vault 27 groups, top 29), `make handoff` wrote both manifests ("commit
7b4bf21c0ccd, tree clean"), and every own check passed. Both levels also read SIGNOFF PASS with
`signoff run --release` in that build. Later commits change records, documents and the testbench: the bench now
holds each vault's first PREA after `rst_cmd_n` to its cycle, *s* + `INIT_WAIT` + 1, where it allowed either of two
cycles, and a bench case shows it refusing an RTL copy whose PREA comes one cycle late (`make bench-cases`, in
`make ci`). One uninterrupted `make -k -j2 signoff` of that testbench's commit, 87611cd, from an empty `build/` (runs
R16 and T25, `runs/r16_t25_bench.rst`) read SIGNOFF PASS at both levels with the record compared, also with
`--release`, its gate-level simulation included, and every own check passed. R16 equals R15; T25's figures differ
from T24's (setup +30.6 ps, hold +3.7 ps, wire 589,809 um), although the flow's inputs are the same (see Open).
The first table keeps T24's.

Release 1.4 (runs R13 and T22) brought three repairs of release 1.3, which release 1.5 keeps:

- an overdue scrub read owns its bank only when it waits for no demand write. Before, a scrub read held behind an
  older write to its line owned the bank once overdue, the write could send no ACT or PRE, and neither ever went;
- `rbuf_wr_en`, `low_word_save` and `line_done` fall in every reset cycle, the divider's restart cycle included, so
  no handshake output of a vault is active from *s* + 1 (`rbuf_wr_en` was high in *s* + 1). Only `rbuf_wr_addr`
  keeps the restart-cycle exception, since it may change in even cycles only;
- the link request registers, and on `rst_cmd_n` the request queue, take a reset from CK_LNK registers that sample the
  top's first reset registers at the same edge as `lnk_req_ready`, and the router and the arbiter take that link reset
  one cycle later. The port therefore closes at the edge at which the logic behind it enters reset, at every divider
  phase and for both resets; before, that logic entered reset at *a* + 4 and the port took requests up to *a* + 7
  (`doc/interface.rst`, "Resets").

Each repair has a bench phase that fails on the RTL before it (`tb/vsc_tb.sv`: `scrub_waits_for_write` in run `timing`,
`read_cut_by_block_reset` in run `rst_cmd`, `reset_taken_with_port` in run `rst_lnk`). The top's ports cannot show the
second and third faults, so two RTL assertions judge them: `outputs_quiet_in_reset` (`vsc_vault`, no handshake output in
the cycle after a reset cycle) and `port_closed_in_reset` (`vsc_link_rx`, no transfer while the logic behind the port is
in reset). On the RTL before the repairs the first phase hangs a vault, and the two assertions fire in the other two
phases (`port_closed_in_reset` also in the existing `link_ready_at_block_reset`). The flat-timing check also ends again:
its searches through the vault pins leave out `scan_mode`, whose freed shift-mode arrival passes the clock gates and the
whole clock tree.

Release 2.0's clock gating and spare cells stand at commit 1cc3b3d (runs R11 and T19, `runs/r11_t19_gating.rst`) and
were set aside so that the repair goes first; they return on top of it.

Release 1.2 is commit 8d5cb06, and stays buildable from it: `git checkout 8d5cb06 && make -k -j2 signoff` builds
release 1.1 and its ECO from an empty `build/` (about 3 h 30 min). Its RTL and bench change,
`eco/refresh_postpone_2.patch`, runs at that commit only: the RTL now holds the change, so the new layout does not
need it, and it stays outside the default build and CI, as do the ECO configurations (`signoff/*_eco.toml`).
Release 1.2's figures come from runs R10 and T18 (`runs/r10_t18_release.rst`), release 1.1's from R8 and T16
(`runs/r8_t16_release.rst`, commit bd8ae70), release 1.0's from R6 and T14 (commit 53bb309); `runs/runs.rst` names
every run.

Release 1.5 (runs R15 and T24, `runs/r15_t24_release.rst`, commit 7b4bf21):

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, extracted | WNS >= 0, uncertainty 3% of each period | vault +20.1 ps; top +35.6 ps (func) | R15, T24 (sign-off) |
| hold at SS, TT and FF, both modes | WNS >= 0, uncertainty 8 ps | vault +7.8 ps (func, FF), +8.2 ps (shift, FF); top +4.9 ps at FF in both modes (one SRAM data input) | R15, T24 (sign-off) |
| link ports, north edge | input and output delay 2.1 ns | constrained as specified; every port check passes | R15, T24 (sign-off, `slack`) |
| DFI command outputs, south edge | output delay 470 ps | constrained as specified; every port check passes | R15, T24 (sign-off) |
| DFI data, south edge | output and input delay 940 ps | constrained as specified, two CK_CMD periods at CK_DAT edges, CK_DAT's 70.6 ps of setup uncertainty; every port check passes | R15, T24 (sign-off) |
| clock skew per domain, SRAM clock pins included | 100 ps | vault CK_CMD 23.5, CK_DAT 48.8 ps (SS); top flat CK_CMD 90.8 ps with the eight SRAM pins, CK_DAT 51.9, CK_LNK 26.1 ps (SS), CK_CMD 72.1 ps (FF); SCK in shift mode 97.4 ps (SS), 75.0 ps (FF) | R15, T24 (`make clock-report`) |
| insertion delay | CK_CMD 600 ps, divided clocks 710 ps | vault CK_CMD 213.6, CK_DAT 220.2 ps (SS); top flat CK_CMD 415.2 (433.7 in shift mode), CK_DAT 421.8, CK_LNK 418.1 ps (SS) | R15, T24 (`make clock-report`) |
| divided edge against the coincident CK_CMD edge at every crossing pair, SS and FF | 60 ps | vault 34.3 ps SS, 20.8 ps FF (CK_DAT to CK_CMD); top flat 58.2 ps SS (CK_CMD to CK_LNK), 26.4 ps FF | R15, T24 (`make clock-report`) |
| hold-buffer share | under 8% of cell area per level | vault 1.51% (676 buffers), top 5.03% (3,468 buffers and delay cells) | R15, T24 (`make check-area`) |
| SLVT share | at most 25% of cells per level | vault 17.0%, top 8.6% (3,954 of 46,175) | R15, T24 (`make check-area`) |
| vault utilization | 62% | 63.6% routed, inside the area check's window of 60 to 64% | R15 (`make check-area`) |
| top channels | 10 um at most | south 4.32 um, under the buffer band 8.10 um, between vaults 0.02 um | T24 (`make check-area`) |
| routing layers | vault M1 to M6, top up to M7, M8 and M9 for power | vault: no signal net above M6; top: no signal net above M7 | R15, T24 (sign-off `routing`) |
| static IR drop | 3% per rail | vault 0.346% (2.42 mV); top 1.220% (8.54 mV, VSS) | R15, T24 (sign-off) |
| read latency, last DFI beat to response | 7 CK_LNK = 28 CK_CMD cycles | 22 | T24 (bench `test=latency`) |
| sustained throughput, stream workload | 18 cycles per line (locked limit) | 16.03 | T24 (bench `test=stream`) |
| outlines (locked goals) | vault 7,382 um2, top 60,375 um2 | vault 60.75 x 121.5 um = 7,381.1 um2; top 243.05 x 248.4 um = 60,374.6 um2 | R15, T24 |
| vault cells (planned about 33,000 synthesized, 32,000 placed) | QUEUE_DEPTH nearest 26,000, within 16 to 48 | 16: 35,300 synthesized, 33,456 placed | R15 |
| top cells, own logic (planned about 40,000 synthesized, 45,000 placed) | estimate | 40,120 synthesized, 46,175 placed | T24 |
| DRC, router markers, LVS | none | vault 0 violations on 36 of 91 windows, LVS passes; top 0 violations on 125 of 625 windows, 0 router violations, LVS passes | R15, T24 (sign-off) |
| flat timing across the levels | WNS >= 0 | func SS setup +20.1 ps, hold +16.5 ps; func FF hold +4.9 ps; shift SS hold +7.9 ps, shift FF hold +3.1 ps | T24 (`make flat-timing`) |
| vault views against flat timing, 50 worst vault pins of each kind and mode | top at most 5 ps more optimistic | func: 6 of 6 rows pass, worst +2.7 ps (setup at outputs, `u_vault_2/rbuf_wr_en`); shift: 6 of 6 rows pass, worst +1.9 ps (setup at inputs, `u_vault_3/scan_in[7]`) | T24 (`make flat-timing`) |
| scan shift through every chain | every bit at scan_out | vault 8 of 8 chains; top 40 of 40 chains, 26,760 scan flops shifted | R15, T24 (`make scan-shift`) |
| mutants caught (30 drawn / 20 control) | 26 / 14 | vault 30/30 and 19/20; top 27/30 and 19/20 | R15, T24 (sign-off) |
| RTL coverage, lines and branches | 90% | vault 99.5% and 99.4%; top 99.6% and 99.4% | R15, T24 (sign-off) |
| no control output unknown after reset | four-state simulation | none unknown from the end of reset to cycle 1,400 (8 requests, 8 responses) | T24 (`make x-check`) |
| integrator timing from the hand-off folders | equal to sign-off | func SS setup +35.580 ps, func FF hold +4.944 ps, shift FF hold +4.944 ps, each equal to sign-off's | T24 (`make integrator-timing`) |

Release 1.2, on the ECO's databases (runs R10 and T18 from commit 9172216, equal to R9 and T17):

| figure | R8 / T16 (release 1.1) | R10 / T18 (release 1.2) | run |
|---|---|---|---|
| refresh postponement, window | 4 and 24 intervals | 2 and 20 intervals | bench `test=refresh_postpone` |
| setup at SS | vault +31.3 ps, top +11.5 ps | vault +31.6 ps, top +11.5 ps | R9, T17 (sign-off) |
| hold, worst corner and mode | vault +2.66 ps, top +4.59 ps | vault +2.34 ps (shift FF), top +4.59 ps (func FF) | R9, T17 (sign-off) |
| vault cells added, removed, resized, moved | n/a | 4, 4, 0, 0 | R9 (sign-off `frozen`) |
| vault nets rerouted | n/a | 36 (17 rewired, 19 neighbours) | R9 (sign-off `frozen`) |
| top cells and nets changed | n/a | 0 cells added, removed, resized or moved, 0 nets rerouted | T17 (sign-off `frozen`) |
| static IR drop | vault 0.413%, top 1.156% | vault 0.413%, top 1.156% | R9, T17 (sign-off) |
| sustained throughput, stream workload | 16.03 cycles per line | 16.03 | R9 (bench `test=stream`) |
| read latency | 22 cycles | 22 | R9 (bench `test=latency`) |

Closed:
- specification, interface, review table, integration notes, clock tree notes, Murphi models, reference model;
- RTL of both levels, frozen; the self-checking testbench; coverage and mutants in CI;
- constraints for both modes, every exception with its written reason and phase check (`doc/spec.rst`);
- both levels from synthesis to GDS by `make signoff`, with the routed ECO stages, and SIGNOFF PASS at both levels
  from a clean checkout (R3 and T11; R6 and T14 with the closure changes; R8 and T16 with the vault's clock pin
  buffer, release 1.1), for release 1.3 in a resumed build (R12 and T21), for release 1.4 in one make run
  whose clone was fast-forwarded to testbench, own-check and record commits while it ran (R13 and T22), and for
  release 1.5 in one uninterrupted make run of commit 7b4bf21 from an empty `build/`, with every own check passing
  (R15 and T24);
- the six repairs of release 1.3, each RTL repair with a bench phase that fails before it, laid out and signed off,
  with CK_CMD's skew at the top counting the SRAM clock pins (85.6 ps at SS, 74.4 ps at FF);
- the three repairs of release 1.4 (the overdue scrub's bank ownership, the read-return pulses in a reset, and the
  link logic's reset at the edge at which the port closes), each with a bench phase that fails before it, laid out
  and signed off (R13 and T22, and again in release 1.5, R15 and T24);
- the vault's utilization: the scan enable tree is built by location, at most 32 SE pins to a BUFx4 leaf in 9 um
  squares (`flow/scan_enable_tree.tcl`), which took the tree from 389 buffers (74.5 um2, R13) to 184 leaves and 15
  mids (20.3 um2) and the utilization from 64.4% to 63.6% (R15, `runs/r14_t23_scan_enable.rst`);
- `make flat-timing` ends in both modes and gives the whole vault boundary table, shift rows included (T24: 12 of
  12 rows pass, worst +2.7 ps);
- scan pins at the die edge nearest their vault, held to their sides by the top's floorplan check; func-mode scan
  paths false with their reason;
- every timing stage of the flow reads parasitics before constraints, as sign-off does;
- the hold margin before the route derived from the measured gap (`doc/clock_tree.rst`);
- slew-indexed vault views under the top's derates, with the FF view's outputs at the earliest arrival;
- `make handoff` with a manifest, and the top timed from the hand-off folders alone (`make integrator-timing`),
  which gives sign-off's setup and hold in both modes at SS and FF on T16, T21, T22 and T24; the hand-off SDCs read
  nothing outside their folder, and each corner has an early and a late Liberty at both levels
  (`doc/integration.rst`);
- the DFI read data's launch and capture phase asserted in the bench, with a PHY one period late refused
  (`make bench-cases`);
- the first PREA after `rst_cmd_n` held to cycle *s* + `INIT_WAIT` + 1 in every bench run, with *s* read from the
  phase ports' first toggles after the release; on an RTL copy whose vaults leave the wait one cycle late
  (`vsc_dfi_cmd.sv` line 66, `INIT_WAIT - 0` for `INIT_WAIT - 1`) the bench fails on each vault's first PREA, in
  cycle *s* + 514, and on nothing else (`tests/cases/init_wait_late.sh`, `make bench-cases`, in `make ci`); the
  check passes at sign-off in the bench and the gate-level simulation of both levels (R16 and T25);
- the cause of the vault's IR drop rise from R6 to R8 (the clock pin buffer east of the last M5 strap,
  `runs/r8_t16_release.rst`);
- release 1.2's refresh postponement as an ECO on release 1.1's databases, with its patch, directed test, frozen
  check, sign-off at both levels, hand-off folders and own checks (`make eco`, `make signoff-eco`);
- the crossing-alignment reports of both levels at SS and FF (`runs/reports/`, R7 and T15, equal on R8 and T16);
- the vault boundary table: one clock buffer beside the vault's `ck_cmd` pin keeps the pin's load to one buffer
  input (2.36 fF in the views, 16.39 fF before), and the top reads every vault pin within 2.0 ps of flat timing (T15, T16);
- the vault clock pin's view slews (11, 8 and 6 ps at SS, TT and FF) against the routed top: T16's pins receive 8.9
  to 9.7, 6.4 to 6.8 and 5.4 to 5.7 ps, as sign-off times them and flat (`make vault-pin-slew`,
  `runs/reports/t16_vault_pin_slew.txt`);
- proofs of two surviving top mutants (`make formal-mutants`, in `make ci`);
- own checks: floorplan, area (utilization, channels, SLVT and hold-buffer share), scan shift simulation, flat
  timing with the vault boundary table, the clock report and the hand-off manifest, each with bad cases that it
  must refuse (the clock report also on the top with one SRAM clock pin made late, `make flat-cases`).

Open:
- the top's global-route stage routes afresh ahead of its hold section's `repair_design`, because the incremental
  routes that this repair asks for stopped the installed OpenROAD with GRT-0183 ("heap underflow during 3D maze
  routing") on T23, and routing again after the error aborts the router. The fresh route passed in T23's second
  trial and in T24, with equal results; the error's cause inside the router is not known, and another design or
  floorplan may meet it elsewhere in the stage;
- the top's global-route stage's setup repair runs before the fresh route, yet it ended at +20.1 ps in the two runs
  without it (T23, and a trial from T23's tree-stage database) and at +28.4 ps in the two with it (a second trial
  from that database, and T24); the cause is not known (`runs/r14_t23_scan_enable.rst`,
  `runs/r15_t24_release.rst`). The vault's stages repeated exactly (R15 equals R14);
- the top's worst crossing pair is 58.2 ps at SS against the 60 ps limit (CK_CMD to CK_LNK, T24; 31.4 ps on T22):
  the CK_LNK registers now arrive 15.1 ps after the CK_CMD registers' mean, where on T22 they arrived 13.3 ps before
  it. The cause has not been traced (`runs/r15_t24_release.rst`);
- the global-route stage of the top repairs hold in func mode only, so the routed ECO takes the shift-mode hold
  endpoints at FF (T24: 276 delay cells, nearly all behind the DFI read-data and link request inputs); a shift-mode
  hold repair at global route is the fix. Hold at FF is the top's worst figure (+4.9 ps at sign-off in both modes,
  +3.1 ps in shift mode in flat timing, T24);
- the routed ECO's detailed route has stopped on a pin without an access point (DRT-1231) on scan-enable nets that
  it did not touch (T20, T21); the cause is not known, and the stage repeats itself with the named pin's net routed
  again. T22 and T24 routed on the first attempt; T25 stopped once, at `u_link_rx/entry_data[26]`'s SE pin, and
  routed on the second;
- SCK's shift-mode skew with the SRAM pins is 97.4 ps at SS against 100 ps (T24; 96.0 ps on T25, 94.7 ps on T22);
- the top's flow did not repeat T24 from 87611cd, whose flow inputs are 7b4bf21's: T25 ended at setup +30.6 ps
  (T24 +35.6), hold +3.7 ps at FF in shift mode (T24 +4.9), 46,124 placed cells (T24 46,175) and 589,809 um of wire
  (T24 586,340), and its global-route stage's setup repair ended at +27.9 ps (T24 +28.4). Every figure passes,
  and sign-off compared the record within its tolerance. T24's build was not on the machine that ran T25, so the
  first stage that differs is not known (`runs/r16_t25_bench.rst`). The vault repeated exactly (R16 equals R15);
- the rule that a path between clocks takes the larger setup uncertainty charges the single-cycle CK_LNK to CK_CMD
  paths (`u_link_tx/taken` into the arbiter) 141.2 ps; they were the top's worst paths at global route on T20;
- the vault's CK_DAT skew rose from 14.9 ps (R12) to 51.6 ps at SS (R13; 48.8 ps on R15), within the 100 ps limit;
  the cause has not been looked at;
- at T21's tree stage one SRAM clock pin (`u_write_buffer_3`) could not climb further and stayed 11.7 ps after the
  registers' mean on placement estimates; the bound only adds delay;
- surviving mutants with no catching test: vault `vsc_datapath.sv:450` (`rbuf_wr_addr` without its reset clear,
  which no port of the top shows while `rbuf_wr_en` is low; only an RTL assertion could catch it); top
  `vsc_rsp_arbiter.sv:234` (response timing only, traced equal at every port), `vsc_req_queue.sv:427` and
  `vsc_bank_fsm.sv:112` (not observable, by argument), and `vsc_scrub.sv:119`, which is reachable with a
  picking-order test aligned to the scrubber's pacing that has not been written;
- the views that the top's own flow and sign-off read still give one output arrival a corner (the latest at SS and
  TT, the earliest at FF), so hold read from them at SS and TT is optimistic; flat timing judges them, and the
  hand-off's early and late views carry both;
- after a link or block reset the DRAM model cannot tell which orphaned requests reached a vault, so for 3,000
  cycles it no longer tells a scrub read from a demand read held behind a write to the same line;
- sign-off's DRC runs the deck on the windows that its seed draws (vault 36 of 91, top 125 of 625 on R15 and T24);
- clock leaf nets are routed on the signal layers, since the global router keeps its clock layer range for nets
  that drive no register.

## Release 1.5

Release 1.5 hands over both levels as R15 and T24 built them from commit 7b4bf21 (hand-off manifests "commit
7b4bf21c0ccd, tree clean" at both levels). Release 1.4 is commit 6a0226b.
Changes since release 1.4, all in the flow:

- the vault's scan enable tree is built by location ahead of `repair_design` (`flow/scan_enable_tree.tcl`, sourced
  by `flow/cts.tcl` where `scan_enable_bin` is set, settings in `flow/vsc_vault/settings_route.tcl`);
- the top's global-route stage routes afresh ahead of its hold section's `repair_design`
  (`flow/vsc_top/global_route.tcl`, with the reason there);
- the cost and the gain: the vault's utilization falls from 64.4% to 63.6% and its setup rises from +14.8 to
  +20.1 ps; the top's setup rises from +22.7 to +35.6 ps and its worst hold from +3.3 to +4.9 ps, its wire rises by
  3.6% (565,714 to 586,340 um), its hold buffers by 451, and its worst crossing pair from 38.4 to 58.2 ps at SS.

## Release 1.4

Release 1.4 hands over both levels as R13 and T22 built them from the RTL and flow of commit 6a0226b (hand-off
manifests "commit a977302a3eb1, tree clean" for the vault and "commit 051adaba4abf, tree clean" for the top; the
commits between change no flow input). Release 1.3 is commit ed0ffaf. Changes since release 1.3:

- the three repairs listed under Status, with the bench phases `scrub_waits_for_write`, `read_cut_by_block_reset`
  and `reset_taken_with_port`, and the assertions `outputs_quiet_in_reset` and `port_closed_in_reset`;
- the interface states the plain rule that no port accepts a transfer while the logic behind it is in reset, the link
  ports' reset timing (`doc/interface.rst`, "Resets"), and an overdue scrub that waits for no demand write in the
  list of bank owners;
- `make flat-timing` leaves the vault `scan_mode` pins out of its path searches and ends again;
- the cost and the gain: the vault grows by 292 synthesized cells to 64.4% utilization and its setup falls from
  +31.1 to +14.8 ps; the top's setup rises from +11.4 to +22.7 ps, its shift-mode hold from +2.9 to +3.3 ps, its wire
  falls by 9% (621,837 to 565,714 um), and the worst crossing pair falls from 59.3 to 38.4 ps at SS.

## Release 1.3

Release 1.3 hands over both levels as R12 and T21 built them (the vault at commit a06615f, the top resumed up to
commit 5c22994, hand-off manifests "commit 5c22994e5c3c, tree clean"). Changes since release 1.2:

- six repairs:
  - a younger request never sends ACT or PRE to a bank whose oldest waiting entry wants the open row: a registered
    owner term in the queue's ACT and PRE eligibility (the oldest waiting entry of the bank, an overdue scrub, or the
    scrub), outside the picker's loop, and miss turns count bank owners only;
  - the link port registers take the top's first reset register, and at the start of `rst_cmd_n` CK_LNK keeps an
    edge within two cycles of the dividers' restart, so `lnk_req_ready` and `lnk_rsp_valid` follow by cycle *a* + 8
    at every divider phase and the request register is never overrun (`doc/interface.rst`, "Resets");
  - `column_held` states that no RD or WR leaves while the column hold is up;
  - no launch or capture register of the vault's 1:2 crossings loads in the divider's restart cycle, and their phase
    assertions stay on through a block reset;
  - the DFI data ports are timed against CK_DAT, with 70.6 ps of setup uncertainty, in every run that sees them (a
    virtual CK_DAT at the top and in flat timing), paths between clocks take the larger uncertainty of the two, and
    the vault's own DFI data budget leaves 70 ps to the top's port buffer and channel wire (`doc/spec.rst`,
    "DFI data budget");
  - the SRAM clock pins count in CK_CMD's skew in the clock report, and the clock stage and the global route bound
    their lead on the registers' mean to 20 to 50 ps with buffers of their own (`doc/clock_tree.rst`): on T21 they
    arrive 26.6 to 63.8 ps before the registers' mean at SS, and CK_CMD spans 85.6 ps with them (T16: 176.8 ps);
- each RTL repair has a bench phase that fails on the RTL before it (`tb/vsc_tb.sv`: `bank_owner`,
  `link_ready_at_block_reset`, `data_resets_close_together`, `block_reset_inside_data_reset`), and three more phases
  catch surviving mutants. The documents also take fourteen corrections of the interface and specification (read
  latency of the top 16 or 18 cycles, the first-command bound, refresh claims, fairness turns and others);
- release 1.2's refresh postponement is in the RTL, so the layout needs no ECO;
- the cost: the vault grows by about 1,200 cells to 64.0% utilization (release 1.2: 62.1%), the top by 1,538 placed
  cells (326 of them the routed ECO's delay cells) and 10% of wire; the top's worst hold falls from +4.6 to +2.9 ps
  (shift mode, FF), its setup stays +11.4 ps (+11.5);
- the routed ECO takes up to 400 edits, routes the nets beside each new cell again, and repeats its apply phase
  where the router stops on a pin without an access point.

## Release 1.2

Release 1.2 hands over both levels as R10 and T18 built them from a clean checkout of commit 9172216, the ECO of
R9 and T17 (commit 84a82ca) made again on release 1.1's databases. Changes since release 1.1:

- a due refresh waits for its bank at most 2 refresh intervals, and every bank is refreshed within 20 intervals
  (`doc/spec.rst`, "Refresh and scrub", with release 1.1's rule beside it); the RTL and bench change was
  `eco/refresh_postpone_2.patch` in commit 8d5cb06, which `make eco-src` applied to a copy in `build/eco/src`;
- the vault's ECO adds an AND3, an INV, an AND5 and a MAJ beside the refresh claim register and removes the four
  cells of the old condition, on base layers, since the block has no spare cells (a metal-only version would need
  one spare AND2, `runs/r9_t17_eco.rst`);
- the top keeps its released database and takes the vault's new views and GDS;
- the hand-off SDCs name their reference registers and read nothing outside their folder, one per mode and corner,
  and each corner has an early and a late Liberty (`doc/integration.rst`);
- the bench asserts the DFI read data's launch and capture phase at every vault.

## Release 1.1

Release 1.1 hands over both levels as built by R8 and T16 from commit bd8ae70, with the same hand-off
folders as release 1.0. `signoff run --release` reads SIGNOFF PASS on both levels of that build (vault 27 groups,
top 29). Changes since release 1.0 (first built as R7 and T15):

- one clock buffer beside each vault's `ck_cmd` pin drives both tree roots, so the views give the pin one buffer
  input; the vault boundary table passes (worst +2.0 ps, T14 +5.7 ps);
- the top's global-route clock balance legalizes once before it pads, since `insert_buffer` stopped on the detailed
  placer's empty grid there;
- the top's routed ECO lists hold endpoints at SS as well as FF, since sign-off judges both;
- the vault clock pin's slew on the routed top is measured by `make vault-pin-slew`, under the views' slews at
  every corner;
- the cost: the top's flat CK_CMD insertion rose from 388.4 to 431.2 ps at SS and its setup slack fell from +20.0 to
  +11.5 ps (both within their limits), and the routed ECO made 6 edits (T14 17).

## Release 1.0

Release 1.0 (commit 53bb309) hands over both levels of the block as built by R6 and T14. `signoff run --release` reads SIGNOFF PASS
on both levels of that build (vault 27 groups, top 29). `make handoff` writes one folder per level
under `build/` with the GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at each extraction corner and the
SDC of both modes, with a manifest of sizes, SHA-256 sums and the commit. `doc/integration.rst` gives the pins,
clocks, resets, DFI timing, scan, power and the limits of the views. Changes since the release of R3 and T11:

- each vault's scan pins sit on its south edge, and the top's scan ports at the die edge nearest their chain;
- the scan ports carry false paths in func mode, with their reason, in place of a half-period budget;
- the vault's views give every input check as a table over the input slew, under the top's derates;
- every timing stage reads parasitics before constraints, and the hold margin before the route follows the
  measured gap, so the top's routed ECO made 17 edits (T11 43);
- flat timing counts every port budget from the top's own reference registers and keeps the top's DFI data
  budgets, so that the boundary table compares the views alone;
- the testbench's DRAM model no longer mistakes a demand read for a scrub read after a link reset, and a new run
  with mixed traffic and four link resets (`test=mix_lnk`) is an extra bench of the top.

## Using it

The tools are those of the machine: `signoff` (the project's sign-off command), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys with Yices, OpenSTA (`sta`), Verilator, Icarus Verilog and KLayout, with
the ASAP7 kit. `make model` also
needs rumur, from Debian's package of that name.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the bench cases, early sign-off of both levels, the vault through its tree stage and views, the floorplan check and its bad cases, the mutant proofs |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the hand-off views and the own checks (hours; run with `-k`) |
| `make eco-src ECO_PATCH=FILE` | the ECO machinery's patched copy of the sources in `build/eco/src`, for the next functional change |
| `make eco ECO_PATCH=FILE`, `make signoff-eco` | that change as an ECO on the release's routed databases into `build/eco`, and its sign-off at both levels (`signoff/*_eco.toml`, whose frozen exceptions and goals are release 1.2's until the next change rewrites them) |
| `make eco-handoff`, `make eco-own-checks`, `make eco-integrator-timing` | the ECO's hand-off folders, its own checks, and the integrator's timing of its folders |
| `make vsc_vault-final`, `make vsc_top-final` | one level to its final database, GDS and timing reports |
| `make handoff` | GDS, LEF, netlist, SPEF, constraints of both modes and an early and a late Liberty at SS, TT and FF of each level, with a manifest |
| `make check-area`, `make scan-shift`, `make flat-timing`, `make clock-report`, `make x-check` | the own checks on the final databases |
| `make check-area-cases`, `make scan-shift-cases`, `make check-floorplan-cases`, `make flat-cases` | the bad inputs that each own check must refuse (`flat-cases`: the clock report on a damaged vault tree and on an SRAM clock pin made late at the top, flat timing on a cut SPEF, a black box and a lowered view) |
| `make check-floorplan-vsc_top`, `make handoff-cases`, `make bench-cases` | the top's floorplan check and the hand-off manifest, each with its bad cases; the read-data phase assertions against a late PHY, and the initialisation check against an RTL copy whose first PREA is one cycle late |
| `make formal-mutants`, `make formal-arbiter-trace` | the equivalence proofs of two surviving mutants, and the trace of the third |
| `make integrator-timing` | the top timed in OpenSTA from the hand-off folders alone, both modes at SS and FF |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |

`build/` holds every result and is rebuilt by `make` from committed files.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vsc_pkg.sv` holds `QUEUE_DEPTH` and the register defaults |
| `tb/` | the top-level testbench, the PHY and DRAM model, and the SRAM simulation model |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads, for the release and for the ECO machinery's patched copy |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | own checks and the bad inputs that they must refuse |
