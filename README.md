# Aubagne-VSC

Aubagne-VSC is a refresh-aware DRAM bank scheduler with ECC scrub for four vaults of a memory cube's logic die. It takes
512-bit request flits from the link transaction layer, keeps the state of 16 banks in each vault, refreshes one bank at
a time across the 3.9 us interval, scrubs every line with a (72,64) SEC-DED code, and returns one response flit per
request under its tag, in completion order. It is built in ASAP7 for an 850 MHz main clock: a vault partition
(`vsc_vault`) hardened once and placed four times, and a top (`vsc_top`) with eight 64x256 SRAMs.

![vsc_vault after routing](runs/images/vsc_vault_route.png)

The picture shows the routed vault of run R1 (cells by threshold flavour, wires and fill left out): 60.75 by 121.5
um, DFI pins on the south edge, the pins toward the top on the north edge.

![vsc_top after routing](runs/images/vsc_top_route.png)

The routed top of run T10, 243.1 by 248.4 um: the four vault copies along the south edge, the eight SRAMs in four
columns above them, the top's cells and wiring around them (shown as one colour at this scale).

## Status

Both levels are **signed off**. One `make signoff` from a clean checkout of commit bfe8bc9 (runs R3 and T11,
`runs/r3_t11_release.rst`) built both levels to GDS and read SIGNOFF PASS at each: the vault with 26 groups
passing, the top with 29 (drc, lvs, routing, ir, slack, electrical, clocks, bench, coverage, mutants, gatesim,
equiv and rtl among them; lock, frozen, antenna, rebuilt and faults not applicable), setup +5.7 ps and hold +4.2 ps
over every mode and corner. Its figures repeat those of the earlier runs R2 (vault) and T10 (top) exactly, and the
table below names those runs. `signoff/pending` holds one row of the project's own, which no check reads (the locked
cell settings, under Open). The top's rows of `runs/signoff.csv` are T10's. RTL freeze is declared (see
`doc/spec.rst`). Figures come from the runs named in `runs/runs.rst`; the hand-off crossing-alignment reports of
both levels are in `runs/reports/`. Commits after bfe8bc9 change only the testbench and the documents.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, extracted | WNS >= 0 | vault +28.7 ps; top +5.7 ps (`scan_out[18]`; T8 read -4.2 ps at `scan_out[8]`) | R2, T10 (sign-off) |
| hold at SS, TT and FF, both modes | WNS >= 0 | vault +2.2 ps (FF); top +4.2 ps (FF; T8 read -1.6 ps) | R2, T10 (sign-off) |
| sustained throughput, stream workload | 18 cycles per line (locked limit) | 16.03 | R2 (bench `test=stream`) |
| read latency, last DFI beat to response | 7 CK_LNK = 28 CK_CMD cycles | 22 | R2 (bench `test=latency`) |
| vault cells (estimate 26,000) | QUEUE_DEPTH nearest 26,000 | 16: 33,802 synthesized, 31,903 placed | R2 |
| vault utilization | 62% | 61.5% routed | R2 (sign-off placement figure) |
| top channels | 10 um at most | south 4.32 um, under the buffer band 8.10 um, between vaults 0.02 um | T10 (area check) |
| SLVT share | at most 25% of cells per level | vault 14.7%, top 7.5% (3,397 of 45,315) | R2, T10 (area check) |
| hold-buffer share | under 8% of cell area | vault 0.93% (404 buffers), top 3.31% (2,212 buffers and delay cells) | R2, T10 (area check) |
| vault clock latency and skew (vault alone) | 600 ps, 100 ps | 200.1 ps, 21.1 ps at SS | R2 (sign-off clocks figure) |
| CK_DAT against CK_CMD at every crossing pair, vault | 60 ps | 14.9 ps at SS, 13.5 ps at FF | R2 (`make clock-report FLAT_LEVEL=vsc_vault`) |
| flat insertion, skew and crossing alignment across the levels, SS and FF | 600/710 ps, 100 ps, 60 ps | func SS: insertion 383.8 ps (CK_CMD), 371.0 ps (CK_DAT), 382.3 ps (CK_LNK); skew 70.3, 27.6, 28.8 ps; worst crossing pair 41.5 ps. func FF: 251.9 ps, 49.8 ps, 24.8 ps. shift: CK_CMD registers 396.9 ps at SS, 259.3 ps at FF, skew 70.3 and 49.8 ps | T10 (`make clock-report`, `runs/reports/`) |
| flat timing across the levels | WNS >= 0 | passes in both modes at SS and FF: func SS setup +8.9 ps (T8 -30.6 ps), hold +11.2 ps; func FF hold +2.2 ps, through the vault boundary +22.5 ps; shift SS hold +11.2 ps; shift FF hold +2.2 ps | T10 (`make flat-timing`) |
| static IR drop | 1% vault, 2% top | vault 0.279% (1.96 mV); top 1.21% on VDD and on VSS (8.5 mV) | R2, T10 (sign-off) |
| DRC, router markers, LVS | none | vault 0 and 0, LVS passes; top: router markers 0, LVS passes, DRC passes (sign-off ran the deck on 125 of the die's 625 windows) | R2, T10 (sign-off) |
| scan shift through every chain | every bit at scan_out | routed vault 8 of 8; routed top 40 of 40 | R2, T10 (`make scan-shift`) |
| mutants caught (30 drawn / 20 control) | 26 / 14 | vault 30/30 and 20/20; top 27/30 (one more proved equivalent) and 20/20 | R2; top at commit df257ee (`signoff run --only ...,mutants`; T10's sign-off read 19/20 before the overdue-scrub test) |
| RTL coverage, lines and branches | 90% | vault 99.5% and 99.4%; top 99.6% and 99.4% | R2, T10 (sign-off) |
| no control output unknown after reset | four-state simulation | passes | `make x-check` |

Closed:
- specification, interface, review table, integration notes, clock tree notes, Murphi models, reference model;
- RTL of both levels, frozen; the self-checking testbench; coverage and mutants in CI;
- constraints for both modes; the vault from synthesis to GDS and its sign-off; its views for the top;
- the top from synthesis to a routed database and GDS with all four vaults placed, and its sign-off (SIGNOFF PASS on
  runs T9 and T10); the routed ECO stage with new cells (`flow/vsc_top/eco_route.tcl`);
- the hand-off crossing-alignment reports of both levels at SS and FF (`runs/reports/`);
- `make signoff` from a clean checkout to both GDS and SIGNOFF PASS at both levels (R3 and T11, about five hours);
- flat timing in both modes at SS and FF, and the flat clock report in both modes at SS and FF, within every
  target (T10); scan shift through all 40 chains of the routed top (T10);
- own checks: floorplan, area (utilization, channels, SLVT and hold-buffer share), scan shift simulation, flat
  timing and the clock report, each with bad cases that it must refuse.

Open:
- the vault's timing views are characterized from a sharp edge with scalar setup constraints, so the top's timer
  does not see the cost of a slow edge at a vault input: on T8 the top's sign-off read +45.9 ps where flat timing
  read -30.6 ps (`scan_in[37]` into vault 3). The routed ECO buffers such inputs and swaps their drivers (flat +8.9
  ps on T10), but only flat timing judges them; the scan ports still cross the die from the west edge to vault 3 at
  the east end;
- three mutants of the top's draw that the bench does not catch (`signoff run --only ...,mutants` at commit
  df257ee; the same three as on T10). Each was given new tests, which the mutant also passes, and each looks
  unobservable at the ports by the reasoning below, which no proof backs:
  - `rtl/vsc_rsp_arbiter.sv:234` (`(older[e] & ~in_flight) == '0` stuck at 0): the arbiter then picks no entry in
    the cycle that the reading entry moves on, and picks it one cycle later, which still leaves the read three
    cycles for its two buffer-port grants, since the vault writes the buffer only in every other cycle. The
    `backlog_leaves_at_link_rate` check (stall test) and the single-vault rate at both CK_LNK phases of the
    returning lines (stream test) read the same with and without it (0 gaps, 8.11 cycles a line);
  - `rtl/vsc_req_queue.sv:426` (`rst_cmd` stuck at 0 for vault 3's `epoch` registers): `epoch` of an entry is read
    only while its `done` bit is set, `done` is reset, and an entry is always written, `epoch` included, before it
    can be done;
  - `rtl/vsc_req_queue.sv:292` (bit 0 of `read_count` stuck at 1 in vault 1's `read_space`): 14 reads in flight
    instead of 15. The single-vault stream at the longest read latency (62) and the slowest PHY (8 CK_DAT cycles)
    runs at 8.10 cycles a line both ways; with the limit lowered by hand it stayed at 8.10 down to 12 reads in flight
    and fell to 8.81 at 11, so the register limits (`t_ccd` at least 8, `read_latency` at most 62) keep a vault
    under 14;
- sign-off's DRC ran the deck on 125 of the die's 625 windows, the ones its seed drew;
- vault hold at FF is +2.2 ps alone; flat at the top the vault boundary reads +22.5 ps of hold at FF in func mode;
- hold at FF before the route: the hold stage's 10 ps on placement estimates left 25 endpoints under 4 ps after the
  route, mended only by the routed ECO's delay cells;
- clock leaf nets are routed on the signal layers, since the global router keeps its clock layer range for nets
  that drive no register;
- the flow's own stages before the final report (tree, hold, global route, the threshold-swap ECO) still read the
  constraints before the parasitics, so their port budgets may refer to another register than sign-off's; only the
  final report and the routed ECO stage follow sign-off's order;
- the top's own logic is about 40,000 synthesized cells against its 16,000 estimate (see `doc/spec.rst`);
- the locked cell settings (52,000 and 32,000) are twice the requirements' estimates of 26,000 and 16,000; against
  the estimates, sign-off's size bar (1.5 times the setting) would fail the top (40,152 synthesized cells against
  24,000); listed in `signoff/pending` as a row of the project's own.

## Using it

The tools are those of the machine: `signoff` (the project's sign-off command), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 kit. `make model` also
needs rumur, from Debian's package of that name.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, early sign-off of both levels, the vault through its tree stage and views, the floorplan check and its bad cases |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the hand-off views and the own checks (hours; run with `-k`) |
| `make vsc_vault-final`, `make vsc_top-final` | one level to its final database, GDS and timing reports |
| `make handoff` | GDS, LEF, netlist, SPEF, constraints and one Liberty view per corner of each level |
| `make check-area`, `make scan-shift`, `make flat-timing`, `make clock-report`, `make x-check` | the own checks on the final databases |
| `make check-area-cases`, `make scan-shift-cases`, `make check-floorplan-cases` | the bad inputs that each own check must refuse |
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
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | own checks and the bad inputs that they must refuse |
