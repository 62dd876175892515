ECO revision: TX DMA pins on the east edge, 2026-12-24
======================================================

The ECO revision starts from the routed base of commit 2db696a (run record
"Closure of the base: hold repair by class") and is made by ``make eco``,
which reads ``build/flow/final.odb`` and never rebuilds it. It moves the 426
TX DMA pins to the lower half of the east edge and meets the after-ECO
budgets of 65% on the PHY ports and 50% on the TX DMA ports.

.. image:: eco_layout.png
   :width: 400

The picture shows the ECO layout with M4 and M6. The new pins are the block
of markers on the east edge between y = 40 and 77 um.

What moved
----------

The pins go on M4 and M6 in turn, at a pitch of about 0.087 um, link by link
in the order of their pin registers' height, with the bus bits in order:

======= ===== ================
Link    Pins  y (um)
======= ===== ================
1       142   40.04 to 52.30
2       142   52.38 to 64.59
0       142   64.72 to 76.94
======= ===== ================

For each port the script traces the buffers and inverters between the pin
and its pin register, and spreads them along the line from the new pin to the
register, the port buffer at the pin. Every other cell is locked while the
moved cells are legalized. The pin registers stay where they are, as the plan
requires.

Rounds
------

Flow timing with the after-ECO budgets, setup at SS and hold at FF on
extracted wires except where noted:

=============================== ========== =========== =========== ==========
Step                            DMA inputs DMA outputs Worst setup Worst hold
=============================== ========== =========== =========== ==========
Base at after-ECO budgets       -2.6 ps    +46.3 ps    -2.6 ps     +8.1 ps
Pins moved, global routes       -53.4 ps   -46.2 ps    -53.4 ps    -20.3 ps
Pins moved, routed              -34.4 ps   +1.5 ps     -34.4 ps    -7.5 ps
Round 1, sizing, 59 buffers     +7.4 ps    +29.9 ps    +7.4 ps     +4.7 ps
Round 2, 4 hold buffers         +19.9 ps   +29.6 ps    +17.7 ps    +5.3 ps
=============================== ========== =========== =========== ==========

The PHY ports were not touched and stay at +27.8 ps (inputs) and +31.2 ps
(outputs) at 65%. Repair is held to the cells on failing DMA paths and the
nets into DMA endpoints; every other cell, every register and every clock net
is held with ``set_dont_touch``. The router made no violation. The run takes
about a minute.

Earlier tries on a copy of the base, which decided the script:

- The detailed placer kept other cells out of the region of the DMA pin
  registers and pushed the path inverters 45 to 52 um away. Moved cells now
  join the region that they stand in.
- With only the instances held, hold repair still added 994 buffers across
  the block, so the nets are held too.
- Setup repair restricted to the failing cells was taken back, because it
  cost hold on nets that it could not touch. Opening every net into a DMA
  endpoint mended that.
- Repair on the global-route estimates went after a path outside the DMA
  interface that it may not change, and stalled. The moved paths are now
  routed first and repaired on extracted wires.
- Moving only the buffers, so that synthesized logic kept its place, left
  -22.8 ps after three rounds. The path's inverters and gates move too.
- With 5 ps of setup margin in the flow, sign-off read -3.9 ps on a path that
  the flow gave +8.0 ps. Over the 154 DMA endpoints sign-off read from 11.9 ps
  below to 29.8 ps above the flow, so the margin is now 15 ps.

Changed cells
-------------

``make eco-check`` compares the cell and clock lists of both databases
(``scripts/check_eco.py``, which first fails on ``tests/cases/eco_bad``)::

    Standard cells in the base: 86368 (taps, fillers, decaps and macros are counted apart)
    Limit: 2% of them, 1727 cells added, resized, moved or removed
    Changed standard cells: 877 (1.02%)
    Fillers and decaps: 3870 removed and 4556 added, not counted against the limit
    Registers: 16158 in the base and 16158 in the ECO
    Clock network: 720 cells and 16902 clocked pins in the base, compared cell for cell
    eco check: PASS

========================== =====
Class                      Cells
========================== =====
Port buffers, moved        426
Path inverters, moved      253
Hold buffers, moved        120
Other cells, moved         5
Hold buffers, added        63
Resized                    10
All                        877
========================== =====

