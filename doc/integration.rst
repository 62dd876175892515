Bayamo-TBP integration notes
============================

``bayamo_tbp`` builds the PSDU of a trigger-based response PPDU for a Wi-Fi 7
client on three links, from A-MPDUs that it stages ahead of each trigger. It is
one hardened ASAP7 block of 231.552 x 155.52 um with 24 SRAM macros inside,
clocked at 1.1 GHz from a single pin. It talks to the PHY, one TX DMA and one
queue manager (QM), and holds its registers behind an AXI4-Lite slave. Every
port is registered at its pin. The port behaviour is specified in the
interface document (Bayamo-TBP interface), and the reasons for the numbers
below are in the specification (Bayamo-TBP specification).

Revisions
---------

Both revisions ship, with the same RTL and the same function. They differ
only in where the TX DMA pins are and in the port budgets that they meet.

========= ========================================== ===========================
Revision  TX DMA pins                                For
========= ========================================== ===========================
Base      North edge, eastern end                    Today's top floorplan
ECO       East edge, lower half (y = 40 to 77 um)    The revised top floorplan
========= ========================================== ===========================

A third level, ``bayamo_tbp_compact``, is the same RTL laid out afresh for the
revised top floorplan in a smaller outline, and a fourth, ``bayamo_tbp_fast``,
is the same RTL at 1.2 GHz in the base's outline with the base's pins. They
are described under Compact level and 1.2 GHz level below, and everything
before those sections is about the two revisions.

The ECO revision is made by a script on the routed base database. The clock
tree is frozen, no flop is added or removed, the macros stay in place and at
most 2% of the standard cells are added, resized or moved. It is proved
equivalent to the same RTL, and its clock network matches the base cell for
cell. Use the views of the revision that matches the top's floorplan, because
only the ECO revision gives the PHY and the TX DMA the larger budgets.

Pins
----

Signal pins lie on the die edge. North and south pins are on M5 and M7, east
and west pins on M4 and M6. Positions are pin centres, with x counted from the
west edge and y from the south edge of the die.

Base revision:

=============================== ===== ====== ===================== =====
Interface                       Edge  Layers Along the edge (um)   Pins
=============================== ===== ====== ===================== =====
PHY link 0 (``phy0_*``)         South M5, M7 x = 22.2 to 77.2      141
PHY link 1 (``phy1_*``)         South M5, M7 x = 91.3 to 146.7     141
PHY link 2 (``phy2_*``)         South M5, M7 x = 160.3 to 171.1    141
``clk``                         South M5     x = 115.8             1
TX DMA, links 0 to 2            North M5, M7 x = 200.8 to 229.4    426
QM descriptors (``qmN_*``)      West  M4, M6 y = 45.0 to 145.1     210
QM reports (``qm_report_*``)    West  M4, M6 y = 8.3 to 52.5       66
AXI4-Lite (``axil_*``)          West  M4, M6 y = 10.8 to 36.1      106
``rst_n``, ``reg_rst_n``,       West  M4     y = 16.3 to 17.1      3
``clk_reg_phase``
Scan (``scan_*``)               West  M4, M6 y = 2.0 to 153.4      33
Total                                                              1,268
=============================== ===== ====== ===================== =====

ECO revision: the TX DMA pins move and every other pin stays where the base
has it.

=============================== ===== ====== ===================== =====
Interface                       Edge  Layers Along the edge (um)   Pins
=============================== ===== ====== ===================== =====
TX DMA, links 0 to 2            East  M4, M6 y = 40 to 77          426
=============================== ===== ====== ===================== =====

The ECO's DMA pins lie just south of the DMA pin registers (y = 80 to
105 um), so each pin net stays short. The supply pins are described under
Power.

Clocks
------

The top drives ``clk`` only, at up to 1.1 GHz (0.909 ns). The register
clock ``clk_reg`` is made inside by a clock gate that passes every second
``clk`` pulse, so it runs at 550 MHz with a 25% duty cycle and its rising
edges are every second rising edge of ``clk``. It is not available outside.
Instead the block drives ``clk_reg_phase``, a register output on ``clk`` that
is high in each ``clk`` cycle that ends with a rising edge of ``clk_reg``.

