# Aubagne-VSC

Aubagne-VSC is a refresh-aware DRAM bank scheduler with ECC scrub for four vaults of a memory cube's logic die. It takes
512-bit request flits from the link transaction layer, keeps the state of 16 banks in each vault, refreshes one bank at
a time across the 3.9 us interval, scrubs every line with a (72,64) SEC-DED code, and returns one response flit per
request under its tag, in completion order. It is built in ASAP7 for an 850 MHz main clock: a vault partition
(`vsc_vault`) hardened once and placed four times, and a top (`vsc_top`) with eight 64x256 SRAMs.

![vsc_vault after routing](runs/images/vsc_vault_route.png)

The picture shows the routed vault of run R1 (cells by threshold flavour, wires and fill left out): 60.75 by 121.5
um, DFI pins on the south edge, the pins toward the top on the north edge.

## Status

The design is **not signed off**. The vault partition is routed and streamed to GDS. Its full `signoff run` passes
25 groups and fails slack alone (three items, listed in `signoff/pending`), so with the pending list it reads
SIGNOFF OPEN. The top has been taken through its clock tree, hold repair and global route on the final floorplan (runs T3,
T4: no overflow), but it has not been routed in detail yet, so it has no GDS and no full sign-off verdict. RTL freeze is declared (see `doc/spec.rst`). Figures come from
the runs named in `runs/runs.rst`, on the flow and RTL of the commit that adds them to this file.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, extracted | WNS >= 0 | vault -17.9 ps over 121 endpoints (TNS -833 ps), pending | R1 (sign-off) |
| hold at SS and FF, both modes | WNS >= 0 | vault func +11.6 ps (SS), +0.25 ps (FF); shift -3.4 ps at FF on 4 inputs, pending | R1 (sign-off) |
| top after the tree, estimated parasitics | WNS >= 0 | setup +31.7 ps (CK_CMD), +29.8 ps (CK_LNK); hold SS +18.2 ps, FF +9.7 ps | T3 |
| sustained throughput, stream workload | 18 cycles per line (locked limit) | 16.03 | bench `test=stream` |
| read latency, last DFI beat to response | 7 CK_LNK = 28 CK_CMD cycles | 22 | bench `test=latency` |
| vault cells (estimate 26,000) | QUEUE_DEPTH nearest 26,000 | 16: 33,777 synthesized, 31,964 placed | S2, R1 |
| vault utilization | 62% | 61.6% routed | R1 (sign-off placement figure) |
| top channels | 10 um at most | south 4.32 um, under the buffer band 8.10 um, between vaults 0.02 um | T3 (area check) |
| SLVT share | at most 25% of cells per level | vault 14.6%, top 7.7% | R1, T3 (area check) |
| hold-buffer share | under 8% of cell area | vault 0.82% (357 buffers), top 4.97% (3,139 buffers) | R1, T3 (area check) |
| vault clock latency and skew (vault alone) | 600 ps, 100 ps | 205.0 ps, 20.8 ps at SS | R1 (sign-off clocks figure) |
| CK_DAT against CK_CMD, vault means | 60 ps at every crossing pair | 12.5 ps between the means | C1 |
| CK_LNK and vault registers against the top's CK_CMD | balanced | 1.2 ps and 1.7 ps between the means | T3 |
| flat insertion, skew and crossing alignment, SS and FF | 600/710 ps, 100 ps, 60 ps | top at global route (T4) with the routed vault, SS: CK_CMD 646.9 ps and 171.6 ps of skew, CK_DAT 636.0 ps and 150.8 ps, CK_LNK 560.0 ps and 18.2 ps; CK_CMD against CK_DAT 14.7 and 18.0 ps, against CK_LNK 53.5 and 65.6 ps (fails); vault alone 15.0 and 18.3 ps | `make clock-report FLAT_STAGE=5_1_global_route FLAT_VAULT_STAGE=6_final` |
| flat timing across the levels | WNS >= 0 | same databases: setup -23.9 ps at SS (487 endpoints), hold -83.3 ps at SS and -77.3 ps at FF | `make flat-timing` (same stages) |
| static IR drop | 1% vault, 2% top | vault 0.238% (1.67 mV) | R1 (sign-off) |
| DRC, router markers, LVS | none | vault 0 and 0, LVS passes | R1 (sign-off) |
| scan shift through every chain | every bit at scan_out | routed vault 8 of 8; top 40 of 40 on the placed databases | `make scan-shift` |
| mutants caught (30 drawn / 20 control) | 26 / 14 | vault 29/30 and 20/20 | R1 (sign-off) |
| RTL coverage, lines and branches | 90% | 99.5% and 99.3% | R1 (sign-off) |
| no control output unknown after reset | four-state simulation | passes | `make x-check` |

Closed:
- specification, interface, review table, integration notes, clock tree notes, Murphi models, reference model;
- RTL of both levels, frozen; the self-checking testbench; coverage and mutants in CI;
- constraints for both modes; synthesis, floorplan, power grid, scan, placement, clock tree, hold repair, routing,
  routed ECO, fill and GDS of the vault; its views for the top;
- own checks: floorplan, area (utilization, channels, SLVT and hold-buffer share), scan shift simulation, each with
  bad cases that it must refuse.

Open:
- flat CK_CMD skew: the top's tree reaches the four vault pins between 319 and 440 ps, so the balance by the mean
  arrival leaves 150 to 170 ps of skew across the levels; the vault pins must be balanced to each other;
- shift mode: with `scan_mode` held at 1 by case analysis, the timer loses the rising edge behind every ICG clock
  gate, so the registers behind the gates see no rising SCK edge in shift mode (4,433 unconstrained endpoints flat);
  the shift constraints must leave the gates' test enable to the cell;
- the top: hold repair of the scan shift paths after global route (-76.5 ps at SS over 45 endpoints in run T4),
  detailed routing, ECO, GDS and its full `signoff run`; the flat timing and flat clock reports, which need it;
- the routed ECO stage closes the vault's setup with one threshold swap, but its routing of the swapped cell's nets
  does not finish yet (run E1);
- hold is repaired in func mode with the scan enable free, so the vault's shift-mode input hold misses stand;
- the checks of the vault's own units still start at the first reset value, so the top's gatesim, which runs the
  vaults as RTL from random register values, is expected to fail until the vault is rebuilt with the eight-cycle
  check enable that the top's units already have;
- `signoff/pending` lists every miss of the vault's last sign-off run with its figure;
- the top's own logic is about 40,000 synthesized cells against its 16,000 estimate (see `doc/spec.rst`);
- the locked cell limits (52,000 and 32,000) are twice the requirements' estimates of 26,000 and 16,000.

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
