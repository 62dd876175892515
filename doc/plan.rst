Bayamo-TBP specification
========================

Bayamo-TBP builds the PSDU of a trigger-based (TB) response PPDU for a Wi-Fi 7
client. When an access point's Trigger frame names us on one of three links,
the PHY must start sending a PSDU of exactly the solicited length one SIFS
later. That is too little time to fetch and frame an A-MPDU, so each link keeps
four candidate A-MPDUs staged, one per access category (AC). The trigger then
only has to pick one, trim it and pad it.

The block is one hardened level, ``bayamo_tbp``, in ASAP7 at 1.1 GHz. Ports,
registers and field formats are given in the interface document
(Bayamo-TBP interface). This document defines what the block does with them, and
how it is clocked, laid out and powered.

Units
-----

Each link has its own slice with a stager, a budget unit, a length solver and a
framer. The register file, the DMA pin registers and the report arbiter are
shared by the three links.

============ ====== ==============================================================
Unit         Per    Function
============ ====== ==============================================================
stager       link   Takes descriptors from the QM and staging data from the TX DMA,
                    writes each candidate's descriptors to its 32x46 macro and the
                    first 2 KB of its A-MPDU image to its 256x64 macro, and keeps
                    the prefix sums in flops
budget       link   Turns the trigger fields into a PSDU byte budget
solver       link   Compares the budget with every prefix of the four candidates and
                    picks the winner
framer       link   Reads the winner's image, fetches the bytes past 2 KB, fixes the
                    last delimiter, pads with EOF padding and sends the PSDU
regs         shared AXI4-Lite slave and register file on the register clock
report       shared One report queue of four per link and a round-robin arbiter
dma_if       shared DMA pin registers, the register stage behind them, and each
                    link's count of reads outstanding at the pins, against which
                    every stream beat is judged
============ ====== ==============================================================

A-MPDU image
------------

A candidate holds up to ``ENTRIES`` MPDUs (24 in this revision; the plan allows
6 to 32). Its A-MPDU is a sequence of subframes. Subframe ``k`` (``k`` from 1)
is a 4-byte delimiter, the ``len_k`` bytes of MPDU ``k``, and zero bytes up to
the next multiple of 4. Because every subframe starts on a 4-byte boundary, the
A-MPDU is a sequence of 32-bit words, and word ``w`` holds bytes ``4w`` to
``4w+3``.

We define, with ``A_0 = 0``:

- ``P_k = A_(k-1) + 4 + len_k``, the length of the first ``k`` subframes without
  the last one's padding. This is what must fit.
- ``A_k = 4 * ceil(P_k / 4)``, the same length with the padding.

``P_k`` grows with ``k``, so the fit vector of a candidate is a thermometer.
With 32 MPDUs of 11,454 bytes ``P_k`` needs 19 bits.

The delimiter is one word ``D``, sent as bytes ``D[7:0]``, ``D[15:8]``,
``D[23:16]``, ``D[31:24]``:

====== ================================================================
Bits   Field
====== ================================================================
0      EOF
1      Reserved, 0
3:2    MPDU length, bits 13:12
15:4   MPDU length, bits 11:0
23:16  CRC
31:24  Signature 0x4E
====== ================================================================

This is the delimiter of a VHT or HE PPDU in IEEE Std 802.11 (subclause
"A-MPDU format"). The twelve low bits of the length stand where the HT
delimiter keeps its length, and the two high bits follow the EOF and reserved
bits.

The CRC is the 802.11 delimiter CRC-8 (x^8 + x^2 + x + 1) over bits 15:0, the
HT-SIG CRC of IEEE Std 802.11 (subclause "CRC calculation for HT-SIG"). Start
with ``c = 0xFF``. For each bit ``b`` of ``D`` from bit 0 to bit 15, let
``f = c[7] xor b``, shift ``c`` left by one, and if ``f`` is 1, XOR ``c`` with
0x07. The CRC field is the complement of ``c`` in reverse bit order, with
``c[7]`` in bit 16 and ``c[0]`` in bit 23, because ``c[7]`` is sent first. For
example, the EOF padding delimiter (EOF 1, length 0) is 0x4E79_0001, the
delimiter with EOF 0 and length 0 is 0x4E14_0000, and an MPDU of 7,939 bytes
(0x1F03) gets 0x4EEA_F034.

The image in a candidate's 256x64 macro is the first 512 words of its A-MPDU.
Line ``L`` of the macro holds word ``2L`` in lanes 0 to 3 and word ``2L+1`` in
lanes 4 to 7. Entry ``k`` of the 32x46 macro holds ``{address[31:0],
len_k[13:0]}`` of MPDU ``k``, with the length in bits 13:0.

Staging
-------

The stager takes one descriptor at a time, in order of arrival. When it takes a
descriptor for AC ``a``, it checks that candidate ``a`` is open (neither locked
nor reporting) and holds fewer than ``ENTRIES`` entries, and that the
descriptor is well formed. Otherwise it drops the descriptor and counts it in
QM_ERRORS. A descriptor that is kept becomes the candidate's next entry ``k``:
its descriptor word and ``P_k`` are written at once, and the stager then
writes the words of subframe ``k`` that lie below word 512:

1. The delimiter word (EOF 0, length ``len_k``), if ``A_(k-1)/4 < 512``.
2. The MPDU words, from staging reads of at most 256 bytes each, one read
   outstanding on the link, for the bytes of the MPDU that fall below byte
   2048. The last word of the MPDU has zero bytes past ``len_k``.

An entry is complete once all its words below word 512 are written. An entry
with no MPDU bytes below byte 2048 needs no staging read, and it counts as
complete from the third cycle after the stager takes it. Any other entry counts
as complete from the third cycle after the pins take the last beat of its last
staging read, or from the fourth when that beat carries two words that fall in
two image lines. A candidate counts its complete entries, and entries complete
in order. Only complete entries take part in the fit.

The stream from the DMA is in order. Staging beats that the pins take behind
tail beats of a PPDU therefore wait in the stream registers until the framer
has room for those tail beats. Its queue holds only the first few, and it takes
tail words from PSDU beat 256 on, later while the PHY stalls. The entry, and
the stager with every descriptor behind it, can then wait hundreds of cycles.
For example, a staging read whose last beat the pins take in cycle 61 of a
trigger, behind tail beats that the framer has no room for, completes its
entry in cycle 271. Both delays matter to the QM, because a trigger's fit
sees only the entries complete in cycle 5, and a descriptor that waits for the
stager holds back the reports of its AC (interface document, section
Descriptors around a trigger).

The stager issues no staging read from a trigger's acceptance until the framer
has issued the last tail command of that PPDU, or has found that it needs
none. When a candidate locks while a staging read for it is outstanding, the
stager marks that read cancelled. It drops every beat of that read through its
``tlast``, also after the candidate reopens, and issues no other staging read
on the link until then. The entry whose read was cancelled is not complete,
so it is never sent, and it goes with the rest of the candidate when the
candidate is emptied.