The AXI4-Lite master must run on exactly those edges. It can run on ``clk``
with ``clk_reg_phase`` as its clock enable, or on a clock that the top gates
from ``clk`` with ``clk_reg_phase`` as the enable. The two sides then share
edges and the AXI4-Lite paths are timed as synchronous paths of two ``clk``
periods. A master on a 550 MHz clock of its own could run on the other
``clk`` edges, depending on when each reset ended, and would then see our
outputs one ``clk`` period after they launch, which uses up the whole budget.

The block's registers sit behind its clock tree. The timing models carry that
insertion delay as clock tree arcs: 188 to 236 ps at SS and 119 to 153 ps at
FF from an ideal edge at the ``clk`` pin (release 1.6 base). The top's clock
tree must allow for it. Timed against an ideal edge at the pin with no delay
outside, the inputs would need over 100 ps of hold from the top (165 ps at SS
and 108 ps at FF in release 1.5, at ``axil_rready``), which a balanced tree
removes.

Resets
------

============= ======== ================ =============================================
Reset         Domain   Minimum low time Clears
============= ======== ================ =============================================
``rst_n``     clk      8 ``clk`` cycles Every link unit, the DMA and PHY port
                                        registers, the report queues and every counter
``reg_rst_n`` clk_reg  8 ``clk`` cycles The AXI4-Lite slave and the RW registers
============= ======== ================ =============================================

``clk`` must run while a reset is low. Both pins pass a two-flop synchronizer
on ``clk``, for assertion and for release, so they can come from any source.
At power-up both should be asserted together, because the register clock
divider is reset only while both are low. For that time ``clk_reg`` equals
``clk`` and ``clk_reg_phase`` is high in every cycle, so the AXI4-Lite master
should be held in reset too.

When a synchronized reset is asserted, the ready and valid outputs of its
ports fall at the next edge of their clock, and the logic behind them is reset
from the edge after. A transfer that completes at the edge where the readys
fall is lost with the reset. After release the readys rise within 8 ``clk``
cycles of the pin's rising edge on the core ports and within 12 on the
register port. A request that is offered from the first cycle after the pin
rises is taken once they do, so the other side needs no wait of its own.

A core reset alone leaves the AXI4-Lite slave and the register file working,
and the counters read zero while it lasts. A register reset alone leaves the
core working, and the core sees LINK_CFG at its reset value from then on.

The TX DMA channel and the QM state that serve the block must share its core
reset. On a core reset the block forgets its outstanding DMA reads. A late
beat of one of them is dropped as a stray while no read of its kind is
outstanding, but once the pins have taken the next command of its kind it is
taken as data of that read, so the DMA channel must discard those reads with
the same reset. The QM must
treat every descriptor that has no report as not staged and offer it again
after the reset, as it does after a report (interface document, section
Resets).

Port budgets
------------

A budget is the share of the port clock's period that the top may use outside
the block. It counts from the mean clock arrival at the block's port
registers, whose skew against that mean is held within 5% of the period
(45 ps on ``clk``). Inputs are taken to be driven by ``BUFx2_ASAP7_75t_R`` or
stronger, and outputs to see at most 5 fF.

=============================== ======== ========= ==========
Ports                           Clock    Base      ECO
=============================== ======== ========= ==========
PHY (``phy*``)                  clk      55%       65%
TX DMA (``dma*``)               clk      45%       50%
QM (``qm*``)                    clk      40%       40%
AXI4-Lite (``axil_*``)          clk_reg  50%       50%
Resets, ``clk_reg_phase``       clk      40%       40%
Every port in scan shift        clk      40% of    40% of
                                         5 ns      5 ns
=============================== ======== ========= ==========

The base of release 1.6 signs off at its budgets with setup slack +18.7 ps at
SS, hold slack +8.6 ps at FF and the port registers within 17.6 ps of the
mean (sign-off, SS). Its layout was made for the PHY's 65% from the start, because the ECO
can touch neither the PHY pins nor their registers, and it meets that budget
too. The ECO revision signs off at its own budgets with setup slack
+6.1 ps at SS, hold slack +7.7 ps at FF and the port registers within
18.7 ps of the mean. Its worst paths at both corners are TX DMA inputs.

