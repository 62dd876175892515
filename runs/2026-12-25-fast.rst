Speed grade: the frozen RTL at 1.2 GHz, 2026-12-25
===================================================

The level ``bayamo_tbp_fast`` is the base at 0.833 ns, in the base's outline
with the base's pins, power grid and port budgets (specification, section
Speed grade). It closed with the first means of the plan's list: synthesis at
the new period, and the threshold voltage, sizing and buffering of the flow's
repair steps. Neither RTL change was needed, so the level's RTL is the frozen
RTL. Two layouts were run, and the second was signed off with ``--record``
(``signoff run signoff/bayamo_tbp_fast.toml -j 8 --record``, 29 minutes) from
the scripts of commit fe44181. The configuration then named a copy of the
RTL for the patches. Commit c7cdb8a dropped the copy, and the netlist
synthesized from ``rtl`` itself came out byte for byte the same, so that no
stage of the layout ran again.

.. image:: fast_layout.png
   :width: 400

The picture shows the cells, the macros, M7 and the M9 straps. The grey bands
along the south edge are the regions of each link's PHY trigger and PSDU
registers, and the grey box at the east edge is the region of the TX DMA pin
registers.

Synthesis and floorplan
-----------------------

Synthesis at 0.833 ns gave 77,700 cells (16,157 registers) and 19,967 um2,
against 76,731 cells and 19,886 um2 at 0.909 ns, and estimated the period
missed by 19 ps, at the PHY output ports. With scan twins the cells take
12,147 um2, 62.3% of the base's core at the floorplan.

The pins come from ``flow/bayamo_tbp_fast/pin_boxes.txt``, which
``scripts/pin_list.py`` writes from the base's floorplan DEF. The first
layout placed them with ``place_pin`` at the listed centres instead. That left
the west edge's pins, whose boxes are 0.069 um wide, one database unit wider
than the base's (532 of 1,268 pins differed). The second layout creates each
box exactly, and the floorplan check now compares every signal pin with the
list (1,268 of 1,268 in place).

Each link's 216 PHY trigger and PSDU registers are held in a region 10.8 um
high along the south edge under the link's slice. After placement their top
edges lie at most 12.96 um above the die's south edge, against the limit of
20 um. In the base the same floorplan check finds 308 of them outside 20 um,
the worst a PSDU skid register of link 0 at 123.39 um.

The PSDU band probe of the compact level, read again
----------------------------------------------------

The compact record's second probe (its PSDU registers in a band of 6.48 um
along the south edge) had been stopped without reading its failing paths.
This level's band was fixed before that was made up for. After its sign-off
the probe was run again to its repaired global routes from the scripts of
this session, with the band added to a
copy of the compact level's register file outside the repository, and its
paths were read. It gave -99.1 ps on the first global routes and -105.5 ps
(TNS -243.4 ps, 10 endpoints) after repair, against -106.5 and -19.5 ps in
the first probe, whose region script was not kept, so the two runs may not
have held the same registers.

The band's own registers met timing: the worst PSDU register endpoint was
``g_link[0].u_psdu_pin.out_valid`` at +12.8 ps. The failing endpoints were
elsewhere:

- TX DMA inputs at 50%, the worst ``dma1_tvalid`` to link 1's beat skid
  register (-105.5 ps) and ``dma2_cmd_ready`` to link 2's command skid
  register (-43.4 ps). In both, the last gate before the register is an x1
  RVT cell with 158 to 211 ps of delay and the register's setup time grows to
  85 ps with the slow edge. That points to a long wire from where the placer
  left the gate, which the repair on the routes did not mend.
- Link 0's framer fetch, ``ac_q[0]`` to ``before_bytes_q[0]`` (-33.9 ps),
  a chain of OR gates of the x1 size.
- Two fit-check endpoints of the solver (-10.1 and -2.6 ps).

So what limited the compact probe was not the PHY paths but the placement of
the logic that the band pushed aside, in a core 70% full. This level's core is
62% full and its DMA pins stay on the north edge. Its signed-off layout keeps
+51.6 ps on the PHY inputs, +110.9 ps on the PHY outputs and +64.9 ps on the
DMA inputs.

Rounds
------

Both layouts ran the same flow, on 8 threads. Only the pin boxes differ.

============================ =============== =============== ============ ========
Stage                        First layout    Second layout   Utilization  Cells
============================ =============== =============== ============ ========
Placement, setup SS          +11.9 ps        +15.9 ps        64.2%        83,975
Clock tree, setup SS         +13.1 ps        +22.7 ps        65.3%        86,159
Clock tree, hold FF          -24.4 ps        -33.4 ps
Global route, setup SS       -16.5 ps        -18.7 ps
Global route repaired, SS    -33.8 ps        +5.4 ps         65.5%
Global route repaired, FF    +2.8 ps         +8.4 ps
Detailed route, setup SS     +1.2 ps         +10.2 ps        65.6%        88,419
Detailed route, hold FF      +8.3 ps         +9.5 ps
Sign-off, setup SS           not run         +15.8 ps
Sign-off, hold FF            not run         +9.9 ps
============================ =============== =============== ============ ========

