Release 1.4: flow and sign-off agreement, 2026-12-26
====================================================

Release 1.3 signed off every level, but its ECO script repaired the moved TX
DMA port paths to 8 ps of hold and 15 ps of setup, because sign-off read them
up to 7 ps (hold) and 13 ps (setup) below the flow. The README put that gap
on a second release of one FF library, which the kit in fact links to the
first. Release 1.4 measured the gap on the released databases, found its two
causes on the worst paths and fixed both in the flow. The base, the compact
level and the 1.2 GHz level were then laid out again from their released
netlists, and the ECO revision was made again by its script on the new base
with the routed stage's margins. Every level now keeps each input's buffer
at its pin. The RTL, its netlists, the outlines, pins, power grids and port
budgets are those of release 1.3.

.. image:: layout.png
   :width: 400

The picture is the new base, with M7 shown. The grey boxes along the south
edge are the links' PHY bands, and the one at the east edge holds the TX DMA
pin registers.

Agreement on the release 1.3 databases
--------------------------------------

``make agreement`` (section Agreement with sign-off of the tools README)
times a routed database as the flow does and sets every endpoint beside
sign-off's facts. We ran sign-off's timing group (``signoff run CONFIG
--only timing``) on each released database, which make rebuilt from the
committed files with the release 1.3 DEF hashes, and the flow's timing once
as release 1.3 had it (commit 0d823b6) and once with the fixes below. Both
sides read sign-off's own SDC of each mode, so the base's PHY ports are
compared at 55% and not at the flow's after-ECO 65%. The gap is the flow's
slack minus sign-off's, over the union of each class's worst 100 endpoints
by either side. "Worst" gives the worst slack of the class on each side
(flow; sign-off), in ps.

No endpoint was timed by one side only, in any level or mode. In shift mode
the ICGs' test enable is held at 1, and the flow's timer still clocks the
gated registers, so all 16,152 scan inputs are compared.

Base
~~~~

====== ======================== ========= ====================== ====================== ====================== ======================
Check  Class                    Endpoints Before, worst          Before, gap            After, worst           After, gap
====== ======================== ========= ====================== ====================== ====================== ======================
setup  register to register         30322 +10.6; +27.3           -23.9 to +6.0          +26.4; +27.3           -11.2 to +0.0
setup  input port to register        1985 +47.4; +59.5           -24.1 to +3.4          +58.0; +59.5           -12.3 to -1.0
setup  register to output port        545 +80.1; +105.5          -44.1 to -4.6          +85.1; +105.5          -29.0 to -20.1
setup  macro pins                    1524 +163.3; +176.1         -18.1 to -3.6          +175.7; +176.1         -1.1 to +0.2
setup  clock gating                    17 +169.3; +175.6         -7.9 to +2.0           +175.9; +175.6         +0.1 to +0.3
hold   register to register         30686 +8.0; +7.9             -0.6 to +3.8           +7.9; +7.9             -0.1 to +0.0
hold   input port to register        1621 +8.4; +5.9             -21.0 to +8.3          +5.0; +5.9             -19.4 to -0.7
hold   register to output port        545 +32.3; +49.7           -19.7 to -3.2          +32.6; +49.7           -17.2 to -3.8
hold   macro pins                    1524 +8.6; +6.7             -0.5 to +4.0           +6.7; +6.7             -0.1 to +0.8
hold   clock gating                    17 +119.7; +120.5         -2.2 to +3.6           +120.5; +120.5         -4.0 to +0.1
hold   scan inputs (shift)          16152 +8.0; +7.9             -0.6 to +3.8           +7.9; +7.9             -0.8 to +0.0
====== ======================== ========= ====================== ====================== ====================== ======================

ECO revision
~~~~~~~~~~~~