Budget
------

The budget ``B`` is the PSDU length in bytes. It is computed from the trigger
fields in time units of 0.4 us, so that every duration below is an integer:

1. ``T = floor((ul_length + 5) / 3) * 10 + 50``, the L-SIG TXTIME (HE TB,
   ``m = 2``).
2. ``N_LTF`` is 1, 2, 4, 4, 6, 6, 8, 8 for 1 to 8 spatial streams.
   ``T_LTF`` is 12, 20 and 40, and ``T_SYM`` is 36, 36 and 40, for
   ``gi_ltf`` 0, 1 and 2.
3. ``N_SYM = max(0, floor((T - 100 - N_LTF * T_LTF) / T_SYM))``, where 100
   (40 us) is the legacy and HE-SIG-A preamble with HE-STF.
4. ``N_DBPS = floor(N_SD * R_MCS) * NSS``, where ``N_SD`` is 24, 48, 102,
   234, 468, 980, 1960, 3920 for ``ru_size`` 0 to 7 and ``R_MCS`` (coded bits
   per subcarrier times code rate) is 1/2, 1, 3/2, 2, 3, 4, 9/2, 5, 6, 20/3,
   15/2, 25/3, 9, 10 for MCS 0 to 13.
5. ``B = floor((N_SYM * N_DBPS - 16) / 8)``, or 0 if ``N_SYM * N_DBPS < 16``.
   LDPC coding is assumed, so there are no tail bits, and the 16 bits are the
   SERVICE field.

A reserved MCS (14, 15) or ``gi_ltf`` (3) gives ``B = 0``. The largest budget
is 14,699,998 bytes (UL Length 4095, 4x996 tones, MCS 13, eight streams,
``gi_ltf`` 0), so the 24-bit budget never saturates. For example, UL Length
1000, 242 tones, MCS 7, one stream and ``gi_ltf`` 0 give ``T = 3400``,
``N_SYM = floor((3400 - 100 - 12) / 36) = 91``, ``N_DBPS = 1170`` and
``B = 13,306`` bytes.

Fit and Preferred AC
--------------------

The fit uses the prefix sums and complete entries as they stand in cycle 5
of the trigger, the cycle in which ``B`` is ready (section Pipeline and
latency). For each candidate ``c`` the
solver finds ``K_c``, the largest ``k`` with
``P_k <= B``, ``k`` at most the candidate's complete entries, and ``k`` at most
``max_mpdus`` (LINK_CFG), or 0 if there is none. It carries ``F_c = P_(K_c)``
bytes (0 when ``K_c = 0``).

The eligible candidates are:

- when ``ac_pref_level`` is 1, those whose AC has the priority of
  ``preferred_ac`` or a higher one (priority VO, VI, BE, BK), provided one of
  them has ``K_c > 0``;
- otherwise all four.

The winner is the eligible candidate with the largest ``F_c``, and a tie goes
to the AC of higher priority. When every ``K_c`` is 0 there is no winner, and
the PSDU is all EOF padding. For example, with Preferred AC BE and the level
set, a 10,000-byte budget, BE fitting 200 bytes and VO fitting 9,000, VO wins:
both are eligible, and VO carries more.

Framing
-------

Let ``K`` be the winner's ``K_c`` and ``A = A_K`` (0 with no winner). PSDU
byte ``p``, for ``p`` from 0 to ``B-1``, lies in word ``w = floor(p/4)`` and
is:

- byte ``p`` of the winner's A-MPDU, if ``4w < A``;
- otherwise byte ``p mod 4`` of the EOF padding delimiter, if ``4w + 4 <= B``;
- otherwise zero (the last 0 to 3 bytes).

When ``K = 1``, the delimiter of the only MPDU is sent with EOF set to 1 and
its CRC computed again (an S-MPDU). This is the last-delimiter fix. Nothing
else in the A-MPDU is changed.

Words below 512 come from the winner's image. Words from 512 on come from tail
reads, which the framer issues at the start of the PPDU, back to back, one for
each entry ``k <= K`` whose MPDU bytes reach past byte 2048 (``P_k > 2048``):

- if the MPDU starts at or past byte 2048 (``A_(k-1) + 4 >= 2048``), a read of
  the whole MPDU, and the framer makes its delimiter word;
- otherwise a read of the MPDU from byte ``o = 2048 - A_(k-1) - 4`` on, of
  ``len_k - o`` bytes.

The framer makes the padding of each tail MPDU itself and ignores the bytes
that ``tkeep`` leaves out.

If a tail word is missing when its beat is due, the framer sends EOF padding
words in place of every A-MPDU word from that word on, so the PSDU keeps its
length. The report then sets ``underrun``, and ``mpdus_sent`` counts only the
entries whose subframes were sent whole. The word at which this happens
depends on the pipeline. The framer drops every later beat of the PPDU's tail
reads, and the link takes no trigger until they have all ended.

Reports and candidate life
--------------------------

A candidate is open, locked or reporting:

- It is open while it can take descriptors. ``qmn_ac_open[a]`` is high while
  candidate ``a`` is open and holds fewer than ``ENTRIES`` entries.
- The winner locks in cycle 7 of its trigger (section Pipeline and latency).
  The stager then writes neither its macros nor its prefix sums.
- When the PHY accepts the last PSDU beat at the pins, the winner is emptied and becomes
  reporting. The framer and the macros are free from then on.
- When the QM accepts the PPDU's report the candidate is open again.

The QM then offers again every MPDU of that AC after the ``mpdus_sent`` first
ones of the PPDU. Because the AC stays closed until the report is taken, no
later MPDU can be staged ahead of those. The other three candidates keep their
entries.

A candidate is emptied only at the end of a PPDU that it wins, or by
``rst_n``. It can win only when its first entry fits the budget, so a first
entry that no trigger's budget fits holds its AC, with every entry behind it,
until a trigger's budget does.

A report is queued at the edge after the PHY takes the last PSDU beat at the
pins. When ``B = 0`` there is no beat, and the report is queued at the ninth
edge after the trigger and is in the queue in cycle 10. Each link has room for
four reports, counted until the QM has taken each one at the pins, and a
trigger is taken only while there is room, so a report is never lost. While
all four places are in use the link's trigger ready stays low. The QM needs no
bound on how long it stalls reports, but every cycle that it stalls can delay
a trigger, which the access point then sees as a missed response.

A trigger is accepted only while the link's framer is idle and its report
queue has room. ``phyn_trig_ready`` falls in the cycle after a trigger is
accepted and rises again at the second edge after the PHY takes the PPDU's
last beat, or at the fifth edge after the pins take the last beat of its tail
reads where that is later, which only happens after an underrun. After a
trigger with ``B = 0`` it is high again in cycle 13.

Pipeline and latency
--------------------