Utilization and cells are the second layout's. Placement is timed with ideal
clocks, the other flow rows with the tree and the flow's wires. The global
router's first routes of the second layout had 26,451 tracks of overflow,
and its extra passes took it to 0, with 23.5% of the tracks used (27.8% on
M4). The router reported no violation in either layout.

The first layout's repair on the global routes ended at -33.8 ps (TNS
-86.6 ps), and it was routed all the same to read its paths. Detailed routing
and the repair on the extracted wires brought it to +1.2 ps, on a prefix sum
to ``fit_q`` path of link 0's solver. The second layout, which differs only by
those pin widths, came out at +5.4 ps on the global routes, so the spread
between two nearly equal runs is about 40 ps there and 9 ps after routing.
Sign-off read the second layout 5.6 ps better than the flow, as it read the
base 7 ps better.

Hold by class
-------------

Endpoints under the 8 ps margin at FF on the second layout's global routes,
before hold repair, by class and cause (``global_route_hold_classes.rpt``):

=============================== ==========
Class and cause                 Endpoints
=============================== ==========
Flop D behind an input port     288
Flop D, skew                    2
Scan input behind a port        5
Scan input, skew                189
Scan input, other               2
Macro input, skew               6
Macro input, uncertainty        10
Other, behind an input port     3
=============================== ==========

The input-port class is the base's, for the base's reason: the minimum input
delay is 0 ns against the mean clock arrival, and a pin register whose clock
comes later than the mean needs delay on the data. The PHY registers now sit
at their pins, so their nets give almost no delay of their own. Hold buffers
by what they reach (``make size-breakdown``):

===================== ==================
Reaches               Last of a string + inside a string
===================== ==================
Scan input (SI)       1,045 + 70
Flop D                546 + 187
Gate input            213 + 75
Macro input           140 + 3
Several of these      0 + 2
All                   2,281
===================== ==================

The routed repair left one endpoint under 6 ps, a macro data input of link 0
(+6.0 ps in the flow). Sign-off's worst hold is +9.9 ps at FF, at a scan input
of link 2's budget unit, in both modes.

Worst paths by class
--------------------

Setup slack at SS in functional mode, from sign-off's timing facts
(``scripts/worst_paths.py``), and for the fit check, the macro read and the
``clk_reg`` classes from ``flow/path_report.tcl`` on sign-off's database and
SS parasitics with ``constraints/func_fast.sdc``. The expected figure is the
specification's gap table.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 30 36

   * - Class
     - Expected
     - Slack
     - Path
     - What limits it
   * - Budget multiply
     - -51.3 ps
     - +15.8 ps
     - ``symbols_q[0]`` to ``high_product_q[17]``, link 0
     - The multiply in one stage. Synthesis at 0.833 ns built it faster, and the repair steps left most of its cells on SLVT and LVT (17 and 12 of the 35 on the path).
   * - Fit check
     - -39.1 ps
     - +35.2 ps
     - ``budget[1]`` to ``u_solver.fit_q[67]``, link 1
     - The budget fans out through two buffers to the comparators, then a chain of eight OA332 gates compares and masks the prefix sum.
   * - Solver, second stage
     - not in the table
     - +30.7 ps
     - ``fit_q[39]`` to ``win_bytes[13]``, link 0
     - The edge of the fit thermometer selects the candidate's bytes.
   * - PHY input (55%)
     - +77.1 ps
     - +51.6 ps
     - ``phy0_psdu_ready`` to ``skid_data_q[25]``
     - Ready fans out to the enables of the 73 pin registers.
   * - TX DMA input (45%)
     - +3.1 ps
     - +64.9 ps
     - ``dma1_tdata[51]`` to ``u_beat_pin.skid_data_q[51]``
     - Hold buffers on the data bit. The valid fan-out of the base no longer limits it.
   * - QM input (40%)
     - +45.3 ps
     - +74.4 ps
     - ``qm2_desc_valid`` to ``u_desc_pin.skid_data_q[50]``
     - Valid qualification and its fan-out.
   * - TX DMA output (45%)
     - +82.7 ps
     - +85.9 ps
     - ``u_cmd_pin.out_data[13]`` to ``dma2_cmd_data[13]``
     - Pin register straight to the pin, across link 2's macros.
   * - QM output (40%)
     - +187.3 ps
     - +100.1 ps
     - ``u_report.u_pin.out_data[27]`` to ``qm_report_data[27]``
     - Pin register straight to the pin. The report registers lie farther from the west edge than the base's QM output registers did.
   * - PHY output (55%)
     - +119.1 ps
     - +110.9 ps
     - ``u_psdu_pin.out_data[59]`` to ``phy1_psdu_data[59]``
     - Pin register straight to the pin.
   * - ``clk`` to ``clk_reg``
     - +107.2 ps
     - +111.8 ps
     - ``u_stager.complete[0]`` to ``u_regs.axil_rdata[0]``, link 2
     - A stager count read by the register file.
   * - ``clk_reg`` to ``clk``
     - +43.7 ps
     - +99.1 ps
     - a register-file register to ``u_solver.fit_q[92]``, link 1
     - The register file's settings into the fit logic, as in the base (the path report gave the endpoint only).
   * - Reset input (40%)
     - -6.7 ps
     - +286.4 ps
     - ``rst_n`` to ``u_core_sync.stage1_q``
     - See below.
   * - Macro write
     - +100.8 ps
     - +148.6 ps
     - ``u_framer.read_ac[1]`` to a descriptor macro's address, link 0
     - The AC of the candidate being read selects the address.
   * - ``clk_reg`` to a lockup latch
     - +329.9 ps
     - +332.6 ps
     - ``u_regs.link_cfg_q[9]`` to ``scan_lockup_0``
     - Half a ``clk_reg`` period, a scan path.
   * - Macro read
     - +327.8 ps
     - +343.1 ps
     - a descriptor macro to ``u_fetch.held_q[39]``, link 0
     - Clock-to-output of the 32x46 macro (typical view, estimate).
   * - AXI4-Lite input (50%)
     - +485.4 ps
     - +437.7 ps
     - ``axil_arvalid`` to ``u_regs.ar_address_q[8]``
     - Half of the 1.666 ns period of ``clk_reg``.
   * - AXI4-Lite output (50%)
     - +537.9 ps
     - +548.4 ps
     - ``u_regs.axil_rdata[0]`` to ``axil_rdata[0]``
     - Pin register straight to the pin.