====== ======================== ========= ====================== ====================== ====================== ======================
Check  Class                    Endpoints Before, worst          Before, gap            After, worst           After, gap
====== ======================== ========= ====================== ====================== ====================== ======================
setup  register to register         30263 +10.6; +27.3           -23.9 to +6.0          +26.4; +27.3           -11.2 to +0.0
setup  input port to register        2044 +15.7; +21.9           -29.1 to +0.4          +19.6; +21.9           -13.8 to -1.2
setup  register to output port        545 +16.6; +32.0           -38.9 to -7.4          +11.9; +32.0           -28.9 to -19.9
setup  macro pins                    1524 +163.4; +177.6         -18.1 to -3.6          +177.1; +177.6         -1.1 to +0.2
setup  clock gating                    17 +169.3; +175.6         -7.9 to +2.0           +175.9; +175.6         +0.1 to +0.3
hold   register to register         30766 +8.0; +7.9             -0.6 to +6.3           +7.9; +7.9             -0.1 to +0.0
hold   input port to register        1541 +8.4; +0.8             -21.0 to +9.2          +0.6; +0.8             -19.2 to -0.0
hold   register to output port        545 +32.3; +50.4           -20.3 to -3.1          +32.6; +50.4           -17.8 to -3.8
hold   macro pins                    1524 +8.6; +6.7             -0.5 to +4.0           +6.7; +6.7             -0.2 to +0.8
hold   clock gating                    17 +119.7; +120.5         -2.2 to +3.6           +120.5; +120.5         -4.0 to +0.1
hold   scan inputs (shift)          16152 +8.0; +7.9             -0.6 to +6.3           +7.9; +7.9             -0.1 to +0.0
====== ======================== ========= ====================== ====================== ====================== ======================

Compact level
~~~~~~~~~~~~~

====== ======================== ========= ====================== ====================== ====================== ======================
Check  Class                    Endpoints Before, worst          Before, gap            After, worst           After, gap
====== ======================== ========= ====================== ====================== ====================== ======================
setup  register to register         30312 +11.6; +17.0           -23.1 to +6.3          +16.8; +17.0           -9.0 to -0.0
setup  input port to register        1995 +20.9; +20.7           -6.4 to +4.4           +21.4; +20.7           +0.6 to +1.2
setup  register to output port        545 +81.6; +110.4          -43.0 to -24.1         +84.6; +110.4          -25.8 to -21.5
setup  macro pins                    1524 +113.3; +119.3         -26.3 to -4.3          +118.9; +119.3         -11.9 to +0.1
setup  clock gating                    17 +225.5; +233.6         -12.6 to -0.7          +233.9; +233.6         -0.0 to +0.3
hold   register to register         30824 +9.5; +9.3             -0.9 to +2.4           +9.3; +9.3             -0.1 to +0.1
hold   input port to register        1483 +9.8; +13.7            -19.9 to +0.3          +10.3; +13.7           -19.8 to +0.7
hold   register to output port        545 +36.2; +48.0           -13.1 to -11.2         +33.1; +48.0           -14.9 to -12.1
hold   macro pins                    1524 +19.5; +17.5           -5.1 to +4.3           +17.5; +17.5           -7.6 to +0.8
hold   clock gating                    17 +107.9; +106.9         +0.2 to +4.1           +106.8; +106.9         -0.6 to +0.1
hold   scan inputs (shift)          16152 +9.5; +9.3             -0.9 to +2.4           +9.3; +9.3             -0.1 to +0.1
====== ======================== ========= ====================== ====================== ====================== ======================

1.2 GHz level
~~~~~~~~~~~~~

====== ======================== ========= ====================== ====================== ====================== ======================
Check  Class                    Endpoints Before, worst          Before, gap            After, worst           After, gap
====== ======================== ========= ====================== ====================== ====================== ======================
setup  register to register         30290 +8.0; +9.9             -17.0 to +3.9          +9.8; +9.9             -9.3 to +0.1
setup  input port to register        2017 +38.4; +45.7           -20.3 to +2.3          +46.1; +45.7           -7.7 to +0.7
setup  register to output port        545 +85.6; +97.1           -27.5 to -9.9          +76.2; +97.1           -26.2 to -20.9
setup  macro pins                    1524 +139.7; +145.3         -21.5 to -2.4          +145.0; +145.3         -1.2 to +0.1
setup  clock gating                    17 +132.6; +139.2         -10.3 to +7.8          +139.4; +139.2         -0.1 to +0.3
hold   register to register         30828 +9.0; +8.9             -1.3 to +1.6           +8.9; +8.9             -0.0 to +0.0
hold   input port to register        1479 +12.4; +9.5            -12.6 to +7.0          +9.8; +9.5             -12.6 to +0.7
hold   register to output port        545 +34.3; +49.9           -17.7 to +1.7          +37.1; +49.9           -15.7 to +0.1
hold   macro pins                    1524 +17.4; +16.4           -0.1 to +3.3           +16.4; +16.4           -0.2 to +0.7
hold   clock gating                    17 +108.2; +108.3         -4.6 to +2.9           +106.1; +108.3         -6.8 to +0.1
hold   scan inputs (shift)          16152 +9.0; +8.9             -1.3 to +4.4           +8.9; +8.9             -0.0 to +0.6
====== ======================== ========= ====================== ====================== ====================== ======================

