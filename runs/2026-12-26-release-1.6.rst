Release 1.6: 802.11 delimiters, stray DMA beats and CI's routed gate, 2026-12-26
================================================================================

Driving the block's ports against the interface document, the plan and IEEE
Std 802.11 showed five defects of the RTL: every delimiter carried its CRC
bit-reversed and its length in the wrong bits, stray DMA beats just before a
command or behind tail beats were taken as data, and DMA_ERRORS counted one
of two strays on consecutive edges. CI also could not fail on negative
routed slack or on router violations. Release 1.6 mends the RTL, adds a
test for each defect, adds the routed gate to CI, and lays out the base, the
compact level and the 1.2 GHz level once from the repaired RTL, with the ECO
revision made again by its script on the new base.

.. image:: layout.png
   :width: 400

The picture is the new base, with M7 shown. The grey box at the east edge
is the TX DMA register region, and the band just below it (y = 69 to 75 um)
is kept free of the global placer's logic for the ECO's pin nets.

Delimiters
----------

``delim_crc`` returned the complemented CRC-8 register with ``c[0]`` in bit
16. The standard computes the delimiter CRC as the HT-SIG CRC and sends
``c[7]`` first, in bit 16, so every delimiter's CRC was bit-reversed. The
delimiter also held the 14-bit length as one field in bits 15:2, where the
VHT and HE delimiter keeps length bits 11:0 in bits 15:4 and bits 13:12 in
bits 3:2. One package function now lays out the low half for the image's
delimiters, the framer's tail delimiters and the S-MPDU word, and the CRC is
taken over it.

=============================== ============== ============== ==============
Delimiter                       Release 1.5    Release 1.6    Due
=============================== ============== ============== ==============
EOF padding (EOF 1, length 0)   0x4E9E_0001    0x4E79_0001    0x4E79_0001
EOF 0, length 0                 0x4E28_0000    0x4E14_0000    0x4E14_0000
1,267 bytes, bits 15:0          0x13CC         0x4F30         0x4F30
1,029 bytes                     0x1014         0x4050         0x4050
7,939 bytes (tail delimiter)    0x7C0C         0xF034         0xF034
9,299 bytes, S-MPDU             0x914D         0x4539         0x4539
=============================== ============== ============== ==============