Cycles are numbered from the rising edge of ``clk`` at which the pins accept
the trigger. Cycle ``k`` ends with the ``k``-th rising edge after that one, and
a value given for cycle ``k`` is at the pins or in its register before that
edge. A transfer in cycle ``k`` therefore takes place at that edge, and the
trigger itself is accepted at the edge that ends cycle 0. Each step below is
listed in the cycle in which a register holds its result. The solver, for
example, compares ``B`` with the prefix sums in cycle 5, and its fit vectors
are in their register in cycle 6. The first PSDU beat is valid at the pins in
cycle 12, and the PHY can take it at the twelfth edge. It must be valid there
by cycle 16.

====== ==================================================================
Cycle  Step
====== ==================================================================
1      Trigger in the pin register's output stage
2-5    Budget pipeline, ``B`` ready at 5
6      Fit vectors registered
7      Winner registered, its lock acts on the stager
8      Candidate locked, first image read, tail walk started
9      Image line at the macro output, winner's ``qmn_ac_open`` bit low at
       the pins
10     Read data registered
11     Delimiter fix and alignment, beat in the framer's output register
12     Output register, first beat valid at the pins
====== ==================================================================

This leaves 4 cycles for stages that timing closure may need. The first 2 KB
take 256 beats, from cycle 12 to 267. The first tail command reaches the pins
in cycle 15, and the DMA contract puts its first beat at the pins by cycle 207,
which leaves about 60 cycles for the tail pipeline. Throughput is one beat per
cycle while the PHY is ready, through the image, the tail and the EOF padding.

Clocks and resets
-----------------

The block has one clock pin, ``clk``, at 1.1 GHz. The register clock
``clk_reg`` is made inside from ``clk`` by a clock gate that is enabled in
every other cycle. A divider flop on ``clk`` toggles every cycle and drives the
gate enable, so ``clk_reg`` passes one high phase of ``clk`` in two periods.
Its rising edges coincide with every second rising edge of ``clk``, and it is
high for 0.455 ns of 1.818 ns (25% duty). The SDC therefore declares it as a
generated clock with edges 1, 2 and 5 of ``clk``. A plain divide by 2 would
put its falling edge half a ``clk`` period late, and the pulse-width checks
would be wrong.

========= ============================ ============ ===========
Clock     Source                       ``func``     ``shift``
========= ============================ ============ ===========
clk       Pin ``clk``                  0.909 ns     5.0 ns
clk_reg   Gated divide by 2 of ``clk`` 1.818 ns     Equal to ``clk``
========= ============================ ============ ===========

The two clocks are synchronous, so every path between them is timed as an
ordinary single-cycle path and there is no clock-domain crossing. Two
consequences follow for the logic. A one-cycle pulse on ``clk`` can fall
between two ``clk_reg`` edges and be missed there, so every event that a
register counts is counted in the ``clk`` domain and the register file only
reads the counter. In the other direction a register output holds for one
``clk_reg`` period, which is two ``clk`` cycles. A strobe from the register
file to the core (the counter clear of CTRL, for example) is therefore
qualified by the divider phase, so that it acts in exactly one ``clk`` cycle.

The same phase is registered on ``clk`` and leaves the block as
``clk_reg_phase``. It is high in each ``clk`` cycle that ends with a rising
edge of ``clk_reg``. The AXI4-Lite master outside runs on ``clk`` and uses it
to pick the same edges as our register clock. A master on the other edges
would see our outputs one ``clk`` period after they launch instead of two, and
the 50% budget of the register port would be gone.

Both resets follow the interface document (section Resets). Each pin passes a
two-flop synchronizer clocked by ``clk``, for assertion and for release.
Clocking both synchronizers by ``clk`` means that neither depends on the
divider that the resets control. When a synchronized reset is asserted, the
ports behind it lower their ready and valid outputs at the next edge of their
clock, and the logic behind them is reset from the edge after. The ports are
closed first because a registered ready that is high in the cycle of the reset
would otherwise take a transfer that the reset then destroys. The minimum low
time of 8 ``clk`` cycles holds the synchronized reset for at least four
``clk_reg`` edges, where a register reset alone needs two (the closing edge and
one reset edge).

The divider flop is reset only while both synchronized resets are asserted,
and the gate is held open for that time, so ``clk_reg`` equals ``clk`` and
``clk_reg_phase`` is high in every cycle. Resetting it with the core reset
would stop ``clk_reg`` during a core reset, and resetting it with the register
reset would stop the clock of that reset's own logic. With one reset alone the
divider keeps running and the other domain goes on working.

All flops but the synchronizers and the divider reset synchronously, because
the kit has no scan flop with an asynchronous reset. A synchronous reset needs
clock edges, and several branches are gated (the prefix-sum arrays of each
candidate, the framer of each link, the register file and each macro). The clock-gate
wrapper ORs its domain's reset into the gate enable, so a reset always opens
the gates of its domain. In scan shift the synchronized resets follow the pins
directly, so the tester controls them without the synchronizer delay.

Modes and scan
--------------

There are two modes. In ``func`` the scan enable is held at 0 and the clocks
run as above. In ``shift`` the scan enable is held at 1, the gate test enable
(``scan_en``) opens every clock gate, and both clocks are ``clk`` at 5.0 ns
(200 MHz). Capture pulses come with ``scan_en`` low, so the ``func`` timing
covers them.

We expect about 20,000 flops. They form 16 balanced chains on
``scan_in[15:0]`` and ``scan_out[15:0]``, about 1,250 flops each, so one load
takes 1,250 shifts, or 6.25 us at 200 MHz. The chains are ordered by location
after the first global placement, which keeps the scan wiring short. Each
chain starts at the ``clk`` flop nearest to its ``scan_in`` pin, within 20 um
of it, so that the pin's net inside the block stays short and the hand-off
model of the pin stays exact. The flop is taken from whichever chain held it
and exchanged for one near it, so the chains stay balanced and no flop is
added. After the clock tree the rest of each chain is ordered again by clock
arrival, with its first flop kept.

Where a chain passes from one clock branch to another with a large skew
between them (``clk`` to the ``clk_reg`` branch, or between gated branches),
a lockup latch is placed between the two flops. It is transparent while the
launching clock is low, so the next flop sees the data half a period later and
the shift has no hold problem across the branches. The one chain that holds
the ``clk_reg`` flops takes them last, behind its latch.

Each ``scan_out`` bit is ANDed with ``scan_en``, so the outputs are constant
low in ``func`` and need no functional budget. The non-scan flops are the four
synchronizer flops and the divider flop. The macros are not in the chains.

Memories
--------

Each link has four ``fakeram_256x64`` macros (the image, 2 KB per candidate)
and four ``fakeram_32x46`` macros (the descriptors, 32 entries), so the block
holds 24 macros. All are single-port. The stager writes a candidate's macros
only while the candidate is open, and the framer reads them only while it is
locked, so a macro never sees a write and a read in one cycle and no arbiter
is needed. The framer is done with the macros at the last PSDU beat, and the
candidate is empty from then on.