Scan
----

The block has 16 scan chains of 1,012 or 1,013 flops each on ``scan_in[15:0]``
and ``scan_out[15:0]``, with ``scan_en`` as the shift enable. Shift is timed
at 200 MHz. Each chain's first flop lies within 20 um of its ``scan_in`` pin
(at most 10.4 um in any level), and the chain on ``scan_in[9]`` ends with the
``clk_reg`` flops behind its lockup latch. The lockup latches between clock branches are inside the block.
``scan_en`` must be held low in functional operation, and ``scan_out`` is
then forced low. While ``scan_en`` is high every clock gate is open,
``clk_reg`` equals ``clk`` and the internal resets follow the reset pins
without the synchronizers. The macros are not in the chains.

Power
-----

The block has one supply, VDD and VSS (0.63 V at the slow corner and 0.77 V
at the fast one). The cell rows have rails on M1 and M2. Vertical M9 straps
form the mesh, with via stacks down to the rails and to the macros' M4 supply
pins, and M8 straps over the image macros tie the M9 straps together there.
Signals use M1 to M7 only.

The M9 straps are the supply pins: 26 of VDD and 26 of VSS, each the height of
the core (y = 2.15 to 153.37 um). They come in pairs of a VDD strap with its
VSS strap to the east. Over the cell rows the straps are 0.8 um wide and the
pairs at most 10 um apart (8.6 um within the slices). Each descriptor macro
and each macro channel has a pair of 1.0 um straps of its own. The abstract
blocks M1 to M9 over the whole die, so the top connects to the straps from
above, through V9 from the Pad layer, and routes nothing across the block.

The block draws 73.9 mW at SS in the functional workload (sign-off of release
1.6, base and ECO revision alike; compact level 73.5 mW, 1.2 GHz level
76.2 mW). Each memory macro is clocked only in the cycles of its own
reads and writes, so the macros' clock pins draw 3.1 mW where they drew
70.9 mW in release 1.4. Of the total, 48 mW is the specification's fixed
power of the 24 macros (3.0 mW for each image memory and 1.0 mW for each
descriptor memory), which is an estimate, since the macros have no layout.
Sign-off counts the clock-pin energy of the kit's memory views on top of it.

The specification's limit is a static drop of 3% of 0.63 V (18.9 mV) on each
net at SS with the functional workload. Sign-off measured 1.39% (8.7 mV) in
the base and 1.58% (10.0 mV) in the ECO revision in release 1.6. It
holds every M9 strap at the ideal supply along its whole length, so the drop
of the top's grid and bumps down to the straps adds to these figures. Where
the chip as a whole is held to 3%, about 1.4% is left for the top. The drop
rests on the macros' estimated power, so it is an estimate too.

Hand-off views
--------------

``make views`` builds the views of both revisions into ``build/views/base``
and ``build/views/eco`` from each revision's routed database
(``make views-base`` or ``make views-eco`` builds one). The LEF, Liberty,
netlist and SPEF all name the cell ``bayamo_tbp``, and each Liberty library
is named by revision and corner (``bayamo_tbp_base_ss``, for example).

======================== =============================================================
View                     Contents and how it is made
======================== =============================================================
``bayamo_tbp.gds``       The full layout, merged by KLayout from the routed DEF with
                         the kit's cell layouts. The macros are empty cells.
``bayamo_tbp.lef``       Abstract written from the routed database: the signal pins as
                         in the layout, the M9 straps as the VDD and VSS pins, and an
                         obstruction over the whole die on every layer in use (M1 to
                         M9).
``bayamo_tbp_ss.lib``,   Liberty timing model at SS (0.63 V, 100 C) and FF (0.77 V,
``bayamo_tbp_ff.lib``    0 C), each written in a session with only that corner's
                         libraries loaded, from the functional constraints. It holds
                         setup and hold arcs and clock-to-output arcs against ``clk``,
                         the clock tree arcs, pin loads and limits.
``bayamo_tbp.v``         The final Verilog netlist, with the scan chains stitched and
                         the taps, fillers and decaps as instances.
