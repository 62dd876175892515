Release 1.5: power recovery by gated macro clocks, 2026-12-26
==============================================================

Sign-off put the base at 144.3 mW in the functional workload, and half of it
was the clock pins of the 24 macros, which the kit's memory views charge on
every edge whether the macro is enabled or not. Release 1.5 measured where
the power goes, gave each macro a clock gate enabled by its own access, made
a clock tree step for macros behind gates, and laid out the base, the compact
level and the 1.2 GHz level again, with the ECO revision made again by its
script on the new base. The router's timer also lost a delay term that
sign-off does not have, which closed the last register-path gap between the
flow and sign-off.

.. image:: layout.png
   :width: 400

The picture is the new base, with M7 shown. Each macro's clock gate and
buffer sit beside its clock pin, on the channel side of the macro.

Power of release 1.4
--------------------

``make power-report`` (``scripts/power_breakdown.py``) sums sign-off's
``power/instances.tsv`` by kind, by group and by unit, and reconciles every
sum with sign-off's report within 0.001 mW. We ran it on the release 1.4
record runs of all four configurations. The groups are sign-off's own.

========================= ======== ======== ======== ========
mW                        Base     ECO      Compact  1.2 GHz
========================= ======== ======== ======== ========
Internal                  85.46    85.46    85.28    93.15
Switching                 6.83     6.90     6.48     7.28
Leakage                   3.99     3.99     3.85     3.87
Fixed macro power         48.00    48.00    48.00    48.00
Macros, clock pins        70.95    70.95    70.95    77.41
Macros, all               122.79   122.79   122.72   129.29
Registers                 12.43    12.42    12.19    13.45
Clock network             5.61     5.63     5.54     6.03
Combinational             3.45     3.51     3.15     3.52
Total                     144.28   144.35   143.60   152.30
========================= ======== ======== ======== ========

Each macro drew 2.956 mW of internal power (3.226 mW at 1.2 GHz), and its
clock pin alone accounts for 99.99% of it: the run's Liberty gives pin ``clk``
1.345 pJ on each edge, flat over slew, and the workload ran the clock at
0.910 ns. The breakdown matches the estimate of the specification, so the
plan went ahead as written. The standard cells of the base by unit, with
release 1.5's base beside them (mW):

===================================== ====== ======== ======== ========
Unit                                  Cells  1.4      1.5      of which
                                                               registers
===================================== ====== ======== ======== ========
Clock tree buffers                    844    5.60     5.82     --
Link 0 (``g_link[0]``)                4,561  3.42     2.99     2.99
Link 1                                4,561  3.18     2.84     2.83
Link 2                                4,561  3.12     2.79     2.78
Logic with flat names                 59,346 2.49     1.75     --
DMA interface (``u_dma_if``)          1,692  1.98     1.98     1.98
Repair buffers and inverters          6,270  0.56     0.52     --
Counters                              480    0.50     0.51     0.51
Report queues (``u_report``)          145    0.15     0.15     0.15
Hold and port buffers                 3,286  0.32     0.32     --
Register file, resets, scan and rest  1,208  0.18     0.16     0.08
Macro clock buffers (new)             --     --       0.04     --
Standard cells                        86,957 21.49    19.86    11.32
===================================== ====== ======== ======== ========

Synthesis left most logic with flat names, so the link rows are almost all
registers and the logic of every unit is in the flat row. The cell counts
are release 1.4's.

Macro enables
-------------

``make enabled-cycles`` simulated every bench run (seed 1) on commit 820ca45
with a dump of the block clock and each macro's ``clk`` and ``ce_in``, and
counted the clock edges at which ``ce_in`` was high. The counts are the same
on the release 1.4 RTL, where every macro is clocked in every cycle.

