Bayamo-TBP release notes
========================

Release 1.6
-----------

Release 1.6 mends five defects of the RTL and adds a CI gate. Every delimiter
now carries the IEEE Std 802.11 CRC in its standard bit order and the 14-bit
MPDU length in the VHT and HE layout, stray TX DMA beats are judged against
the reads that the pins have opened and are dropped and counted one by one,
and CI fails on negative routed slack or a router violation at every level.
The base, the compact level and the 1.2 GHz level were laid out from the
repaired RTL, and the ECO revision was made again by its script on the new
base (run record "Release 1.6: 802.11 delimiters, stray DMA beats and CI's
routed gate"). All four configurations passed the whole sign-off with
``--record`` on commit 40462e5, one run at a time from a clean clone with 8
or 6 cores a run (sign-off version 1.6d). ``make signoff --release`` in a
clean checkout was not run for this release, so release 1.6 has no release
run yet. Every step of ``make ci`` passed on the same layouts, the bench,
coverage and mutants within the sign-off runs. A CI emulation from a clean
clone with an empty ``HOME`` rebuilt the layouts and the ECO and passed every
step up to the early sign-offs, where it was ended to leave the memory to the
sign-off runs.

============================ ============ ========= ========= ======== ====================================================================
Configuration                Verdict      Setup, SS Hold, FF  Power    SHA-256 of the signed-off routed DEF
============================ ============ ========= ========= ======== ====================================================================
``bayamo_tbp``               SIGNOFF PASS +18.7 ps  +8.6 ps   73.9 mW  ``2cee7388353145ae598180fa294843f80620b8cee4f1288ceff9390da0bd70d5``
``bayamo_tbp_eco``           SIGNOFF PASS +6.1 ps   +7.7 ps   73.9 mW  ``88304d54d60e539df37362978ee8130438ae7445b32e73b586eb72ef0986fed2``
``bayamo_tbp_compact``       SIGNOFF PASS +14.0 ps  +9.7 ps   73.5 mW  ``4634b234eb611a500a852fc04ab47b902351e6cd6dfc5a11a7f56a92bfb193cc``
``bayamo_tbp_fast``          SIGNOFF PASS +12.4 ps  +8.4 ps   76.2 mW  ``fe7aa6451c4fe85b36f822f68a8a48ef3477801634117d569f54e6133b1d4e4c``
============================ ============ ========= ========= ======== ====================================================================

What changed since release 1.5:

- The delimiter's CRC field is the complement of the CRC-8 register in
  reverse bit order, so that ``c[7]`` is sent first, and bits 15:0 are
  ``{length[11:0], length[13:12], 0, EOF}``. The EOF padding delimiter is
  0x4E79_0001. A receiver could parse no A-MPDU of release 1.5.
- Each link's DMA pin stage judges every stream beat against the staging
  read and the tail reads that the pins have opened, a command taken at the
  beat's own edge included. A stray is dropped at the link, never reaches
  the stager or the tail word queue, and counts once in DMA_ERRORS, also two
  strays on consecutive edges. The block has 57 more flops, and the scan
  chains have 1,012 or 1,013 flops.
- ``make check-routed`` and its ``eco-``, ``compact-`` and ``fast-`` forms
  fail CI on a negative setup or hold WNS at either corner and on any router
  or antenna violation, unless signoff/pending lists the miss.
- The placement step keeps link 2's descriptor registers beside the stager,
  and the base keeps the band below its TX DMA register region free of logic
  for the ECO's pin nets.
- The ECO revision changed 872 cells in sign-off (866 in its own count) of its bound of 1,757 (2% of the new
  base's 87,881) and closed in two repair rounds.
- The specification states the cycle numbering, trigger ready after a
  trigger of budget zero and after a PPDU, LINK_STATUS bit 12, when an entry
  becomes complete, what holds an AC with an entry that no budget fits, when
  a stray beat is counted, and that a beat taken at the edge of its command
  belongs to that read.

Weaknesses that stand:

- Survivors 16 and 108 of sign-off's mutant draw (release 1.5's 15 and 108).
- Ten TX DMA pins of the compact level in the models' long-net class
  (integration notes).
- Everything listed under release 1.5 below except the ECO's late closure,
  the compact level's starting utilization and the 1.2 GHz level's long-net
  pin, which have gone.

Release 1.5
-----------

Release 1.5 gates each memory macro's clock by its own access. Sign-off had
put the base at 144.3 mW in the functional workload, 70.9 mW of it in the
macros' clock pins, which the kit's memory views charge on every edge
whether the macro is enabled or not, while the macros are enabled in about
4% of the workload's cycles. Each memory wrapper now clocks its macro
through an ``ICGx1`` enabled by the macro's ``ce_in``, the clock tree step
places the gate and a strong buffer beside the macro's clock pin and asks
the tree for the macros ahead of the registers, and all four layouts were
made again from the new RTL (run record "Release 1.5: power recovery by
gated macro clocks"). Release 1.5 is commit da4c45d of the main
branch. All four configurations passed ``signoff run --release`` on it, in a
clean checkout that ran ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``
under ``env -i`` with an empty ``HOME`` in 124 minutes on
2026-12-26 (sign-off version 1.6d, 8 cores a run):

==================================== ========== ============ =========
Configuration                        Run on     Verdict      Checks
==================================== ========== ============ =========
``signoff/bayamo_tbp.toml``          da4c45d    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_eco.toml``      da4c45d    SIGNOFF PASS 30 passed
``signoff/bayamo_tbp_compact.toml``  da4c45d    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_fast.toml``     da4c45d    SIGNOFF PASS 29 passed
==================================== ========== ============ =========

The record check of each run passed, and each routed DEF that the checkout
rebuilt had the SHA-256 of its recorded sign-off below. Those sign-offs ran
with ``--record`` on the same layouts, the base, compact and 1.2 GHz levels
on commit f290068 and the ECO revision on fb7c236, whose layout scripts are
those of da4c45d. ``make views`` and ``make top-trial`` of every level then
passed in that checkout. CI from a clean clone with an empty ``HOME`` passed on
da4c45d in 2,943 s and on 858a14f in 2,974 s, both beside the release run.
The later commits change records, documents, the four-state runs on the
netlists (a new check in CI) and comments of the ECO script, after which a
rebuild gave the same ECO DEF. Release 1.4's commit was not rebuilt in this
release.

============================ ========== ========= ======== ====================================================================
Configuration                Setup, SS  Hold, FF  Power    SHA-256 of the signed-off routed DEF
============================ ========== ========= ======== ====================================================================
``bayamo_tbp``               +19.2 ps   +9.7 ps   74.1 mW  ``0a4890e970176897cf9edf3ee2529ea86b59d3057fff0991219712aaae389f63``
``bayamo_tbp_eco``           +6.5 ps    +6.2 ps   74.1 mW  ``4029a04ecc290b55547afb2923c4c1461d5dab938b06ec15f7a35f323cf20802``
``bayamo_tbp_compact``       +31.7 ps   +8.8 ps   73.3 mW  ``d259008a1e8968bc51731ce67c2671669de1a1151ac843a5d9c6e85bc32ff6c5``
``bayamo_tbp_fast``          +10.8 ps   +9.3 ps   75.9 mW  ``35b79cee7f4daa8e27b7085c1c9a75fb0a0401395906a4d17e13ba871fabdce2``
============================ ========== ========= ======== ====================================================================

What changed since release 1.4:

- Each macro is clocked only in the cycles of its reads and writes, in the
  cycles of a core reset and in scan shift. Reads, writes and the read-data
  select behave as before (specification, section Memories). The power fell
  by 49% to 51% in every level, against the 25% asked for. The RTL of
  release 1.5 is the frozen RTL of every level and of the ECO revision, and
  the bench is the released one, unchanged.
- The clock tree step places each macro's clock gate beside the macro's
  clock pin, drives the pin through a ``BUFx16f`` beside it and asks the tree
  for each macro pin 25 ps ahead of the registers (40 ps in the 1.2 GHz
  level). Every macro is clocked ahead of the registers' mean at SS, FF and
  TT, with at most 18 ps of slew at its pin at TT.
- The router's timer no longer adds a joint-switching term where one net
  drives several inputs of a gate, which sign-off's timer does not have. That
  closed the flow's 12 ps reading below sign-off on register paths through
  such gates.
- The ECO's hold repair may change every net of the TX DMA hold paths that
  miss, and its rounds route the nets of any router violation again. It
  changed 907 cells (918 in sign-off) of its bound of 1,733 (2% of the new
  base's 86,670). An ECO with router violations left now stops.
- The compact level keeps its outline and starts at 69.9%, as the new
  netlist is 37 um2 smaller. The floorplan check allows 69.5% to 72%.
- ``make power-report``, ``make enabled-cycles`` and ``make macro-clock-check``
  measure the power, the macros' enables and the macro clocks, and ``make
  xcheck-netlist`` runs the bench in four states on each routed netlist.

Weaknesses that stand:

- Survivors 15 and 108 (release 1.4's 107) of sign-off's mutant draw.
- One TX DMA pin of the 1.2 GHz level in the models' long-net class
  (integration notes).
- The registers' clock pins are the largest share of the power after the
  macros' fixed figure, and are left for a later release.
- Everything listed under release 1.4 below except the multi-input cells'
  timer difference and the long-net pins that have left the class.

Release 1.4
-----------

Release 1.4 makes the layout flow time the routed block as sign-off does.
The gap that release 1.3's ECO covered with margins of 8 ps (hold) and 15 ps
(setup) came from the router's own extraction and from port delays taken
before any parasitics, not from a second library release, which the kit
links to the first. Both are fixed in the flow, and the base, the compact
level and the 1.2 GHz level were laid out again from the released netlists,
with each input's buffer at its pin. The ECO revision was made again by its
script on the new base, with the routed stage's margins. The RTL, the
outlines, the pins, the power grids and the port budgets are those of
release 1.3 (run record "Release 1.4: flow and sign-off agreement").
Release 1.4 is commit 9b46ba5 of the main branch. All four configurations
passed ``signoff run --release`` on it, in a clean checkout that ran ``make
signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` under ``env -i`` with an
empty ``HOME`` in 109 minutes on 2026-12-26 (sign-off version 1.6d, 8 cores
a run, beside a CI run for its first half hour):

==================================== ========== ============ =========
Configuration                        Run on     Verdict      Checks
==================================== ========== ============ =========
``signoff/bayamo_tbp.toml``          9b46ba5    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_eco.toml``      9b46ba5    SIGNOFF PASS 30 passed
``signoff/bayamo_tbp_compact.toml``  9b46ba5    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_fast.toml``     9b46ba5    SIGNOFF PASS 29 passed
==================================== ========== ============ =========

The record check of each run passed, and each routed DEF that the checkout
rebuilt had the SHA-256 of its recorded sign-off below. Those sign-offs ran
with ``--record`` on the same layouts, all four on commit cae6dae, whose
layout scripts are those of 9b46ba5. ``make views`` and ``make top-trial`` of
every level then passed in that checkout. CI from a clean clone of 9b46ba5
with an empty ``HOME`` passed in 1,712 s. The later commits change records
and documents, and one that changes no result: f8f30c0 reads the kit's and the
memories' LEFs from one script, ``flow/lefs.tcl``, in the layout stages, the
pictures and the extraction, and a full rebuild gave the same four routed
DEFs byte for byte.

============================ ===================== ===================== ====================================================================
Configuration                Setup, SS             Hold, FF              SHA-256 of the signed-off routed DEF
============================ ===================== ===================== ====================================================================
``bayamo_tbp``               +13.2 ps              +8.1 ps               ``f582608c9d88574a69c4bb8c7d7cd691a6dbaedc60b5643b176ecc1918dcfccc``
``bayamo_tbp_eco``           +11.2 ps              +6.4 ps               ``23d8490e106544dcad59449116fdfc48fb028270010967d81f89b8ffb81f65d2``
``bayamo_tbp_compact``       +36.7 ps              +10.0 ps              ``227e5fcddd3a3bc2e46fd6cb3d88ba095a61477de438c00b734c2c9d899fb602``
``bayamo_tbp_fast``          +6.9 ps               +8.5 ps               ``f4667a2321b13ac41749a21c2047f4033790ab6cbb155c6464a6cc500f5d8a83``
============================ ===================== ===================== ====================================================================

A clean checkout's ``make`` rebuilds each routed DEF byte for byte at the
pinned thread counts, so ``sha256sum build/flow/final.def build/eco/final.def
build/compact/final.def build/fast/final.def`` compares a rebuild with this
table. Release 1.3's commit still builds release 1.3: at the start of this
release, ``make`` rebuilt all four of its routed DEFs from committed files
with the SHA-256 sums of release 1.3 (the flow was then that of commit
8a85182).

What changed since release 1.3:

- The routed wires are extracted by OpenROAD's extractor with the kit's
  rules and cut resistances, as sign-off extracts them, and the SDC is read
  again on those parasitics, so that the port delays count from the register
  nearest the mean arrival. The routed repair and the ECO's rounds time with
  that extraction. On the release 1.3 databases the flow had read setup up to
  24 ps below sign-off and hold up to 10 ps above it. Now it reads no class
  of paths more than 1.2 ps above sign-off in any level.
- The ECO script repairs to the routed stage's margins (5 ps of setup, 6 ps
  of hold) in place of 15 ps and 8 ps. Its moved TX DMA endpoints read at
  most 1.2 ps (setup) and 0.2 ps (hold) below sign-off and never above it,
  and the new ECO signed off with +6.4 ps of hold (+0.8 ps in release 1.3).
  Its bound is 1,739 changed cells (2% of the new base's 86,957), and
  ``make eco-check`` fails when the ECO limits hold another. It changed 781.
- Every level keeps each input's buffer at its pin and holds the pin's net
  from repair. The QM descriptor pins have left the models' long-net class.
  Four TX DMA data pins of the compact level and one of the 1.2 GHz level
  stay in it (integration notes).
- The clock tree step gives a net that takes macro leaf buffers a strong
  driver where a macro would be clocked after the registers. That was the
  cause of the compact level's 86 late macro input hold endpoints of release
  1.3. The new tree needed no such change in any level.
- Each cell library is read once, by the name that sign-off reads. The
  README's claim that the flow read a second FF library release is withdrawn,
  and the ``FIRST_RELEASE_ONLY`` and ``INPUT_BUFFERS_AT_PINS`` switches of
  the 1.2 GHz level are gone.
- ``make agreement`` sets the flow's timing of a routed level beside a
  sign-off run's, endpoint by endpoint and by class.
- The bench catches the held-open framer clock gate (mutants 29 of 30 and 19
  of 20), and ``make counter-proof`` proves the status counters' saturation.

Weaknesses that stand:

- The flow reads output ports 4 to 29 ps, and some paths through multi-input
  cells and the AXI4-Lite inputs up to 19 ps, below sign-off, because the two
  timers treat a reference pin's clock and those cells' arcs differently. The flow is
  pessimistic there, never optimistic.
- Survivors 15 and 107 of sign-off's mutant draw.
- The long-net pins above. A top should keep a few ps of hold margin on them
  or time them flat.
- Everything listed under release 1.3 below except the ECO's thin hold, the
  QM descriptor pins in the long-net class, the library claim and the
  survivor that is now caught.

Release 1.3
-----------

Release 1.3 registers the PHY port at its pins in every level and starts
every scan chain next to its ``scan_in`` pin. The base, the compact level and
the 1.2 GHz level were laid out again from the released netlists with those
rules, and the ECO revision was made again by its script on the new base.
The RTL, the outlines, the pins, the power grids and the port budgets are
those of release 1.2 (run record "Release 1.3: port registers at the pins").
Release 1.3 is commit 8a85182 of the main branch. All four configurations
passed ``signoff run --release`` on it, in a clean checkout that ran ``make
signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` under ``env -i`` with an
empty ``HOME`` in 117 minutes on 2026-12-25 (sign-off version 1.6d, 8 cores
a run, beside a CI run for its first half hour):

==================================== ========== ============ =========
Configuration                        Run on     Verdict      Checks
==================================== ========== ============ =========
``signoff/bayamo_tbp.toml``          8a85182    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_eco.toml``      8a85182    SIGNOFF PASS 30 passed
``signoff/bayamo_tbp_compact.toml``  8a85182    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_fast.toml``     8a85182    SIGNOFF PASS 29 passed
==================================== ========== ============ =========

The record check of each run passed, and each routed DEF that the checkout
rebuilt had the SHA-256 of its recorded sign-off below. Those sign-offs ran
with ``--record`` on the same layouts: the base on commit afea1f9, the ECO
revision on b4bf904, the compact level on c97b13e and the 1.2 GHz level on
8720bad. ``make views`` and ``make top-trial`` of every level then passed in
that checkout (model checks within 0.66 ps, trial differences up to 5.4 ps on
long-net pins, 0.6 ps in the 1.2 GHz level). The later commits change only
records and documents.

============================ ===================== ===================== ====================================================================
Configuration                Setup, SS             Hold, FF              SHA-256 of the signed-off routed DEF
============================ ===================== ===================== ====================================================================
``bayamo_tbp``               +27.3 ps              +5.9 ps               ``56b902234c1579ab83860f1528a7c771cbcf978eba9daf006c6d03bdba8d030f``
``bayamo_tbp_eco``           +21.9 ps              +0.8 ps               ``9e974b3280eb614b48a9e73d206a102cbfd2e64b7f598088be5e53801337bf71``
``bayamo_tbp_compact``       +17.0 ps              +9.3 ps               ``ed69d9e90934442a170441f0782dfc5e204b5172119bacfd2da155e4d9a4d252``
``bayamo_tbp_fast``          +9.9 ps               +8.9 ps               ``db64805ce3229e03ca3a8cd3a7b3d60e1f459d036a78c8381787c0a6f3d35d6a``
============================ ===================== ===================== ====================================================================

A clean checkout's ``make`` rebuilds each routed DEF byte for byte at the
pinned thread counts, so ``sha256sum build/flow/final.def build/eco/final.def
build/compact/final.def build/fast/final.def`` compares a rebuild with this
table.

What changed since release 1.2:

- Every PHY trigger and PSDU register, skid registers included, sits within
  20 um of the south edge in every level: at most 12.96 um in the base and
  the 1.2 GHz level (a band 10.8 um high under each slice) and 5.40 um in the
  compact level (3.24 um). In release 1.2 the base kept some up to 123 um
  inside and the compact level up to 97 um.
- Each scan chain starts at a ``clk`` flop within 20 um of its ``scan_in``
  pin (at most 11.8 um), with no flop added and the chains still 1,009 or
  1,010 flops. The one chain with ``clk_reg`` flops (on ``scan_in[9]``) now
  takes them last, behind its lockup latch, which passes from ``clk`` to
  ``clk_reg``.
- The floorplan check measures these rules, the TX DMA pin registers' place
  and link 2's QM descriptor registers beside the stager, on the placed and
  the routed layout of each level.
- The compact level holds its TX DMA pin registers in a strip 11.2 um wide
  at the east edge, and its PHY bands are 3.24 um high. Both regions are sized
  for their registers, because the placer keeps other cells out of them.
- The ECO script repairs hold on the moved TX DMA paths to 8 ps (5 ps before)
  and runs up to five repair rounds (three before). Its changed-cell bound is
  2% of the new base's 86,778 cells (1,735), and it changed 826.
- The 1.2 GHz level puts the buffer of each input at its pin, so none of its
  inputs is in the models' long-net class. In the other levels link 2's (and
  in the compact level link 1's) QM descriptor pins, and some of the compact
  level's TX DMA data pins, stay in that class, named in the integration notes
  with their net lengths.
- The routed repair also aims at 5 ps of setup in every level.
- The testbench's QM offers descriptors through every trigger, and
  ``+test=staging_race`` ends with a window that offers each AC of the
  triggered link a descriptor in every cycle around the trigger. The
  specification now states, for each cycle in which a descriptor reaches the
  stager, what the trigger does to it, and its pipeline table gives the RTL's
  cycles (the fit in cycle 6, the winner in 7, the first tail command at the
  pins in 15). No MPDU is lost or sent twice in any of those cycles, and the
  RTL is unchanged.

Weaknesses that stand:

- The ECO revision's hold slack at FF is +0.8 ps, on the moved TX DMA data
  inputs, where sign-off reads about 7 ps below the flow.
- The long-net pins above. A top should keep 6 ps of hold margin on them or
  time them flat.
- Everything listed under release 1.2 below except the PHY PSDU registers
  and the scan heads, which this release closes.

Release 1.2
-----------

Release 1.2 adds the speed grade, ``bayamo_tbp_fast``: the frozen RTL
synthesized for ``clk`` at 1.2 GHz (0.833 ns, ``clk_reg`` at 1.666 ns) and
laid out in the base's outline with the base's pins, supply straps and port
budgets, so that it takes the base's place in today's top floorplan. It
signed off at 1.2 GHz with setup +15.8 ps at SS and hold +9.9 ps at FF (run
record "Speed grade: the frozen RTL at 1.2 GHz"). The base, the ECO revision
and the compact level ship again unchanged. Release 1.2 is commit 8f69b29 of
the main branch.

All four configurations passed ``signoff run --release`` on commit 8f69b29,
in a clean checkout that ran ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` under ``env -i`` with an empty ``HOME``:

==================================== ========== ============ =========
Configuration                        Run on     Verdict      Checks
==================================== ========== ============ =========
``signoff/bayamo_tbp.toml``          8f69b29    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_eco.toml``      8f69b29    SIGNOFF PASS 30 passed
``signoff/bayamo_tbp_compact.toml``  8f69b29    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_fast.toml``     8f69b29    SIGNOFF PASS 29 passed
==================================== ========== ============ =========

That checkout rebuilt the four layouts, passed the own checks of each and ran
the four whole sign-offs in 104 minutes on 2026-12-25 (sign-off version
1.6d, 8 cores a run). The record check of each run passed, the main figures
came out as recorded, and each routed DEF was identical to the one of its
recorded run (run record "Release 1.2: sign-off of all four configurations
from a clean checkout"). Those DEFs' SHA-256 sums begin 5eee8ddf (base),
49a09eb8 (ECO), 873c08b7 (compact) and 9507c9cb (1.2 GHz). The record
kept only these first digits. The later commits add records and documents, and
two that change no result: 8fe283b makes ``scripts/pin_list.py`` read the DEF
with the floorplan check's reader (the pin list came out the same), and
8cd919d with 27b358d lets the corners script take the first library release
from the shared procedure in ``flow/libraries.tcl``. The four routed DEFs
rebuilt after them were byte for byte those of the release runs.

What changed since release 1.1:

- The 1.2 GHz level, with its own configuration, constraints, design file,
  pin list, make targets (``make fast-gds`` and the other ``fast-*``
  targets) and views (``make views-fast``). It closed by physical means
  alone: synthesis at the new period, and the threshold voltage, sizing and
  buffering of the flow's repair steps. The two RTL changes that the
  specification allows for this level (a copy of the budget register per
  candidate, and the budget multiply over a spare cycle) were written and
  passed the testbench, but the routed layout met the period without them,
  so they are not part of the release.
- Every PHY pin register of the 1.2 GHz level sits within 20 um of the south
  edge (at most 12.96 um), and the floorplan check holds it there. The level
  also keeps the base's pins box for box, which the floorplan check compares
  with the level's pin list.
- The 1.2 GHz level's layout flow reads exactly the libraries that sign-off
  reads at each corner. The other levels' flow is unchanged, and the base's
  routed DEF rebuilt with the new flow library came out byte for byte the
  same.
- CI lays out the three levels side by side and checks the 1.2 GHz level as
  it checks the compact level, its views and top-level trial included.
  ``make signoff`` signs off all four configurations.
- The integration notes now say, as the RTL does, that link 2's stager
  decodes a QM descriptor in the cycle after its pin register.

The weaknesses of release 1.1 below stand for the three earlier layouts. For
the 1.2 GHz level: its macros are the same typical-only estimates, DRC
sampled 77 of its 384 windows, its 2,281 hold buffers sit mostly on the input
pin paths as in the base, and its models are up to 5.9 ps off for hold on the
long-net QM descriptor pins, so a top should keep 6 ps of hold margin there.
Sign-off's RTL equivalence left 93 of its 50,566 compare points to random
cycles in its record run and in the release run, and the project's own
equivalence run proved its routed netlist.

Release 1.1
-----------

Release 1.1 adds the compact level, ``bayamo_tbp_compact``: the frozen RTL
laid out afresh for the revised top floorplan, with the TX DMA pins on the
lower half of the east edge, the after-ECO budgets and a die of 31,980 um2
(70.0% at the floorplan, against 36,011 um2 for the revisions). The base and
the ECO revision ship again unchanged. Release 1.1 is commit b53ddd4
of the main branch.

All three configurations passed ``signoff run --release`` on commit b53ddd4,
in a clean checkout that ran ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` under ``env -i`` with an empty ``HOME``:

==================================== ========== ============ =========
Configuration                        Run on     Verdict      Checks
==================================== ========== ============ =========
``signoff/bayamo_tbp.toml``          b53ddd4    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_eco.toml``      b53ddd4    SIGNOFF PASS 30 passed
``signoff/bayamo_tbp_compact.toml``  b53ddd4    SIGNOFF PASS 29 passed
==================================== ========== ============ =========

That checkout rebuilt the three layouts, passed the own checks of each and
ran the three whole sign-offs in 81 minutes on 2026-12-25 (sign-off version
1.6d, 8 cores a run). The record check of each run passed, and the main
figures came out as recorded: base setup +24.7 ps and hold +9.0 ps, ECO
setup +13.9 ps and hold +7.9 ps with 882 changed cells (63 added, 15
resized, 804 moved, none removed), compact setup +18.5 ps and hold +9.1 ps
on a die of 31,980 um2. The compact level's routed DEF was identical to the
one of its recorded run.
Commit b53ddd4 differs from d25ac68 only in tools/README.rst. The later
commits add records and documents, and a045210 with c3967e8 moves the compact
level's equivalence reports to ``build/equivalence/compact`` through a
generic make target; its verdict on the release layout stayed EQUIVALENT.

What changed since release 1.0:

- The compact level, with its own configuration, constraints, outline and
  pin files, make targets (``make compact-gds`` and the other
  ``compact-*`` targets) and views (``make views-compact``). It signed off
  in the first round with setup +18.5 ps at SS and hold +9.1 ps at FF (run
  record "Compact level: the frozen netlist at 70% for the revised
  floorplan").
- The flow library now serves every level. The floorplan script takes the
  outline and the regions of the pin registers from the level's folder. The
  base's floorplan and placed DEF are unchanged byte for byte, its routed
  flow figures repeated (setup +17.7 ps, hold +8.1 ps) and the ECO on it
  changed the same 877 cells, so no released figure moved.
- The ECO's own limits hold the frozen check's changed cells (added,
  removed, resized and moved) to 1,727, 2% of the base's standard cells, so
  that its SIGNOFF PASS carries that exit criterion. Sign-off counts 882,
  because it counts a cell that was both moved and resized once for each,
  and ``make eco-check`` counts those five once, which gives its 877.
- ``make top-trial`` reads a revision's abstract LEF and Liberty models in a
  small top, routes registers on 209 sampled pins of every edge and times
  them at SS and FF against the flat block (integration notes, section
  Top-level trial). It passed on all three layouts, and CI runs it on the
  compact level.
- The Liberty models of every layout are written from the first release of
  each cell library, as sign-off reads them. Before, the FF models read a
  later second release of the FF SIMPLE RVT library as well, whose delays
  won. This makes new FF models of the base and the ECO revision. Their
  layouts and sign-off figures are unchanged, and the model check still
  agrees within 0.6 ps.

The top-level trial allows a difference of 2 ps between the slack that a top
gets with a model and the slack of the same path timed flat, both with the
released derates and uncertainty. On pins whose model capacitance is over
5 fF, where the model lumps a long net inside the block, it allows 6 ps.
The outputs agreed within 0.5 ps and the other inputs within 2 ps. The
long-net pins (11 of the sampled pins in the revisions and 30 in the compact
level) differed by up to 5.1 ps, pessimistic for setup and optimistic for
hold, which is listed below.

What the release leaves open or estimates:

- The SRAM macros have typical-only timing views and no layout. Paths through
  them, their power and the IR drop are estimates, and DRC and LVS treat them
  as black boxes.
- Sign-off's DRC checks a sample of the windows (77 of 384 in the revisions,
  66 of 330 in the compact level).
- Three mutants survive. The run record "Sign-off of the frozen RTL" shows
  why none of them can be seen at the ports.
- Most hold buffers (2,200 in the base, 2,389 in the compact level) sit on
  the input pin paths. The cause is analysed and not changed.
- The ECO's frozen check keeps ports, clock tree, logic and outline, but not
  placement, because the cells of the DMA port paths move. The changed-cell
  goal counts the moves.
- The setup and hold arcs of the models carry the block's own derates, and
  the other arcs carry none, so the models time the ports correctly at a top
  with the released derates and pessimistically at one without. On inputs
  with a long net inside the block (link 2's QM descriptor pins, some scan
  inputs) a model is up to 4.7 ps optimistic for hold, so a top should keep
  5 ps of hold margin there or time those pins flat.
- Every port is registered at its pin in the RTL, but not every pin register
  sits at its pin. Link 2's QM descriptor registers stay up to 140 um inside,
  next to the stager that decodes the descriptor in the next cycle, and some
  PHY PSDU registers lie up to 114 um from the south edge in the revisions
  and 92 um in the compact level, and their skid registers up to 123 um in
  the base (the floorplan check's PHY band rule run on the base layout).
  Every port still meets its budget and the skew limit. The 1.2 GHz level
  holds every PHY pin register within 20 um of the south edge, at most
  12.96 um (run record "Speed grade: the frozen RTL at 1.2 GHz").
- Sign-off's RTL equivalence check compares with ``scan_en`` at 0 and leaves
  some compare points to random cycles instead of proving them. Their number
  changes from run to run. The release runs left 92 of 50,566 (run record
  "Release 1.1: sign-off of all three configurations from a clean
  checkout"), the 1.2 GHz level's record run left 93, and 416 were reported
  for a sign-off of a clean checkout of commit 296b6b2. The 93 are the
  product registers of the budget unit's multiply. The project's own
  equivalence run proves each routed netlist equal to the RTL.
- The layout flow's FF corner still reads both releases of the FF SIMPLE RVT
  library, while sign-off reads the first. Changing it would move the
  released layouts, and sign-off's hold at FF came out 0.9 to 2.6 ps above
  the flow's in the three layouts, so the flow errs on the safe side.
- The top-level trial has no fillers, no power grid check and no DRC beyond
  the router's, and it samples 209 of the 1,268 pins.

Release 1.0
-----------

Release 1.0 ships both revisions of ``bayamo_tbp`` from one frozen RTL: the
base, with the TX DMA pins on the north edge, and the ECO revision, with them
on the lower half of the east edge and the after-ECO port budgets (PHY 65%,
TX DMA 50%). Release 1.0 is commit 1321701 of the main branch. The design,
its scripts and its checks are unchanged since 507c3ca (commit f4cfc0f only
adds to tools/README.rst), and the later commits add records and documents.

Both configurations passed ``signoff run --release``, the ECO's on commit
65fa033, which differs from 1321701 only in records and documents:

=============================== ========== ============ =========
Configuration                   Run on     Verdict      Checks
=============================== ========== ============ =========
``signoff/bayamo_tbp.toml``     1321701    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_eco.toml`` 65fa033    SIGNOFF PASS 30 passed
=============================== ========== ============ =========

A clean checkout of 1321701 ran ``make signoff SIGNOFF_CORES=8`` in 57
minutes. It rebuilt the base and the ECO, passed the own checks of both, and
both whole sign-offs ended in SIGNOFF PASS with the recorded figures (base
setup +24.7 ps and hold +9.0 ps, ECO setup +13.9 ps and hold +7.9 ps, 877
changed cells). Its check of the locked limits had no lock to compare with
there, and passed in the release runs above.

The figures are in the README and in runs/, and the hand-off views are made
by ``make views`` (doc/integration.rst says what each holds).

What the release leaves open or estimates:

- The SRAM macros have typical-only timing views and no layout. Paths through
  them, their power and the IR drop are estimates, and DRC and LVS treat them
  as black boxes.
- Sign-off's DRC checks a sample of 77 of the die's 384 windows.
- Three mutants survive. The run record "Sign-off of the frozen RTL" shows
  why none of them can be seen at the ports.
- Most of the 2,200 hold buffers of the base sit on the input pin paths. The
  cause is analysed and not changed (run record "Closure of the base: hold
  repair by class").
- The ECO's frozen check keeps ports, clock tree, logic and outline, but not
  placement, because the cells of the DMA port paths move. ``make eco-check``
  counts those moves against the 2% limit.
- The Liberty models carry no derate or clock uncertainty, and the abstract
  LEF has not yet been used in a top-level place and route.