``bayamo_tbp_ss.spef``,  Parasitics of the routed block, with coupling capacitances,
``bayamo_tbp_ff.spef``   extracted with the kit's extraction rules in each corner's
                         session.
``constraints/``         The block's SDC by mode: ``func.sdc`` and ``shift.sdc`` in
                         the base, ``func_eco.sdc`` and ``shift.sdc`` in the ECO
                         revision. ``func_eco.sdc`` reads ``func.sdc`` from its own
                         folder, so both are there.
======================== =============================================================

The models are written from constraints without their input driving cells,
and the model check (below) times the block the same way, because the top
drives the pins with cells of its own. The setup and hold arcs of the inputs
carry the block's own derates on the paths inside it (5% early and late on
cells and nets, 10% on the macros), while the clock-to-output and clock tree
arcs carry none, and no arc carries clock uncertainty. A top that applies the
released derates and uncertainty (5% early and late on cells and nets, 27 ps
of setup and 8 ps of hold uncertainty) therefore times the ports as the
block's own sign-off does, which the top-level trial below checks. A top
without derates gets input slacks that are pessimistic by the derate inside
the block, 13 to 29 ps at SS in the trial.
The models time the AXI4-Lite ports against ``clk``, one period, which is
safe for a master aligned by ``clk_reg_phase``. The top can declare a
multicycle path of 2 for setup and 1 for hold on those ports to get back the
two-period budget.

What the views leave out:

- Typical corner. There is no TT model and no TT SPEF.
- Scan shift. The models cover functional mode, where ``scan_en`` is held at
  0, so ``scan_en`` and ``scan_out`` have no arcs. Shift is timed from the
  netlist and SPEF with ``shift.sdc``.
- Macro timing and layout. The macros have a typical timing view only, timed
  at both corners with a 10% derate, so every path through a macro is an
  estimate. They have no layout, so DRC and LVS see them as black boxes at
  their LEF pins, and the top must merge their layout where it has one.
- RC corners. ASAP7 has one set of extraction rules, so the SS and FF SPEF
  files come from the same rules. In the base they differ only in how the RC
  networks of 21 of 89,157 nets are split, with the same total capacitance on
  every net.
- Antenna data. The kit has no antenna rules, and the LEF has no antenna
  values on its pins.
- DRC coverage. Sign-off's DRC runs on 77 of the die's 384 windows, so a rule
  broken only outside that sample would not show.
- A self-contained SDC. The constraints source the sign-off command's SDC
  helper, which sets each port delay against the mean clock arrival at the
  port registers once the clock tree is built.

Each ``make views`` run checks what it built, and each check first runs on a
bad case in ``tests/cases/views_bad`` and must fail there. The LEF is read
back against the database: every pin with its shapes, each interface on its
edge and layers as in the tables above, the TX DMA pins within their span,
the supply pins on M9 and the obstructions on M1 to M9. A copy with one pin moved, one left out and no M8
obstruction fails with those four faults. Each Liberty model is read back
into OpenSTA and timed at its ports with zero delay on ``clk``, and every
port's setup and hold slack is compared with the block's own timing at the
same corner. In each revision the 2,500 slacks of 1,267 ports agreed within
0.6 ps at both corners. A model of the wrong corner fails: the fast model held
against the slow block differs by up to 265 ps in the base and 279 ps in the
ECO revision.

Top-level trial
---------------

``make top-trial`` reads one revision's views the way a top would and checks
them against the routed block (``TRIAL_REVISION`` is ``base``, ``eco`` or
``compact``). The block is placed from its abstract LEF in a small top with
25.92 um of space on every side, on an 8.64 um grid that every routing pitch
and the site divide, so its pins land on the top's tracks. The pins are found
in the abstract and the model, grouped by interface, edge and direction, and
up to 10 of each group are taken, spread along the edge and over both
layers. That gives 209 pins in 26 groups. Each sampled input is driven by a
launch register through a ``BUFx2_ASAP7_75t_R``, the weakest driver that the
budgets allow, and each sampled output feeds a capture register. The top's
clock tree takes the block's insertion delay from the model's clock tree
arcs, hold is repaired at FF, and the top is routed on M2 to M7.