============== ======= ========== ======= ============= ==============
Run            Cycles  Mean share Highest Image (mean)  Descriptor
============== ======= ========== ======= ============= ==============
workload       16,260  3.73%      10.35%  7.23%         0.23%
staging_race   143,092 6.01%      14.93%  11.10%        0.92%
reset_both     48,000  5.54%      14.34%  10.90%        0.17%
tail           75,570  4.51%      9.78%   8.73%         0.29%
directed       84,432  4.48%      10.20%  8.50%         0.47%
============== ======= ========== ======= ============= ==============

The other seven runs enable the macros in under 3.2% of their cycles. The
busiest run is ``+test=staging_race``. The simulator's workload runs 16,260
cycles and sign-off's 14,295, because the bench draws its traffic with
``$urandom`` and the two simulators give different numbers for one seed. In
sign-off's own workload activity the ``ce_in`` pins are high 4.3% of the time
on average.

The estimate from these counts was 75.9 mW for the base in the workload and
77.5 mW under the busiest run's enables (47% and 46% below release 1.4),
against the target of 108.2 mW.

The RTL change
--------------

Each memory wrapper now clocks its macro through ``tbp_clock_gate``
(``ICGx1``), enabled by the signal on ``ce_in``, with the core reset and
``scan_en`` opening the gate as for the other gates (specification, section
Memories). Before any layout:

- sign-off's bench item passed on the new RTL (15 of 15 items), and
  ``make xcheck`` passed all 12 runs in four states;
- the netlist synthesized at 0.909 ns (76,265 cells, 41 clock gates) was
  proved equal to the RTL, with the 24 macros compared at their pins. The
  one at 0.833 ns (77,362 cells) was proved through its routed netlist
  (``make fast-equivalence``), as every routed netlist was.

The clock step
--------------

The release 1.4 step stopped on the gates, so ``flow/cts.tcl`` was rewritten
for them. Each gate is placed beside its macro's clock pin before the tree,
and after the tree whatever the tree put between gate and macro is replaced
by one ``BUFx16f`` beside the pin. We tried two ways to get the macros ahead
of the registers, on the base and through routing.

First trial, gates moved up the tree. With the tree balanced as usual, every
macro came 13 to 23 ps behind the registers' mean at SS (5 to 16 ps at FF),
one gate and one buffer behind them. Moving each late gate up one tree level
at a time took four rounds and three trunk buffers replaced by ``BUFx16f``,
and it clocked every macro ahead on the routed base (SS -42.3 to -5.0 ps).
But the moved gates loaded the upper levels with long branches: the registers' arrivals spread over 77 ps at SS
after the tree (release 1.4: 48 ps), the tree's hold TNS at FF was -7.2 ns
(release 1.4: -1.6 ns), and the routed base had 170 hold buffers on macro
inputs and 2,537 in all.

Second trial, skew asked of the tree. A latency of -25 ps on each macro's
clock pin, which the tree builds as skew and then removes, clocked every
macro ahead in the first round with no gate moved and no buffer replaced.
The registers spread over 36 ps after the tree, with a hold TNS of -3.7 ns
at FF, and 143 hold buffers went on macro inputs. This is the step of the
release; moving gates up stays as its fallback.

Gate and buffer against release 1.4's leaf buffer, macro clock offsets and
pin slew (``make macro-clock`` on the routed databases, extracted wires):

