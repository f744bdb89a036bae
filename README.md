# Aubagne-VSC

Aubagne-VSC is a refresh-aware DRAM bank scheduler with ECC scrub for four vaults of a memory cube's logic die. It takes
512-bit request flits from the link transaction layer, keeps the state of 16 banks in each vault, refreshes one bank at
a time across the 3.9 us interval, scrubs every line with a (72,64) SEC-DED code, and returns one response flit per
request under its tag, in completion order. It is built in ASAP7 for an 850 MHz main clock: a vault partition
(`vsc_vault`) hardened once and placed four times, and a top (`vsc_top`) with eight 64x256 SRAMs.

![vsc_top by region](runs/images/vsc_top_regions.png)

The routed top of run T12, 243.05 by 248.4 um: the four vault copies along the south edge (red), the eight SRAMs
in four columns above them (light blue), the buffer-port cells in the strips beside each column (orange), the link
pipeline, router and arbiter (blue) along the north edge and reaching down the strips, and the clock cells
(yellow). Pictures of the routed vault and top by threshold flavour are in `runs/images/`.

## Status

The last full sign-off of both levels is one `make signoff` from a clean checkout of commit bfe8bc9 (runs R3 and T11,
`runs/r3_t11_release.rst`): SIGNOFF PASS at each level, the vault with 26 groups passing, the top with 29, setup
+5.7 ps and hold +4.2 ps over every mode and corner. The closure changes that followed (`runs/r4_t12_closure.rst`)
move the scan pins to the die edge nearest their vault, make the func-mode scan paths false, have every timing stage
read its parasitics before the constraints, set the hold margin before the route from the measured gap, and give
the vault's views slew-indexed checks that carry the vault's own derates. The vault rebuilt with them reads SIGNOFF
PASS (run R4, 27 groups; `signoff/pending` is empty and the lock holds the frozen outlines as goals). The top rebuilt
with them (run T12) passes every layout and timing check that was run (setup +20.0 ps, hold +3.6 ps, routing, LVS,
IR, clocks, constraints; crossings after listing the scan inputs as static in func mode), but drc and the function
checks were not run on it and flat timing's summary did not finish, so T12 is not signed off, and no clean `make signoff` of the current
commit has been run. The table gives R4's figures for the vault and T12's or T11's for the top, as named. `runs/runs.rst` names every run.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, extracted | WNS >= 0 | vault +26.8 ps; top +20.0 ps (T11: +5.7 ps at `scan_out[18]`, a path that the func-mode constraints now declare false) | R4, T12 (sign-off, T12 in part) |
| hold at SS, TT and FF, both modes | WNS >= 0 | vault +2.6 ps (shift, FF); top +3.6 ps (T11 +4.2 ps) | R4, T12 (sign-off, T12 in part) |
| sustained throughput, stream workload | 18 cycles per line (locked limit) | 16.03 | R2 (bench `test=stream`) |
| read latency, last DFI beat to response | 7 CK_LNK = 28 CK_CMD cycles | 22 | R2 (bench `test=latency`) |
| vault cells (planned about 33,000 synthesized, 32,000 placed) | QUEUE_DEPTH nearest 26,000, within 16 to 48 | 16: 33,802 synthesized, 32,339 placed | R4 |
| top cells, own logic (planned about 40,000 synthesized, 45,000 placed) | estimate | 40,152 synthesized, 45,315 placed | T11 |
| outlines (locked goals) | vault 7,382 um2, top 60,375 um2 | vault 60.75 x 121.5 um = 7,381.1 um2; top 243.05 x 248.4 um = 60,373.6 um2 | R4, T11 |
| vault utilization | 62% | 62.1% routed | R4 (sign-off placement figure) |
| top channels | 10 um at most | south 4.32 um, under the buffer band 8.10 um, between vaults 0.02 um | T10 (area check) |
| SLVT share | at most 25% of cells per level | vault 14.6%, top 8.0% (3,612 of 44,885) | R4, T12 (area check) |
| hold-buffer share | under 8% of cell area | vault 1.85% (807 buffers), top 3.47% (2,283 buffers and delay cells) | R4, T12 (area check) |
| vault clock latency and skew (vault alone) | 600 ps, 100 ps | 195.9 ps, 20.3 ps at SS | R4 (sign-off clocks figure) |
| CK_DAT against CK_CMD at every crossing pair, vault | 60 ps | 14.9 ps at SS, 13.5 ps at FF | R2 (`make clock-report FLAT_LEVEL=vsc_vault`) |
| flat insertion, skew and crossing alignment across the levels, SS and FF | 600/710 ps, 100 ps, 60 ps | func SS: insertion 383.8 ps (CK_CMD), 371.0 ps (CK_DAT), 382.3 ps (CK_LNK); skew 70.3, 27.6, 28.8 ps; worst crossing pair 41.5 ps. func FF: 251.9 ps, 49.8 ps, 24.8 ps. shift: CK_CMD registers 396.9 ps at SS, 259.3 ps at FF, skew 70.3 and 49.8 ps | T10 (`make clock-report`, `runs/reports/`) |
| flat timing across the levels | WNS >= 0 | passes in both modes at SS and FF: func SS setup +8.9 ps (T8 -30.6 ps), hold +11.2 ps; func FF hold +2.2 ps, through the vault boundary +22.5 ps; shift SS hold +11.2 ps; shift FF hold +2.2 ps | T10 (`make flat-timing`) |
| static IR drop | 1% vault, 2% top | vault 0.276% (1.93 mV); top 1.21% on VDD and on VSS (8.5 mV) | R4, T11 (sign-off) |
| DRC, router markers, LVS | none | vault 0 and 0, LVS passes; top: router markers 0, LVS passes, DRC passes (sign-off ran the deck on 125 of the die's 625 windows) | R2, T10 (sign-off) |
| scan shift through every chain | every bit at scan_out | routed vault 8 of 8; routed top 40 of 40 | R4, T12 (`make scan-shift`) |
| mutants caught (30 drawn / 20 control) | 26 / 14 | vault 30/30 and 20/20; top 27/30 and 20/20, and of the three survivors two proved equivalent (`make formal-mutants`, one under stated register and PHY limits) | R2; top at commit df257ee (`signoff run --only ...,mutants`); proofs at commit a16df74 |
| RTL coverage, lines and branches | 90% | vault 99.5% and 99.4%; top 99.6% and 99.4% | R2, T10 (sign-off) |
| no control output unknown after reset | four-state simulation | passes | `make x-check` |
| vault views against flat timing, 50 worst vault pins of each kind and mode | top at most 5 ps more optimistic | before (T11, scalar views): up to +84.9 ps at vault inputs, +12.4 ps from outputs; T12 on R4's tabled views: six of eight rows pass, func hold from the DFI data outputs +24.2 ps and shift setup at the scan inputs +13.8 ps fail | T11, T12 (boundary table; `runs/r4_t12_closure.rst`) |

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
  timing with the vault boundary table, the clock report and the hand-off manifest, each with bad cases that it
  must refuse;
- scan pins at the die edge nearest their vault, held to their sides by the top's floorplan check (T12's placed
  top passes it, T11's fails it on 48 pins); func-mode scan paths false with their reason;
- every timing stage of the flow reads parasitics before constraints, as sign-off does;
- the hold margin before the route derived from the measured gap (`doc/clock_tree.rst`);
- slew-indexed vault views under the top's derates, with the FF view's outputs at the earliest arrival;
- `make handoff` with a manifest, and the top timed from the hand-off folders alone (`make integrator-timing`,
  on R3 and T11's databases: hold +4.152 ps as sign-off, setup +25.4 ps);
- proofs of two surviving top mutants (`make formal-mutants`, in `make ci`);
- timing exceptions listed with their reasons and phase checks (`doc/spec.rst`); integration notes.

Open:
- a clean `make signoff` of the current commit, with its before-and-after table against R3 and T11; until then the
  current commit is not signed off, and the hand-off views under `build/` predate the new pin plan;
- the boundary table of flat timing fails in two rows on T12: shift setup at the vault's scan inputs (+13.8 ps; on
  T11 every `scan_in` pin read 6.7 to 7.4 ps better at the top whatever its slew, about 2.5 ps of it from the port
  budget's reference register) and func hold from the DFI data outputs (+24.2 ps, where the top times them on
  CK_CMD with a multicycle and flat timing on CK_DAT); neither is explained;
- the SS and TT views give the latest arrival at the vault's outputs and the FF view the earliest, so hold at SS and
  TT and setup at FF read from the views are optimistic by up to 12 ps (R3); flat timing judges them;
- the vault's worst hold (+2.6 ps, R4) is a port path from `scan_in` into the first flop of its chain, whose budget
  counts from the register nearest the mean clock arrival, so the margin before the route does not reach it;
- the surviving top mutant `rtl/vsc_rsp_arbiter.sv:234` differs at the arbiter's ports after a link reset
  (`make formal-arbiter-trace`). At the top's ports it moves a response by one CK_LNK cycle, delays
  `lnk_req_ready` or swaps two responses, none of which the specification constrains; the link reset sweep of the
  bench reaches its window 4 to 7 times a run and passes with it. `vsc_req_queue.sv:292` is equivalent only under
  the register and PHY limits that its proof assumes;
- a scratch run of mixed read and write traffic with link resets failed the same way with and without the arbiter
  mutant (a scrub read out of order, scrub reads closer than `scrub_interval`); whether the bench's DRAM model or
  the design is at fault is not known;
- at block reset the vault's 1:2 write crossing is exercised in one CK_CMD period at its first CK_DAT edge, where
  the SDC gives two; `wrdata_en` is low at that edge, so the PHY takes no data from it;
- the DFI read data inputs have no check of their launch phase in the bench;
- the hand-off SDCs source `/opt/signoff/sdc.tcl` for `at_mean_arrival`;
- sign-off's DRC ran the deck on 125 of the die's 625 windows, the ones its seed drew (T11);
- clock leaf nets are routed on the signal layers, since the global router keeps its clock layer range for nets
  that drive no register.

## Using it

The tools are those of the machine: `signoff` (the project's sign-off command), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys with Yices, OpenSTA (`sta`), Verilator, Icarus Verilog and KLayout, with
the ASAP7 kit. `make model` also
needs rumur, from Debian's package of that name.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, early sign-off of both levels, the vault through its tree stage and views, the floorplan check and its bad cases, the mutant proofs |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` at both levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the hand-off views and the own checks (hours; run with `-k`) |
| `make vsc_vault-final`, `make vsc_top-final` | one level to its final database, GDS and timing reports |
| `make handoff` | GDS, LEF, netlist, SPEF, constraints of both modes and Liberty at SS, TT and FF of each level, with a manifest |
| `make check-area`, `make scan-shift`, `make flat-timing`, `make clock-report`, `make x-check` | the own checks on the final databases |
| `make check-area-cases`, `make scan-shift-cases`, `make check-floorplan-cases` | the bad inputs that each own check must refuse |
| `make check-floorplan-vsc_top`, `make handoff-cases` | the top's floorplan check and the hand-off manifest, each with its bad cases |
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
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | own checks and the bad inputs that they must refuse |