Two checks judge the top, and each first runs on its bad case in
``tests/cases/trial_bad`` and must fail there. The access check wants a wire
of each connected block pin's net on the pin's layer, touching the pin, and
no router violation. The timing check times the top at SS and at FF, each
corner in a session of its own, once with the block's model and once flat,
with the block's routed netlist and SPEF under its instance. Both sessions
apply the released derates and uncertainty, as a top would. A sampled path
whose setup or hold slack differs by more than 2 ps fails, and so does a pin
or path that either session lacks.

The models lump the wire inside the block on each input into its pin
capacitance, so an input with a long net inside is timed less exactly. Pins
whose model capacitance is over 5 fF form the long-net class and are allowed
6 ps instead. Each trial also lists every input of the level's SS model in
that class, sampled or not, with the routed length of its net inside the
block (``scripts/long_nets.py``, written to ``long_nets.txt`` in the trial's
check folder), and fails if a PHY pin is among them. No PHY pin is in the
class in any level. From release 1.4 every level keeps each input's buffer
at its pin and holds the pin's net from repair. The pins left in the class,
from the trials of release 1.6:

============ ============================================ =============== ==========
Level        Pins                                         Net inside      Model
============ ============================================ =============== ==========
Base, ECO    none
Compact      ``dma2_tdata[32]``, ``dma1_tdata[18]``,      21.8 to 35.3 um 5.0 to
             ``dma0_tkeep[3]``, ``dma1_tdata[60]``,                       7.1 fF
             ``dma0_tdata[39]``, ``dma1_tdata[3]``,
             ``dma1_tkeep[6]``, ``dma0_tdest``,
             ``dma1_tdata[4]``, ``dma1_tdata[21]``
1.2 GHz      none
============ ============================================ =============== ==========

In the compact level the TX DMA pin registers fill the exclusive strip along
the east edge to 53%, so some input buffers stand 20 to 35 um from their pins
beside it. On the one long-net pin that the trial sampled (``dma0_tkeep[3]``)
the model was pessimistic for setup by up to 1.3 ps and optimistic for hold
by up to 1.2 ps, so a top should keep a few ps of hold margin on those pins
or time them flat.

=========================================== ============ ============ ============ ============
Figure (SS; FF)                             Base         ECO          Compact      1.2 GHz
=========================================== ============ ============ ============ ============
Block pins connected, without access        211, 0       211, 0       211, 0       211, 0
Slacks compared at each corner              418          418          418          418
Inputs in the long-net class, all pins      0            0            10           0
Sampled pins over 5 fF                      0            0            1            0
Largest setup difference (ps)               -0.7; -0.6   -0.7; -0.5   -1.3; -1.0   -0.7; -0.5
Largest hold difference (ps)                -0.2; -0.2   +0.2; -0.3   +1.2; +1.1   +1.0; -0.4
Worst top hold slack (ps)                   75.7; 6.6    67.1; 2.6    73.9; 26.2   60.1; -2.8
=========================================== ============ ============ ============ ============

Without derates and uncertainty the outputs still agree within 0.5 ps, and
the inputs are 13 to 29 ps pessimistic at SS and 6 to 18 ps at FF, which is
the block's own derate in their check arcs (section Hand-off views).

Not covered: the top has no fillers, no power grid check beyond global
connection and no DRC beyond the router's, one top SPEF serves both corners,
and the pins without arcs (``scan_en``, ``scan_out``) are not sampled. The
figures come from ``make top-trial`` on each level's views of release 1.6
(2026-12-27). The trial's top is not repaired for its own hold, so its worst
hold at FF follows each block's clock insertion: the 1.2 GHz level's trial
reads -2.8 ps at ``axil_wdata[19]`` with the model and flat alike. A top
balanced to an earlier release's models must balance its tree again.

Compact level
-------------