The kit ships a behavioural model that ORs a write into the old word and
drives X whenever the macro is not enabled. We use our own models instead.
They return the read word only in the cycle after a read and a changing
pattern in every other cycle. Logic that relies on the macro holding its
output then fails in simulation, as it might on silicon, and the framer
registers the read data in the cycle after each read.

Each macro is clocked through a clock gate of its own (``ICGx1``, in the
memory wrapper), enabled by the macro's access enable, the same signal that
drives ``ce_in``. The kit's memory views charge 1.345 pJ on each edge of the
clock pin whether the macro is enabled or not, and a macro is enabled in only
about 4% of the workload's cycles (see Power). The gate changes no access:

- A read still takes place at the edge that ends its cycle, and the framer
  registers the word in the next cycle, the only one in which it uses it. In
  the cycles after that the output holds instead of changing, and nothing
  reads it then.
- A write still takes place at the edge of its own cycle. Writes to the
  winner are blocked from the cycle of its lock, and the block acts on the
  enable, so a blocked write neither clocks nor writes the macro.
- The read-data select is registered on the free-running clock from the AC
  of each read, so it points at the macro that was read one cycle earlier,
  whatever the other macros did in between.

The gate follows the rule of the other gates. The core reset opens it, so the
macros are clocked during a reset as before, and ``scan_en`` opens it in
shift, where the macros are clocked in every cycle as before. Its enable is
timed as theirs, by the gating check at the gate's ``ENA`` pin.

The gate cannot drive the 25 fF clock pin itself (about 240 ps of slew at TT).
The clock tree step places each gate beside its macro's clock pin, drives the
pin through a ``BUFx16f`` beside it, and asks the tree for each macro pin
25 ps ahead of the registers' mean, so that the macros stay early, as the
hold paragraph below wants.

The macros have a typical timing view only, so every macro arc gets a 10%
derate at both corners, and every figure below that rests on a macro is an
estimate.

====================== =========== ==============
Arc (256x64)           Typical     With derate
====================== =========== ==============
Clock to output        0.218 ns    0.240 ns
Input setup            0.050 ns    0.055 ns
Input hold             0.050 ns    0.055 ns
====================== =========== ==============

Hold at the macro inputs is the hard part. At the fast corner a macro input
needs 0.050 x 1.1 + 0.008 = 0.063 ns after the clock edge (hold with derate,
plus the hold uncertainty), while a flop that drives it changes after about
0.045 ns. There are about 1,500 macro inputs (74 on each 256x64 and 53 on
each 32x46), and padding all of them would take 1,500 to 3,000 delay cells in
the channels. Instead the macros get their own branch of the clock tree,
clocked about 30 ps early against the registers that drive them. The hold
requirement drops to about 0.033 ns, below the flop's clock-to-output, and the
read path gains the same 30 ps. The write and address paths lose it, which a
single register stage at 0.909 ns can afford. The routed hold slack at the
fast corner and the number of hold buffers will show how much of this holds
(estimate).

Power
-----

Sign-off computes the block's power at SS from the functional workload
(``+test=workload``), simulated on the routed netlist, and adds the
specification's fixed power of each macro (3.0 mW for a 256x64 and 1.0 mW for
a 32x46, 48 mW in all). That fixed figure is an estimate, since the macros
have no layout. In release 1.4 every macro was clocked in every cycle, and
the kit's memory views charge 1.345 pJ on each edge of the clock pin, enabled
or not. The base then drew 144.3 mW:

============================= ======== =======================================
Group                         mW       What draws it
============================= ======== =======================================
Macros, clock pins            70.9     2.956 mW a macro, every cycle
Macros, fixed                 48.0     The specification's estimate
Macros, leakage and outputs   3.8
Registers                     12.4     Mostly the clock pins of 16,152 flops
Clock network                 5.6      844 tree buffers, 3.6 mW of it wires
Combinational logic           3.5
Total                         144.3
============================= ======== =======================================

A macro is enabled only while its candidate is staged or its winner is framed.
Counted from dumps of the bench, the macros are enabled in 3.7% of the
workload's cycles (7.2% for the image memories, 0.2% for the descriptor
memories), and in 6.0% of the cycles of the busiest run
(``+test=staging_race``). Each macro is therefore clocked through a gate of its
own (section Memories), which leaves its clock pin about 0.1 mW in the
workload. The estimate was 76 mW for the base (47% less), and 78 mW under
the busiest run's enables.

The next largest share is the registers' 12.4 mW. It is the clock pins of
flops that see every edge whatever their data does: most flops are ungated
and draw about 1 uW each, and the framers' 3,501 flops sit behind a gate that
is enabled in 96% of the workload. Gating more of them is left for a later
release.

Floorplan
---------

The RTL is frozen, and with it the outline: a core of 227.232 x 151.20 um in a
die of 231.552 x 155.52 um (2.16 um of margin on every side). It was derived
from the frozen netlist with its scan twins, 12,066 um2 of cells and 9,244 um2
of macros, at 62% utilization and 3:2, in whole multiples of 8 rows (2.16 um)
in height and of 0.432 um in width. The core then starts at 62.0%, with an
aspect ratio of 1.503. The floorplan script now holds
these sizes as constants. The table below is the first estimate from before
synthesis, kept for the reasoning that placed the macros. Its 80,000 cells are
superseded by the measured size at the end of this section.

===================================================== ===============
Item                                                  Area (um2)
===================================================== ===============
20,000 scan flops at about 0.36 um2                   7,300
60,000 other cells at about 0.09 um2                  5,400
12 ``fakeram_256x64`` at 16.72 x 42.0 um              8,427
12 ``fakeram_32x46`` at 6.08 x 11.2 um                817
Cells and macros                                      21,944
Core at 62% utilization                               35,400
===================================================== ===============

At a 3:2 aspect ratio that is a core of about 230 x 155 um.