=================================================== ============ ============= ============= ============= ============= =============
Figure                                              1.4 base     base          1.4 compact   compact       1.4 1.2 GHz   1.2 GHz
=================================================== ============ ============= ============= ============= ============= =============
SS macro offset from the mean, min / max (ps)       -36.9 / -8.9 -26.5 / -11.6 -31.3 / -12.6 -25.2 / -12.2 -25.8 / -12.0 -38.7 / -22.7
SS gate and buffer, or leaf buffer, mean delay (ps) 44.2         65.3          40.5          66.9          47.1          65.5
SS slew at the macro clock pins, max (ps)           29.9         22.4          30.0          22.6          29.9          23.1
FF macro offset from the mean, min / max (ps)       -18.6 / -2.4 -23.1 / -11.6 -16.3 / -2.6  -18.3 / -4.0  -16.6 / -1.5  -27.9 / -16.3
FF gate and buffer, or leaf buffer, mean delay (ps) 25.5         35.8          24.2          36.8          27.2          35.9
FF slew at the macro clock pins, max (ps)           19.0         14.9          19.0          15.1          17.7          15.7
TT macro offset from the mean, min / max (ps)       -25.2 / -4.8 -24.0 / -12.7 -21.6 / -6.2  -21.1 / -7.2  -19.9 / -5.4  -30.7 / -20.1
TT gate and buffer, or leaf buffer, mean delay (ps) 32.3         46.3          30.1          47.6          34.6          46.4
TT slew at the macro clock pins, max (ps)           22.3         17.3          22.6          17.5          21.8          18.0
SS gating check setup slack, min (ps)               --           115.5         --            152.6         --            107.4
FF macro input hold slack, min (ps)                 19.0         12.9          18.1          12.3          14.9          21.8
=================================================== ============ ============= ============= ============= ============= =============

The ECO revision keeps the base's clock network cell for cell, and its
figures equal the base's (macro input hold 12.0 ps). Gate and buffer stand
at most 3.4 um from the clock pin after the tree in every level.

Layouts
-------

Base. One layout with the second trial's step. Global route: setup -25.3 ps
(TNS -58 ps) on solver paths, hold -33.0 ps at FF (TNS -3.7 ns), an overflow
of 4 tracks on 4 gcell edges after the router's passes (compact level 2,
1.2 GHz level 3), which detailed routing absorbed. Routed: +19.2 ps setup, +8.9 ps hold at FF, 86,670 cells, no router
violation. The registers spread over 40 ps at SS.

Compact level. One layout: global route setup -31.9 ps (TNS -487 ps), routed
+31.7 ps and +7.4 ps, 86,675 cells. The new netlist has 37 um2 less cell
area, so the unchanged outline starts at 69.9% (release 1.4: 70.0%). The
floorplan check now allows 69.5% to 72% for this level, and the
specification says why.