Causes
~~~~~~

The worst differing paths were reported side by side: the flow's session on
its own extraction, the same session on sign-off's SPEF, and OpenSTA on
sign-off's SPEF and SDC with one corner loaded, which reproduced sign-off's
slacks to 0.01 ps. Two causes account for every gap where the flow read
above sign-off.

Parasitics. With sign-off's SPEF read into the flow's session, the register
classes agreed (hold within 0.1 ps, macro pins within 1.1 ps). The router's
own extraction is not OpenROAD's extractor, which sign-off runs with the
kit's rules and cut resistances. On the base's worst setup path
(``length_thirds_q[9]`` to ``symbols_q[5]`` of link 0) the signal nets were
3 to 11% heavier in the flow, and the path read 23.1 ps against 47.0 ps::

    flow       8.74   66.68   38.08  389.04 v _079444_/Y (INVx2_ASAP7_75t_SL)
    sign-off   8.49   64.63   37.02  388.46 v _079444_/Y (INVx2_ASAP7_75t_SL)
    flow       1.01   23.17   52.68  771.17 v _097490_/Y (OA331x1_ASAP7_75t_L)
    sign-off   0.91   22.16   47.33  757.57 v _097490_/Y (OA331x1_ASAP7_75t_L)

Clock nets came out about 2% lighter, so capture clocks arrived early and
hold read high. On the ECO's worst hold endpoint (``dma1_tdata[40]`` to its
beat pin register) the capture clock reached the register at 172.6 ps in the
flow and 178.7 ps on sign-off's SPEF, and the slack read 8.7 ps, 3.6 ps and
0.8 ps in the three sessions.

Reference pins. The port delays count from the register nearest the mean
clock arrival, which the SDC picks when it is read. The flow read the SDC
right after the database, before any parasitics, and on the extracted wires
its register stood off the mean:

=========== ======= ========= ==================== ======================
Clock       Corner  Mean      Register picked      Register picked after
                              before parasitics    the extraction
=========== ======= ========= ==================== ======================
``clk``     SS      227.9 ps  231.1 ps             227.7 ps
``clk``     FF      144.4 ps  146.6 ps             144.6 ps
``clk_reg`` SS      229.5 ps  227.5 ps             229.9 ps
``clk_reg`` FF      140.6 ps  138.4 ps             140.6 ps
=========== ======= ========= ==================== ======================

Input data thus arrived 2.2 ps late at FF in the flow, which read port hold
that much above sign-off. Sign-off reads the SDC after the SPEF in each of
its sessions.

Fixes
~~~~~

- ``extract_routed`` in ``flow/corners.tcl`` writes the routed DEF, extracts
  it in OpenROAD with the kit's rules and cut resistances
  (``flow/rcx.tcl``), reads the SPEF for both corners (sign-off's SS and FF
  SPEFs are the same file), and reads the SDC again. The route stage, the
  routed repair, its reports and every ECO round time with it. The routed
  repair now runs in rounds of ``repair_timing`` with the ECO's steps,
  because the router's own routed repair extracts internally.
- The route stage reads the SDC again on its global route estimates too.
- Each cell library is read once, by the name that sign-off reads. The kit's
  two names of the FF SIMPLE RVT library are one file, so nothing changed in
  timing, and the README's claim of a second library that only the flow read
  is withdrawn.

Where the flow still reads lower
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the fixes the flow reads no class of any level more than 1.2 ps above
sign-off. It reads some lower, where the two timers differ by design:

- Output ports, 20 to 29 ps in setup and 4 to 17 ps in hold. For an output
  delay with a reference pin, the flow's timer takes the pin's clock on the
  capture side (early for setup, late for hold) with reconvergence credit,
  and sign-off's takes it on the data's side, without credit. On
  ``phy0_psdu_data[59]`` (hold, FF, both on sign-off's SPEF) the flow's
  reference clock stood at 161.0 ps with 5.4 ps of credit, sign-off's at
  135.5 ps with the launch path's own delays, and the slacks were 42.2 ps
  and 62.3 ps.
- Register paths through some multi-input cells, up to 11 ps in setup. For
  the same input slew and load the flow's timer takes a slower arc
  (``AO32x1`` 51.8 ps against 43.8 ps at 78 ps and 1.82 fF, ``OA331x1`` 61.2
  against 56.6 ps). On the AXI4-Lite inputs the same happens in hold, where
  sign-off also credits the register clock's common path (``axil_awaddr[8]``,
  9.4 ps against 28.6 ps).

