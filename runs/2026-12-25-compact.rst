Compact level: the frozen netlist at 70% for the revised floorplan, 2026-12-25
==============================================================================

The compact level lays out the synthesized netlist of the frozen RTL afresh in
a core of 213.408 x 142.56 um (die 31,980 um2, 70.0% at the floorplan), with
the TX DMA pins on the lower half of the east edge and the after-ECO budgets.
The floorplan is the one in the specification (section Compact level). It
closed in the first round, so this record has one layout and its sign-off.
The layout was built by ``make compact-gds`` from the scripts of commit
fcd6d88, and the whole sign-off ran with ``--record`` on commit 7f2d5e2,
whose layout scripts are the same.

.. image:: compact_layout.png
   :width: 400

The picture shows the cells, the macros, M7 and the M9 straps. The grey box
at the east edge is the region of the 846 TX DMA pin registers.

Placement and global route
--------------------------

Each stage was read before the next one ran. After placement the setup slack
at SS with the estimated wires was +6.7 ps, against +30.6 ps for the base
rebuilt the same day, and the cells took 72.1% of the core. The picture
showed the rows below the descriptor macros filled evenly and the DMA region
packed. The macro channels, where a soft blockage keeps the global placer
out, held 629 small cells after placement (68 um2 in 2,527 um2 of channel),
as the base's held 601.

The first global route had 28,729 tracks of overflow on 9,753 gcell edges,
against 27,877 on 8,736 in the base. The router's extra passes brought it to
0 in four iterations, and the final usage was 25.3% of the tracks (base
23.0%), highest on M4 at 31.9% (base 27.3%), where the DMA pins and the macro
pins are. On the global routes the setup slack was -47.5 ps before repair and
+20.2 ps after it, and detailed routing was started from there.

============================ =============== =============== ============ ========
Stage                        Setup, SS       Hold, FF        Utilization  Cells
============================ =============== =============== ============ ========
Placement                    +6.7 ps         not timed       72.1%        82,279
Clock tree                   +28.2 ps        -38.3 ps        72.8%        83,940
Global route                 -47.5 ps        -46.5 ps        72.8%        83,940
Global route, repaired       +20.2 ps        +8.6 ps         73.5%        86,122
Detailed route, extracted    +27.6 ps        +8.0 ps         73.6%        86,336
Sign-off                     +18.5 ps        +9.1 ps         73.6%        86,336
============================ =============== =============== ============ ========

Placement is timed with ideal clocks, the other flow rows with the clock tree
and the flow's wires. The router reported no violation, and the routed layout
has no antenna violation (the kit has no antenna rules).

Hold repair by class
--------------------

