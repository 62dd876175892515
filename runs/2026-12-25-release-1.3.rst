Release 1.3: port registers at the pins, 2026-12-25
===================================================

Release 1.3 lays out the base, the compact level and the 1.2 GHz level again
from the released netlists, with three layout rules that the floorplan check
now measures on the placed and the routed design: every PHY trigger and PSDU
register within 20 um of the south edge (base and compact, as the 1.2 GHz
level already had it), each scan chain starting at a flop within 20 um of its
``scan_in`` pin (every level), and the TX DMA and link 2 QM descriptor
registers where the specification keeps them. The ECO revision was made
again by its script on the new base. The RTL is unchanged, and the outline,
pins, power grid and budgets of each level are those of release 1.2.

The testbench was extended first, on the frozen RTL, before any layout that
counts here. Its queue manager now offers descriptors through each trigger,
and ``+test=staging_race`` ends with a trigger window that offers every AC of
the triggered link a descriptor in every cycle from four before the trigger
to its report. The RTL's solver runs one cycle ahead of the old pipeline
table, and no MPDU is lost or sent twice in any cycle, so the specification
now states the RTL's outcome for each cycle (section Descriptors around a
trigger of the interface specification) and the bench checks it exactly.
Trials of the scan and floorplan scripts were placed and globally routed in
a scratch folder while the bench was written. They are the first compact
round below. Every layout in the tables was then made by ``make`` from
committed scripts.

.. image:: layout.png
   :width: 400

The picture is the new base, with M7 shown. The three grey boxes along the
south edge are the links' PHY bands, and the one at the east edge holds the
TX DMA pin registers.

Rules and their figures
-----------------------

Figures from ``make check-floorplan`` (and its ``compact-`` and ``fast-``
forms) on the routed DEFs of this record:

=================================== ============ ============ ============
Rule                                Base         Compact      1.2 GHz
=================================== ============ ============ ============
PHY registers, highest top edge     12.96 um     5.40 um      12.96 um
  (20 um allowed)
Scan chain heads, farthest from     9.55 um      10.87 um     11.82 um
  its pin (20 um allowed)
Chains                              16 of 1,009  16 of 1,009  16 of 1,009
                                    to 1,010     to 1,010     to 1,010
Flops, routed and at floorplan      16,157 both  16,157 both  16,157 both
TX DMA pin registers from the east  23.54 um,    11.23 um     23.54 um,
  edge                              y 75 to 125               y 75 to 125
Link 2 QM ac and length registers   9.74 um      48.74 um     18.02 um
  from the stager (50 um allowed)
=================================== ============ ============ ============

In release 1.2 the base's PHY registers reached 123.4 um and the compact
level's 96.9 um, and the scan chain heads lay up to 228, 187 and 270 um
from their pins in the three levels.

Scan chains
-----------

Stitching now gives the chains' bands to the ``scan_in`` pins by height and
starts each chain at the ``clk`` flop nearest to its pin. That flop is taken
from whichever band held it and exchanged for the band's flop nearest to it,
so every chain keeps 1,009 or 1,010 flops. The one band with ``clk_reg``
flops takes them last, behind its lockup latch. With the ``clk_reg`` flops
first, a trial placement put that chain's nearest ``clk_reg`` flop 25.2 um
from its pin, and none lay within 20 um of the two pins at the north-west
corner. The reorder
after the clock tree keeps each chain's first flop and its ``clk_reg`` tail.
The shift simulation passes through all 16 chains of every level.

The base
--------

The base takes the 1.2 GHz level's PHY band, 10.8 um high under each slice,
and is otherwise laid out as released. It closed in one round:

============================ ============ ============ ============ ========
Stage                        Setup, SS    Hold, FF     Utilization  Cells
============================ ============ ============ ============ ========
Placement                    +10.2 ps     not timed    63.9%        83,313
Clock tree                   +23.0 ps     -35.7 ps     64.7%        84,904
Global route                 -8.1 ps      -31.6 ps     64.7%        84,904
Global route, repaired       +15.3 ps     +5.1 ps      65.2%        86,778
Detailed route, extracted    +10.6 ps     +8.0 ps      65.2%        86,778
Sign-off                     +27.3 ps     +5.9 ps
============================ ============ ============ ============ ========

The first global routes had 26,020 tracks of overflow (27,877 in release
1.2) and ended with none. The routed base has 86,778 cells against 86,368,
and 1,937 hold buffers against 2,200.

The ECO revision
----------------

``make eco`` ran the ECO script on the new routed base. Its first result
passed ``make eco-check`` (797 changed cells) but failed sign-off on hold at
FF::

    FAIL  slack        34 of 36 items passed, 378 s
            fail hold/func/FF: -0.001834 ns (at least 0), dma1_tdata[15] to
            u_dma_if.g_link[1].u_beat_pin.out_data[15]$_DFFE_PP_/D;
            9 of 33848 endpoints miss, by 0.00856 ns in all