These make the flow pessimistic only, so the flow repairs to its own margins
of 5 ps (setup) and 6 ps (hold) in every level and in the ECO. On the
release 1.3 ECO the 1,014 setup and 747 hold endpoints of the TX DMA port
paths read at most 1.2 ps (setup) and 0.0 ps (hold) above sign-off after the
fixes, against 4.1 ps and 10.3 ps before. Their worst hold endpoint read
0.6 ps in the flow and 0.8 ps in sign-off. The ECO's special margins of 8 ps
and 15 ps are therefore gone.

Layouts
-------

Each level was laid out twice with the corrected flow, from placements that
are those of release 1.3, since no placement script changed. The first
layouts met timing, but their views still put some inputs in the long-net
class (base 2 pins, compact 17, 1.2 GHz 1). On the base's two pins
(``dma1_tdata[55]``, ``dma2_tkeep[2]``) the input buffer already stood within
10 um of the pin, so the input step neither moved it nor held its net, and
hold repair on the global routes put a hold buffer at the pin, 27 um from
it. The step now holds every single-buffer input net from repair, and every
level was laid out again. The first layouts' figures:

=============== ============ ============ ======== ==================
First layout    Setup, SS    Hold, FF     Cells    Long-net inputs
=============== ============ ============ ======== ==================
Base            +14.7 ps     +8.2 ps      87,049   2
ECO revision    +6.2 ps      +6.0 ps      87,119   0
Compact         +35.2 ps     +9.3 ps      87,086   17
1.2 GHz         +6.5 ps      +8.5 ps      87,494   1
=============== ============ ============ ======== ==================

These are the flow's figures on the new extraction, which now agree with
sign-off except where the flow is pessimistic. A sign-off run of the first
base was stopped when the cause above was found.

The second layouts, judged at placement and on the repaired global routes
before detailed routing (flow figures, ps):

================================ ========== ========== ==========
Stage                            Base       Compact    1.2 GHz
================================ ========== ========== ==========
Placement, setup (ideal clock)   +10.2      +8.7       +12.9
Clock tree, setup; hold          +30.0;     +27.9;     +15.4;
                                 -31.2      -35.8      -36.2
Global route, setup; hold        -1.3;      -43.3;     -11.7;
                                 -30.1      -30.8      -29.5
Global route, repaired           +11.8;     +23.3;     -35.2;
                                 +8.0       +3.8       +8.4
Routed, first extraction         +12.5;     +38.1;     -31.4;
                                 +3.9       +3.2       +8.3
Routed, after repair rounds      +12.5;     +35.7;     +6.7;
                                 +8.1       +10.0      +8.5
Repair rounds on the routes      1          1          1
Cells                            86,957     87,068     87,514
================================ ========== ========== ==========

The global routes of every level ended without overflow. The 1.2 GHz level's
repair on the global routes left setup at -35.2 ps (its fit check, as in
release 1.3), which one routed round mended. The placements are unchanged,
so the layout rules of release 1.3 hold as before (``make check-floorplan``
on the routed DEFs):

=================================== ============ ============ ============
Rule                                Base         Compact      1.2 GHz
=================================== ============ ============ ============
PHY registers, highest top edge     12.96 um     5.40 um      12.96 um
  (20 um allowed)
Scan chain heads, farthest from     9.50 um      10.87 um     12.04 um
  its pin (20 um allowed)
TX DMA pin registers from the east  23.54 um     11.23 um     23.54 um
  edge
Link 2 QM ac and length registers   9.74 um      48.71 um     18.02 um
  from the stager (50 um allowed)
Utilization at the floorplan        62.0%        70.0%        62.3%
=================================== ============ ============ ============

The ECO revision
----------------

``make eco`` ran the ECO script on the new routed base with the routed
stage's margins (5 ps of setup, 6 ps of hold) in place of 15 ps and 8 ps. Two
repair rounds closed it (flow figures on the new extraction, the worst TX DMA
input and output in the last columns):