The reset row of the gap table came from the base, where ``rst_n`` reached 80
port registers in functional mode. In the RTL the raw pin reaches them only
through the scan-enable mux of the port reset, which functional mode holds at
0. The base's netlist mapped that mux so that the constant did not cut the
path. The level's netlist lets it cut the path, and ``rst_n`` now reaches only
the first synchronizer stage in functional mode. The path is timed in scan
shift at 5 ns. In scan shift the worst setup slack is +2.23 ns.

The ``clk_reg`` to ``clk_reg`` data paths were not read on this layout. Their
expected +532 ps is far from binding.

The two RTL changes
-------------------

Both RTL changes that the specification allows were written before the
layouts, as patches for a copy of the frozen RTL, so that they would be
ready if a routed report showed the need:

- budget copies: one saturated 19-bit budget register per candidate, each
  driving only its own 24 comparators (commit 13c5f2a);
- the multiply over a spare cycle: the product in partial products and their
  sums, with the complete-entry counts and ``max_mpdus`` delayed one cycle
  for the fit, so that trigger to first beat went from 12 to 13 cycles
  (commit 45b473a).

The locked testbench passed every run on each patch and on both, with the
simulator, at several seeds. The budget copies left every pin the same cycle
for cycle. With the multiply moved, a descriptor for the winner's AC that
reached the stager in the frozen RTL's lock cycle was taken and then
abandoned by the lock instead of being dropped and counted. The bench's QM
stops offering for 16 cycles after each trigger, so it never exercised this.
The routed fit check (+35.2 ps) and multiply (+15.8 ps) met the period
without them, so both patches were withdrawn unused (commit c7cdb8a). They
were neither synthesized nor laid out, and no review of them was run.

Sign-off
--------

``signoff run signoff/bayamo_tbp_fast.toml -j 8 --record`` took 29 minutes::

    PASS  rtl          7 of 7 items passed, 754 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1137 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1304 s
    PASS  clocks       16 of 16 items passed, 1754 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... period_ns=0.833 setup_slack_ns=0.01578
    SIGNOFF PASS bayamo_tbp_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== =============== ===================================
Figure                     Limit           Sign-off
========================== =============== ===================================
Setup, SS, functional      >= 0            +15.8 ps
Hold, FF                   >= 0            +9.9 ps (both modes)
Setup, SS, scan shift      >= 0            +2.23 ns
Port register skew         41.7 ps         29.9 ps
Clock slew                 60 ps           41.5 ps
Static IR drop             3%              2.11% VDD, 1.97% VSS (estimate)
DRC violations             0               0 in 77 sampled windows
Die area                   36,011 um2      36,011 um2
Cells                      about 80,000    88,419 placed, 77,676 synthesized
Power                      none            150.1 mW (129.2 mW of it the macros' estimate)
========================== =============== ===================================

Sign-off's RTL check proved 16,066 of 16,159 registers and left 93 of 50,566
compare points, the budget multiply's product registers, on 64 random runs
of 20,000 cycles. The project's own equivalence run proved the routed
netlist equal to the RTL (``make fast-equivalence``, EQUIVALENT in 25 s on 4
threads).

Own checks on the same layout: the floorplan check (bad case first) passed
with 62.3% at the floorplan, 64.2% placed, 16 chains of 1,009 to 1,010 flops,
every pin in the list and the PHY registers within 12.96 um of the south
edge. The targets check passed at 833 ps (port registers within 26.0 ps of
the mean at SS, 18.1 ps at FF, clock slew 53.8 ps at SS in the flow's
estimate). The scan shift simulation passed through 16 of 16 chains.

Not checked: the layout was not tried at a top level other than in the
project's own trial of its views, and DRC covers only the sampled windows.