The script repairs hold on the moved TX DMA paths to 5 ps, because sign-off
had read them up to 4 ps below the flow. Here the flow gave +5.0 ps and
sign-off -1.8 ps, 6.8 ps apart, so the margin is now 8 ps. With that margin
the third repair round's routing moved a TX DMA output from +16.9 to
-8.1 ps, and the script had no round left, so the rounds now go on while
anything misses, five at most. A fourth round closed it:

============================ ============ ============ ============
ECO round                    Setup, SS    Hold, FF     TX DMA output
============================ ============ ============ ============
Pins and port paths moved    -53.4 ps     -5.1 ps      -30.2 ps
Round 1                      -7.0 ps      +2.4 ps      +13.7 ps
Round 2                      -3.0 ps      +7.5 ps      +16.9 ps
Round 3                      -8.1 ps      +8.0 ps      -8.1 ps
Round 4                      +10.6 ps     +8.0 ps      +16.6 ps
============================ ============ ============ ============

``make eco-check`` then counted 826 changed standard cells against the
bound of 1,735 (2% of the new base's 86,778, rounded down, the same bound as
the ECO's ``changed_cells`` goal), and the 800 clock cells equal the base's
cell for cell. The ECO netlist is equivalent to the RTL.

``signoff run signoff/bayamo_tbp_eco.toml -j 8 --record`` then passed on
commit b4bf904, whose layout scripts are those of the layout::

    PASS  frozen       4 of 4 items passed, 299 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bayamo_tbp_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

Its setup slack is +21.9 ps at SS and its hold slack +0.8 ps at FF, on
``dma1_tdata[40]`` to its beat pin register. Sign-off again read hold on the
moved TX DMA inputs about 7 ps below the flow (+8.0 ps), so the 8 ps margin
leaves under 1 ps. Sign-off counts 845 changed cells (a cell both moved and
resized counts twice there) against 1,735.

The compact level
-----------------

The compact level was decided at placement and global route, as its
specification section gives in full:

============================ =============== =============== ===============
Stage                        First round     Second round    Sign-off
                             (10.8 um band)  (sized regions)
============================ =============== =============== ===============
Placement, setup SS          +4.5 ps         +8.7 ps
Clock tree, setup SS         +26.3 ps        +26.5 ps
First global routes          -122.7 ps       -48.0 ps
First overflow (tracks)      37,201          32,267
Wire length                  1,050 mm        959 mm
Global route repaired, SS    -81.2 ps        -7.8 ps
Global route repaired, FF    +5.5 ps         +7.5 ps
Detailed route, SS           not run         +11.6 ps        +17.0 ps
Detailed route, FF           not run         +9.5 ps         +9.3 ps
Cells, last stage            86,182          87,213
============================ =============== =============== ===============

The first round failed on a TX DMA input of link 2 (-81.2 ps), where an x1
AO331 input mux drove a 27 fF net to its register 12 um away, and on a fit
check of link 1 (-34.6 ps). The picture of its placement showed the PHY
bands nearly empty and the rows above them packed: the detailed placer keeps
other cells out of a register region, and the bands held 79 um2 of flops in
697 um2 a link, with the rows just above them at 96%. The DMA region was 24%
full. The second round sizes each region for its registers (PHY bands of
3.24 um, a DMA strip of 11.2 um), which gave back about 1,900 um2 of rows.
Its last global-route miss was one fit check endpoint of link 1 (-7.8 ps),
launched 78 ps late on its tree, and detailed routing with the repair on the
extracted wires closed it. The first round counts as one layout of the
level's PHY rule, the second as the one that closed.

The 1.2 GHz level
-----------------

The level took only the scan rule. Its first layout with the new chain heads
met timing after routing (+6.5 ps of setup and +8.8 ps of hold in the flow,
from -31.3 ps on the repaired global routes), but its top-level trial failed
by 1.3 ps::

    FAIL qm2_desc_data[9]: setup slack 439.4 ps with the model, 446.6 ps flat
    (input, west edge, 14.1 fF, 6 ps allowed)

The pin's 65 um net inside the block ran to a buffer beside link 2's stager,
and a model lumps that net into the pin's capacitance. In this level the flow
now moves the one buffer of each input that lies more than 10 um from its pin
to the pin after the tree (65 inputs), and keeps repair off the pin's net.
The second layout has no input pin over 5 fF (44 in the first), and its
trial agrees with the flat top within 0.6 ps.

============================ ============ ============ ============ ========
Stage                        Setup, SS    Hold, FF     Utilization  Cells
============================ ============ ============ ============ ========
Placement                    +12.9 ps     not timed    64.3%        84,151
Clock tree                   +15.4 ps     -36.2 ps     65.0%        85,373
Global route                 -11.7 ps     -25.9 ps     65.0%        85,373
Global route, repaired       -42.6 ps     +8.4 ps
Detailed route, extracted    +8.0 ps      +9.0 ps      65.4%        87,353
Sign-off                     +9.9 ps      +8.9 ps
============================ ============ ============ ============ ========

The repaired global routes ended on a fit check of link 0, with an x1 OA332
driving a long wire and 36 ps of skew against the path. The repair on the
extracted wires now aims at 5 ps of setup, as the repair on the global
routes does, and brought the level to +8.0 ps.

``signoff run signoff/bayamo_tbp_fast.toml -j 8 --record`` passed on commit
8720bad, whose layout scripts are those of the layout::

    PASS  slack        36 of 36 items passed, 420 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bayamo_tbp_fast: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its setup slack is +9.9 ps at SS, on a fit check of link 0, and its hold
slack +8.9 ps at FF. The static IR drop on VSS rose to 2.74% (2.11% in
release 1.2, at most 3%). Its worst ``clk_reg`` paths, read with
``flow/path_report.tcl``'s settings on the same sign-off database and SS
parasitics: +146.7 ps for any path into a ``clk_reg`` register (``clk`` into
``u_regs.axil_rdata[0]``), +525.5 ps from ``clk_reg`` registers to
``clk_reg`` registers (``u_regs.ar_address_q[10]`` to
``u_regs.axil_rdata[12]``, +532 ps expected in the specification's gap
table), and +97.2 ps from ``clk_reg`` registers into ``clk`` registers.

Hold by class
-------------

Endpoints under 8 ps of hold at FF on the first global routes, before
repair (``global_route_hold_classes.rpt``), against release 1.2's layouts
(the base and compact figures of the compact record, the 1.2 GHz figures of
its record):

================================ ======= ======= ======= ======= ======= =======
Class and cause                  Base    Base    Compact Compact 1.2 GHz 1.2 GHz
                                 1.2     1.3     1.2     1.3     1.2     1.3
================================ ======= ======= ======= ======= ======= =======
Flop D behind an input port      587     362     757     677     288     265
Flop D, skew                     2       4       22      0       2       3
Scan input behind a port         7       16      11      16      5       16
Scan input, skew                 61      128     78      133     189     150
Scan input, other                2       3       1       1       2       3
Macro input                      10      3       0       86      16      28
Other                            1       2       5       2       3       2
================================ ======= ======= ======= ======= ======= =======

The scan inputs behind a port are the 16 chain heads, whose first shift
path now starts at a pin next to them. The compact level's macro inputs rose
from 0 to 86, with a mean skew of 26.2 ps after pessimism removal. Their
cause was not read further, since repair on the global routes closed them.
Routed, the base has 1,937 hold buffers (2,200 in release 1.2) and the
compact level 2,716. Sign-off's worst hold is +5.9 ps in the base, at the
trigger data input ``phy2_trig_data[33]``, and +9.3 ps in the compact level.

Worst paths
-----------

Slack by class from sign-off's timing facts (``scripts/worst_paths.py``),
setup at SS in functional mode unless the row says otherwise (ps). The ECO
and compact levels are timed at the after-ECO budgets, and the 1.2 GHz level
at 0.833 ns:

============================= ========= ========= ========= =========
Class                         Base      ECO       Compact   1.2 GHz
============================= ========= ========= ========= =========
other register to register    +27.3     +27.3     +34.4     +17.7
solver                        +41.9     +41.9     +17.0     +9.9
DMA input                     +59.5     +21.9     +32.1     +46.0
other port                    +72.2     +79.6     +285.4    +74.3
QM input                      +92.1     +92.4     +61.0     +49.9
DMA output                    +105.5    +32.0     +135.0    +106.0
PHY input                     +117.2    +26.6     +20.7     +45.7
QM output                     +120.5    +120.2    +122.6    +117.9
register file (clk_reg)       +121.8    +121.9    +139.4    +146.7
macro write                   +176.1    +177.6    +119.3    +145.3
PHY output                    +205.1    +113.8    +110.4    +97.1
AXI4-Lite input               +453.0    +453.0    +541.0    +459.1
AXI4-Lite output              +630.5    +630.5    +629.4    +604.9
setup at SS, shift            +2279.0   +2279.0   +2361.4   +2313.3
hold at FF, functional        +5.9      +0.8      +9.3      +8.9
hold at SS, functional        +18.4     +18.4     +26.7     +25.0
hold at FF, shift             +5.9      +0.8      +9.3      +8.9
============================= ========= ========= ========= =========

Release run
-----------

A clean clone of commit 8a85182 ran ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` under ``env -i`` with an empty ``HOME``. It rebuilt
the four layouts and the ECO, passed the own checks of each and gave, in
7,014 s::

    SIGNOFF PASS bayamo_tbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bayamo_tbp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bayamo_tbp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bayamo_tbp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff exit 0 after 7014 s

Each record check passed, and the four routed DEFs were byte for byte those
of the recorded sign-offs (SHA-256 in the release notes). The same checkout's
``make views`` and ``make top-trial`` passed on all four levels. For the
first half hour a CI run from another clean clone (``.ci/run`` with an empty
``HOME``) shared the machine. It passed in 1,839 s and rebuilt the base,
compact and 1.2 GHz DEFs with the same sums.

Not done
--------

The base, the ECO revision and the compact level keep link 2's QM descriptor
pins in the long-net class (20 to 94 um nets, listed in the integration
notes), because the buffer-at-pin step of the 1.2 GHz level came after their
sign-off and was not applied to them. The compact level's TX DMA inputs left
the class. Sign-off's DRC still samples its windows.