============================ ============ ============ ============
ECO step                     Setup, SS    Hold, FF     Cells
============================ ============ ============ ============
Pins and port paths moved,   -70.6 ps     -10.6 ps     86,957
  global routes
Routed and extracted         -28.5 ps     -8.1 ps      86,957
Round 1                      -4.3 ps      +4.6 ps
Round 2                      +9.5 ps      +6.1 ps      87,016
============================ ============ ============ ============

``make eco-check`` counted 781 changed standard cells against the bound of
1,739 (2% of the new base's 86,957, the same bound as the ECO limits'
``changed_cells`` goal, which the check now compares with its own), and the
861 clock cells equal the base's cell for cell. The ECO netlist is
equivalent to the RTL, and the shift simulation passes through its 16 chains.

On the ECO's TX DMA port paths (1,007 setup and 709 hold endpoints) the flow
read at most 1.2 ps (setup) and 0.2 ps (hold) below sign-off and never
above it. The worst hold endpoint, ``out_data[34]`` of link 1's beat pin
register, read +6.1 ps in the flow and +6.4 ps in sign-off.

Compact level: the late macro clocks
------------------------------------

Release 1.3 left the compact level's 86 macro input hold endpoints on its
first global routes (mean skew 26.2 ps) unread. Their cause lay in the
macros' clock branch. The clock tree step moves each macro's leaf buffer one
level up the tree, which clocks a macro one buffer stage ahead of the
registers. In the compact level one ``BUFx3`` (``clkbuf_4_3_0_clk``) then
drove four macro leaf buffers and two tree buffers, 42.9 fF at 81 ps of
slew, and ten macros were clocked 16.5 to 29.2 ps after the registers' mean
at SS. On the released routes the worst of them, the link 0 descriptor
macro of candidate 1, was clocked at 156.4 ps at FF against 124.7 ps at the
register that writes it.

The clock tree step now replaces the driver of such a net by a ``BUFx16f``
wherever one of its macros would be clocked after the registers' mean. In a
scratch trial on the release 1.3 compact placement, without the input step,
the rule replaced two drivers (``clkbuf_4_3_0_clk``, a ``BUFx3``, and
``clkbuf_4_5_0_clk``, a ``BUFx5``), and all 24 macros were then clocked 8.9
to 32.8 ps ahead of the mean. In the new layouts the tree came out with
every macro ahead of the mean without it (compact 3.7 to 24.1 ps, base 1.1 to
29.7 ps, 1.2 GHz 0.8 to 22.1 ps), so the rule replaced nothing there.

Endpoints under 8 ps of hold at FF on the first global routes, before repair
(``global_route_hold_classes.rpt``):

================================ ======= ======= ======= ======= ======= =======
Class and cause                  Base    Base    Compact Compact 1.2 GHz 1.2 GHz
                                 1.3     1.4     1.3     1.4     1.3     1.4
================================ ======= ======= ======= ======= ======= =======
Flop D behind an input port      362     378     677     495     265     347
Flop D, skew                     4       0       0       0       3       3
Scan input behind a port         16      16      16      16      16      16
Scan input, skew                 128     130     133     131     150     150
Scan input, other                3       3       1       0       3       3
Macro input                      3       57      86      56      28      28
Other                            2       2       2       3       2       2
================================ ======= ======= ======= ======= ======= =======

The compact level's macro inputs fell from 86 to 56, and their mean skew
after pessimism removal from 26.2 to 12.5 ps (worst -3.4 ps against
-18.0 ps). Those left, and the base's 57 (mean skew 14.3 ps, worst
-7.1 ps), come from registers that are clocked earlier still than their
macro. Repair on the global routes closed all of them.

Agreement on the new layouts
----------------------------

``make agreement`` on each new layout against its recorded sign-off run, in
the same form as above:

Base
~~~~

====== ======================== ========= ====================== ======================
Check  Class                    Endpoints Worst                  Gap
====== ======================== ========= ====================== ======================
setup  register to register         30349 +12.5; +13.2           -12.2 to +0.0
setup  input port to register        1958 +46.7; +46.6           -6.6 to +0.6
setup  register to output port        545 +92.4; +110.4          -25.4 to -8.3
setup  macro pins                    1524 +136.3; +136.6         -12.1 to +0.2
setup  clock gating                    17 +274.0; +273.9         -0.0 to +0.2
hold   register to register         30864 +8.1; +8.1             -0.0 to +0.0
hold   input port to register        1443 +11.8; +14.9           -17.9 to +0.4
hold   register to output port        545 +29.5; +42.7           -15.1 to -7.8
hold   macro pins                    1524 +19.0; +18.3           -9.0 to +0.7
hold   clock gating                    17 +120.1; +120.1         -1.6 to +0.1
hold   scan inputs (shift)          16152 +8.1; +8.1             -0.0 to +0.0
====== ======================== ========= ====================== ======================