The image macros are the problem. A single row of 12 along the north edge would
take 12 x 16.72 = 200.6 um of the 230 um edge. The 29 um left over, shared by
six channels between mirrored pairs, gives at most 4.9 um to a channel that
must take the 278 signal pins of two facing macros, where we need about 8 um.
Each slice therefore stacks its four image macros two deep in two columns along
the north edge. The macro pins lie on the west edge in M4, so the west column
is mirrored (MY) and both columns face one channel of about 10 um between them.
A slice's image block is then about 43 x 84 um (2 x 16.72 + 10 by 2 x 42). The
macros obstruct M1 to M4 only, and the wires from the upper pair leave the
channel over the lower pair on M5 to M7. A soft blockage keeps the global
placer out of the channel, so that it stays free for those wires. Legalization
and repair still put some small cells there, 717 in the routed base (73 um2,
3% of the channels' area).

From west to east the core holds a band of about 20 um and then the three
slices, link 0 westmost, each about 70 um wide. The west band holds the QM and
AXI4-Lite registers, the report arbiter, the register file and the reset
logic. Inside a slice, from north to south:

- the image block, with about 27 um of standard-cell rows beside it for the
  stager;
- the four descriptor macros side by side (24.3 um) at the south end of the
  channel;
- the prefix-sum arrays and the solver, then the budget unit;
- the framer and the PHY port registers along the south edge.

The ``clk`` pin sits in the middle of the south edge, next to the PHY and
framer registers, whose port budgets are the tightest. Each link's PHY trigger
and PSDU registers, skid registers included, are held in a band 10.8 um high
along the south edge under the link's slice, so that every PHY port is
registered at its pins. The DMA pin registers stand against the east edge in
the rows beside link 2's image block (y = 75 to 125 um), with the extra
register stage of the DMA ports behind them. Link 2's QM descriptor registers
are left beside link 2's stager, which decodes each descriptor in the cycle
after them (section Port registers at the pins).

The pin count follows from the interface tables:

============ ==================================================== =======
Edge         Ports                                                Pins
============ ==================================================== =======
South        ``phy*`` (141 per link), ``clk``                     424
North        ``dma*`` (142 per link), on the eastern third        426
West         ``qm*`` (70 per link), report, AXI4-Lite, resets,    418
             ``clk_reg_phase``, scan
============ ==================================================== =======

That is 1,268 signal pins. North and south pins use the vertical layers M5 and
M7, west pins the horizontal layers M4 and M6. The densest edge is the north
one, with 426 pins in about 77 um, or 0.18 um per pin over two layers. Signals
are routed on M1 to M7, and M8 and M9 carry only power.

Measured size
~~~~~~~~~~~~~

The routed base holds 86,368 cells and 24 macros, so the planned size is now
about 86,400 cells rather than 80,000. Cells are counted as the flow counts
them, without taps, fillers and decaps. The figures are from the base
sign-off of commit 2db696a, recorded in runs/signoff.csv (run record "Closure
of the base: hold repair by class"). Synthesis gave 76,707 cells, and the
layout steps added the rest. The block had 16,157 flops where about 20,000
were expected, and 16,152 of them were scan flops. ENTRIES stays 24. Each
link's count of DMA reads at the pins (release 1.6) brought the flops to
16,211, of which 16,206 are scan flops in chains of 1,012 or 1,013.

=================================== ========== ======================================
Class                               Cells      Added by
=================================== ========== ======================================
Logic from synthesis                75,488     Synthesis, with the 16,152 scan flops
                                               that replaced their plain flops after
                                               the floorplan
Clock gates                         17         Synthesis (instances in the RTL)
Clock tree buffers                  703        Clock tree synthesis
Port buffers                        1,224      Buffering of the ports, 663 inputs and
                                               561 outputs
Repair buffers and inverters        5,749      Design and setup repair, 101 of them
                                               for slew
Logic rebuilt by repair             967        Setup repair
Hold buffers                        2,200      Hold repair, all of them ``BUF`` cells
Lockup latch and ``scan_out`` gates 17         Scan stitching, 1 latch and 16 AND gates
Tie cells                           3          Tie cell split at the floorplan
Cells                               86,368
Macros                              24
Tap cells                           6,491      Not counted as cells
Fillers and decaps                  94,275     45,854 fillers and 48,421 decaps, not
                                               counted as cells
=================================== ========== ======================================

Repair also resized 2,731 of the synthesized cells and moved 28,735 to another
threshold voltage, 14,388 flops among them. Of the synthesized netlist, 1,202
instances are gone, most of them taken out or rebuilt by repair. The others
are the 16 buffers that held ``scan_out`` low until the chains were stitched,
and the one tie cell, which the floorplan split into one for each load. The
signed-off base before the hold work (commit 7571392) had 89,367 cells, 5,089
of them hold buffers.

The base of release 1.3, laid out with the PHY band and the new scan chain
heads, holds 86,778 cells, 1,937 of them hold buffers (run record "Release
1.3: port registers at the pins").

``make size-breakdown`` prints this table from the synthesized netlist and the
routed DEF, with the hold buffers sorted by the loads they reach. It fails on
any instance that no class takes, and when its total differs from the flow's
cell count. Another layout is given as
``make size-breakdown SIZE_DEF=build/eco/final.def``.

Power grid
----------

The cell rows have VDD and VSS rails on M1 and M2. Straps on M8 and M9 form
the mesh, with via stacks down to the rails and to the macros' M4 power pins.
The M9 straps are the block's supply pins.

The limit is a static IR drop of 3% of 0.63 V, or 18.9 mV, on each supply net
at the slow corner, with the power of the functional workload. The macros add a
fixed 3 mW for each 256x64 and 1 mW for each 32x46, which is 48 mW in all
(76 mA at 0.63 V). A 256x64 macro draws 4.8 mA through M4 power pins that run
across its width. At a 30 um pitch a macro 16.72 um wide could fall between two
straps, so each 256x64 macro gets its own M9 strap of each net across it, with
via stacks down to every M4 pin of that net. The descriptor macros draw 1.6 mA
each and are fed from the nearest M8 straps of the core grid. The remaining
straps sit at about 30 um per net. We estimate that this pitch costs about 7 mV
in the rails between via stacks, which leaves about 12 mV for the mesh above
(estimate, until the IR check runs on the routed grid).

Timing budgets
--------------

The port budgets are shares of the port clock's period that the outside
takes. They count from the mean clock arrival at the port registers, so the
tree's insertion delay cancels and what is left for us is the period less the
outside share, the uncertainty and the port register's skew against the mean.
That skew must stay within 5% of the period (45 ps on ``clk``).

=============================== ========= ============ ============ ============
Ports                           Clock     Outside      Outside (ns) Inside (ns)
=============================== ========= ============ ============ ============
``phy*``                        clk       55%          0.500        0.409
``phy*`` after the ECO          clk       65%          0.591        0.318
``dma*``                        clk       45%          0.409        0.500
``dma*`` after the ECO          clk       50%          0.455        0.455
``qm*``                         clk       40%          0.364        0.545
``axil_*``                      clk_reg   50%          0.909        0.909
Resets, ``clk_reg_phase``       clk       40%          0.364        0.545
Every port in ``shift``         clk       40%          2.000        3.000
=============================== ========= ============ ============ ============

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs drive 5 fF. The
tightest case is the PHY port after the ECO. Of its 0.318 ns, 27 ps go to
uncertainty and up to 45 ps to skew, which leaves about 0.25 ns for a flop, a
buffer and a few microns of wire, so the PHY registers must sit at the pins.
Because the ECO cannot touch the clock tree, we time the routed base at the
after-ECO PHY budget too, before the ECO starts.

The fit check is the longest path inside. In one cycle the budget fans out
from its register to the 96 comparators of the link, each prefix sum is
compared, the thermometer is masked by the complete-entry count and
``max_mpdus``, its edge selects ``K_c``, and ``F_c`` is picked and
registered. A first estimate at the slow corner, before synthesis:

=============================================== ============
Step                                            Delay (ns)
=============================================== ============
Budget register, clock to output                0.06
Fan-out to 96 comparators                       0.10
19-bit compare against the 24-bit budget        0.19
Mask and thermometer edge                       0.05
``F_c`` select (one-hot AND-OR of 24 sums)      0.16
Setup                                           0.03
Sum with 5% derate                              0.62
With uncertainty and skew                       0.69
=============================================== ============

That leaves about 0.22 ns of the 0.909 ns period. The other budgets that we
recomputed are all within their limits (estimates):

================================ ===================== =====================
Budget                           Estimate              Limit
================================ ===================== =====================
Macro read to read register      about 0.45 ns         0.909 ns
Buffered wire across the die     about 0.17 ns         0.909 ns
                                 for 200 um
Trigger to first PSDU beat       12 cycles             16 cycles
================================ ===================== =====================

The wire figure is why the DMA ports get a second register stage. Link 0's
stager can be 200 um from the DMA pin registers at the east edge, and a
whole cycle for that wire leaves room for the logic at both ends.

ECO revision
------------

Both revisions ship. The base keeps the DMA pins on the north edge. The ECO
revision moves them to the lower half of the east edge, at y = 40 to 77 um,
and meets 65% on the PHY ports and 50% on the DMA ports. It is a script that
runs on the routed base database. The RTL and the scripts of the base stay as
they are, so that the base database can be rebuilt at any time.

The PHY pins stay where they are, and the ECO can't add a flop or touch the
tree, so the base is laid out for the PHY's after-ECO budget. From the
floorplan on, the flow times the PHY ports at 65%, while sign-off holds the
base to 55%. ``make eco-budgets`` times the routed base at both after-ECO
budgets. The DMA figures it gives are for the base pins, which the ECO moves.

The clock tree is frozen. No clock cell is added, moved or resized, no flop
is added or removed, the macros stay where they are, and at most 2% of the
standard cells (about 1,600) are added, resized or moved. The DMA pin
registers therefore stay in place. A register moved 105 um toward its new pin
would hang about 15 fF of clock wire on its old leaf, and ten of those would
push the leaf's slew to about 260 ps (estimate).

The 426 pins fit between y = 40 and 77 um on M4 and M6 at about 0.087 um
each. They lie just south of the pin registers (y = 80 to 105 um), so each pin
net stays under about 65 um and needs about one buffer. The plan estimated
about 430 changed cells against a limit of 1,600. The limit is 2% of the
standard cells of the routed base that the ECO starts from, rounded down, in
the ECO's limits and in ``make eco-check`` alike, and ``make eco-check``
fails when the two differ. On the base of release 1.4 the ECO changed 781 of
the 1,739 that 2% of its 86,957 cells allows (run record "Release 1.4: flow
and sign-off agreement"), and on the base of release 1.3 it changed 826 of
1,735. On the base of release
1.0 it changed 877 of 1,727: the 426 port buffers and the 258 other cells of
the port paths moved with their pins, 120 hold buffers on those paths moved,
63 hold buffers were added and 10 cells resized (run record "ECO revision: TX
DMA pins on the east edge"). The ECO has its own
sign-off configuration, with the after-ECO budgets ahead of the base limits
and a table of what is frozen. It must be proved equivalent to the frozen RTL,
its clock network must match the base cell for cell, and a report counts the
changed cells against the 2% limit.

Compact level
-------------

The revised top-level floorplan puts the TX DMA east of the block, and its
owner wants a smaller block. The compact level, ``bayamo_tbp_compact``, is the
frozen netlist laid out afresh for that floorplan. Its pins, budgets and
targets are those of the ECO revision (PHY 65%, TX DMA 50%, the DMA pins on
the lower half of the east edge). Every other target, the clocks, the scan
chains and the power figures are the base's. It is a layout of its own, not an
ECO, so the clock tree, the flops and the macros are placed again.

Outline
~~~~~~~

The outline keeps the base's grid of 2.16 um in height and 0.432 um in width
and the 2.16 um margin. The frozen netlist needs 21,310 um2 for its cells
(with scan twins) and macros, so 70% allows a core of at most 30,443 um2. The
largest core on the grid near 3:2 whose die stays within 32,000 um2 is
213.408 x 142.56 um.

The netlist of release 1.5, with the macros' clock gates, needs 12,029 um2 for
its cells, 37 um2 less than the frozen netlist of the earlier releases, so the
same outline starts at 69.9%. The release keeps every outline, and the
floorplan check allows the compact level 69.5% to 72% from then on.

============================================ ============ ============
Item                                         Base         Compact
============================================ ============ ============
Cells with scan twins (um2)                  12,066       12,066
Macros (um2)                                 9,244        9,244
Core (um)                                    227.232 x    213.408 x
                                             151.20       142.56
Core area (um2)                              34,357       30,423
Die area (um2)                               36,011       31,980
Utilization at the floorplan                 62.0%        70.0%
Aspect ratio of the core                     1.503        1.497
Slice width (um)                             69.1         64.5
Rows east of each image block (um)           23.6         19.0
Rows south of the descriptor macros (um)     51.7         43.1
Area of the cell rows (um2)                  22,296       18,362
Cells in the rows at the floorplan           54.1%        65.7%
============================================ ============ ============

The last line is the one that matters for routing. The macros with their
halos and channels take 12,061 um2 in both levels, so the whole loss of area
falls on the cell rows, which shrink by 18%.

Floorplan
~~~~~~~~~

Only the TX DMA changes sides, so the rest keeps the base's arrangement, which
already follows the data flow. The QM and AXI4-Lite registers stay in the west
band, each slice keeps its image block on the north edge with the descriptor
macros at the south end of the channel, and the prefix sums, the solver and
the budget unit fill the rows below, with the framer and the PHY registers
along the south edge. The channels stay 10 um wide, because each carries the
278 signal pins of two facing image macros on M4, and the halos stay 2 um.

The TX DMA now enters from the east into all three links' stagers. Its 903
pin registers are held in a strip 11.2 um wide against the east edge
(x = 204.3 to 215.6 um, y = 28 to 83 um, 618 um2). The strip spans the height
of the descriptor macros, where the stagers' write paths to the macros start,
and reaches down into the rows where the framers take the tail beats. The
second register stage of the DMA ports and the pin registers' input muxes
are left to the placer, in the rows between the strip and link 2's image
block, so that each link's stage lands near its own stager. Each link's PHY
trigger and PSDU registers are held in a band 3.24 um high (12 rows) along the
south edge under the link's slice.

The detailed placer keeps every other cell out of a register region, so a
region's rows that its registers leave empty are lost to the logic around it.
In this core, 70% full, that decides the regions' sizes. A first layout of
release 1.3 took the base's PHY band of 10.8 um and the released DMA region
(19 um wide). The bands then held 79 um2 of flops in 697 um2 a link (11%),
the rows just above them were 96% full, the DMA region was 24% full, and the
repaired global routes missed setup by 81.2 ps on TX DMA inputs (an x1 input
mux on a 27 fF detour) and by 34.6 ps on a fit check. Each region is
therefore sized for its registers, the bands at 38% and the DMA strip at about
half of their area (53% since each link counts its DMA reads at the pins). That gave -7.8 ps on one fit check endpoint on the repaired
global routes and +11.6 ps after detailed routing (run record "Release 1.3:
port registers at the pins"). The regions now take 1,245 um2 of the 18,362 um2
of cell rows instead of 3,130 um2, so the other cells fill 67% of the rows
left to them at the floorplan instead of 76%. The placement density stays at
0.68, just above that fill, so that the placer spreads them evenly. A higher
density would pack the rows beside the DMA strip, where the first layout's
detour came from, and a lower one is below the fill.

Link 2's QM descriptor registers stay beside link 2's stager. Held in the
west band, they missed setup by 295 ps at placement, because the stager
decodes each descriptor in the next cycle and the QM ports have no second
stage (run record "Compact level: the frozen netlist at 70% for the revised
floorplan"). Link 0's stager is up to about 190 um from the DMA pin
registers, which the full cycle of the second stage covers (about 0.16 ns of
buffered wire).

Pins
~~~~

============ ==================================================== ======= =============== =============
Edge         Ports                                                Pins    Span (um)       Pitch per pin
============ ==================================================== ======= =============== =============
South        ``phy*`` (141 per link, under its slice), ``clk``    424     22 to 201       0.42 um
East         ``dma*`` (142 per link), lower half                  426     y = 30 to 72    0.099 um
West         ``qm*``, report, AXI4-Lite, resets,                  418     y = 2 to 145    0.34 um
             ``clk_reg_phase``, scan
North        none                                                 0
============ ==================================================== ======= =============== =============

The east edge is the densest. Its 426 pins alternate between M4 and M6 at two
tracks each, which would fit in about 24 um, so the 42 um span leaves every
second track free and keeps the pins level with the middle of the pin
register region. North and south pins use M5 and M7, east and west pins M4
and M6, and M8 and M9 carry only power, as in the base. The power grid is the
base's script on the new outline, with one strap pair over each descriptor
macro and each channel and pairs at most 10 um apart over the rows.

Speed grade
-----------

The SoC's faster bin takes the block at 1.2 GHz. The level
``bayamo_tbp_fast`` runs ``clk`` at 0.833 ns and ``clk_reg`` at 1.666 ns,
still divided by two from ``clk`` with its phase on ``clk_reg_phase``. Scan
shift stays at 5 ns. It drops into the base's place in today's top floorplan,
so it keeps the base's outline (die 231.552 x 155.52 um), its pins shape for
shape, its power grid and its port budgets (PHY 55%, TX DMA 45%, QM 40%,
AXI4-Lite 50% of ``clk_reg``). Corners, uncertainty, derates, the scan chains
and the other targets are the base's, and the skew bar of the port registers
becomes 41.7 ps (5% of 0.833 ns).

The level is synthesized from the frozen RTL at its own period, so its
netlist differs from the base's. It gives 12,147 um2 of cells with scan twins
(the base's netlist gives 12,066), which makes the utilization at the
floorplan 62.3% in the base's outline. The pins are copied from the base's
floorplan into ``flow/bayamo_tbp_fast/pin_boxes.txt`` by
``scripts/pin_list.py``, because the pin placer's result depends on the
netlist. Every level's flow reads each cell library once, by the name that
sign-off reads. The kit's two names for the FF SIMPLE RVT library are one
file.

The release 1.1 layouts keep some PHY PSDU registers up to 123 um from the
south edge, where the placer left them. Here each link's PHY trigger and PSDU
registers are held in a band 10.8 um high along the south edge under the
link's slice, and the floorplan check holds every one of them
within 20 um of the edge. The framer stays between the image macros and that
band.

Gap by path class
~~~~~~~~~~~~~~~~~

We moved the worst paths of the base's sign-off (run record "Worst paths of
the closed base", and the same sign-off's facts for the classes that record
leaves out) to the new periods. A path timed over one ``clk`` period loses
76 ps. That includes the paths between ``clk`` and ``clk_reg``, because the
two clocks' edges are one ``clk`` period apart. A ``clk_reg`` path loses
152 ps, and a port path loses the share of its clock's loss that the block
keeps.

=================================================== ========== ====== ==========
Class                                               Base       Loss   Expected
=================================================== ========== ====== ==========
Budget multiply, one stage                          +24.7 ps   76     -51.3 ps
Fit check (budget to 96 comparators)                +36.9 ps   76     -39.1 ps
Reset input (``rst_n`` into a PSDU skid valid, 40%) +38.9 ps   45.6   -6.7 ps
TX DMA input (valid fan-out to 73 enables)          +44.9 ps   41.8   +3.1 ps
QM input                                            +90.9 ps   45.6   +45.3 ps
PHY input                                           +111.3 ps  34.2   +77.1 ps
Register file, ``clk_reg`` to ``clk``               +119.7 ps  76     +43.7 ps
TX DMA output                                       +124.5 ps  41.8   +82.7 ps
PHY output                                          +153.3 ps  34.2   +119.1 ps
Macro write enables                                 +176.8 ps  76     +100.8 ps
``clk`` to ``clk_reg`` (stager count to read data)  +183.2 ps  76     +107.2 ps
QM output                                           +232.9 ps  45.6   +187.3 ps
``clk_reg`` to a scan lockup latch (half period)    +367.9 ps  38     +329.9 ps
Macro read (typical-only view)                      +403.8 ps  76     +327.8 ps
AXI4-Lite input                                     +561.4 ps  76     +485.4 ps
AXI4-Lite output                                    +613.9 ps  76     +537.9 ps
``clk_reg`` to ``clk_reg``                          +684.1 ps  152    +532.1 ps
Multicycle paths                                    none       --     --
=================================================== ========== ====== ==========

The reset input is the raw ``rst_n``, which closes the ports in the cycle in
which it is asserted. Its budget is 40%, so the block keeps 60% of the loss.
The ``clk_reg`` rows come from ``flow/path_report.tcl`` on the base's sign-off
database, because sign-off keeps one path per endpoint and the register
file's endpoints all have a worse path from ``clk``. The constraints have no
multicycle path. The only exception of the layout flow drops the setup check
from ``scan_en`` to ``scan_out``, which sign-off times in shift mode. Hold
needs the same picoseconds as in the base, where the worst was +9.0 ps at FF.

Means, in the order tried
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Synthesis at 0.833 ns. The multiply and the comparators are mapped for the
   shorter period.
2. Threshold voltage on the failing cones. SLVT is about 6% of the cells
   against the bar of 32%, and LVT is free. The repair steps after placement,
   the tree and global routing swap the threshold voltage together with size.
3. Sizing and buffering in the same repair steps.
4. Hold buffers kept off the shared net of a fan-out on the input ports, where
   a buffer on a shared valid or ready net sits on the setup path of every
   enable behind it.
5. A copy of the budget register for each candidate's comparators (four per
   link), only if the fit check still fails after routing.
6. The budget multiply over one spare cycle, only if the multiply still fails
   after routing.

The base's floorplan already places each link's budget unit beside its
solver, so placement is not a means here. Steps 5 and 6 change the RTL, and
were to be applied as patches to a copy of the frozen RTL only where a routed
report showed that steps 1 to 4 fall short.

Steps 1 to 3 were enough. The signed-off layout has the multiply at +15.8 ps
and the fit check at +35.2 ps at SS, and no input port class came within
50 ps, so step 4 was not needed either (run record "Speed grade: the frozen
RTL at 1.2 GHz"). The level's RTL is therefore the frozen RTL, and its
latency and behaviour at the ports are the base's. The patches of steps 5
and 6 were written and passed the testbench, and were withdrawn unused.

Port registers at the pins
--------------------------

Every port is registered at its pin, and the PHY port must be. Release 1.3
holds the layouts of the base, the compact level and the 1.2 GHz level to
the rules below. The floorplan check measures each of them on the placed and
on the routed layout, and first fails on its bad case
(``tests/cases/floorplan_bad`` and its ``_compact`` and ``_fast`` forms).

====================================== ================ ==========================
Rule                                   Levels           Limit
====================================== ================ ==========================
PHY trigger and PSDU registers, skid   every level      whole cell within 20 um
registers included                                      of the south edge
First flop of each scan chain          every level      within 20 um of its
                                                        ``scan_in`` pin
TX DMA pin registers                   base, 1.2 GHz    within 25 um of the east
                                                        edge, y = 75 to 125 um
TX DMA pin registers                   compact          within 20 um of the east
                                                        edge
Link 2's QM ac and length registers    every level      within 50 um of the
                                                        stager's entry length
                                                        registers
====================================== ================ ==========================

The chains keep 1,012 or 1,013 flops and no flop is added, which the check
holds by counting the flops of the routed layout against the floorplan's.
The TX DMA pin registers stay where the base has them because the ECO moves
only the pins, on a frozen tree. Link 2's QM descriptor registers stay beside
the stager, because the stager decodes each descriptor in the cycle after
them and the frozen RTL has no second QM register stage. At the west edge
they would leave that decode a path of 150 to 200 um (-294.9 ps at placement
in the compact level). The pins of those registers therefore carry long nets
inside the block, and the integration notes name each pin in the hand-off
models' long-net class with its net length.

The base takes the 1.2 GHz level's PHY band (10.8 um under each slice), and
the compact level bands of 3.24 um with a narrower DMA strip (section Compact
level). Both close with the released flow. Its repair on the extracted wires
now aims at 5 ps of setup as well as 6 ps of hold. The 1.2 GHz level also
puts the buffer of each input at its pin after the clock tree, which empties
its long-net class.

The ECO revision is made again by its script on the new routed base, with
its changed-cell bound taken from that base (section ECO revision). In
release 1.3 the script repaired hold on the moved TX DMA paths to 8 ps,
because sign-off read them 6.8 ps below the flow on the new base, and it runs
up to five repair rounds while anything misses. Release 1.4 found the cause
of that gap (section Flow and sign-off agreement).

Flow and sign-off agreement
---------------------------

The layout flow repairs timing on its own view of the block, so its view
must be sign-off's, or a margin has to stand in for the difference. Release
1.3 did that on the ECO's moved TX DMA paths (8 ps of hold and 15 ps of
setup), and its README put the gap on a second release of one FF library.
That library's two names are one file, so the flow and sign-off already read
the same bytes.

We compared the two endpoint by endpoint on the routed databases of release
1.3 under sign-off's own SDC of each mode (``make agreement``, which writes
every endpoint's slack as the flow times it and sets it beside the facts of a
sign-off run). Setup at SS and hold at FF are compared in functional mode,
and hold at FF on the scan inputs in shift mode. Endpoints are put in five
classes (register to register, input port to register, register to output
port, macro pins, clock gating), and each class's worst 100 endpoints are
taken by sign-off's slack and by the flow's. No endpoint was timed by one
side only in any level or mode. The ICGs' test enable is held at 1 in shift
mode, and the flow's timer still clocks the gated registers there, so all
16,152 scan inputs are compared.

Two causes were found on the worst differing paths, and both are fixed in
the flow:

- Parasitics. The router's own extraction differs from OpenROAD's extractor,
  which sign-off runs with the kit's rules and cut resistances. Signal nets
  came out up to about 10% heavier and clock nets about 2% lighter, so setup
  read up to 24 ps low and hold up to 6 ps high. The flow now writes the
  routed DEF, extracts it with the same extractor, rules and cut resistances,
  and reads the SPEF back for both corners (``extract_routed`` in
  ``flow/corners.tcl``, script ``flow/rcx.tcl``). The routed repair runs in
  rounds on that extraction, and so do the ECO's rounds.
- Reference pins. The port delays count from the register nearest the mean
  clock arrival, which the SDC picks when it is read. The flow read the SDC
  before any parasitics, so its register stood 2 to 3 ps from the mean on the
  extracted wires. The flow now reads the SDC again once the parasitics it
  times with are in place, as sign-off does in each of its sessions.

After these fixes the flow reads no class of any level more than 1.2 ps above
sign-off. Where it still reads lower, the two timers differ by design:

- For an output delay with a reference pin, the flow's timer takes the pin's
  clock on the capture side (early for setup, late for hold) with
  reconvergence credit, and sign-off's on the data's side without it. Output
  ports read 20 to 29 ps lower in setup and 4 to 17 ps lower in hold in the
  flow.
- On some multi-input cells (AO32, OA331, AO332) the flow's timer takes a
  slower arc for the same slew and load, up to 8 ps a cell, so a few register
  paths read up to 11 ps lower in setup. The same happens on the AXI4-Lite
  inputs' hold, where sign-off also credits the register clock's common path
  (up to 19 ps).

These differences make the flow pessimistic only, so the flow repairs to its
routed margins (5 ps of setup and 6 ps of hold) on every level and in the
ECO, whose moved endpoints read at most 1.2 ps (setup) and 0.0 ps (hold)
above sign-off on the release 1.3 revision. The agreement tables and the
paths that showed each cause are in the run record "Release 1.4: flow and
sign-off agreement".

Every level now puts the buffer of each input at its pin after placement,
as the 1.2 GHz level did, and holds the net from each input pin to its buffer
from repair. The compact level's 86 late macro input hold
endpoints of release 1.3 had their cause in the macros' clock branch. One
BUFx3 of the tree took four macro leaf buffers at 81 ps of slew, and ten
macros were clocked 16 to 29 ps after the registers. The clock tree step now
gives such a net a strong driver wherever a macro would be clocked after the
registers' mean arrival.

