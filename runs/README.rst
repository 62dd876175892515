Runs
====

========================== ============= ======== ====== ========== ======== ========= ==========
Run                        Stage reached WNS (ps) TNS    Hold (ps)  Overflow DRC       Cells
========================== ============= ======== ====== ========== ======== ========= ==========
2026-12-24 synthesis       synthesis     +6.5     0      -11.9      n/a      n/a       76,241
2026-12-24 place           placement     +23.0    0      n/a        n/a      n/a       82,522
2026-12-24 route           detailed      +24.8    0      +10.7 (FF) 0        0         87,456
2026-12-24 frozen RTL      sign-off      +25.3    0      +8.1 (FF)  0        3,031     88,238
2026-12-24 stacks, 5 cuts  DRC check     +34.3    0      +6.2 (FF)  0        5,882     87,444
2026-12-24 stacks, 4 cuts  DRC check     +30.7    0      +10.0 (FF) 0        0         88,659
2026-12-24 frozen outline  sign-off      +24.7    0      +11.3 (FF) 0        0         89,165
2026-12-24 PHY at 65%      detailed      -5.7     -28.9  +3.4 (FF)  0        not run   89,375
2026-12-24 setup again     sign-off      +48.7    0      +6.3 (FF)  0        0         89,367
2026-12-24 hold by class   sign-off      +24.7    0      +9.0 (FF)  0        0         86,368
2026-12-24 ECO, east pins  sign-off      +13.9    0      +7.9 (FF)  0        0         86,431
2026-12-25 compact, 70%    sign-off      +18.5    0      +9.1 (FF)  0        0         86,336
2026-12-25 1.2 GHz, first  detailed      +1.2     0      +8.3 (FF)  0        not run   88,452
2026-12-25 1.2 GHz, pins   sign-off      +15.8    0      +9.9 (FF)  0        0         88,419
2026-12-25 compact probe   global route  -105.5   -243.4 +4.5 (FF)  0        not run   86,424
2026-12-25 1.3 base        sign-off      +27.3    0      +5.9 (FF)  0        0         86,778
2026-12-25 1.3 ECO, first  sign-off      +19.7    0      -1.8 (FF)  0        0         86,814
2026-12-25 1.3 ECO         sign-off      +21.9    0      +0.8 (FF)  0        0         86,837
2026-12-25 1.3 compact, r1 global route  -81.2    -210.8 +5.5 (FF)  0        not run   86,182
2026-12-25 1.3 compact     sign-off      +17.0    0      +9.3 (FF)  0        0         87,213
2026-12-25 1.3 1.2 GHz, r1 detailed      +6.5     0      +8.8 (FF)  0        not run   87,853
2026-12-25 1.3 1.2 GHz     sign-off      +9.9     0      +8.9 (FF)  0        0         87,353
2026-12-26 1.4 base, r1    detailed      +14.7    0      +8.2 (FF)  0        not run   87,049
2026-12-26 1.4 ECO, r1     detailed      +6.2     0      +6.0 (FF)  0        not run   87,119
2026-12-26 1.4 compact, r1 detailed      +35.2    0      +9.3 (FF)  0        not run   87,086
2026-12-26 1.4 1.2 GHz, r1 detailed      +6.5     0      +8.5 (FF)  0        not run   87,494
2026-12-26 1.4 base        sign-off      +13.2    0      +8.1 (FF)  0        0         86,957
2026-12-26 1.4 ECO         sign-off      +11.2    0      +6.4 (FF)  0        0         87,016
2026-12-26 1.4 compact     sign-off      +36.7    0      +10.0 (FF) 0        0         87,068
2026-12-26 1.4 1.2 GHz     sign-off      +6.9     0      +8.5 (FF)  0        0         87,514
2026-12-26 1.5 base, t1    detailed      +22.1    0      +8.2 (FF)  0        not run   87,090
2026-12-26 1.5 1.2 GHz, t1 detailed      +10.6    0      +9.3 (FF)  0        not run   88,803
2026-12-26 1.5 base        sign-off      +19.2    0      +9.7 (FF)  0        0         86,670
2026-12-26 1.5 compact     sign-off      +31.7    0      +8.8 (FF)  0        0         86,675
2026-12-26 1.5 1.2 GHz, r1 detailed      +13.4    0      +7.4 (FF)  0        not run   88,208
2026-12-26 1.5 1.2 GHz     sign-off      +10.8    0      +9.3 (FF)  0        0         88,330
2026-12-26 1.5 ECO, r1     sign-off      +6.1     0      +2.1 (FF)  0        0         86,710
2026-12-26 1.5 ECO, r2     detailed      +6.5     0      +6.5 (FF)  0        69 router 86,746
2026-12-26 1.5 ECO, r3     detailed      +2.5     0      +6.5 (FF)  0        not run   86,746
2026-12-26 1.5 ECO         sign-off      +6.5     0      +6.2 (FF)  0        0         86,752
2026-12-26 1.6 base, r1    detailed      +18.8    0      +7.5 (FF)  0        not run   87,142
2026-12-26 1.6 compact, r1 detailed      +25.5    0      +6.4 (FF)  0        not run   87,296
2026-12-26 1.6 1.2 GHz, r1 detailed      +16.2    0      +8.7 (FF)  0        not run   88,502
2026-12-26 1.6 base, r2    detailed      +20.2    0      +7.5 (FF)  0        not run   88,014
2026-12-26 1.6 compact, r2 sign-off      +22.9    0      +9.0 (FF)  0        0         87,651
2026-12-26 1.6 1.2 GHz, r2 detailed      +13.5    0      +8.2 (FF)  0        not run   87,615
2026-12-26 1.6 ECO, r1     detailed      +7.0     0      -3.4 (FF)  0        1,665     88,065
                                                                             router