ECO revision
~~~~~~~~~~~~

====== ======================== ========= ====================== ======================
Check  Class                    Endpoints Worst                  Gap
====== ======================== ========= ====================== ======================
setup  register to register         30319 +12.5; +13.2           -12.2 to +0.0
setup  input port to register        1988 +9.5; +11.2            -7.8 to -1.2
setup  register to output port        545 +24.5; +50.4           -26.1 to -25.7
setup  macro pins                    1524 +135.9; +136.2         -12.1 to +0.2
setup  clock gating                    17 +274.0; +273.9         -0.0 to +0.2
hold   register to register         30912 +8.1; +8.1             -0.0 to +0.0
hold   input port to register        1395 +6.1; +6.4             -17.9 to -0.3
hold   register to output port        545 +27.5; +42.9           -15.4 to -15.3
hold   macro pins                    1524 +18.8; +18.3           -0.1 to +0.7
hold   clock gating                    17 +120.1; +120.1         -1.6 to +0.1
hold   scan inputs (shift)          16152 +8.1; +8.1             -0.0 to +0.0
====== ======================== ========= ====================== ======================

Compact level
~~~~~~~~~~~~~

====== ======================== ========= ====================== ======================
Check  Class                    Endpoints Worst                  Gap
====== ======================== ========= ====================== ======================
setup  register to register         30319 +44.3; +44.5           -5.6 to +0.1
setup  input port to register        1988 +35.7; +36.7           -1.1 to -0.6
setup  register to output port        545 +87.3; +114.7          -27.4 to -18.7
setup  macro pins                    1524 +176.2; +176.6         -1.0 to +0.1
setup  clock gating                    17 +115.0; +114.9         -0.3 to +0.1
hold   register to register         30746 +10.0; +10.0           -0.0 to +0.0
hold   input port to register        1559 +10.0; +13.1           -18.0 to -0.3
hold   register to output port        545 +36.0; +49.2           -16.1 to -6.9
hold   macro pins                    1526 +18.1; +18.1           -0.3 to +0.7
hold   clock gating                    17 +111.4; +111.4         -2.6 to +0.0
hold   scan inputs (shift)          16152 +10.0; +10.0           -0.0 to +0.0
====== ======================== ========= ====================== ======================

1.2 GHz level
~~~~~~~~~~~~~

====== ======================== ========= ====================== ======================
Check  Class                    Endpoints Worst                  Gap
====== ======================== ========= ====================== ======================
setup  register to register         30289 +6.7; +6.9             -8.1 to +0.2
setup  input port to register        2018 +17.5; +16.7           -6.8 to +1.2
setup  register to output port        545 +77.5; +98.8           -26.6 to -21.3
setup  macro pins                    1524 +149.6; +149.9         -1.1 to +0.1
setup  clock gating                    17 +141.9; +141.8         -0.1 to +0.3
hold   register to register         30902 +8.5; +8.5             -0.0 to +0.0
hold   input port to register        1405 +12.0; +14.0           -19.3 to +0.5
hold   register to output port        545 +37.1; +49.6           -15.5 to +0.1
hold   macro pins                    1524 +14.9; +14.2           -0.2 to +0.7
hold   clock gating                    17 +106.1; +108.6         -6.0 to +0.1
hold   scan inputs (shift)          16152 +8.5; +8.5             -0.0 to +0.0
====== ======================== ========= ====================== ======================

On the new layouts, too, no class of any level reads more than 1.2 ps above
sign-off, and register hold agrees within 0.1 ps. The worst hold endpoint of
each level has the same slack in the flow and in sign-off, within 0.3 ps
(base +8.1 and +8.1 ps, ECO +6.1 and +6.4 ps, compact +10.0 and +10.0 ps,
1.2 GHz +8.5 and +8.5 ps).
Sign-off
--------

Each configuration ran ``signoff run CONFIG -j 8 --record`` from a clean
clone of commit cae6dae, whose layout scripts are those of the layouts (the
later commits change documents and records only). Excerpts:

::

    SIGNOFF PASS bayamo_tbp: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 263 s          (ECO)
    PASS  goals        5 of 5 items passed, 0 s            (ECO)
    SIGNOFF PASS bayamo_tbp_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS bayamo_tbp_compact: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bayamo_tbp_fast: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

================================ ============ ============ ============ ============
Figure                           Base         ECO          Compact      1.2 GHz
================================ ============ ============ ============ ============
Setup, SS (release 1.3)          +13.2 ps     +11.2 ps     +36.7 ps     +6.9 ps 
                                 (+27.3)      (+21.9)      (+17.0)      (+9.9)
Hold, FF (release 1.3)           +8.1 ps      +6.4 ps      +10.0 ps     +8.5 ps 
                                 (+5.9)       (+0.8)       (+9.3)       (+8.9)
Hold at FF in the flow           +8.1 ps      +6.1 ps      +10.0 ps     +8.5 ps
Scan shift setup, SS             +2.35 ns     +2.35 ns     +2.33 ns     +2.31 ns
Port register skew               17.1 ps      25.1 ps      12.0 ps      16.7 ps 
Clock slew, TT                   30.8 ps      36.5 ps      31.3 ps      34.3 ps 
Static IR drop                   2.16%        2.35%        1.98%        2.77%   
Cells                            86,957       87,016       87,068       87,514
Hold buffers                     2,053        2,112        2,352        2,174
Changed cells (ECO)                           784 of 1,739
                                              (781 own)
================================ ============ ============ ============ ============

The base's setup slack fell from +27.3 to +13.2 ps. Its worst path, link
0's budget multiply (``trig_data[0]`` to ``length_thirds_q[9]``), was read
23 ps low by release 1.3's flow, which therefore repaired it far past the
5 ps aim. On sign-off's extraction the flow now stops nearer that aim, and
+13.2 ps is well above it. The compact level gained 19.7 ps of setup with
the same aim.

Worst setup slack by class from sign-off's timing facts
(``scripts/worst_paths.py``), setup at SS in functional mode (ps):

============================= ========= ========= ========= =========
Class                         Base      ECO       Compact   1.2 GHz
============================= ========= ========= ========= =========
other register to register    +13.2     +13.2     +44.5     +13.2 
solver                        +48.9     +48.9     +48.1     +6.9  
DMA input                     +67.9     +11.2     +47.7     +24.4 
DMA output                    +110.4    +50.4     +148.4    +114.6
PHY input                     +116.0    +24.9     +36.7     +36.8 
PHY output                    +208.0    +117.2    +114.7    +98.8 
QM input                      +46.6     +46.4     +81.0     +16.7 
QM output                     +136.1    +136.3    +130.1    +129.1
macro write                   +136.6    +136.2    +176.6    +149.9
register file (``clk_reg``)   +144.5    +144.5    +127.0    +121.5
AXI4-Lite input               +504.0    +504.0    +552.2    +489.6
AXI4-Lite output              +634.6    +634.6    +626.7    +609.0
============================= ========= ========= ========= =========

The worst hold paths at FF are scan inputs inside the solver in the base
(``fit_q[28]`` to ``complete_q[6]``, +8.1 ps) and the compact level
(+10.0 ps), and the moved TX DMA input ``dma1_tdata[34]`` in the ECO
revision (+6.4 ps). In the 1.2 GHz level it is a scan input in link 0's
budget unit (+8.5 ps), and its worst setup path is the solver's fit check
(+6.9 ps, +9.9 ps in release 1.3).

Release run
-----------

