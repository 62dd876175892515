Closure of the base: hold repair by class, 2026-12-24
=====================================================

The base signed off on commit 7571392 with 5,089 hold buffers, 5.7% of the
standard cells, and only +6.3 ps of hold at FF, which left the ECO little
room. Each stage of the flow now writes its hold endpoints at the fast corner
before repair, by class of endpoint and by cause (``flow/hold_classes.tcl``,
reports ``cts_hold_classes.rpt``, ``global_route_hold_classes.rpt`` and
``route_hold_classes.rpt``). For every endpoint under the margin it lists the
launch and capture clock arrivals, the skew after pessimism removal, the
clock-to-output, the data path and the hold time. The cause is taken as
"same leaf" when both registers hang on one leaf net, "skew" when the skew
after pessimism removal is over the 8 ps uncertainty, and "uncertainty"
otherwise. An input port launches at its input delay, which counts from the
mean clock arrival.

Before
------

The old flow repaired hold twice: after the tree on placement estimates
(margin 10 ps, 1,969 buffers), and on the global routes (margin 15 ps, about
3,120 more). Its endpoints under 10 ps after the tree, before repair::

    flop_data input_port            697
    flop_data skew                   53
    macro skew                        7
    macro uncertainty                13
    scan_input input_port            10
    scan_input same_leaf              3
    scan_input skew                 567
    scan_input uncertainty           12

Three causes stood out.

Scan hops across branches. Placement stitched each chain by location, before
the tree existed. 474 of the 592 scan endpoints were hops from a flop behind
a clock gate to a free-running flop whose leaf came later, by 28.8 ps on
average. The free leaves along the PHY and DMA pin rows arrive late. The
tree builder may spend skew there on the ready paths of those pin registers,
which was not checked.

Estimates that the router changed. The repair after the tree met 10 ps on
placement estimates, yet the first global route read -14.2 ps at FF on the
same netlist, so that repair's work moved by up to 24 ps. After the repair on
the routes, which met 15 ps on their estimates, extraction read +2.7 ps, so
the global-route estimates were up to 12 ps optimistic for hold.

Input ports. The input delay of every port is 0 ns at minimum, counted from
the mean clock arrival. For ``phy1_trig_data[62]`` the launch is at 121.1 ps
and the pin register captures at 149.4 ps at FF. About 13 ps of that is the
5% derate on each side of some 135 ps of insertion delay, which gets no
pessimism removal against a port, and the rest is the pin register's arrival
after the mean (the port registers lie within about 20 ps of it).

Fixes
-----

- The chains keep their flops, but after the tree the clk part of each chain
  is stitched again by the flops' arrival at FF, latest first, in bands of
  6 ps, and by x within a band (``flow/scan_reorder.tcl``). A hop then goes
  to an equal or earlier leaf, apart from the spread inside a band. The
  shift simulation runs on the new order (``build/flow/cts_scan_chains.json``).
- No hold repair after the tree. From the global route on, the estimates
  follow the kit's extraction rules (``set_extraction_rules_file``), so the
  margin there falls from 15 to 8 ps. After detailed routing, a repair on the
  extracted wires would mend any endpoint under 6 ps and route it again.
- The 8 ps hold uncertainty and the derates are unchanged. The input-port
  class is not changed: its cause is the port budget's 0 ns minimum against
  the mean arrival, and clocking the input pin registers early, as the macros
  are, would move the same hold need to the register stage behind them.

After
-----

Endpoints before repair, after the tree (under 10 ps) and on the global
routes (under 8 ps)::

    after the tree                    on the global routes
    flop_data input_port      698     flop_data input_port      587
    flop_data skew             50     flop_data skew              2
    macro                      11     macro                      10
    scan_input input_port       6     scan_input input_port       7
    scan_input same_leaf        2     scan_input same_leaf        1
    scan_input skew           104     scan_input skew            61
    scan_input uncertainty      3     scan_input uncertainty      1

The remaining scan hops lie inside a band (worst -1.3 ps before repair); the
worst scan endpoints are the six first flops behind a ``scan_in`` port. The
global-route estimate of hold at FF after repair was +8.2 ps, and extraction
read +8.1 ps, so the routed repair found no endpoint under 6 ps.

Hold buffers by what they reach, counted by ``make size-breakdown`` on each
routed layout (a buffer "inside a string" drives another hold buffer):

===================== ======================= =======================
Reaches               7571392 (last, inside)  2db696a (last, inside)
===================== ======================= =======================
Scan input (SI)       1,124 + 582             330 + 25
Flop D                1,017 + 865             777 + 335
Gate input            639 + 539               465 + 184
Macro input           163 + 4                 83 + 1
Scan enable, several  14 + 142                0
All                   5,089                   2,200
===================== ======================= =======================

An earlier record gave 3 buffers at the macro inputs of 7571392. That count
was wrong: 167 hold buffers reach macro pins there.

========================== ================= =================
Whole sign-off             7571392           2db696a
========================== ================= =================
Setup, SS                  +48.7 ps          +24.7 ps
Hold, FF                   +6.3 ps           +9.0 ps
Hold buffers               5,089             2,200
Standard cells             89,367            86,368
Utilization, routed        65.8%             65.1%
Power                      142.0 mW          142.0 mW
Port register skew         25.7 ps           26.8 ps
========================== ================= =================

The whole sign-off of 2db696a passed in both modes at SS, TT and FF with the
die area goal (28 checks passed), and was recorded with ``--record``. Setup
at SS fell to +24.7 ps on a path in the budget unit of link 1
(``symbols_q[1]`` to ``high_product_q[17]``). Repair on estimates that follow
extraction no longer gets the extra slack that the plain wire values gave it,
which we take to be the reason, but that was not checked path by path. The
flow's own routed figures were setup +17.7 ps at SS against the PHY's 65%,
and hold +8.1 ps at FF.

Not done: the input-port class, which holds most of the remaining buffers
(1,112 reach flop D pins, most of them pin registers), is analysed but not
changed.