1.2 GHz level. The first layout asked the macros for 25 ps, like the
others, and routed at +13.4 ps and +7.4 ps, but the tree gave the macros
only 5 to 15 ps at FF while the stager's write-data registers sat on early
leaves (about 139 ps against the macros' 159 ps at the global route). Hold
repair found 65 macro inputs short and left 225 hold buffers on them, against
156 in release 1.4 and a tolerance of 176. Asked for 40 ps, the macros came
16 to 28 ps ahead at FF, two macro inputs were short at the global route,
and 22 hold buffers went on macro inputs. The global route then read setup
-43.6 ps on link 0's solver (``win_count``, ``win_bytes``), which routing
repaired to +10.6 ps. Hold +9.3 ps at FF, 88,330 cells.

ECO revision. Made by its script on the new base in four rounds of work
(r1 to r4 in the run table), with 426 TX DMA pins moved each time:

- r1, the release 1.4 script: 862 changed cells, 86,710 cells. Its repair
  rounds left the TX DMA inputs at +6.4 ps of setup and +2.3 ps of hold in
  the flow. The hold endpoints (``u_beat_pin.skid_data_q``) had about 9 ps
  between their setup and hold slack, and repair, which could change only
  the endpoints' own nets (the skid mux outputs), would not pad them without
  breaking the setup margin (RSZ-0064 in rounds 2 to 5, no cell changed).
  It signed off with +2.1 ps of hold, under the flow's 6 ps margin.
- r2: hold repair may change every net of the missing hold paths, so the
  buffers go on the data's own branch before the mux. Round 3 met 6.5 ps of
  setup and 6.5 ps of hold, but its routing left 69 violations (shorts and
  spacing on M3, M5 and M7) around x = 223 to 229 um, y = 74 to 76 um, where
  the repaired paths crowd the east pins, and the views' extraction refused
  the layout (32 touching nets).
- r3: the violating nets routed again after the last round. The
  violations went, and setup fell to +2.5 ps.
- r4, the release: every round routes the nets of the previous route's
  violations again and then repairs what that moved, and the rounds go on
  while anything misses or a violation is left. Rounds 1 to 4 swung between
  -11.4 ps and -2.0 ps of setup and -2.8 ps to +6.8 ps of hold, with 34 to 44
  nets routed again in rounds 1 to 3 and none after. The fifth and last
  round ended at +5.5 ps of setup and +6.0 ps of hold with no violation, so
  the ECO closed in its last allowed round. 907 changed cells of 1,733 (2% of 86,670, the
  same bound in the ECO limits), 86,752 cells, clock network equal to the
  base's, equivalent to the RTL. An ECO with violations left now stops.

Sign-off
--------

All four runs were whole sign-offs with ``--record``, each from a clean clone
of the main branch, one at a time with 8 cores. The base, compact and
1.2 GHz runs were on commit f290068, the ECO revision's on fb7c236. The
first ECO revision (r1) signed off as well, on f290068, with +6.1 ps of setup
and +2.1 ps of hold, and its record was replaced.

============================ ============ ======== ========= ========= ========== ======== ======= ======
Configuration                Verdict      Checks   Setup, SS Hold, FF  Shift, SS  Power    IR drop Cells
============================ ============ ======== ========= ========= ========== ======== ======= ======
``bayamo_tbp``               SIGNOFF PASS 28       +19.2 ps  +9.7 ps   +2.22 ns   74.1 mW  1.57%   86,670
``bayamo_tbp_eco``           SIGNOFF PASS 29       +6.5 ps   +6.2 ps   +2.22 ns   74.1 mW  1.60%   86,752
``bayamo_tbp_compact``       SIGNOFF PASS 28       +31.7 ps  +8.8 ps   +2.31 ns   73.3 mW  1.25%   86,675
``bayamo_tbp_fast``          SIGNOFF PASS 28       +10.8 ps  +9.3 ps   +2.33 ns   75.9 mW  1.88%   88,330
============================ ============ ======== ========= ========= ========== ======== ======= ======

The power is sign-off's for ``+test=workload`` at SS, 48.6%, 48.6%, 49.0% and
50.2% below release 1.4 (144.3, 144.4, 143.6 and 152.3 mW), against the
target of 25% (108.2, 108.3, 107.7 and 114.2 mW). The cells are the flow's
standard cells after routing. From the base's sign-off report::

    PASS  power        3 of 3 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  mutants      2 of 2 items passed, 1230 s
    figures: ... power_mw=74.135 period_ns=0.909 setup_slack_ns=0.01924
    SIGNOFF PASS bayamo_tbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

By group (mW, base; release 1.4 in brackets): macros 54.28 (122.79), of
which clock pins 3.14 (70.95) and fixed 48.00; registers 11.32 (12.43);
clock network 5.88 (5.61), with the 24 new macro buffers at 0.04;
combinational 2.66 (3.45). The registers and the logic drew 1.9 mW less,
which fits the macros' outputs holding in idle cycles instead of changing;
we did not split that further.

Before and after
----------------

Only what the change touches is compared with release 1.4, each with its
tolerance. The hold buffers on macro inputs are counted by
``make size-breakdown`` on the routed DEF.

=================================== ============== ============== ============== ==============
Figure (release 1.4; 1.5)           Base           ECO            Compact        1.2 GHz
=================================== ============== ============== ============== ==============
Latest macro against the registers' -8.9; -11.6    -9.2; -11.6    -12.6; -12.2   -12.0; -22.7
mean at SS (ps, at or below 0)
Latest macro at FF (ps)             -2.4; -11.6    -2.5; -11.6    -2.6; -4.0     -1.5; -16.3
Slew at a macro clock pin, TT (ps,  22.3; 17.3     22.3; 17.3     22.6; 17.5     21.8; 18.0
at most 60)
Hold buffers on macro inputs        158; 143       158; 143       255; 156       156; 22
(at most 178, 178, 280, 176)
Gating check setup slack of the     --; 115.3      --; 115.3      --; 152.7      --; 107.4
macro gates, sign-off SS (ps, at
least 5)
=================================== ============== ============== ============== ==============

Every figure is within its tolerance in every level. The macro offsets and
slews are the flow's (``make macro-clock``); the gating slack is the worst of
the 24 macro gates' ``ENA`` pins in sign-off's timing facts.

Each macro's power against its enabled cycles, from ``make power-report`` on
the base's sign-off run. The clock edges at a macro's pin are its enabled
cycles plus the 18 cycles of the start-up reset, which opens the gate.

=============================================== ====== ========== =========== ============ ===========
Macro                                             Size ce_in high Clock edges Clock pin mW Internal mW
=============================================== ====== ========== =========== ============ ===========
g_link[0].u_link.g_candidate[0].u_desc.u_macro   32x46      0.24%       0.36%       0.0108      0.0108
g_link[0].u_link.g_candidate[0].u_image.u_macro 256x64      7.43%       7.56%       0.2233      0.2235
g_link[0].u_link.g_candidate[1].u_desc.u_macro   32x46      0.46%       0.59%       0.0174      0.0175
g_link[0].u_link.g_candidate[1].u_image.u_macro 256x64      9.02%       9.14%       0.2703      0.2705
g_link[0].u_link.g_candidate[2].u_desc.u_macro   32x46      0.37%       0.50%       0.0147      0.0148
g_link[0].u_link.g_candidate[2].u_image.u_macro 256x64     11.08%      11.21%       0.3313      0.3315
g_link[0].u_link.g_candidate[3].u_desc.u_macro   32x46      0.25%       0.38%       0.0112      0.0112
g_link[0].u_link.g_candidate[3].u_image.u_macro 256x64      5.43%       5.55%       0.1642      0.1644
g_link[1].u_link.g_candidate[0].u_desc.u_macro   32x46      0.16%       0.29%       0.0085      0.0085
g_link[1].u_link.g_candidate[0].u_image.u_macro 256x64      9.01%       9.14%       0.2701      0.2703
g_link[1].u_link.g_candidate[1].u_desc.u_macro   32x46      0.20%       0.33%       0.0097      0.0098
g_link[1].u_link.g_candidate[1].u_image.u_macro 256x64      9.00%       9.12%       0.2697      0.2699
g_link[1].u_link.g_candidate[2].u_desc.u_macro   32x46      0.26%       0.38%       0.0114      0.0114
g_link[1].u_link.g_candidate[2].u_image.u_macro 256x64      9.35%       9.47%       0.2800      0.2802
g_link[1].u_link.g_candidate[3].u_desc.u_macro   32x46      0.22%       0.35%       0.0103      0.0104
g_link[1].u_link.g_candidate[3].u_image.u_macro 256x64      5.44%       5.56%       0.1644      0.1646
g_link[2].u_link.g_candidate[0].u_desc.u_macro   32x46      0.24%       0.36%       0.0108      0.0108
g_link[2].u_link.g_candidate[0].u_image.u_macro 256x64      8.63%       8.76%       0.2589      0.2591
g_link[2].u_link.g_candidate[1].u_desc.u_macro   32x46      0.25%       0.38%       0.0112      0.0112
g_link[2].u_link.g_candidate[1].u_image.u_macro 256x64      9.00%       9.12%       0.2697      0.2699
g_link[2].u_link.g_candidate[2].u_desc.u_macro   32x46      0.22%       0.35%       0.0103      0.0104
g_link[2].u_link.g_candidate[2].u_image.u_macro 256x64      9.00%       9.13%       0.2699      0.2701
g_link[2].u_link.g_candidate[3].u_desc.u_macro   32x46      0.17%       0.30%       0.0089      0.0089
g_link[2].u_link.g_candidate[3].u_image.u_macro 256x64      7.55%       7.67%       0.2268      0.2270
All 24                                                                               3.133       3.137
=============================================== ====== ========== =========== ============ ===========

Under the busiest run's enables (6.01% of cycles on average) the macros'
clock pins would draw about 4.4 mW in place of 3.1 mW, so the base would read
about 75.5 mW, 48% below release 1.4, from the enabled-cycle counts.

The next largest share
----------------------

After the macros' fixed 48 mW, the registers are the largest share, 11.3 mW
in the base (15.3% of 74.1 mW), with the clock network next at 5.9 mW.
It is the clock pins of flops that see every edge, whatever their data does.
Most flops are ungated and draw about 0.7 to 1 uW each, and the framers'
3,501 flops sit behind a gate that is enabled in 96% of the workload. Gating
them by their own enables is named for a later release and is not changed in
this one.

Flow and sign-off on multi-input cells
--------------------------------------

The release 1.4 record left register paths through some multi-input cells up
to 12 ps lower in the flow than in sign-off. On the path from
``g_link[1].u_trigger.trig_data[5]`` to ``g_link[1].u_link.u_budget.length_thirds_q[6]``
(gap -11.8 ps) the whole gap sat in one ``OA332x1_ASAP7_75t_R``, arc A1 to Y,
falling, whose inputs A1, B1 and C1 share one net. Both sides take the same
Liberty group: ``asap7sc7p5t_OA_RVT_SS_nldm_211120``, pin Y, related pin A1,
positive unate, the default group without ``when`` (the worst of 19), table
``cell_fall`` at 24.0 ps of input slew and 0.78 fF: 62.7 ps. The router added
10.7 ps for inputs that switch together (its ``report_dcalc`` calls the term
that), which sign-off's timer does not have, and read 77.1 ps after the 1.05
derate against sign-off's 65.8 ps. The term is now off in every layout
stage, the ECO and the agreement run (``tools/router.tcl``). On the release
1.4 base that alone brought register-to-register setup to within -0.4 to
+0.1 ps of sign-off and macro-pin setup to within -0.3 to +0.2 ps. On the
new base ``make agreement`` reads register-to-register setup within 0.1 ps,
macro pins within -0.7 to +0.2 ps and input setup 0.8 to 1.2 ps above
sign-off. The output ports (flow 29 ps lower) and input hold (up to 11 ps
lower) keep the timer differences named in release 1.4.

Tests
-----

Sign-off's bench, coverage and mutants on the release 1.5 RTL: 12 runs pass,
99.76% of lines and 99.22% of branches, 29 of 30 mutants and 19 of 20 in
control logic caught. A mutant that inverts a macro gate's enable
(``tbp_clock_gate.sv``, in link 1's image memory 0) was caught by
``+test=workload``. No mutant held a macro gate open, and survivor 17 (the
framer gate held open) did not return. The survivors are 15 (a status
counter that wraps, proved to saturate by ``make counter-proof``) and 108,
which is release 1.4's survivor 107 under a new number (the Preferred AC
level loaded in every cycle, argued in the release 1.4 record). Gate-level
simulation (sign-off's gatesim item) passed all 24 runs on every routed
netlist, the scan shift simulation passed on every level, and ``make
xcheck-netlist`` and its level forms ran all 12 bench runs in four states on
each of the four routed netlists (12 of 12 each, after the netlist with an
unknown ``phy0_trig_ready`` input failed the workload).

What failed or went unchecked
-----------------------------

- The first trial of the clock step and the first 1.2 GHz layout were
  replaced, for the reasons above.
- Three ECO trials (r1 to r3) were replaced, for the reasons above. The
  released one meets the flow's margins by 0.5 ps (setup) and 0.0 ps
  (hold), so its thin side is the TX DMA ports.
- The compact level's starting utilization is 69.9%, 0.1 point below the
  70% that its outline was derived for, because the outline is held.
- The saving under the busiest run is computed from the enabled-cycle counts,
  not measured by sign-off, which computes power for the workload only.
- The 24 new clock gates and buffers are timed by the macros' typical-only
  views like every macro path, so the macro figures remain estimates.