2026-12-26 1.6 base, r3    detailed      +14.7    0      +7.6 (FF)  0        not run   87,814
2026-12-26 1.6 1.2 GHz, r3 detailed      +6.9     0      +9.6 (FF)  0        not run   88,600
2026-12-26 1.6 ECO, r2     detailed      +8.9     0      +6.3 (FF)  0        not run   87,844
2026-12-27 1.6 base, r4    detailed      +16.9    0      +7.1 (FF)  0        not run   89,135
2026-12-27 1.6 base        sign-off      +18.7    0      +8.6 (FF)  0        0         87,881
2026-12-27 1.6 ECO         sign-off      +6.1     0      +7.7 (FF)  0        0         87,972
2026-12-27 1.6 compact     sign-off      +14.0    0      +9.7 (FF)  0        0         87,650
2026-12-27 1.6 1.2 GHz     sign-off      +12.4    0      +8.4 (FF)  0        0         88,165
========================== ============= ======== ====== ========== ======== ========= ==========

Synthesis and placement times are ideal clocks at SS. Routed figures are the
flow's, with extracted wires, except in the rows that reached sign-off, which
give sign-off's slack. From the row "PHY at 65%" on, the flow times the PHY
ports at their after-ECO budget, so its WNS is against 65% there, while
sign-off's is against the base 55%. The DRC column counts sign-off's judged markers in its
sampled windows, and the router reported no violation in any routed run. The
cell counts are standard cells after routing, macros and taps aside. The
row "compact probe" is the compact level with its PSDU registers in a south
band, stopped on its repaired global routes, whose figures are the flow's
estimates there (run record of the 1.2 GHz level, section on that probe).
The rows marked 1.3 are release 1.3's layouts (2026-12-25-release-1.3.rst).
Its compact round r1 held the PHY registers in the base's 10.8 um band and
was stopped on its repaired global routes. The 1.2 GHz round r1 met timing
but failed its top-level trial, and "ECO, first" failed sign-off on hold.
The rows marked 1.4 are release 1.4's layouts with the flow that times the
routed wires as sign-off does (2026-12-26-release-1.4.rst). Their r1 rounds
met timing but left two base inputs in the long-net class, and the base's
sign-off of r1 was stopped. The rows marked 1.5 are release 1.5's layouts
of the gated-macro RTL (2026-12-26-release-1.5.rst). The t1 rows are the
first trial of the new clock step, which moved the macros' gates up the
tree. The 1.2 GHz r1 asked the macros for 25 ps and put 225 hold buffers on
macro inputs. The ECO's r1 signed off with 2.1 ps of hold, under the flow's
6 ps; r2 met both margins but left 69 router violations, and r3 routed them
again after its last repair and came back at 2.5 ps of setup.
The rows marked 1.6 are release 1.6's layouts of the repaired RTL
(2026-12-26-release-1.6.rst). The 1.2 GHz r1 failed the floorplan check on a
descriptor register 67.5 um from the stager, and the compact r2, although
signed off, was replaced with the RTL. The ECO's r1 on the r2 base kept 1,665
router violations after its first round and was stopped. The r3 layouts and
the ECO's r2 closed, but their netlists' equivalence with the RTL ended
inconclusive because of an unknown in the RTL, which was mended. The base's
r4 failed the floorplan check on another descriptor register, and its r5 is
the released base.

The records: first full flow (2026-12-24-first-route.rst), sign-off of the
frozen RTL (2026-12-24-signoff.rst) and the closure of the base by hold class
(2026-12-24-hold-closure.rst, commit 2db696a), the worst paths of that run
(2026-12-24-worst-paths.rst) and the ECO revision on that base
(2026-12-24-eco.rst, commit f4cfc0f), and the compact level
(2026-12-25-compact.rst, commit 7f2d5e2), the 1.2 GHz level
(2026-12-25-fast.rst, layout of commit fe44181), and the release runs of all three
from a clean checkout of commit b53ddd4 (2026-12-25-release-1.1.rst), and
of all four from a clean checkout of commit 8f69b29
(2026-12-25-release-1.2.rst), which repeated those figures, and release 1.3
with the port register rules (2026-12-25-release-1.3.rst), and release 1.4
with the flow's agreement with sign-off (2026-12-26-release-1.4.rst).
runs/signoff.csv holds the main
figures of the last whole sign-off of each configuration, written by
``signoff run --record``, and the sign-off's record check compares later runs
with it. The WNS of the ECO and compact rows is against the after-ECO
budgets, and that of the 1.2 GHz rows against its 0.833 ns period.