A clean clone of commit 9b46ba5, which holds these records, ran ``make
signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` under ``env -i`` with an
empty ``HOME`` in 6,517 s. It rebuilt the four layouts and the ECO, passed
the own checks, and all four configurations gave SIGNOFF PASS with the
release bars, their record checks included (29, 30, 29 and 29 checks). All
four routed DEFs had the SHA-256 sums of the recorded runs (release notes).
``make views`` and ``make top-trial`` of every level passed in the same
checkout, and CI from a clean clone of 9b46ba5 passed in 1,712 s beside it.

Views and top-level trial
-------------------------

``make views`` and ``make top-trial`` ran for all four layouts of this
record. Every model check passed within 0.63 ps of the block, and every trial
passed: all 211 connected block pins reached, 418 slacks compared at each
corner, model against flat within 0.7 ps, and 1.3 ps on the long-net pins.
The long-net class (inputs over 5 fF):

============ ======== ================================================ ==========
Level        Inputs   Pins                                             Net inside
============ ======== ================================================ ==========
Base         0        none (34 in release 1.3)
ECO          0        none (34)
Compact      4        ``dma1_tdata[1]``, ``dma1_tdata[55]``,           20 to 30 um
                      ``dma2_tdata[43]``, ``dma0_tdata[41]`` (98)
1.2 GHz      1        ``dma2_tdata[30]`` (0)                           22 um
============ ======== ================================================ ==========

The compact level's TX DMA pin registers fill a strip 11.2 um wide at the
east edge, which keeps other cells out, so those pins' buffers stand 14 to
16 um west of them. In the 1.2 GHz level the buffer of ``dma2_tdata[30]``
stands 21 um from its pin in the crowded north-east corner. The integration
notes name them.

Surviving mutants
-----------------

The bench may not reach inside the design (sign-off's design check counts
such places), and the mutant and gate-level builds compile flattened
netlists, so every new check works at the pins. Sign-off's mutant runs start
from all ones.

- Survivor 17 (``rtl/tbp_clock_gate.sv``, the link 2 framer gate's enable
  stuck at 1) is caught. The link agent now fails when a link's PSDU pins
  change between two cycles in which trigger ready is high and PSDU valid
  low: trigger ready rises only after a cycle in which the framer was idle,
  and an idle framer's branch is gated off. ``+test=reset_core`` now ends
  with a core reset in the image part of every link, which leaves the
  framers' beat flags set, so a framer that keeps its clock copies the
  macro's idle output to its pins. The macro models' idle output came from
  an XNOR shift register, which stays at all ones, so from sign-off's start
  the mutant still passed. The models now step their pattern by an odd
  constant, and the mutant fails from any start (first in ``+test=axil``).
- Survivor 15 (``rtl/tbp_counters.sv``, a 32-bit status counter that wraps
  instead of saturating) still survives in sign-off, since no run reaches
  2^32 events and the bench can't preload a counter. ``make counter-proof``
  proves the counter rules formally instead (clear, saturate, count, hold,
  for all 15 counters from any start) by k-induction in 1.1 s. The same job
  on the counter with its saturation term removed, which is the mutant,
  fails first on the saturation rule of link 2's counter 0, which goes from
  0xFFFF_FFFF to 0.
- Survivor 107 (``rtl/tbp_solver.sv``, the Preferred AC level loaded in
  every cycle but the budget's) stays a listed survivor, since sign-off's
  proof does not decide it. It changes no output. The mutant loads the level
  at the end of cycle 4 of a trigger and holds it at the end of cycle 5, and
  the level is read only in cycle 6. Both values equal the trigger's bit,
  because no trigger can be taken in cycles 1 to 3 (trigger ready falls after
  each take and the admission logic holds it low while the link is busy),
  and in every other cycle the level reaches only the winner registers,
  which are read only while the winner is valid. The bench checks the
  premise at the pins in every run.

Sign-off's bench, coverage and mutants on the extended bench: 12 runs pass,
99.76% of lines and 99.22% of branches, 29 of 30 mutants and 19 of 20 in
control logic caught. Gate-level simulation passed all 24 runs on both
netlists.

What failed or went unchecked
-----------------------------

- The first layouts of every level (r1 in the run table) left inputs in the
  long-net class, through a gap in the new input step, and were laid out
  again. The sign-off of the first base was stopped.
- The compact level's driver rule for the macros' clock branch did not fire
  in the new layouts. It was seen to work only in the scratch trial on the
  release 1.3 placement.
- The timer differences that remain (output ports, multi-input cells, the
  AXI4-Lite inputs' hold) are explained on a few paths each, read side by
  side, not on every endpoint of their classes. They only make the flow
  pessimistic.
- The release 1.3 databases' sign-off timing came from ``--only timing``
  runs, which judge no other check, and the flow's "before" timing was
  rebuilt from commit 0d823b6's scripts.
- The 1.2 GHz level's picture came out empty once under load (the viewer
  drew only the regions) and was drawn again from the same DEF.
- Sign-off's mutant draw still lists survivors 15 and 107. The proof of the
  counters covers the counter module only, not the register reads behind it.
- The bench's own event counters are 32-bit integers that would wrap with
  the design's mutant, which no run can reach.