``bayamo_tbp_compact`` holds the same netlist as the two revisions, with the
same function, ports, clocks, resets, scan chains and supply. It was laid out
from the floorplan on for the revised top floorplan, so its clock tree and
placement are its own, and it is smaller: a die of 217.728 x 146.88 um
(31,980 um2, against 36,011 um2 for the revisions) around a core of
213.408 x 142.56 um. The cell in its LEF, Liberty, netlist and SPEF is
still named ``bayamo_tbp``, so a top can take either block, and its Liberty
libraries are named ``bayamo_tbp_compact_ss`` and ``bayamo_tbp_compact_ff``.

Its pins lie on the same edges as the ECO revision's, at new positions:

=============================== ===== ====== ===================== =====
Interface                       Edge  Layers Along the edge (um)   Pins
=============================== ===== ====== ===================== =====
PHY link 0 (``phy0_*``)         South M5, M7 x = 22.2 to 83.7      141
PHY link 1 (``phy1_*``)         South M5, M7 x = 86.7 to 143.1     141
PHY link 2 (``phy2_*``)         South M5, M7 x = 151.1 to 200.7    141
``clk``                         South M5     x = 108.9             1
TX DMA, links 0 to 2            East  M4, M6 y = 30.1 to 72.0      426
QM descriptors (``qmN_*``)      West  M4, M6 y = 23.1 to 141.4     210
QM reports (``qm_report_*``)    West  M4, M6 y = 10.1 to 39.9      66
AXI4-Lite (``axil_*``)          West  M4, M6 y = 15.3 to 26.6      106
``rst_n``, ``reg_rst_n``,       West  M4, M6 y = 19.0 to 19.3      3
``clk_reg_phase``
Scan (``scan_*``)               West  M4, M6 y = 2.0 to 144.8      33
Total                                                              1,268
=============================== ===== ====== ===================== =====

Its budgets are the ECO revision's column of the table under Port budgets
(PHY 65%, TX DMA 50%, QM 40%, AXI4-Lite 50% of ``clk_reg``), with the same
drivers, loads and skew limit. Its supply pins are 26 M9 straps of each net
the height of the core, made by the same grid script as the revisions'.
The clock tree arcs of its models are 199 to 259 ps at SS and 125 to 161 ps
at FF, and against an ideal edge at the pin its inputs would need up to 180 ps
(SS) and 116 ps (FF) of hold from the top (``phy0_psdu_ready``).

``make views-compact`` builds its views into ``build/views/compact``, by the
same steps and checks as the revisions' views, and ``make views`` builds all
three. Its 2,500 slacks of 1,267 ports agreed with the block within 0.6 ps at
both corners, and the fast model held against the slow block differs by up
to 245 ps. The figures of the compact level and their runs are in its run
record (runs/2026-12-25-compact.rst).

1.2 GHz level
-------------

``bayamo_tbp_fast`` is the speed grade for the SoC's faster bin. The top
drives ``clk`` at up to 1.2 GHz (0.833 ns), so ``clk_reg`` runs at 600 MHz
(1.666 ns) with the same 25% duty cycle, the same phase output and the same
rule for the AXI4-Lite master. Scan shift stays at 200 MHz. The level takes
the base's place in today's top floorplan: its die (231.552 x 155.52 um), its
pins, layer for layer and box for box, its supply straps and its port budgets
are the base's, so the pin table and the Power section of the base hold for
it unchanged. The budgets are the same shares of the shorter periods:

=============================== ========= ============ ============ ============
Ports                           Clock     Outside      Outside (ns) Inside (ns)
=============================== ========= ============ ============ ============
``phy*``                        clk       55%          0.458        0.375
``dma*``                        clk       45%          0.375        0.458
``qm*``, resets,                clk       40%          0.333        0.500
``clk_reg_phase``
``axil_*``                      clk_reg   50%          0.833        0.833
=============================== ========= ============ ============ ============

The port registers stay within 41.7 ps (5% of 0.833 ns) of the mean clock
arrival, and the drivers and loads are the base's.

What changed against the base:

- The RTL, the function and the ports are the same. The netlist is the frozen
  RTL synthesized for 0.833 ns, so its cells, clock tree and placement are
  its own. Trigger to first PSDU beat is still 12 cycles.
- Every input's buffer stands at its pin, so no input of its models is in
  the long-net class.
