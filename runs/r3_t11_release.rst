R3 and T11: both levels from a clean checkout by make signoff
=============================================================

R3 (vault) and T11 (top) are one ``make -k -j2 signoff`` in a fresh clone of commit bfe8bc9, with an empty
``build/``, on a new machine. Every stage ran from the committed files: synthesis of both levels, the vault to GDS,
its views one corner a session, the top from its floorplan through the detailed route, the routed ECO stage and the
final stage, then ``signoff run`` at each level, the hand-off views and the own checks. No stage was run by hand.

Timeline
--------

===========================================  ======
step                                         ended
===========================================  ======
start, both syntheses beside each other      13:50
vault ``6_final.gds``                        14:44
vault views (SS, TT, FF)                     14:48
vault sign-off                               14:55
top tree and hold stage                      15:21
top global route and repair                  16:13
top detailed route (10 threads)              17:39
top ECO stages with the incremental route    18:34
top ``6_final.gds``                          18:36
===========================================  ======

Both levels repeat the earlier runs exactly. The vault's sign-off figures are R2's to the last digit (setup
+28.654 ps, hold +2.232 ps at FF, IR drop 1.955 mV, 31,903 placed cells, utilization 61.47%). The top's tree stage
left 43,193 cells and inserted 478 hold buffers, as in T7; its global route gave 728,781 um of wire and 878 slew
violations, as in T8; the detailed router's violations fell 20,845, 3,093, 2,416, 88, 15, 15 and 0, as in T8; and
the routed ECO made the same 43 edits as T10. The final reports (func mode)::

    SS   CK_CMD  setup +5.7    hold +11.2        CK_LNK  setup +95.2   hold +26.0
    FF   CK_CMD  setup +213.9  hold +4.2         CK_LNK  setup +322.1  hold +4.2
    cells 45315, SLVT 3397 (7.5%), cell area 6785.4 um2, utilization 37.4%

Sign-off
--------

``signoff run signoff/vsc_vault.toml`` on R3: **SIGNOFF PASS**, 26 groups passed; lock, frozen, macros, antenna,
rebuilt, levels, goals and faults had nothing to judge (no lock copy in a clone).

``signoff run signoff/vsc_top.toml`` on T11, beside the own checks: **SIGNOFF PASS**, 29 groups passed; lock,
frozen, antenna, rebuilt and faults had nothing to judge. Setup slack +5.697 ps, hold slack +4.152 ps, IR drop
1.21%, 45,315 placed cells, drc 0 violations on 125 of the die's 625 windows (100,078 markers in the 17 rules that
stock blocks break too), mutants 27 of 30 and control 19 of 20 (the bench of bfe8bc9, before the overdue-scrub test
of commit df257ee), lines 99.6% and branches 99.4%. These are T10's figures.

Own checks of the same run (``make own-checks``):

- ``check-area``: every item passes at both levels, the same figures as T10 (vault utilization 61.5%, SLVT 14.7% and
  7.5%, hold buffers 0.93% and 3.31%, channels 4.32, 8.10 and 0.02 um);
- ``scan-shift``: 8 of 8 chains of the routed vault and 40 of 40 of the routed top, 26,761 scan flops shifted;
- ``flat-timing``: every item passes in both modes at SS and FF (func SS setup +8.9 ps, func FF hold +2.2 ps, the
  vault boundary +22.5 ps of hold at FF);
- ``x-check``: no control output unknown from the end of reset to cycle 1400.

- ``clock-report``: every item passes in both modes at SS and FF, with T10's figures (func SS: CK_CMD insertion
  383.8 ps and skew 70.3 ps, worst crossing pair 41.5 ps; func FF: 251.9 ps, 49.8 ps and 24.8 ps).

The make ended with no failed target.
What this run settles: ``make signoff`` rebuilds both levels from committed files to a signed-off GDS in about five
hours, and the results repeat T10's exactly.
