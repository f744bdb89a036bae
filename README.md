# Aubagne-VSC

Aubagne-VSC is a refresh-aware DRAM bank scheduler with ECC scrub for four vaults of a memory cube's logic die. It takes
512-bit request flits from the link transaction layer, keeps the state of 16 banks in each vault, refreshes one bank at
a time across the 3.9 us interval, scrubs every line with a (72,64) SEC-DED code, and returns one response flit per
request under its tag, in completion order. It is built in ASAP7 for an 850 MHz main clock: a vault partition
(`vsc_vault`) hardened once and placed four times, and a top (`vsc_top`) with eight 64x256 SRAMs.

![vsc_top after placement](runs/images/vsc_top_place.png)

The picture shows run T2 of `vsc_top`: the four vault abstracts along the south edge, one SRAM column above each vault,
and the link region along the north edge.

## Status

The design is **not signed off**. RTL, testbench, models, constraints and both levels through placement exist and are
checked. Clock trees, routing, GDS and the full sign-off run have not been done yet. The layout figures below come
from the RTL of commit `7817f63` (unchanged since) and the runs named in `runs/runs.rst`, the bench and mutant
figures from commit `40970d3`.

| target | specification | measured | run |
|---|---|---|---|
| CK_CMD setup at SS, 5% OCV, placed | WNS >= 0 | vault +79.7 ps, top +21.1 ps | P1, T2 (ideal clocks) |
| CK_DAT / CK_LNK setup at SS, placed | WNS >= 0 | +195.9 ps / +123.9 ps | P1, T2 |
| sustained throughput, stream workload | 18 cycles per line (locked limit) | 16.03 | bench `test=stream` |
| read latency, last DFI beat to response | 7 CK_LNK = 28 CK_CMD cycles | 22 | bench `test=latency` |
| vault cells (estimate 26,000) | QUEUE_DEPTH nearest 26,000 | 16: 33,234 synthesized, 30,926 placed | S2, P1 |
| vault utilization | 62% | 59.3% placed (before tree and hold repair) | P1 |
| SLVT share | at most 25% of cells per level | vault 15.1%, top 8.7% | P1, T2 |
| mutants caught (30 drawn / 20 control) | 85% / 70% | vault 29/30 and 20/20, top 27/30 and 19/20 | signoff `--only mutants` |
| RTL coverage, lines and branches | 90% | passes at both levels | signoff `--only coverage` |
| hold, skew, insertion, crossing alignment, IR, DRC, LVS | see `doc/spec.rst` | not yet measured | needs the clock tree and routing |

Closed:
- specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), review table
  (`doc/design_review.rst`), integration notes, Murphi models and the Python reference model;
- full RTL of both levels, the self-checking testbench, `signoff run --only lock,design,bench` at both levels;
- constraints for both modes, synthesis, floorplan, power grid, scan replacement and stitching, placement of both levels.

Open:
- clock trees, routing, GDS and the full sign-off run at both levels, and the own checks that need a layout (flat
  timing, insertion, skew, crossing alignment, hold-buffer share, IR share, scan shift simulation). No full
  `signoff run` has been made yet, so there is no `signoff/pending` list yet;
- the scan enable net is not buffered yet at either level (slew reports of P1 and T2);
- gate-level simulation of the netlists (signoff's gatesim) has not been run;
- the top's own logic is about 40,000 synthesized cells against its 16,000 estimate (see `doc/spec.rst`).

## Using it

The tools are those of the machine: `signoff` (the project's sign-off command), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 kit. `make model` also
needs rumur, from Debian's package of that name.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, early sign-off of both levels, the vault through placement and its views, the floorplan check and its bad cases |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | the Murphi models and the reference model's self-test (outside CI) |
| `make vsc_vault-place`, `make vsc_top-place` | synthesis, floorplan, power grid, scan, placement and reports of one level |
| `bash scripts/sim_x_check.sh` | four-state simulation: no control output unknown after reset |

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