- The clock tree arcs of its models are about 198 to 269 ps at SS and 127
  to 171 ps at FF for a sharp edge at the ``clk`` pin, against the base's
  188 to 236 ps and 119 to 153 ps (release 1.6), so a top that balances its
  tree to the base's models must balance it again.
- The Liberty libraries are named ``bayamo_tbp_fast_ss`` and
  ``bayamo_tbp_fast_ff``. The cell is still ``bayamo_tbp``.

``make views-fast`` builds its views into ``build/views/fast``. Its 2,500
slacks of 1,267 ports agreed with the block within 0.64 ps at SS and 0.52 ps
at FF in release 1.2. In the top-level trial of release 1.6 at 0.833 ns the
model and the flat top agreed within 1.0 ps on every sampled pin. The
level's timing, power and IR drop are in the run record "Release 1.6: 802.11
delimiters, stray DMA beats and CI's routed gate".

Figures and their runs
----------------------

================================================== =====================================
Figures                                            Run
================================================== =====================================
Release 1.6 timing, power and IR drop of all four  Run record "Release 1.6: 802.11
layouts, scan chain lengths                        delimiters, stray DMA beats and CI's
                                                   routed gate"
Release 1.6 models, trial and long-net class       ``make views`` and ``make top-trial``
                                                   for each layout on 2026-12-27, on
                                                   the layouts of that record
Release 1.5 timing, power, macro clocks and IR     Run record "Release 1.5: power
drop of all four layouts                           recovery by gated macro clocks"
Release 1.5 models, trial and long-net class       ``make views`` and ``make top-trial``
                                                   for each layout on 2026-12-26, on
                                                   the layouts of that record
Release 1.4 timing, port skew and IR drop of all   Run record "Release 1.4: flow and
four layouts, the flow's agreement with sign-off   sign-off agreement"
Release 1.4 models, trial and long-net class       ``make views`` and ``make top-trial``
                                                   for each layout on 2026-12-26, on
                                                   the layouts of that record
Release 1.3 timing, port skew and IR drop of all   Run record "Release 1.3: port
four layouts, scan chain heads, PHY registers      registers at the pins"
Base timing, port skew, the PHY at 65% on the      Run record "Closure of the base: hold
base                                               repair by class, 2026-12-24" (commit
                                                   2db696a)
Base IR drop, DRC sample, scan chain lengths       Run record "Sign-off of the frozen
                                                   RTL, 2026-12-24" (commit 7571392).
                                                   The IR check passed again on 2db696a.
Base pin positions, straps, model check, clock     ``make views-base`` on the routed
tree arcs, input hold, SPEF comparison             base of 2db696a
ECO pin positions, model check                     ``make views-eco`` on the ECO of
                                                   commit f4cfc0f
ECO timing, port skew and IR drop                  Run record "ECO revision: TX DMA pins
                                                   on the east edge, 2026-12-24"
                                                   (commit f4cfc0f)
Base and ECO model check after the change of FF    ``make views-base`` and
library                                            ``make views-eco`` on 2026-12-25, on
                                                   the layouts rebuilt that day
Compact outline, pins, timing, IR drop             Run record "Compact level: the frozen
                                                   netlist at 70% for the revised
                                                   floorplan" (commit 7f2d5e2)
Compact model check, clock tree arcs, input hold   ``make views-compact`` on 2026-12-25,
                                                   on the signed-off compact layout
Top-level trial                                    ``make top-trial`` for each layout on
                                                   2026-12-25, on the views above
1.2 GHz outline, pins, timing, IR drop             Run record "Speed grade: the frozen
                                                   RTL at 1.2 GHz" (layout of commit
                                                   fe44181)
1.2 GHz model check, clock tree arcs, trial        ``make views-fast`` and
                                                   ``make fast-top-trial`` on 2026-12-25,
                                                   on the signed-off layout
Release 1.1 views and trial                        ``make views`` and ``make top-trial``
                                                   for each layout in the clean checkout
                                                   of commit b53ddd4 that signed off
                                                   release 1.1 (run record "Release
                                                   1.1"): model checks within 0.6 ps,
                                                   trial differences up to 5.1 ps on
                                                   long-net pins, all passed
================================================== =====================================
