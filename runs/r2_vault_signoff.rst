R2: vault rebuilt and signed off
================================

The vault was rebuilt from synthesis on commit e354880 with the eight-cycle check enable in its own units, hold
repair in both modes, a 30 ps setup margin at global route, views from the routed database and the threshold-swap
ECO. ``signoff run signoff/vsc_vault.toml -j 4 --record`` then read::

    SIGNOFF PASS vsc_vault: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Flow
----

Synthesis gave 33,802 cells (R1: 33,777). In ``4_2_hold`` the func session found 386 endpoints under the 10 ps
margin and inserted 387 buffers. The shift session, with ``scan_mode`` free, found none on this netlist; on the
routed vault of R1 the same session had found 48. Global route ended with no overflow, and its repair met the 30 ps
margin (+31.6 ps on the router's estimates). The detailed router cleared 1,845 violations of its first pass to none
in about 40 minutes on 8 threads. Extracted, the routed vault read +28.7 ps at SS, so the ECO made no setup swap.

Misses of the first sign-off runs
---------------------------------

Three sign-off runs on this vault failed on layout items, each for a cause in the flow:

- ``electrical``: 33 pins up to 255.5 ps against the 250 ps limit at SS, on four high-fanout buffer nets. The ECO
  stage now swaps the drivers of pins over 240 ps to SLVT, which left none over 250 ps.
- ``lvs`` (gds/wires): six M2 wire ends missing from the GDS, for example 2.853 um in the stream against 2.859 um in
  the database. KLayout's DEF reader joins a wire whose last segment is shorter than the wire's width (here a
  3 nm step with no extension) and drops the extension of the segment before it. Joined paths in the technology
  file changed nothing. ``flow/gds.sh`` now adds every routed segment as the database decodes it.
- ``routing``: 7,141 M2, 433 M3 and 293 M4 minimum-area markers, and ``drc`` 10,546 V1 enclosures. The ECO stage
  had written its database after ``extract_parasitics``, which drops the router's patch wires. The ECO session now
  writes only a swap list, and ``flow/eco_apply.tcl`` applies it to the routed database.

Figures
-------

=====================================  ====================  =========================
figure                                 R1                    R2
=====================================  ====================  =========================
setup at SS, func                      -17.9 ps (121 ends)   +28.7 ps
hold, worst corner and mode            -3.4 ps (FF, shift)   +2.2 ps (FF, both modes)
placed cells, utilization              31,964, 61.6%         31,903, 61.5%
clock latency, skew, slew (SS)         205.0, 20.8, 33.6 ps  200.1, 21.1, 27.9 ps
IR drop                                0.238%                0.279% (1.96 mV)
power, stream workload                 7.61 mW               7.59 mW
router markers, DRC                    0, 0                  0, 0
lines and branches covered             99.5%, 99.3%          99.5%, 99.4%
mutants caught, drawn and control      29/30, 20/20          30/30, 20/20
gatesim                                24 of 24              24 of 24
=====================================  ====================  =========================

The own checks on the routed vault passed as well: area (61.5% utilization, 14.7% SLVT, 0.93% hold-buffer area),
scan shift through all eight chains of 555 flops, flat timing in both modes at SS and FF (hold +2.2 ps at FF), and
the clock report (skew 14.3 ps CK_CMD and 21.1 ps CK_DAT at SS, crossing alignment within 14.9 ps). They ran on the
database before the four slew swaps.

Hold at FF is +2.2 ps inside the vault, which leaves little for the 4 to 6 ps that flat timing at the top can take
away.