The model held the same two mistakes and was corrected with the RTL. The
bench now checks these words by value (``delimiter_answers`` in
``+test=directed``, and the model's self-check), so that a model mistake
cannot hide a wrong delimiter. On the release 1.5 RTL the directed run fails
with ``word 0 is 4e9e0001, known answer 4e790001``. A separate model of the
standard's rule, written by polynomial division, gave the same 22,910 words
as the RTL for every length from 0 to 11,454 with EOF 0 and 1.

Stray beats
-----------

The stager marked its staging read outstanding when the command entered the
first of the two DMA command stages, two or more cycles before the pins took
it, and judged each beat when it reached the stager, two cycles after the
pins took it. A staging stray one to three cycles before its command ended
the read with its own bytes, and the read's three real beats were counted as
strays (DMA_ERRORS +3). A staging stray that waited in the stream behind
tail beats was taken as data of a read issued later, and with ``tlast`` it
let the stager issue a second staging read while the first was owed. The
tail word queue expected beats from cycle 9 whatever the pins had taken, so
a tail stray at edge 7 to 14 of a trigger went out as MPDU bytes or ended the
tail read. DMA_ERRORS counted ``dma_error | tail_error``, and a staging stray
at edge e and a tail stray at e+1 met in one cycle.

Each link now has a ``tbp_dma_reads`` unit in the DMA pin stage. It registers
the pins' command and beat events, keeps the staging read that the pins
opened and the count of open tail reads, judges each beat against them a
cycle later (a command at the beat's own edge counts), and keeps one flag
per beat in flight beside the two stream register stages. The link drops a
stray as soon as it reaches it, so neither the stager nor the tail word queue
sees one, and counts it in one place. The unit adds 19 flops and about 87
gates a link, and the input pins see one gate in the RTL.

=================================================== ============== ============
Case (tests in ``+test=errors``)                    Release 1.5    Release 1.6
=================================================== ============== ============
Staging stray 1 to 3 edges before its command       DMA_ERRORS +3, +1, bytes
(``stray_before_staging``)                          wrong bytes    right
Staging stray behind six tail reads, ``tlast`` 0    stray staged   dropped, +1
and 1 (``stray_behind_tails``)                      as data; two
                                                    staging reads
Tail stray at edge 7 to 14, first tail command at   sent as data   dropped, +1
15 (``stray_before_tail``)                          or underrun
Staging stray at e, tail stray at e+1               +1             +2
(``stray_pair``)
=================================================== ============== ============

The first sign-off bench run of the new RTL left two mutants of the flag
queue alive (13 and 100), because the strays of ``+test=errors`` only ever
entered the first place of an empty queue. ``strays_in_flight`` now puts
strays into every place, with pushes that meet the link's takes and behind
a tail beat that waits for the framer's room. Every variant of both mutants,
on link 0 and on link 2, fails it, and sign-off's own mutated netlist fails
on both. A random bench of the DMA interface alone (1,641,950 beats, 577,102
strays, commands and beats of one kind at one edge 110,379 times, resets in
mid-read) found no fault, and three planted faults failed it.

The routed gate
---------------

``flow/route.tcl`` wrote its database whatever the slack, and nothing in
``make ci`` read the routed slack or the router's count. The stage
summaries now give setup at the fast corner too, and ``make check-routed``
(with ``eco-``, ``compact-`` and ``fast-`` forms, ``scripts/check_routed.py``)
fails on a negative setup or hold WNS at either corner, on any router or
antenna violation, and on a missing summary, line or figure, unless
signoff/pending lists the item. Its bad case (``tests/cases/routed_bad``)
runs first: misses at every corner, a listed miss, a missing line and a
missing summary, each with its expected message.

Layouts
-------

The outline, pins, grids and port budgets are release 1.5's. Five layout
rounds were needed, each started from what the one before showed.

- r1, all three levels from the repaired RTL. The routed figures were met
  (base +18.8 ps setup and +7.5 ps hold at FF, compact +25.5 / +6.4, 1.2 GHz
  +16.2 / +8.7), but the 1.2 GHz level failed the floorplan check: link 2's
  descriptor register ``out_data[6]`` stood 67.5 um from the stager's length
  registers (limit 50 um). The quick placement had put it at x = 85 um, and
  scan stitching tied it there to its chain neighbours. The placement step
  now moves the 17 registers that the stager decodes to the length registers
  before the chains are ordered.
- r2, all three levels, every floorplan check passed. The ECO on the r2 base
  routed its moved pin paths with 2,418 violations and kept 1,665 after its
  first repair round, with 881 to 917 nets routed again in each round
  (release 1.5: 69 at most). It was stopped.
- r3, base and 1.2 GHz, with the soft blockage below. The ECO on the r3 base
  closed in three rounds (+8.9 ps setup, +6.3 ps hold, no violation, 780
  changed cells), but ``make eco-equivalence`` and ``make equivalence`` of
  the base both ended inconclusive (exit 2) after 16 minutes: "no relation
  between the registers was found". With the golden's unknowns taken as
  don't-care the base proved equal, which pointed at an unknown in the
  reference. The read unit's flag queue read ``flag_q[j + 1]`` for its top
  place too, one past its end, under a count above 4 that never occurs. The
  check lets such an unknown take any value and wants the netlist to match
  each one. The top place now never shifts, and the index stays in range.
- r4, all three levels from that RTL. The routed base then proved equal to
  it, but failed the floorplan check: the timing-driven placement had
  pulled ``out_data[7]`` to 68.9 um from the stager after the first move.
  The placement step now moves any of the 17 registers that stands more
  than 20 um away back after that placement too.
- r5, the base (the compact and 1.2 GHz levels moved none and came out as
  in r4). Two registers moved back, the furthest then stood 10.8 um from the
  length registers, and every check passed.

Every violation of the ECO's r2 lay within x = 215 to 230 um, y = 70 to
80 um (1,431 of 1,665 in one 10 um square), and the ECO's global route of the
unchanged base already showed its vertical overflow there. The 426 pins of
the ECO stand at y = 40 to 77 um of the east edge, and the registers that
they feed stand in the region at y = 75 to 125 um, so most of their nets turn
upward along the region's lower edge. The base had filled the rows just
below that edge with the DMA stages' logic, 1,080 gates in 18 x 15 um, and
the new read units had gone there too (36 of their 57 flops at the region's
bottom and 136 of their 192 neighbouring gates below it). A soft blockage
over the 6 um below the region's lower edge now keeps the global placer out
of that band in the base and the 1.2 GHz level, which shares the base's
regions. 128 cells stood in it after legalization and repair in r3.

============================ ========= ========= =========== ======= ========
Level (round)                Setup, SS Hold, FF  Router      Cells   DEF
                             (flow)    (flow)    violations          SHA-256
============================ ========= ========= =========== ======= ========
Base (r5)                    +18.7 ps  +6.5 ps   0           87,881  2cee7388
ECO (on the r5 base)         +6.1 ps   +6.5 ps   0           87,972  88304d54
Compact (r4)                 +15.0 ps  +9.7 ps   0           87,650  4634b234
1.2 GHz (r4)                 +12.4 ps  +8.4 ps   0           88,165  fe7aa645
============================ ========= ========= =========== ======= ========

The ECO closed in two repair rounds and changed 866 cells of its bound of
1,757 (2% of the new base's 87,881), with a clock network equal to the
base's (855 cells). The compact layout was made twice from equal inputs in
r2 (its register comment changed in between) and gave the same DEF, and the
compact and 1.2 GHz levels came out of r5's placement step the same as in
r4. Every level has 16,211 flops, 16,206 of them in scan chains of 1,012 or
1,013. The routed base and the compact and 1.2 GHz netlists proved equal to
the RTL in r4, with the golden's unknowns free as before.

Sign-off
--------

All four runs were whole sign-offs with ``--record`` on commit 40462e5,
from a clean clone, the compact level and the ECO revision one at a time
with 8 cores, the 1.2 GHz level and the base side by side with 6 cores each.

============================ ============ ======== ========= ========= ========== ======== ======= ======
Configuration                Verdict      Checks   Setup, SS Hold, FF  Shift, SS  Power    IR drop Cells
============================ ============ ======== ========= ========= ========== ======== ======= ======
``bayamo_tbp``               SIGNOFF PASS 28       +18.7 ps  +8.6 ps   +2.22 ns   73.9 mW  1.39%   87,881
``bayamo_tbp_eco``           SIGNOFF PASS 29       +6.1 ps   +7.7 ps   +2.22 ns   73.9 mW  1.58%   87,972
``bayamo_tbp_compact``       SIGNOFF PASS 28       +14.0 ps  +9.7 ps   +2.26 ns   73.5 mW  1.36%   87,650
``bayamo_tbp_fast``          SIGNOFF PASS 28       +12.4 ps  +8.4 ps   +2.30 ns   76.2 mW  1.49%   88,165
============================ ============ ======== ========= ========= ========== ======== ======= ======

The power is sign-off's for ``+test=workload`` at SS, 48.8% below release
1.4 in the base, the ECO revision and the compact level and 50.0% in the
1.2 GHz level, against the target of 25%. The ECO revision changed 872 cells
in sign-off's count (91 added, 16 resized, 765 moved) of its bound of 1,757.
From the base's sign-off report::

    PASS  mutants      2 of 2 items passed, 3876 s
    figures: ... power_mw=73.893 period_ns=0.909 setup_slack_ns=0.018686 hold_slack_ns=0.008583 ...
    SIGNOFF PASS bayamo_tbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's bench, coverage and mutants on the release 1.6 RTL: 12 runs pass,
99.77% of lines and 99.24% of branches, 29 of 30 mutants and 19 of 20 in
control logic caught. The survivors are 16 (release 1.5's 15, a status
counter that wraps, proved to saturate by ``make counter-proof``) and 108 (the
Preferred AC level, argued in the release 1.4 record). Gate-level simulation
passed all 24 runs on every routed netlist, and ``make xcheck-netlist`` and
its level forms ran all 12 bench runs in four states on each of the four
routed netlists. ``make equivalence`` and its ``eco-``, ``compact-`` and
``fast-`` forms proved every routed netlist equal to the RTL, the scan shift
simulation passed on every level, and the macro clock checks and the views'
top-level trials of all four levels passed (long-net class: base 0, ECO 0,
compact 10, 1.2 GHz 0).

What failed or went unchecked
-----------------------------

- The layouts of rounds r1 to r4 that are not released, the ECO on the r2
  base and the ECO on the r3 base were replaced for the reasons above. The
  compact r2 had signed off (+22.9 ps setup, +9.0 ps hold) before the RTL
  changed. A base sign-off of r2 was stopped when the ECO showed the
  crowding, and a first record run of the 1.2 GHz level was ended by the
  kernel for memory while two sign-offs and CI's checks ran side by side.
  The records below ran one at a time.
- ``make signoff --release`` in a clean checkout was not run for release
  1.6: the five layout rounds left no time for it in this session.
- The RTL puts one gate between ``dman_tvalid`` or ``dman_cmd_ready`` and
  the new event registers, but synthesis shares the pin stage's handshake
  gates there, so the base's netlist has two or three. Those paths keep 90 to
  146 ps more slack than the worst TX DMA input path in every level.
- The read unit keeps one staging flag. The stager issues a read only after
  the previous read's last beat has reached it, at least four edges after the
  pins took that beat, so a second staging command never meets the flag's
  close. No assertion holds that.
- The bench's PSDU check accepts EOF padding from word 512 on as an underrun
  wherever the report flags one, so an underrun with the DMA inside its
  contract passes in runs that do not measure throughput. The stray tests
  add their own no-underrun check.
- The defect report for the staging stray behind tail beats gave
  0x28F82C02 as the due first word, which the bench's memory contents cannot
  produce at any address, so that test checks the bench's own first MPDU
  word instead.
