R1: first routed vault and its first full sign-off run
=======================================================

The vault of run C1 went through global route, detailed route, fill and GDS, and then through every group of
``signoff run signoff/vsc_vault.toml``.

Routing
-------

Global route had no overflow on any layer (M2 57%, M3 57%, M4 18%, M5 26%, M6 0.6% of the resources). The detailed
router left 1,858 violations after its first pass and none at the end, in about 43 minutes on 8 threads. The first
attempt was lost at the last step::

    [INFO DRT-0267] cpu time = 05:06:49, elapsed time = 00:43:18, memory = 8804.63 (MB), peak = 11060.99 (MB)
    [ERROR DPL-0050] No fillers found for RVTN.

Filler placement ran in the same script before the database was written, and it had only LVT fillers for rows of
three threshold flavours. The routed database is now written first, and fill moved to the final stage with the
fillers of every flavour. The second attempt routed clean as well.

Sign-off verdict
----------------

``SIGNOFF FAIL vsc_vault``: 23 groups passed, and gatesim, structure, slack and record failed. The failing items:

::

    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7_0
    fail setup/func/SS: -0.017896 ns (at least 0), u_req_queue/hit[4]$_SDFFE_PP0P_/QN to g_bank[10].u_bank_fsm/act_count[0]$_SDFF_PP0_/D; 121 of 8882 endpoints miss, by 0.8329 ns in all
    fail hold/shift/FF: -0.003431 ns (at least 0), dfi_dat_rddata[3] to u_datapath/read_beats[3]$_SDFF_PP0_/D; 4 of 8882 endpoints miss, by 0.004731 ns in all
    fail synth/test=stream: fails from seed1, seed2, seed3: %Error: vsc_link_tx.sv:77: Assertion failed in vsc_tb.dut.u_link_tx.g_entry[0].launch_phase

Causes and fixes:

- The lockup latch is there on purpose. It is now listed under ``[[allow]]`` with its reason, at both levels.
- The flow's own report of this database read +175.9 ps of setup slack at SS. Its extraction set no via resistance
  and its timer never read the SPEF back, so it saw pin loads alone (2.9 fF against sign-off's 8.0 fF on the
  picker's input net). ``flow/extract.tcl`` now sets the cut resistances of the platform's RC settings, extracts, and
  reads the SPEF back. The same path then reads -17.9 ps in the flow too. The new stage ``5_3_eco`` swaps threshold
  flavours on the routed vault for setup and adds hold buffers, routing only the nets that they split.
- gatesim runs the top's units as RTL around the vault netlist, from random register values. A check whose enable is
  set by the first value of a reset register could start on garbage. The top's units now count eight cycles of
  reset in a row before their checks start, and the vault's gatesim then passed 24 of 24 items on the same netlists.
- record failed because ``runs/signoff.csv`` did not exist yet.

Figures that passed
-------------------

================================  ==========================
figure                            value
================================  ==========================
placed cells                      31,964
utilization                       61.6%
clock latency, skew (SS)          205.0 ps, 20.8 ps
port skew                         13.6 ps
clock-pin slew                    33.6 ps
IR drop                           0.238% (1.67 mV)
power, stream workload            7.61 mW
DRC violations, router markers    0, 0
lines and branches covered        99.5%, 99.3%
mutants caught                    29 of 30, 20 of 20 control
================================  ==========================

Not run in R1: the own scan shift, area and clock scripts on the routed database, and flat timing, which needs the
routed top.
