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

The vault partition is **signed off**: `signoff run signoff/vsc_vault.toml` on run R2 (flow and RTL of commit
e354880) reads SIGNOFF PASS with every group passing and nothing pending. The top is **not signed off**, and has no
detailed route on the current flow. A trial sign-off run (T5, on an older vault and clock tree) listed pin
placement, hold and port skew at the SRAM port registers, slew on long nets and VSS drop under the SRAMs; the
fixes for all of them are in the flow. Run T7 rebuilt the top from its floorplan with them, with the clock root mux
at the `ck_cmd` port and a global route that keeps more horizontal tracks (no overflow). Its tree stage met setup
(+22.7 ps) and hold (+10.0 ps at FF) on placement estimates, but on the router's estimates the vault clock pins
arrived at 709 to 805 ps, because every clock net that leaves the west port has to cross the channel under the
SRAMs, whose horizontal tracks the vault-to-SRAM buses fill. Trials with the vault clock tree in the DFI channel
kept the four vault pins within 4 ps of each other on the router's estimates; the next top run moves the clock
ports to the south edge (see `runs/t7_top_route.rst`). RTL freeze is declared (see
`doc/spec.rst`). Figures come from the runs named in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, extracted | WNS >= 0 | vault +28.7 ps; top (trial) -35.7 ps before ECO, +11.9 ps after | R2 (sign-off), T5 |
| hold at SS, TT and FF, both modes | WNS >= 0 | vault +2.2 ps (FF); top (trial) -107 ps at SS on scan paths into SRAM port registers | R2, T5 (sign-off) |
| sustained throughput, stream workload | 18 cycles per line (locked limit) | 16.03 | R2 (bench `test=stream`) |
| read latency, last DFI beat to response | 7 CK_LNK = 28 CK_CMD cycles | 22 | R2 (bench `test=latency`) |
| vault cells (estimate 26,000) | QUEUE_DEPTH nearest 26,000 | 16: 33,802 synthesized, 31,903 placed | R2 |
| vault utilization | 62% | 61.5% routed | R2 (sign-off placement figure) |
| top channels | 10 um at most | south 4.32 um, under the buffer band 8.10 um, between vaults 0.02 um | T3 (area check) |
| SLVT share | at most 25% of cells per level | vault 14.7%, top 7.7% | R2, T3 (area check) |
| hold-buffer share | under 8% of cell area | vault 0.93% (404 buffers), top 4.97% (3,139 buffers) | R2, T3 (area check) |
| vault clock latency and skew (vault alone) | 600 ps, 100 ps | 200.1 ps, 21.1 ps at SS | R2 (sign-off clocks figure) |
| CK_DAT against CK_CMD at every crossing pair, vault | 60 ps | 14.9 ps at SS, 13.5 ps at FF | R2 (`make clock-report FLAT_LEVEL=vsc_vault`) |
| flat insertion, skew and crossing alignment across the levels, SS and FF | 600/710 ps, 100 ps, 60 ps | not measured on a routed top yet; on the router's estimates the vault clock pins arrive at 709 to 805 ps (flow of commit 203036c), and at 478 to 480 ps with the vault tree in the DFI channel (trial) | T7 |
| flat timing across the levels | WNS >= 0 | not measured on a routed top yet | |
| static IR drop | 1% vault, 2% top | vault 0.279% (1.96 mV); top (trial) VSS 2.31%, fails; the SRAM grid's fix is in the flow, not measured yet | R2, T5 (sign-off) |
| DRC, router markers, LVS | none | vault 0 and 0, LVS passes; top (trial) 18 router markers at pins, two pin shorts | R2, T5 |
| scan shift through every chain | every bit at scan_out | routed vault 8 of 8; top 40 of 40 on the placed databases of T3 | `make scan-shift` |
| mutants caught (30 drawn / 20 control) | 26 / 14 | vault 30/30 and 20/20 | R2 (sign-off) |
| RTL coverage, lines and branches | 90% | 99.5% and 99.4% | R2 (sign-off) |
| no control output unknown after reset | four-state simulation | passes | `make x-check` |

Closed:
- specification, interface, review table, integration notes, clock tree notes, Murphi models, reference model;
- RTL of both levels, frozen; the self-checking testbench; coverage and mutants in CI;
- constraints for both modes; the vault from synthesis to GDS and its sign-off; its views for the top;
- own checks: floorplan, area (utilization, channels, SLVT and hold-buffer share), scan shift simulation, flat
  timing and the clock report, each with bad cases that it must refuse.

Open:
- the top's clock entry: the clock ports move to the south edge at the seam between vaults 1 and 2, with the root
  mux, the vault clock tree and a riser for the register tree in the DFI channel (run T7's trials); the flow still
  has the vault tree in the logic strips and rebalances the top's registers on the global route, which at T7 would
  have put the insertion delay near 950 ps against the 600 ps target;
- the top: detailed route, ECO, GDS and a passing `signoff run signoff/vsc_top.toml` on the current flow; the trial
  sign-off's misses are listed in `runs/t5_top_trial_route.rst`;
- VSS drop under the SRAMs: the SRAM grid's halo is now half a row, which gives the rails of the row under each SRAM
  nine via stacks where they had two, but the drop has not been measured since (2.31% against 2% on the trial top);
- flat timing and the flat clock and crossing-alignment report on a routed top, at SS and FF in both modes;
- vault hold at FF is +2.2 ps, while flat timing at the top can read a block's hold a few ps worse than alone;
- clock leaf nets are routed on the signal layers, since the global router keeps its clock layer range for nets
  that drive no register;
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
