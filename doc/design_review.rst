Bayamo-TBP design review
========================

Before design work the plan was checked by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets across
boundaries and corners. Every fault below was shown with a failing case, and
the plan was changed before the specification was written. Runs are named by
their testbench run (``+test=NAME``), by the sign-off check or by the
project's own check that covers them, and by the title of the run record that
shows them. An entry marked passes has passed in the whole sign-off run of the
run record "Sign-off of the frozen RTL": the bench runs in the testbench, in
sign-off's gate-level simulation and in the four-state simulator
(``make xcheck``), and the named checks on the routed block.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 256-beat staging read is in flight when a trigger arrives. An
       in-order DMA returns the tail after it, at cycle 251 plus its latency,
       and the PSDU runs dry after beat 267.
     - high
     - Staging and tail reads are told apart by ``tdest``, and tail reads go
       first. A staging read is at most 32 beats, one per link is
       outstanding, and none is issued from the trigger to the last tail
       command. The DMA contract bounds the first tail beat at 192 cycles,
       backlog included.
     - ``+test=tail`` (a long staging read in flight at each trigger, the DMA
       at its bound), ``+test=workload`` (beats per 1000 cycles stay at
       1000). Passes.
   * - 2
     - The QM hands over a 1,000-byte MPDU 20 cycles before a trigger. Its
       prefix sum fits, the candidate wins, and the framer reads the previous
       candidate's bytes.
     - high
     - An entry joins the fit only when all its bytes below 2 KB are written,
       and entries complete in order. Beats of a locked candidate's read are
       dropped.
     - ``+test=staging_race`` (trigger while the last entry's data is still
       arriving), checked against the reference model. Passes.
   * - 3
     - VO is locked for a 5 ms PPDU and the QM offers a VO descriptor. A
       registered ready cannot see the AC, so the port blocks every AC, and
       the MPDUs that are offered again arrive out of order.
     - high
     - Ready never depends on the AC. Each link drives a registered
       ``ac_open``, and a descriptor for a closed AC is accepted, dropped and
       counted. The QM offers again everything after the reported count.
     - ``+test=staging_race`` (descriptors for locked and full ACs,
       ``ac_open``). Passes.
   * - 4
     - The divider phase is set by the end of reset. A master on the other
       ``clk`` edges samples our AXI4-Lite outputs after 0.909 ns instead of
       1.818 ns, and its 50% budget leaves nothing.
     - high
     - Registered output ``clk_reg_phase``. The AXI4-Lite budget stays
       against ``clk_reg``, and the integration notes say how the master is
       aligned.
     - ``+test=axil`` (the testbench master follows ``clk_reg_phase``),
       sign-off ``sdc`` and ``slack`` on the ``axil_*`` ports. Passes.
   * - 5
     - The divider flop has no working reset. Without one it stays X, reset by
       ``rst_n`` it stops ``clk_reg`` during a core reset, and reset by the
       register reset it stops the clock of its own synchronizer.
     - high
     - The divider is reset only while both resets are asserted, with the gate
       held open. Both synchronizers run on ``clk``.
     - Every bench run in the four-state simulator from unknown registers
       (``make xcheck``, 12 of 12 in the run record "Sign-off of the frozen
       RTL"), ``+test=reset_core`` with AXI4-Lite traffic,
       ``+test=reset_reg``, ``+test=reset_both``. Passes.
   * - 6
     - Write 5 to a register and assert the register reset alone with no
       traffic. The gate stays closed, the synchronous reset never acts, and
       a read after release returns 5.
     - high
     - The clock-gate wrapper ORs its domain's reset into every gate enable.
     - ``+test=reset_reg`` (write, reset alone, read in the first cycle after
       release). Passes.
   * - 7
     - The QM holds report ready low. A second trigger finds the sent VO
       candidate still staged and sends MPDUs 1 to 7 twice.
     - medium
     - The winner is emptied at its last PSDU beat. Each link has a report
       queue of four, a place is reserved at the trigger, and the trigger
       waits while the queue is full.
     - ``+test=backpressure`` (report port stalled across two PPDUs).
       Passes.
   * - 8
     - Preferred AC BE, BE fits 200 bytes and VO 9,000 of a 10,000-byte
       budget. Reading the rule as "this AC only" sends 200 bytes and 9,800
       bytes of padding.
     - medium
     - The Preferred AC and every higher AC are eligible, the most bytes win,
       and all four are eligible when none of them fits.
     - Reference model, ``+test=directed`` (Preferred AC cases). Passes.
   * - 9
     - A single north row of 12 image macros takes 200.6 um of the 230 um
       edge and leaves at most 4.9 um per pin channel, where about 8 um are
       needed.
     - high
     - Each slice stacks its four image macros two deep in two mirrored
       columns around one 10 um channel (about 43 x 84 um).
     - Floorplan script and the floorplan check script (keep-outs, macro
       orientation), sign-off ``macros`` and ``placement``, in the final run
       of the run record "Sign-off of the frozen RTL" (commit 7571392).
       Passes.
   * - 10
     - The port budgets leave no room for clock insertion delay. With 0.33 ns
       of it the PHY outputs fail by 60 ps in the base and by 150 ps after
       the ECO, when the tree is frozen.
     - high
     - No change to the budgets. They count from the mean clock arrival, so
       insertion delay cancels, and the port registers must stay within the
       skew bar. The ``clk`` pin moved to the middle of the south edge. The
       base is also timed at the after-ECO budgets before the ECO.
     - Sign-off ``sdc``, ``clocks`` (skew at port registers) and ``slack``,
       and ``make eco-budgets`` on the routed base, in the run record
       "Closure of the base: hold repair by class" (commit 2db696a, port
       registers within 26.8 ps), then the same sign-off checks in the ECO
       configuration (run record "ECO revision: TX DMA pins on the east
       edge", port registers within 25.9 ps). Passes in both. The routed
       base meets the PHY's after-ECO budget (+27.8 ps in the flow), and its
       DMA inputs miss 50% by 2.6 ps at the base pins, which the ECO mends
       (+13.9 ps in the ECO's sign-off).
   * - 11
     - Under a frozen tree a DMA pin register moved 105 um toward its new pin
       hangs 15 fF of clock wire on its old leaf. Ten of them push the leaf's
       slew to 260 ps.
     - medium
     - The pin registers stay. The ECO pins go to y = 40 to 77 um on M4 and
       M6, so each pin net stays under about 65 um with one buffer.
     - Run record "ECO revision: TX DMA pins on the east edge" (sign-off
       of the ECO configuration on commit f4cfc0f). The pin registers kept
       their place, ``make eco-check`` counted 877 changed cells of the
       1,727 allowed, and sign-off ``frozen``, ``clocks`` and ``slack``
       passed (clock slew 34.9 ps at TT).
   * - 12
     - Hold at the macro inputs at the fast corner needs 0.063 ns against
       about 0.045 ns of clock-to-output, on about 1,500 inputs, which would
       take 1,500 to 3,000 delay cells in the channels.
     - medium
     - The macros are clocked about 30 ps early on their own branch.
     - Sign-off ``slack`` (hold at the fast corner, +9.0 ps) in the run
       record "Closure of the base: hold repair by class" (commit 2db696a),
       with 84 hold buffers at macro inputs, counted by
       ``make size-breakdown``. Passes.
   * - 13
     - The kit's macro model drives X when the macro is not enabled. A model
       that holds its output would let a framer that relies on the hold pass
       in simulation only.
     - medium
     - Own models return the read word only in the cycle after a read, and
       the framer registers read data then.
     - Own macro models (in place), ``+test=backpressure`` (PHY ready
       dropping mid-PSDU on every link). Passes.
   * - 14
     - A 256x64 macro draws 4.8 mA through its M4 pins, and at a 30 um strap
       pitch it can lie between two straps of a net.
     - low
     - M9 straps at about 30 um per net and one M9 strap of each net across
       every 256x64 macro.
     - Sign-off ``grid`` and ``ir`` in the run record "Sign-off of the
       frozen RTL" (1.98% static IR drop). Passes.
   * - 15
     - The scan plan gave 16 chains without their length or load time.
     - low
     - 16 chains of about 1,250 flops, 6.25 us per load at 200 MHz, lockup
       latches between clock branches.
     - Scan shift simulation through every chain in the scan testbench
       ``tbp_scan_tb`` (``make scan-sim``), floorplan check script (chain
       count), both in the run record "Sign-off of the frozen RTL" (16
       chains of 1,009 or 1,010 flops). Passes.

The budgets that were recomputed without finding a fault are the area and
outline (about 35,400 um2, 230 x 155 um), the pins per edge, the one-cycle fit
check (about 0.69 ns), the macro read path (about 0.45 ns), buffered wire
across the die (about 0.17 ns for 200 um), the latency (12 of 16 cycles) and
the ECO cell count (about 430 of 1,600). They are derived in the plan,
section Timing budgets, and all are estimates until the first synthesis.

Specification review
--------------------

The specification got the same review. Every case below is settled in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A candidate reopens at its last PSDU beat while its report is still
       queued. The QM stages a new MPDU of that AC before it has seen the
       count, and the MPDUs it offers again land behind it.
     - high
     - The candidate stays reporting until the QM accepts its report, and
       ``ac_open`` stays low until then.
     - ``+test=staging_race`` (reopen only after the report),
       ``+test=backpressure``. Passes.
   * - 17
     - A staging read is outstanding when its candidate locks. The late beats
       arrive after the candidate is emptied and are written into its next
       entry.
     - high
     - The read is marked cancelled at the lock, its beats are dropped
       through ``tlast``, also after the candidate reopens, and no other
       staging read is issued on the link until then.
     - ``+test=tail`` (late staging beats of a sent candidate). Passes.
   * - 18
     - After a core reset alone the DMA delivers beats of reads that were
       issued before it, and the block takes them as new data.
     - medium
     - Settled by contract. The TX DMA channel and the QM state share the
       core reset, so both sides discard outstanding requests, and the QM
       treats every descriptor without a report as not staged.
     - ``+test=reset_core``, ``+test=largest_budget`` (core reset
       mid-PSDU). Passes.
   * - 19
     - A reset asserted asynchronously cannot close a registered port in the
       same cycle. The port takes a transfer in the cycle of the reset, and
       the logic behind it is already reset.
     - high
     - Assertion is synchronized too. The ports close at the first edge after
       the synchronizer output is asserted, and the logic resets one edge
       later. The transfer at the closing edge counts as taken before the
       reset and is lost with it, as the interface document states.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both`` (in
       each cycle of a transfer between ``clk`` and ``clk_reg``). Passes.
   * - 20
     - The DMA contract bounded only the first beat of a tail read. A DMA
       that meets it can return the rest slowly, and a compliant system
       underruns.
     - high
     - The DMA accepts at least ENTRIES tail commands per link without
       lowering ready, and sends one beat per cycle after the first while
       ``tready`` is high.
     - ``+test=tail`` (throughput at the bound), ``+test=workload``.
       Passes.

Settled in the specification
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Case
     - Severity
     - Decision
     - Covered by
   * - 21
     - A winner whose first MPDU runs past 2 KB underruns in its tail, so
       none of its MPDUs is sent whole. If the report gave AC 0 whenever
       ``mpdus_sent`` is 0, the QM would not know which candidate was
       emptied.
     - medium
     - The report's ``ac`` field names the winner whenever there is one, and
       is 0 only when nothing fits.
     - ``+test=underrun``, ``+test=directed`` (nothing fits). Passes.
   * - 22
     - A trigger or a descriptor carries non-zero reserved bits.
     - low
     - A trigger is served as if they were zero and its report sets
       ``trigger_error``. A descriptor is dropped and counted in QM_ERRORS.
       Command reserved bits are driven to zero, and register bits that are
       not defined read as zero.
     - ``+test=errors``, ``+test=axil``. Passes.
   * - 23
     - A request is offered in the first cycle after a reset ends, before the
       logic behind the port is out of reset.
     - medium
     - Ready stays low until the logic is out of reset and rises within 8
       ``clk`` cycles of the pin on the core ports and within 12 on the
       register port. The request is taken once it does.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``
       (minimum length, random start state). Passes.

Speed grade review
------------------

The specification's section Speed grade was reviewed in the same way before
the level's first layout, with every expected slack of its gap table
recomputed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The fit check must lose 39 ps of a 0.845 ns path, and with the budget
       unit already beside its solver only the threshold swap was left for
       it.
     - medium
     - A copy of the budget register for each candidate (four per link) is
       allowed at this level, kept through synthesis and mapped in
       equivalence, if the routed fit check still fails. Placement is no
       longer counted as a means.
     - Routed setup of the fit check in the run record "Speed grade: the
       frozen RTL at 1.2 GHz" (+35.2 ps at SS on sign-off's database without the
       copies, which are therefore not used). Passes.
   * - 25
     - With the multiply in a spare cycle, an entry whose last beat within
       2 KB is written in cycle 6 after the trigger joins the fit check, so
       the trigger sends one entry more than the base does.
     - medium
     - The complete-entry counts that mask the fit check pass through one
       register, so they come from the base's cycle, and the specification
       states what moves by a cycle.
     - The locked testbench's race runs (``+test=staging_race``,
       ``+test=tail``) pass on the patched RTL. The routed layout met the
       period with the frozen RTL, so the multiply does not move and the
       level's RTL and netlists are the frozen RTL's, on which sign-off's
       ``bench`` and ``gatesim`` pass. Passes.
   * - 26
     - The gap rule moved every path by 76 ps, but a ``clk_reg`` path loses
       152 ps and the AXI4-Lite ports 76 ps, and the table had no row for
       ``clk_reg`` paths or multicycle paths.
     - low
     - The gap table moves ``clk_reg`` paths by 152 ps and has rows for them
       and for multicycle paths (there are none), read from the base's
       sign-off before the closure. Reading it also found the reset input
       class (+38.9 ps in the base, about -7 ps expected), which the table
       now has.
     - The specification, section Speed grade, subsection Gap by path
       class, and the end figures of each class in the run record "Speed
       grade: the frozen RTL at 1.2 GHz". Passes.

Port registers at the pins review
---------------------------------

The specification's section Port registers at the pins (release 1.3) was
reviewed in the same way before the release's layouts, with the pin counts,
the south band's area, the skew bars and the ECO's change count recomputed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Link 2's stager decodes a QM descriptor in the cycle after its pin
       register. With that register on the west edge the decode is a path of
       150 to 200 um, which missed setup by 294.9 ps at placement in the
       compact level.
     - high
     - No QM rule in this release. Link 2's descriptor registers stay beside
       the stager, and their pins are named in the views' long-net class with
       net length and reason. A second QM register stage is a later RTL change
       with its own review.
     - The floorplan check of every level holds the ac and length registers
       of link 2 within 50 um of the stager's entry length registers (at most
       48.7 um in the compact level), on the placed and the routed layout. The
       integration notes list every pin over 5 fF. Passes.
   * - 28
     - The bench's QM paused 16 cycles after each trigger, so no run offered
       the winner's AC a descriptor around the fit and the lock. A departure
       there found after the layouts would take sign-off from every level.
     - medium
     - The bench was extended and run on the frozen RTL before the layouts.
       The RTL's solver runs one cycle ahead of the old pipeline table, and no
       MPDU is lost or sent twice in any cycle, so the specification now
       states the RTL's outcome for each cycle in which a descriptor reaches
       the stager, and the bench checks it exactly. The RTL is unchanged.
     - ``+test=staging_race`` now ends with the trigger window (every offset
       from -4 to the report for every AC, 1,264 of 1,264), and the workload's
       QM offers through triggers. Both pass on the RTL and on every level's
       netlists in sign-off, and a scratch RTL without the lock-cycle drop
       fails. Passes.
   * - 29
     - A register within 20 um of the south edge can still stand tens of um
       along the edge from its pin, so a PHY pin can stay in the long-net
       class.
     - low
     - The top-level trial lists every input pin over 5 fF in the level's
       model, with the routed length of its net, and fails on any PHY pin in
       the list.
     - ``make top-trial`` of each level with ``scripts/long_nets.py``, which
       first fails on its bad case. No PHY pin is in the class in any level.
       Passes.
   * - 30
     - The ECO's bound of 1,727 changed cells is 2% of the old base. A new
       base of fewer cells would make it more than 2%.
     - low
     - The bound is 2% of the new base's own count, rounded down, in the ECO's
       limits and in ``make eco-check``.
     - The ECO's ``changed_cells`` goal (at most 1,735, 2% of 86,778) and
       ``make eco-check``, which computes the bound from the base it reads.
       Passes.

