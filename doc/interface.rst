Bayamo-TBP interface
====================

This document gives every port and register of ``bayamo_tbp`` and the outcome
wherever two requests can meet on one address or resource. The behaviour behind
the ports (budget, fit, Preferred AC, framing) is defined in the plan, in the
sections named below.

Conventions
-----------

Every valid/ready port follows the usual rule: a transfer happens on a rising
edge of the port's clock where valid and ready are both high. A source must not
lower valid or change data until the transfer. Every output of the block comes
from a flip-flop, and every ready of the block is registered, so the block can
lower ready one cycle late and holds the extra transfer in a skid register.

Multi-byte fields are little-endian. Byte lane ``j`` of a 64-bit bus is
``data[8*j+7:8*j]``. Bit ranges are inclusive. ``n`` is the link number (0, 1
or 2) in per-link port names. ``ENTRIES`` is the number of MPDUs that a
candidate can hold (24 in this revision).

Access categories use the 802.11 ACI code throughout:

==== ==== ==================
Code AC   Priority (3 = top)
==== ==== ==================
0    BE   1
1    BK   0
2    VI   2
3    VO   3
==== ==== ==================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== =========================================================
Port             Dir   Width Description
================ ===== ===== =========================================================
clk              in    1     Core clock, 1.1 GHz. Pin in the middle of the south edge.
rst_n            in    1     Core reset, active low. See Resets.
reg_rst_n        in    1     Register-domain reset, active low. See Resets.
clk_reg_phase    out   1     High in each ``clk`` cycle that ends with a rising edge of
                             the register clock. Registered on ``clk``.
scan_en          in    1     Scan shift enable. Held low in functional operation.
                             While high it opens every clock gate, the macros'
                             gates included.
scan_in          in    16    Scan chain inputs.
scan_out         out   16    Scan chain outputs, forced low while ``scan_en`` is low.
================ ===== ===== =========================================================