Hold was analysed as in the base (run record "Closure of the base: hold
repair by class"). The endpoints under the 8 ps margin at FF on the global
routes, before repair, by class and cause:

=============================== ========== ==========
Class and cause                 Base       Compact
=============================== ========== ==========
Flop D behind an input port     587        757
Flop D, skew                    2          22
Scan input behind a port        7          11
Scan input, skew                61         78
Scan input, other               2          1
Macro input                     10         0
Other                           1          5
=============================== ========== ==========

The input-port class grew, and most of the growth is on the TX DMA ports
(113 endpoints in the base, 275 here). The DMA pins now stand beside their
pin registers, so a pin net is a few microns long and the data path gives
almost none of the hold that the 0 ns minimum input delay against the mean
clock arrival needs. In the base the same pins were on the north edge, with
longer nets across link 2's macros. The cause is the one the base record
gives for this class, and the fix is the same: none. A later arrival
elsewhere would only move the hold need to the register stage behind the pin
registers. The skew classes grew as well, and their cause was not analysed
further. The routed repair found one endpoint under 6 ps (a first
flop behind ``scan_in[0]``, +6.0 ps).

Hold buffers by what they reach (``make size-breakdown`` on each routed
layout, last of a string plus inside a string):

===================== ================== ==================
Reaches               Base (2db696a)     Compact
===================== ================== ==================
Scan input (SI)       330 + 25           430 + 61
Flop D                777 + 335          756 + 442
Gate input            465 + 184          447 + 166
Macro input           83 + 1             79 + 0
Several of these      0                  2 + 6
All                   2,200              2,389
===================== ================== ==================

Worst paths by class
--------------------

Setup slack at SS in functional mode, from sign-off's timing facts
(``scripts/worst_paths.py``) and, for the macro read, from
``flow/path_report.tcl`` on sign-off's database and SS parasitics, which gave
the same slack as sign-off for every other class.

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 40

   * - Class
     - Slack
     - Path
     - What limits it
   * - PHY input (65%)
     - +18.5 ps
     - ``phy0_psdu_ready`` to ``u_psdu_pin.skid_data_q[40]``
     - Ready fans out to the enables of the 73 pin registers, and two hold buffers (79 ps) right behind the input's buffers stay on the setup path. The capture clock arrives 31 ps before the input delay's reference, much of it the 5% derate on each side of the insertion delay.
   * - QM input (40%)
     - +22.2 ps
     - ``qm0_desc_valid`` to ``u_desc_pin.skid_data_q[58]``
     - Valid qualification and a fan-out, with five hold buffers (172 ps) on the path, two of them right behind the input buffer.
   * - DMA input (50%)
     - +46.0 ps
     - ``dma2_tvalid`` to ``u_beat_pin.skid_data_q[2]``
     - The same valid fan-out as in the ECO revision (+13.9 ps there), now with the pin registers next to the pins.
   * - Register to register
     - +51.3 ps
     - budget ``symbol_bits_q[14]`` to ``high_product_q[16]``, link 0
     - The budget unit's multiply in one stage, as in the base.
   * - Solver
     - +54.2 ps
     - prefix sum ``prefix[381]`` to ``u_solver.fit_q[20]``, link 0
     - A 19-bit compare against the budget, masked and registered.
   * - PHY output (65%)
     - +80.1 ps
     - ``u_psdu_pin.out_data[30]`` to ``phy1_psdu_data[30]``
     - Pin register straight to the pin.
   * - DMA output (50%)
     - +162.7 ps
     - ``u_cmd_pin.out_data[4]`` to ``dma1_cmd_data[4]``
     - Pin register straight to the pin.
   * - QM output (40%)
     - +192.6 ps
     - ``u_desc_pin.in_ready`` to ``qm2_desc_ready``
     - Pin register straight to the pin.
   * - Macro write
     - +198.2 ps
     - ``u_framer.read_ac[1]`` to ``u_image.u_macro/addr_in[0]``, link 2
     - The framer's AC selects the address of the link's image macros.
   * - Register file
     - +225.6 ps
     - ``u_stager.ac_open[0]`` to ``u_regs.axil_rdata[0]``
     - ``clk`` to ``clk_reg``, a status bit into the read data.
   * - Macro read
     - +413.2 ps
     - ``u_desc.u_macro/rd_out[20]`` to its read register, link 0
     - Clock-to-output of the 32x46 macro, 240 ps derated. Ample (estimate, typical-only view).
   * - AXI4-Lite input (50%)
     - +553.0 ps
     - ``axil_arvalid`` to ``u_regs.ar_address_q[11]``
     - Half of the 1.818 ns period of ``clk_reg``.
   * - AXI4-Lite output (50%)
     - +662.8 ps
     - ``u_regs.axil_rdata[5]`` to ``axil_rdata[5]``
     - Pin register straight to the pin.

In scan shift the worst setup slack at SS is +2,200 ps, through the lockup
latch. The worst hold slack is +9.1 ps at FF in both modes, between two
neighbours of one chain in link 1's budget unit.

The limiting class is now the input ports at the two tightest budgets, where
hold buffers on shared input nets cost setup. The slack there is positive, so
nothing was changed. A next step, if a later change needs the margin, would
be to keep hold repair off the shared net of a fan-out and put the buffers on
its branches.

Pin registers held at their edges
---------------------------------

The top-level trial (integration notes, section Top-level trial) found that
link 2's QM descriptor registers lie up to 140 um from their pins on the west
edge, and that link 0's PHY PSDU registers lie about 70 um north of the
south edge, so those pins carry long nets inside the block. Two layouts with
those registers held in regions at their edges were tried after the sign-off
and dropped:

- The QM descriptor and report registers in the west band and the PSDU
  registers in a band of 6.48 um along the south edge: setup at placement
  was -294.9 ps, from ``g_link[2].u_desc_pin.out_data[6]`` to
  ``u_stager.entry_length_q[4]``. Link 2's stager decodes each descriptor in
  the cycle after the pin register, and the QM ports have no second register
  stage, so those registers must stay near the stager in the frozen RTL.
- The PSDU registers alone in that south band: +10.2 ps at placement, but
  -106.5 ps on the first global routes and -19.5 ps (TNS -46.3 ps) after
  repair, with hold at FF +6.2 ps, and detailed routing still had 84
  violations at its sixth pass. The run was stopped there and its failing
  paths were not read. The PHY outputs already agree with the flat block
  within 0.5 ps in the trial, so nothing was gained.

The committed scripts then rebuilt the signed-off layout, with a final DEF
identical to the one that sign-off read (SHA-256 873c08b7...).

Sign-off
--------

``signoff run signoff/bayamo_tbp_compact.toml -j 8 --record`` on commit
7f2d5e2 took 23 minutes::

    PASS  slack        36 of 36 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1202 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bayamo_tbp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ============ ============ ============
Figure                   Base         ECO          Compact
======================== ============ ============ ============
Die area                 36,011 um2   36,011 um2   31,980 um2
Utilization, routed      65.1%        65.1%        73.6%
Setup, func, SS          +24.7 ps     +13.9 ps     +18.5 ps
Hold, FF                 +9.0 ps      +7.9 ps      +9.1 ps
Setup, shift, SS         +2.305 ns    +2.305 ns    +2.200 ns
Port register skew, SS   26.8 ps      25.9 ps      14.6 ps
Clock slew, TT           34.8 ps      34.9 ps      30.6 ps
IR drop, VDD             1.98%        1.98%        1.98%
Power, SS workload       142.0 mW     142.0 mW     141.5 mW
Wire length              786,773 um   786,796 um   746,532 um
Standard cells           86,368       86,431       86,336
======================== ============ ============ ============

The base and ECO figures are those of their own records, at their own
budgets. The project's own checks on the compact layout passed:
``make compact-check-floorplan`` (70.0% at the floorplan, 72.1% placed, die
31,980 um2, 16 chains of 1,009 or 1,010 flops), ``make compact-check-targets``
(SLVT 5.3%, port registers within 14.6 ps of the mean at SS and 11.2 ps at
FF, clock slew 43.5 ps at SS), ``make compact-scan-sim`` (16 of 16 chains
shift through the routed netlist) and ``make compact-equivalence``
(EQUIVALENT to the synthesized netlist of the frozen RTL).

Not checked: DRC ran on 66 of the die's 330 windows, and the macros are black
boxes in DRC and LVS. Paths through the macros, their power and the IR drop
rest on typical-only views and fixed macro powers, so they are estimates.