Flow and sign-off agreement review
----------------------------------

The specification's section Flow and sign-off agreement (release 1.4) was
reviewed in the same way before the release's layouts, with the release 1.3
records and flow scripts read for facts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The stated cause of the gap between the flow and sign-off is wrong.
       The kit's first release of the FF SIMPLE RVT library is a link to the
       second, so both sides read the same bytes. Dropping the ECO's 8 ps
       hold margin on that belief would remake ``dma1_tdata[15]`` to about
       6 ps in the flow and about -1 ps in sign-off.
     - high
     - No cause is assumed. The gap is measured endpoint by endpoint by
       class, ranked by either side's slack, and its cause read on the worst
       paths. The ECO's margins stay until its moved endpoints agree. The
       library claim is corrected.
     - ``make agreement`` on every level's release 1.3 database before and
       after the flow fixes (run record "Release 1.4: flow and sign-off
       agreement"). The causes were the router's own extraction and the
       reference pins chosen before any parasitics. After the fixes the ECO's
       moved endpoints read at most 1.2 ps (setup) and 0.0 ps (hold) above
       sign-off, the margins went, and the new ECO signed off.
   * - 32
     - The base's flow times the PHY ports at 65% on purpose, so every PHY
       endpoint differs from sign-off's 55% by 90.9 ps, and fixing that would
       remove the ECO's pre-closure.
     - high
     - The pre-closure stays as an intended difference, and the base's port
       classes are compared under sign-off's SDC.
     - ``make agreement`` reads sign-off's SDC of each mode as it stands
       (``FLOW_ECO_BUDGETS`` empty). Passes.
   * - 33
     - Shift mode compared on the same endpoints would drop the gated
       registers, which the flow does not time with the ICGs' test enable
       held at 1.
     - medium
     - Shift hold is compared on the scan inputs, and an endpoint timed by
       one side only is counted and named.
     - The agreement tables of every level in shift mode: 16,152 scan inputs
       on both sides, none timed by one side only, since the flow's timer
       still clocks the gated registers. Passes.
   * - 34
     - The ECO's changed-cell bound in its limits can drift from the new
       base and disagree with ``make eco-check``.
     - low
     - The bound is recomputed from the new base in the same change, and
       ``make eco-check`` fails when the limits' bound and its own differ.
     - ``scripts/check_eco.py --limits``, which first fails on the bad case
       in ``tests/cases/eco_bad`` (its limits allow 5 cells where the check
       computes 1). Passes.

Power recovery review
---------------------

The specification's section Power (release 1.5) was reviewed before the
release's layouts, with the memory wrappers, the clock gate, the macro and
gate models, the clock step and the release 1.4 records read for facts. Rows
39 to 41 cover the changes that the release made to the design and the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The design's clock gate cannot drive a macro clock pin: ``ICGx1``
       into the 25 fF pin gives about 240 ps of slew at TT, and some 80 ps of
       delay at FF would clock the macros 30 ps behind the registers, a hold
       shortfall on about 1,500 macro inputs.
     - high
     - The gate stays ``ICGx1`` in the RTL. The clock step places it beside
       the macro's clock pin, drives the pin through a ``BUFx16f`` beside it
       and asks the tree for the macro pin ahead of the registers.
     - ``make macro-clock-check`` on every level (run record "Release 1.5:
       power recovery by gated macro clocks"): every macro ahead of the
       registers' mean at SS, FF and TT, at most 18.0 ps of slew at a macro
       clock pin at TT, gate and buffer within 4 um of the pin. Passes.
   * - 36
     - "Nothing given away" judged on figures that any new layout moves, so
       a correct release could miss release 1.4's hold or setup on noise.
     - medium
     - Setup, hold, slew and IR drop are held to the locked limits and the
       flow's margins. Against release 1.4 only what the change touches is
       compared, each with a tolerance.
     - The record's before-and-after table of macro clock offsets, macro pin
       slew, hold buffers on macro inputs and gating slack per level.
       Passes.
   * - 37
     - The release 1.4 clock step moves each macro's leaf buffer up by its
       pin ``A``, which a gate lacks, so the clock stage stops in every
       level.
     - medium
     - A new clock step, tried on one level to the global route before all
       levels are made again.
     - Row 40 and the base's two trials in the run record. Passes.
   * - 38
     - The enabled-cycle counts have no source: every macro is clocked in
       every cycle in release 1.4, and sign-off computes power for the
       workload only.
     - low
     - Each macro's enabled cycles are counted from a dump of the unchanged
       bench, in the workload and in the busiest test.
     - ``make enabled-cycles`` (12 bench runs; the busiest is
       ``+test=staging_race``) and the per-macro table of the run record.
       Passes.
   * - 39
     - Change: each macro is clocked through a clock gate enabled by its
       access enable, because sign-off's power report charged 70.9 mW of the
       base's 144.3 mW to the macros' clock pins, every edge alike.
     - high
     - The gate follows the rule of the other gates (reset and ``scan_en``
       open it). Reads, writes and the read-data select keep their
       behaviour (specification, section Memories).
     - The locked bench at RTL (sign-off's bench item and ``make xcheck``,
       12 of 12 in four states), on every routed netlist (sign-off's
       gatesim item, and ``make xcheck-netlist`` in four states),
       equivalence of every netlist with the RTL, the scan
       shift simulation of every level, mutants and coverage. Passes.
   * - 40
     - Change: the clock step for gated macros. Moving each late gate up the
       tree (first trial) clocked every macro ahead but loaded the upper
       levels with long branches and spread the registers' arrivals by
       about 20 ps more.
     - medium
     - The tree is asked for each macro pin 25 ps ahead of the registers
       (40 ps in the 1.2 GHz level) and builds it as skew; moving a gate up
       stays as the fallback.
     - The trials and every level's clock figures in the run record;
       ``make macro-clock-check``. Passes.
   * - 41
     - The flow read register paths through gates whose inputs share a net
       (``OA332x1``, ``OA331x1``) up to 12 ps below sign-off: the router's
       delay calculator adds a joint-switching term that sign-off's timer
       does not.
     - medium
     - The term is off in every layout stage, the ECO and the agreement run
       (``tools/router.tcl``).
     - ``make agreement`` on the release 1.4 base with the term off:
       register and macro setup within 0.4 ps of sign-off (run record).
       Passes.
   * - 42
     - Change: the ECO's hold repair could change only the nets at the
       missing endpoints, and the TX DMA skid registers' mux output had no
       setup room, so the first ECO of release 1.5 kept 2.3 ps of hold in
       the flow. Opening the paths' data branches crowded the east pins and
       left 69 router violations.
     - medium
     - Hold repair may change every net of the missing paths, each round
       routes the nets of the last route's violations again, and an ECO
       with violations left stops.
     - ``make eco`` and the ECO revision's sign-off in the run record (r1
       to r4). Passes.

Delimiter and stray beat review
-------------------------------

The release 1.6 change (the delimiter's CRC order and length layout, and
stray beats judged at the DMA pins) was reviewed on its RTL and documents,
with the first layouts of the three levels read for figures. Rows 43 and 44
cover the changes, rows 45 and 46 what the review found, and rows 47 to 49
what the new layouts and their checks needed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - Change: every delimiter carried its CRC bit-reversed (EOF padding
       0x4E9E_0001 for 0x4E79_0001) and its length as one field in bits
       15:2, so a standard receiver could parse no A-MPDU.
     - high
     - The CRC field is the complement of the register, reversed, and the
       length's two high bits stand in bits 3:2 (IEEE Std 802.11, subclauses
       "A-MPDU format" and "CRC calculation for HT-SIG"), in the image, tail
       and S-MPDU delimiters alike.
     - ``+test=directed`` (delimiters by value), the model's self-check, and
       a comparison of all 22,910 delimiters (lengths 0 to 11,454, both EOF
       values) with a polynomial-division model. Passes.
   * - 44
     - Change: strays one to three cycles before a staging command, behind
       tail beats, or before the first tail command were taken as data, and
       two strays on consecutive edges counted once.
     - high
     - Each beat is judged against the reads that the pins have opened, a
       command at the beat's own edge included, and the link drops and
       counts strays in one place.
     - ``+test=errors`` (strays at exact edges, and strays through every
       place of the stream registers), sign-off's mutants, and a random
       bench of the DMA interface (1,641,950 beats, 577,102 strays, 110,379
       commands and beats of one kind at one edge, resets in mid-read).
       Passes.
   * - 45
     - The scan chain lengths (1,009 or 1,010), the flop count and the
       compact DMA strip's fill (846 registers, half its area) no longer
       hold, so a test program built from the integration notes would shift
       the wrong length.
     - medium
     - The figures follow the layouts: chains of 1,012 or 1,013, 16,211
       flops, 903 registers in the strip at 53%.
     - The floorplan check's chain and flop counts of every level. Passes.
   * - 46
     - The RTL puts one gate between ``dman_tvalid`` or ``dman_cmd_ready``
       and the new event registers, but synthesis shares the pin stage's
       handshake gates, giving two or three gates in the base and the
       1.2 GHz level, on the inputs whose budget the ECO raises to 50%.
     - low
     - None: in every routed layout those paths have 90 to 146 ps more
       slack than the worst existing TX DMA input path.
     - The ECO revision's sign-off at the after-ECO budgets. Passes.
   * - 47
     - The first 1.2 GHz layout of the new netlist left one of link 2's
       descriptor registers 67.5 um from the stager (the rule allows 50),
       tied there by its scan neighbours after the quick placement.
     - medium
     - The 17 registers start at the stager's length registers before the
       chains are ordered (placement step).
     - The floorplan check of every level. Passes.
   * - 48
     - The first ECO on the new base kept 1,400 to 1,700 router violations
       where the 426 TX DMA nets turn upward into the register region,
       because the base had filled the rows below the region's lower edge
       with the DMA stages' logic.
     - high
     - A soft blockage keeps the global placer out of the 6 um below the
       region's lower edge in the base (and the 1.2 GHz level, which shares
       its regions).
     - ``make eco`` (which stops on leftover violations), the routed check
       of the ECO and its sign-off. Passes.
   * - 49
     - The read unit's flag queue read one place past its end under a count
       above 4, which never occurs, and the reference gives an unknown
       there. The equivalence check lets such an unknown take any value and
       wants the netlist to match each, so it found no relation between the
       registers of the routed base and of the ECO revision.
     - medium
     - The top place never shifts, and every index stays in range.
     - ``make equivalence`` and its ``eco-``, ``compact-`` and ``fast-``
       forms on the new layouts. Passes.