PHY (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ===== ============================================
Port                      Dir   Width Description
========================= ===== ===== ============================================
phyn_trig_valid           in    1     Trigger for link n
phyn_trig_ready           out   1
phyn_trig_data            in    64    Trigger fields, see Trigger format
phyn_psdu_valid           out   1     PSDU beat for link n
phyn_psdu_ready           in    1
phyn_psdu_data            out   64    PSDU bytes, byte 0 of the beat in lane 0
phyn_psdu_keep            out   8     Lanes that carry PSDU bytes (all ones except on
                                      the last beat, where lanes 0 to m-1 are set)
phyn_psdu_last            out   1     Last beat of the PSDU
========================= ===== ===== ============================================

TX DMA (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ===== ============================================
Port                      Dir   Width Description
========================= ===== ===== ============================================
dman_cmd_valid            out   1     Read command for link n
dman_cmd_ready            in    1
dman_cmd_data             out   64    See DMA command format
dman_tvalid               in    1     AXI4-Stream read data for link n
dman_tready               out   1
dman_tdata                in    64
dman_tkeep                in    8     Contiguous from lane 0; all ones except on the
                                      last beat of a read
dman_tlast                in    1     Last beat of a read
dman_tdest                in    1     0 for a staging read, 1 for a tail read
========================= ===== ===== ============================================

Queue manager and registers (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ===== ======== ===================================
Port                      Dir   Width Clock    Description
========================= ===== ===== ======== ===================================
qmn_desc_valid            in    1     clk      MPDU descriptor for link n
qmn_desc_ready            out   1     clk
qmn_desc_data             in    64    clk      See Descriptor format
qmn_ac_open               out   4     clk      Bit a is high while the candidate of AC
                                               a accepts descriptors
qm_report_valid           out   1     clk      PPDU report, all links
qm_report_ready           in    1     clk
qm_report_data            out   64    clk      See Report format
axil_awvalid              in    1     clk_reg  AXI4-Lite write address
axil_awready              out   1     clk_reg
axil_awaddr               in    12    clk_reg
axil_wvalid               in    1     clk_reg  Write data
axil_wready               out   1     clk_reg
axil_wdata                in    32    clk_reg
axil_wstrb                in    4     clk_reg
axil_bvalid               out   1     clk_reg  Write response
axil_bready               in    1     clk_reg
axil_bresp                out   2     clk_reg
axil_arvalid              in    1     clk_reg  Read address
axil_arready              out   1     clk_reg
axil_araddr               in    12    clk_reg
axil_rvalid               out   1     clk_reg  Read data
axil_rready               in    1     clk_reg
axil_rdata                out   32    clk_reg
axil_rresp                out   2     clk_reg
========================= ===== ===== ======== ===================================

The AXI4-Lite port has no AWPROT or ARPROT. The master must run on the rising
edges of ``clk`` that are rising edges of the register clock, which
``clk_reg_phase`` marks (see the integration notes).

Field formats
-------------

Trigger format
~~~~~~~~~~~~~~

======= ================== =====================================================
Bits    Field              Meaning
======= ================== =====================================================
11:0    ul_length          UL Length of the Trigger frame (L-SIG length, bytes)
14:12   ru_size            0: 26, 1: 52, 2: 106, 3: 242, 4: 484, 5: 996, 6: 2x996,
                           7: 4x996 tones
18:15   mcs                0 to 13; 14 and 15 are reserved
21:19   nss_minus_1        Spatial streams less one (1 to 8 streams)
23:22   gi_ltf             0: 1x LTF and 1.6 us GI, 1: 2x LTF and 1.6 us GI,
                           2: 4x LTF and 3.2 us GI, 3: reserved
25:24   preferred_ac       ACI code of the Preferred AC
26      ac_pref_level      1 when the trigger sets the AC preference level
42:27   tag                Copied into the report
63:43   reserved           Must be zero
======= ================== =====================================================

A trigger with a reserved MCS or GI/LTF value has a budget of zero. A trigger
whose reserved bits are not zero is served as if they were zero, and its report
sets ``trigger_error``.

Descriptor format
~~~~~~~~~~~~~~~~~

======= ================== =====================================================
Bits    Field              Meaning
======= ================== =====================================================
1:0     ac                 ACI code
15:2    length             MPDU length in bytes, 1 to 11,454
47:16   address            Byte address of the MPDU in host memory
63:48   reserved           Must be zero
======= ================== =====================================================

The block accepts every descriptor that is offered while ``qmn_desc_ready`` is
high. It drops and counts (``QM_ERRORS``) a descriptor whose length is 0 or
above 11,454, whose reserved bits are not zero, or whose candidate is closed
(locked, reporting or full) when the descriptor reaches the stager. It also
drops a descriptor that the pins took before the QM took the report that
reopens its AC, in the same cycle or in the cycle after, even when the stager
reaches it after the reopen, because the QM then offers that AC's MPDUs again
from the reported count. Dropping never changes the candidates, so the QM
keeps its order by offering every MPDU again after the report count, as
described under Reports. When a descriptor reaches the stager, and what a
trigger does to it, is given under Descriptors around a trigger.

DMA command format
~~~~~~~~~~~~~~~~~~

======= ================== =====================================================
Bits    Field              Meaning
======= ================== =====================================================
31:0    address            First byte to read
45:32   length             Bytes to read, 1 to 11,454
46      kind               0: staging read, 1: tail read. Equals ``dman_tdest`` of
                           every beat of the read
48:47   ac                 AC of the candidate that the read serves
53:49   entry              Entry of the candidate that the read serves (0 based)
63:54   reserved           Driven to zero
======= ================== =====================================================

The DMA returns the bytes of a read in order, packed from lane 0 of its first
beat, with ``ceil(length/8)`` beats and ``tlast`` on the last one. Lanes above
``tkeep`` carry no data, and the block ignores them.

Report format
~~~~~~~~~~~~~

======= ================== =====================================================
Bits    Field              Meaning
======= ================== =====================================================
1:0     link               Link that sent the PPDU
3:2     ac                 AC of the winning candidate (0 when there is none)
9:4     mpdus_sent         MPDUs whose bytes were all sent (0 to ENTRIES)
15:10   mpdus_staged       Complete entries of the winner at the fit (0 when there
                           is none)
39:16   psdu_length        PSDU length in bytes, equal to the budget
40      underrun           A tail word was missing when it was due
41      trigger_error      The trigger's reserved bits were not zero
57:42   tag                Tag field of the trigger
63:58   sequence           Count of PPDUs of this link, modulo 64, from 0 after
                           reset
======= ================== =====================================================

PSDU beats
~~~~~~~~~~

A PSDU of ``B`` bytes is sent as ``ceil(B/8)`` beats. Beat ``i`` carries PSDU
bytes ``8i`` to ``8i+7`` in lanes 0 to 7. The last beat sets ``last`` and sets
``keep`` for lanes 0 to ``((B-1) mod 8)``, and the other beats set every bit of
``keep``. The bytes in lanes outside ``keep`` are zero. A budget of zero sends
no beat, only the report. Once the first beat of a PSDU is valid, valid stays
high through the last beat.

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Every register is 32 bits
wide. An access to an address that is not in the table below, including one
whose bits 1:0 are not zero, returns SLVERR, and a read of such an address
returns zero data. A write to a read-only register also returns SLVERR and
changes nothing. Every other access returns OKAY. The response codes follow
the AXI4-Lite use of RRESP and BRESP described in "Fault Injection in On-Chip
Interconnects: A Comparative Study of Wishbone, AXI-Lite, and AXI", section
Background.

Global registers
~~~~~~~~~~~~~~~~

======= ============ ====== ============= ======================================
Offset  Name         Access Reset         Fields
======= ============ ====== ============= ======================================
0x000   ID           RO     0x5442_5001   Block identifier
0x004   SCRATCH      RW     0x0000_0000   Free for software, written by byte
                                          strobe
0x008   CTRL         RW     0x0000_0000   Bit 0: write 1 to clear every counter
                                          of every link. Reads as 0. Bits 31:1
                                          are read-only zero.
======= ============ ====== ============= ======================================

Link registers
~~~~~~~~~~~~~~

Each link has the block below at ``0x100 + 0x40*n``.

======= ============== ====== ============= ====================================
Offset  Name           Access Reset         Fields
======= ============== ====== ============= ====================================
0x00    LINK_CFG       RW     ENTRIES       Bits 5:0 max_mpdus: the most MPDUs
                                            that a PPDU of this link carries.
                                            0 and values above ENTRIES act as
                                            ENTRIES. Bits 31:6 read as zero.
0x04    LINK_STATUS    RO     0x0000_000F   Bits 3:0 ac_open, bits 7:4 locked
                                            (one per AC, the candidate that is
                                            being framed), bits 11:8 reporting
                                            (one per AC, emptied and waiting
                                            for its report to be accepted),
                                            bit 12 framer busy (see below),
                                            bits 15:13 reports queued (0 to 4)
0x08    ENTRY_COUNT    RO     0             Complete entries of AC a in bits
                                            8a+5 to 8a
0x0C    LAST_BUDGET    RO     0             Bits 23:0: budget of the last trigger
0x10    PPDU_COUNT     RO     0             PPDUs whose report was queued
0x14    QM_ERRORS      RO     0             Descriptors dropped
0x18    DMA_ERRORS     RO     0             Stray beats, which the pins took
                                            with no read of their kind
                                            outstanding (see Where requests
                                            meet). A stray counts when the
                                            link takes it, at the second edge
                                            after the pins do, or later while
                                            tail beats ahead of it wait for
                                            the framer, up to hundreds of
                                            cycles.
0x1C    UNDERRUNS      RO     0             PPDUs with ``underrun`` set
0x20    TRIGGER_ERRORS RO     0             Triggers with ``trigger_error`` set
======= ============== ====== ============= ====================================

Counters are 32 bits, count in the ``clk`` domain, stop at 0xFFFF_FFFF and are
cleared by ``rst_n`` and by CTRL bit 0. A register write (SCRATCH, CTRL or
LINK_CFG) affects the whole word that its strobes select in one register clock
cycle. Writes to bytes of a register whose strobe is low leave those bytes
unchanged.

Framer busy (LINK_STATUS bit 12) is set from cycle 7 of a trigger, with cycles
numbered as in the plan (section Pipeline and latency). It clears at the
second edge after the framer has passed the PPDU's last beat to the PSDU pin
register and the link has taken the last beat of the PPDU's tail reads,
whichever comes later. The last PSDU beats can still wait in the pin register
for the PHY then. After a trigger with a budget of zero it is set in cycles 7
to 11.

Where requests meet
-------------------

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
AXI4-Lite read and write accepted in the same   The read returns the value from before the
register clock cycle, same register             write. The write takes effect at that edge.
Write address and write data on different       The slave waits for both, in either order,
cycles                                          then writes and responds.
A second write or read before the response      The slave accepts one write and one read at a
is taken                                        time. ``awready``, ``wready`` or ``arready``
                                                stays low until the previous response of that
                                                kind has been accepted.
Counter event and CTRL clear in the same cycle  The clear wins, and the event is not counted.
Descriptor for a candidate that is being        Accepted, dropped and counted in QM_ERRORS.
framed, is waiting for its report, or is full   The other candidates are not affected.
Trigger while the link's framer is busy or its  ``phyn_trig_ready`` is low, so the trigger
report queue is full                            waits at the port. The PHY must not rely on it
                                                being taken.
Reports of several links ready at once          Round-robin from the link after the last one
                                                sent. Each link's reports leave in order.
QM holds ``qm_report_ready`` low                Reports wait in the link's queue of four. While
                                                it is full the link accepts no trigger. The
                                                candidate of each waiting report stays closed.
Staging and tail beats on one link's stream     Any interleaving at beat level is accepted.
                                                Beats are routed by ``tdest``. Each kind keeps
                                                its own order.
Beat of a staging read whose candidate was      Accepted and dropped through its ``tlast``,
locked after the command was sent               also after the candidate reopens.
Beat with no read of its kind outstanding       Accepted, dropped and counted in DMA_ERRORS.
                                                A read is outstanding from the edge at which
                                                the pins take its command until the edge at
                                                which they take its ``tlast`` beat. A beat
                                                taken at the same edge as the command of its
                                                kind belongs to that read.
Staging and tail commands ready on one link     The tail command goes first.
Trigger and descriptor for one candidate in     The trigger is judged on the entries complete
the same cycle                                  in cycle 5. A descriptor for the winner's AC
                                                that reaches the stager from cycle 7 on is
                                                dropped, also one that waited in the pin
                                                register while the stager was busy (see
                                                Descriptors around a trigger).
A reset in the middle of a transfer             See Resets.
=============================================== ===============================================

Descriptors around a trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stager takes one descriptor at a time, in order of arrival. When it is
idle, it takes a descriptor in the cycle after the pins take it. While it is
busy with earlier descriptors, their staging reads included, a descriptor
waits in the pin register, however early the pins took it. Cycles count from
the trigger's acceptance at the pins (cycle 0), as in the plan (section
Pipeline and latency). The fit takes the entries that are complete in cycle
5, and the winner's lock acts on the stager in cycle 7.

A descriptor for the winner's AC has the outcome that the cycle in which it
reaches the stager gives:

=============== =============== =================================================
Reaches the     Taken at the    Outcome
stager in cycle pins, stager
                idle
=============== =============== =================================================
2 or earlier    1 or earlier    Kept, and in the fit if its entry is complete in
                                cycle 5. An entry with no MPDU bytes below byte
                                2048 always is. One that still waits for staging
                                data is kept as in the next row.
3 to 6          2 to 5          Kept as an entry that this PPDU does not send. It
                                is emptied with the winner at the last PSDU beat,
                                and the QM offers its MPDU again after the report.
7 or later      6 or later      Dropped and counted in ``QM_ERRORS``, also when the
                                stager reaches it after the report.
=============== =============== =================================================

For the other three ACs a trigger decides only the fit. A descriptor that
reaches the stager by cycle 2 takes part if its entry is complete in cycle 5,
and every descriptor is kept unless its candidate is full.

``qmn_ac_open[a]`` falls three cycles after the stager takes the ``ENTRIES``-th
entry of candidate ``a``, which is four cycles after the pins take it when the
stager is idle. While earlier descriptors wait for staging data, the delay has
no bound, so the QM can't rely on ``qmn_ac_open`` to stop at ``ENTRIES``. A
descriptor that reaches a full candidate is dropped and counted, and the QM
offers it again after that AC's next report, like every MPDU past
``mpdus_sent``.

The QM must not take a report while a descriptor of the report's AC waits on
its port, offered and not yet taken. If the pins took that descriptor from the
second cycle after the report on, the stager would keep it ahead of the MPDUs
that the QM offers again, out of order. ``qmn_ac_open[a]`` rises in the third
cycle after the QM takes the report, and the QM offers the AC again from then
on.

DMA contract
~~~~~~~~~~~~

The TX DMA must keep to these rules for the PSDU to run without a gap:

- A staging read is at most 256 bytes (32 beats), and each link has at most
  one staging read outstanding.
- Tail reads are served ahead of staging reads. The DMA accepts at least
  ENTRIES tail commands per link without lowering ``dman_cmd_ready``.
- The first beat of a tail read arrives within 192 cycles of the acceptance of
  its command at the pins, any staging backlog included.
- After the first beat, the DMA sends one beat per cycle, across all the tail
  reads that it holds for the link, while ``dman_tready`` is high.

The framer issues every tail command of a PPDU back to back. If a tail word is
missing when it is due, the PSDU keeps its length and the report sets
``underrun`` (plan, section Framing).

Resets
------

========= ======== ================== =================================================
Reset     Domain   Minimum low time   What it clears
========= ======== ================== =================================================
rst_n     clk      8 ``clk`` cycles   Every link unit, the DMA and PHY port registers,
                                      the report queues and arbiter, and every counter
reg_rst_n clk_reg  8 ``clk`` cycles   The AXI4-Lite slave and the RW registers
========= ======== ================== =================================================

Both reset pins pass a two-flop synchronizer on ``clk``, for assertion as well
as release. At the first edge of the port's clock after the synchronizer
output falls, every ready and valid output of the ports behind that reset goes
low, and from the next edge of that clock the logic behind them is reset. A
transfer that completes at the edge where the ready outputs fall was taken
before the reset, and it is lost with the reset. After release, the ready
outputs stay low until the logic behind them is out of reset. They rise within
8 ``clk`` cycles of the pin's rising edge on the core ports and within 12 on the
register port, and a request that is offered from the first cycle after the
pin rises is taken once they do.

The memory macros are clocked only in the cycles of their own reads and
writes, in every cycle while the core reset is asserted, and in every cycle
of scan shift.

A core reset alone leaves the register file and the AXI4-Lite slave working,
and reads of the counters return zero while it lasts. A register reset alone
leaves the core working, and the core sees LINK_CFG at its reset value from the
edge at which the register file is reset. While both synchronized resets are
asserted, the register clock runs at the core clock rate, and ``clk_reg_phase``
is high in every cycle.

The TX DMA channel and the queue manager state that serve the block share its
core reset: requests that are outstanding when ``rst_n`` falls are discarded on
both sides, and the QM treats every descriptor without a report as not staged.