No clock cell was added, moved, resized or rewired, no register was added or
removed, and the macros and taps stayed. The router reshaped 0.4 um of one
clock net's wire next to the new pins. The clock arrivals of the registers are
unchanged to 0.1 ps in the flow's figures.

Sign-off
--------

The whole sign-off of ``signoff/bayamo_tbp_eco.toml`` ran on commit f4cfc0f
with ``--record`` and ended in SIGNOFF PASS, 29 checks passed, in both modes
at SS, TT and FF. Its figures are the ``bayamo_tbp_eco`` rows of
runs/signoff.csv. Lines from the report::

    PASS  frozen       4 of 4 items passed
       ports | 0 changes
       clock_tree | 0 changes
       logic | 0 changes
       outline | 0 changes
    PASS  slack        36 of 36 items passed
       setup/func/SS | 0.013877 ns (at least 0), dma2_tvalid to u_dma_if.g_link[2].u_beat_pin.skid_data_q[19]$_DFFE_PP_/D
       output_setup/func/SS | 0.046523 ns (at least 0), u_dma_if.g_link[1].u_beat_pin.in_ready$_DFF_P_/QN to dma1_tready
       hold/func/FF | 0.007905 ns (at least 0), dma1_tdata[10] to u_dma_if.g_link[1].u_beat_pin.skid_data_q[10]$_DFFE_PP_/D
       setup/shift/SS | 2.3053 ns (at least 0), scan_lockup_0/Q to g_link[0].u_trigger.trig_data[13]$_DFFE_PP_/SI
    PASS  clocks       16 of 16 items passed
       port_skew/func/SS/clk | 0.025897 ns (at most 0.04545), ... 0 of 2084 port registers over
       slew/func/TT | 34.934 ps (at most 60), ... 0 of 16158 pins over
    PASS  ir           2 of 2 items passed
       drop/VDD | 1.9757 % (at most 3), 12.4 mV at g_link[0].u_link.g_candidate[0].u_desc.u_macro (29.36, 61.296)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS bayamo_tbp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================== ============ ============
Figure                   Base         ECO
======================== ============ ============
Setup, func, SS          +24.7 ps     +13.9 ps
Hold, func, FF           +9.0 ps      +7.9 ps
Setup, shift, SS         +2.305 ns    +2.305 ns
Port register skew, SS   26.8 ps      25.9 ps
Clock slew, TT           34.8 ps      34.9 ps
IR drop, VDD             1.98%        1.98%
Power, SS workload       142.0 mW     142.0 mW
Standard cells           86,368       86,431
======================== ============ ============

The worst setup path is now a DMA input at 50%, where the flow read +19.9 ps
on the DMA inputs, so sign-off reads 6 ps less there. The worst hold path at
FF is also a DMA input, at +7.9 ps. The frozen check counts 63 cells added,
15 resized and 804 moved. Five of the moved cells were also resized (four
port buffers and one buffer), and ``make eco-check`` counts each of those
once, which gives its 877.

Since release 1.1 the ECO's own limits hold the sum of the frozen check's
four counts (added, removed, resized and moved) to 1,727, 2% of the base's
standard cells, so that SIGNOFF PASS carries the requirement's limit itself.
That sum counts a cell that was both moved and resized once for each, so it
is never below the count of ``make eco-check``. On this ECO it is 882, the
877 changed cells and the five that were both moved and resized, against the
1,727 allowed (``signoff run --only frozen,goals`` on the ECO rebuilt on
2026-12-25, which repeated these counts).

The project's own checks on the ECO layout passed: ``make eco-targets``
(SLVT 6.0%, port registers within 21.9 ps of the mean at SS and 20.1 ps at
FF, clock slew 42.2 ps at SS), ``make eco-scan-sim`` (16 of 16 chains shift
through the ECO netlist) and ``make eco-equivalence`` (the ECO netlist
against the synthesized netlist of the frozen RTL).

Not checked: the placement item of the frozen check is not kept, because the
port paths' synthesized inverters and gates move and have generated names that
no exception can list without also excusing most of the logic. The moves are
counted instead by ``make eco-check``. The frozen check starts from the base's
DEF, because the sign-off tools can't read the layout tool's database.
