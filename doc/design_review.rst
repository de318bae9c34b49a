Jet-NWL design review
=====================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. R1 to R12 are
the findings of that review, as recorded in the Jet-NWL plan review. R13 to
R16 are further faults of the plan, found by the same method afterwards. R17
is the finding of the review of the clock gates that release 1.2 adds to
registers that hold their value, which worked every new gate's enable against
the old load condition, the capture enable, both resets, BIST and scan through
the changed RTL and found no functional fault. That review did not work
through timing after routing, the scan shift run or the top-level and
three-lane testbenches, which the sign-off run and the project's own checks
cover. SG1 to SG5 are the findings of the review of the plan for the 160 MHz
speed grade of release 1.3, each folded into that plan before work began.
AC1 to AC4 are the findings of the review of three changes that take
registers out of the filter bank, the SSS unit and the correlator to save
area, and of a fourth that drives the kind and zero fields of the loop unit's
report word as constants rather than from register bits that synthesis
removes. That review worked each changed RTL against the RTL before
it and found no functional fault. It did not work through timing after
layout, gate-level or scan shift simulation, a run at the wrap of ``mix_dsn``
or a synthesis of the changed loop unit, and it ran no testbench of its own.
AR1 to AR8 are the findings of the review of the area recovery plan of
release 2.0, each folded into that plan before work began. RV1 to RV4 are
defects of release 3.0's RTL seen at the ports with input that the documents
allow, and RR1 to RR9 the findings of the review of their repairs. RV5 is a
defect of release 3.2's RTL of the same kind. Every fix below is
part of the specification, the floorplan chapter or the integration notes,
and each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The front end lowers ``in_capture_en`` with its first retune sample, the
       port register loads that sample and then freezes, and every carrier
       later integrates it.
     - high
     - The port registers and ``capture_en`` run freely, a sample counts only
       when ``in_valid`` and ``in_capture_en`` are high in the same cycle, and
       the freeze starts at the first stage after the port registers.
     - bench run ``capture_drops``; the filter bank unit testbench
       (``tb/unit/filter_bank_tb.sv``), its R1 and long-drop segments
   * - R2
     - A drop while bin 4 is on the port holds ``bin_valid`` high, so the
       modem takes bin 4 once for every frozen cycle.
     - high
     - ``bin_valid`` stays live and loads the next valid ANDed with
       ``capture_en``, while the bin data stays frozen.
     - bench run ``capture_drops``, whose bin checker requires 16 valid
       beats a hop with indices 0 to 15 once each; the filter bank unit
       testbench, its R2 segment
   * - R3
     - ``bist_en`` rises mid-visit, the SRAMs are accessed on the edges around
       their BIST enable change, and after BIST the contents look like valid
       history and contexts.
     - high
     - ``bist_en`` holds the sample path in reset, the BIST unit keeps every
       memory enable low on the edges around each change, and the sample
       path restarts as after ``rst_n``.
     - the assertion in every SRAM wrapper; the BIST runs of the control unit
       testbench (``tb/unit/control_tb.sv``); bench run ``bist``, entering
       and leaving BIST mid-visit and during a freeze; sign-off check
       gatesim, from random starts (passes in run F2)
   * - R4
     - With the FIFO full and a registered ``rpt_ready`` of 1, 1, 1, 0 at the
       port, the modem takes one word twice and another is lost.
     - high
     - ``rpt_ready`` drives the output register's load enable and the FIFO
       read pointer in the same cycle, within 3.34 ns at 140 MHz and reported
       as its own path group. At 160 MHz the path has 2.45 ns, and the report
       FIFO's read side is placed at the east edge beside the report pins
       (floorplan chapter, Port strips). A word that finds the FIFO full is
       dropped and counted.
     - the report script and drop saturation runs of the control unit
       testbench; bench run ``report_backpressure``; sign-off check slack,
       with ``rpt_ready`` in its own path group (passes in run F2)
   * - R5
     - A capture armed for carrier 5 never completes after the carrier is
       disabled or ``aresetn`` acts, and after a retune a cell that was never
       found is reported.
     - medium
     - Each carrier has an epoch that changes on enable, disable, retune and
       ``aresetn``, and a change drops its pending peaks and aborts its capture.
       Any write to the carrier's configuration and any ``aresetn`` mark the
       carrier changed until its next configuration point.
     - bench run ``sss_abort``; SSS unit testbench (``tb/unit/sss_tb.sv``)
       case ``epochs``; correlator unit testbench
       (``tb/unit/correlator_tb.sv``), epoch change between trigger and
       publish point; bench run ``resets``, epochs after ``aresetn``
   * - R6
     - With NCO phase and frequency in one word, the loop's late write-back
       steps the phase back once a block, or the mixer's write loses a loop
       update.
     - high
     - Phase and frequency are separate words. The mixer alone writes the
       phase and the loop alone writes the frequency and loop words.
     - mixer and loop unit testbench (``tb/unit/mixer_loop_tb.sv``) case
       ``sweep``; bench run ``loop_drift``
   * - R7
     - At three lanes a context swap of 16 accesses does not fit the 11 to 29
       cycles left in a slot, so later visits start late and read overwritten
       samples.
     - medium
     - The loop unit has two context register sets. The next context is
       fetched during a visit and the last one written back during the next.
     - correlator unit testbench case ``lanes3_closest``; mixer and loop unit
       testbench case ``lanes3``; bench run ``lanes3``
   * - R8
     - Eight carriers with frame-synchronized cells find their peaks in the
       same order every half-frame, and a first-come rule serves the same
       carrier every time.
     - medium
     - Carriers are served in turn from the carrier after the last one
       served, so each is served within eight half-frames (see also R13). A
       peak of a window that holds part of the PSS or the SSS symbol before
       it starts from 137 samples before to 63 samples after the PSS window,
       and is taken as a window of the stronger PSS peak's cell, so it cannot
       take the carrier's turn.
     - SSS unit testbench cases ``sync8``, ``stagger8``, ``lanes3`` and
       ``partial``; bench runs ``frame_sync`` and ``frame_staggered``
   * - R9
     - At five or six lanes a window of four samples lacks the samples of the
       upper lanes, and ``ceil(64/N)*N`` lags give a second peak near a block
       edge.
     - medium
     - The window holds ``NUM_LANES`` samples and is preloaded whole, and lags
       beyond the 64th are masked in the last round.
     - ``model/check_lanes.py`` at 3, 4, 5 and 6 lanes; the correlator unit
       testbench at ``NUM_LANES`` 3 to 6; bench run ``lanes3``
   * - R10
     - With balanced clocks, hold into the SRAM data, mask and address pins
       fails by up to 0.74 ns at the slow corner over some 900 pins, and a
       repair at the fast corner alone leaves it failing.
     - high
     - SRAM clock pins lead their registers by 0.3 to 0.5 ns, one delay cell
       per switching SRAM input is in the area estimate, and hold repair
       loads both corners (floorplan chapter, SRAM clock lead).
     - sign-off items hold/func/slow_1p08V_125C and
       hold/shift/slow_1p08V_125C; a minimum-delay report to every SRAM input
       at the slow corner after each clock tree run, kept in the run records
       (``runs/sram_hold_cts.rpt``, run L3)
   * - R11
     - With the buffer read every cycle, each mixer write stalls a visit, so a
       visit takes 1,040 cycles at four lanes and the throughput figure is
       undefined.
     - medium
     - Each 64-cycle round reads 63 samples and leaves one free cycle, the
       mixer's writes wait for it in a two-entry register, and
       ``block_cycles`` counts the correlator's visits and swaps.
     - correlator unit testbench cases ``lanes4_closest``, ``lanes4_drops``
       and ``lanes3_closest``, which require every round of a visit to take
       exactly 64 cycles with a read in every step but the last;
       bench runs ``workload`` and ``lanes3``, which print
       ``FIGURE block_cycles`` and hold ``BLOCK_CYCLES`` to the budget
   * - R12
     - Read as the planned size, the limit of 62,000 cells lets synthesis grow
       to three times the estimate before the size check fails.
     - not adopted
     - The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The planned size stays about
       31,000 placed cells, with ``NUM_LANES`` set after the first synthesis
       to come nearest it. The unit synthesis estimates add up to about
       63,000 cells at four lanes (specification, Units), so the planned size
       is not met.
     - sign-off check size; the project's own count of placed cells against
       31,000 in the run records (76,257 placed cells in run F2)
   * - R13
     - Two cells on one carrier share one pending peak. If a new peak
       replaces the old, the second cell's peak, some 334 samples later,
       replaces the first before its capture near 4,732 samples on, and the
       first cell's next peak then replaces the second, so neither is
       identified. If the stronger peak is kept, the weaker cell is never
       served.
     - high
     - Each carrier holds two pending peaks, told apart by position modulo
       4,800: a peak is a window of a stronger peak's cell when it starts
       from 137 samples before to 132 samples after it, whatever its PSS
       sequence (RV3, RR1). Within the carrier's turn the peak in the span
       of the position served last goes after the other. A peak that finds
       both entries taken is dropped and counted in ``PEAK_DROPS``.
     - SSS unit testbench cases ``two_cells``, ``drops``, ``apart200``,
       ``apart138`` and ``weaker_first``; bench runs ``sss_abort`` (three
       cells on carrier 2) and ``loop_drift`` (``PEAK_DROPS`` 9)
   * - R14
     - The delayed write-back of the loop context loses updates when one
       carrier is enabled, because the fetch of the next context (the same
       carrier) comes before the write-back. A carrier retuned just after its
       visit gets its old frequency back from the write-back pending during
       the next visit.
     - high
     - Both context sets carry their carrier and epoch. A fetch of the carrier
       that is waiting for write-back is forwarded from the register set, a
       write-back whose epoch has changed is discarded, and so are the peaks
       of a visit whose epoch changed.
     - mixer and loop unit testbench cases ``single_carrier`` and ``retune``;
       bench runs ``loop_drift`` and ``carrier_changes``
   * - R15
     - A reset of one domain alone changes registers that the other, running
       domain samples as single-cycle paths. ``aresetn`` clears the register
       file asynchronously under the core's capture, and ``rst_n`` does the
       same to status that the live AXI slave reads.
     - high
     - Registers read by the other domain are cleared by a copy of their own
       domain's reset that is synchronous to their clock.
     - the ``aresetn`` runs and the ``rst_n`` run of the control unit
       testbench; the correlator and SSS unit testbenches, which require the
       block cycle fields, ``CARRIER_CELL`` and ``peak_drops`` to hold as
       ``rst_n`` falls; bench run ``resets``; sign-off check crossings
   * - R16
     - Paths between ``clk`` and ``aclk`` were signed off with no allowance for
       skew between the two clock pins. A chip with 3 ns of separate clock
       delay and 5% variation delivers ``aclk`` 0.15 ns late, which turns zero
       hold slack into -0.10 ns.
     - high
     - The pin skew is bounded at 0.15 ns either way, added to the setup and
       hold uncertainty of every path between the two clocks, and the chip
       must check it at every corner (integration notes, Clock pin skew).
     - sign-off items setup/func and hold/func at every corner, with the
       constraints' crossing uncertainty; the chip's own check (integration
       notes, Chip checks)
   * - R17
     - The metric unit's ``hold`` was one variable written by one
       ``always_ff`` block for each lane's gate. The language allows no
       other process to write a variable that an ``always_ff`` writes, and
       Verilator reports it as driven by several blocks.
     - low
     - Each lane's three entries are a register of their own
       (``g_hold[l].entries``), and ``hold`` is their concatenation.
     - Verilator's lint of ``rtl/nwl_corr_metric.sv`` (no MULTIDRIVEN);
       the correlator unit testbench and the bench runs on the changed RTL
   * - SG1
     - Detailed routing was to start only with no global-route overflow, which
       the held outline and straps never gave: none of the floorplan runs G1
       to G18 reached zero, and release 1.2 routes with 4 tracks over and no
       violation.
     - medium
     - Detailed routing starts when setup is met at global routing and the
       overflow is no worse than release 1.2's 4 tracks, all on edges with
       free tracks. The detailed router's violation count then decides
       (Jet-NWL flow, Routing).
     - run H9: 2 tracks at global routing, detailed routing with no
       violation; sign-off item routing in F10
   * - SG2
     - Setup was left to the ECO stage, which keeps the placement and the
       clock tree and repairs setup by sizing alone. In run P12 it could not
       mend -0.025 ns on three endpoints.
     - high
     - Setup is met at global routing with the flow's 0.1 ns repair margin
       before detailed routing. The ECO stage fixes hold and small sizing
       misses only, and a larger miss goes back to the flow stage that
       caused it.
     - run H9: +0.160 ns at global routing; its ECO stage added 16 hold
       buffers and resized nothing; sign-off setup in F10
   * - SG3
     - ``rpt_ready`` has no register to move (R4). It loads the report output
       register and the FIFO read pointer in the same cycle, with 2.45 ns at
       160 MHz against 3.34 ns at 140 MHz, while the report unit stood in the
       die centre.
     - high
     - The report FIFO's read side, the output registers and the read
       pointer, is placed in a strip at the east edge beside the report pins
       (Jet-NWL floorplan, Port strips), and ``rpt_ready`` is a row of its own
       in the port slack report of every stage.
     - ``ports.rpt`` of every stage (H1 +0.420 ns after the clock tree, H9
       +0.544 ns after routing); the views check's port groups in V9
   * - SG4
     - Synthesis reads the constraints, so synthesis at 6.25 ns could grow
       the cells past the floorplan check's band around 53% of the held core
       (release 1.2 at 52.9%), and the outline cannot grow.
     - medium
     - The band is a budget measured at the first synthesis at 6.25 ns. Any
       extra drive comes from the layout's repair, not from synthesis.
     - run H1: 66,011 cells and 0.533 of the core, within the band; the
       project's utilization check in F10
   * - SG5
     - The power goal of 38.0 mW is release 1.2's 33.3 mW scaled to 160 MHz,
       and release 1.2's own 32.48 mW scales to 37.12 mW, so the fixes for
       speed have about 0.9 mW between them. A faster leaf slew aim alone
       cost about 0.6 mW at 140 MHz (P11 against P12).
     - medium
     - Each fix is judged with its power at the clock tree stage on the
       workload, and the leaf slew aim stays at 180 ps.
     - runs H1 to H9 (33.6 to 34.1 mW at the clock tree stage); sign-off
       power in F10
   * - AC1
     - Hop *m* ends at edge *T*, and the multiplier stage now reads tap 0
       straight from hop *m*'s half of the hop bank, last for group 3 in the
       cycle after *T* + 26. At 9 cycles a sample hop *m* + 2 writes its first
       sample into that half at *T* + 81, and enable drops inside hop *m* + 1
       can bring it forward to the first enabled cycle after hop *m* + 1 ends.
     - low
     - No fault was found. The engine's assertion holds the end of hop
       *m* + 1 to *T* + 32 enabled cycles or later, so the first sample of hop
       *m* + 2 is written at *T* + 33 at the earliest, and bank writes, tags
       and products all wait in frozen cycles. The coefficients come from the
       same group and tap one stage later, so every product and branch output
       is the same in every cycle as before. Schedule, SRAM use and the eight
       multipliers are unchanged, the removed gate clocked only the removed
       registers, and nothing crosses clocks. The unit chapter's synthesis
       table still gives the ``nwl_pfb`` figures of the RTL with ``coeff_q``
       and ``bank_q``, and the integration notes name ``u_pfb.coeff_q[1][0]``
       as a reference pin, which a new netlist will not have.
     - the assertion in ``nwl_pfb``; the filter bank unit testbench, its R1
       and long-drop segments; bench run ``capture_drops``
   * - AC2
     - A found peak of carrier 3 is published at decimated sample *P* and
       sets the waiting bit, and the scan now copies its fields from the
       correlator's ``vr_*`` registers at boundary *P* + 1. Every publish
       reloads them, including one that is not found or whose epoch has
       changed, so a publish before that boundary would hand the scan another
       peak's fields. The cases worked were a peak in the cycle before a
       boundary and in a boundary's own cycle, an enable drop between publish
       and boundary, and ``rst_n`` and BIST with a peak waiting.
     - low
     - No fault was found. Publishes are at least ``SLOT`` decimated samples
       apart and the mixer gives each decimated sample number to one hop pair,
       so boundary *P* + 1 always comes first, and the copy loads at its edge
       before a later publish can change the fields. Both units freeze on the
       enable and reset on ``core_rst_n``, and reset clears the waiting bit.
       Schedule, memory use and arithmetic are unchanged, the removed gate
       clocked only the removed registers, and the new path stays on ``clk``.
       The SSS unit now relies on ``pk_*`` holding until the next publish,
       which its chapter states but the specification's table of unit
       boundaries does not, and the correlator chapter says that no output
       changes on an epoch mismatch, while the ``vr_*`` fields do reload.
     - the SSS unit testbench, which holds the fields from one peak to the
       next; bench runs ``sss_abort``, ``capture_drops``, ``resets`` and
       ``bist``
   * - AC3
     - A visit triggered at ``mix_dsn`` = 2\ :sup:`24` - 3 now takes its
       position and publish point from ``vis_dsn`` in the result stage. A
       narrower sum, or a trigger that reloads ``vis_dsn`` before the result
       stage loads, would give a wrong ``vr_pos`` or a publish point that
       never matches. Enable drops and ``rst_n`` during a visit were worked
       too.
     - low
     - No fault was found. Every operand is 24 bits wide, so the position
       2\ :sup:`24` - 129 + *j* and the publish point 5 come out as before,
       modulo 2\ :sup:`24`. ``vis_dsn`` loads through the same tag gate as the
       two registers it replaces, and the next trigger cannot come before the
       result stage loads. A reset clears the pending result as before.
       Schedule, memory use and the lanes are unchanged, and the two adders
       move from the trigger to the result stage. The synthesis of commit
       dbd9b6d has 22 fewer registers than that of commit 575ae23 but 574
       more cells and 4,110 um2 more area, so in that run it saves no area.
     - the assertions in ``nwl_corr``; the correlator unit testbench, epoch
       change between trigger and publish point; bench runs ``workload``,
       ``carrier_changes`` and ``resets``; no run reaches the wrap
   * - AC4
     - A lock change of carrier 5 commits at edge *E*, ``loop_rpt_valid``
       rises at *E*, and the report FIFO takes the word at the next enabled
       edge. Bits 63 to 60 and 9 to 0 of ``loop_rpt_data`` are now driven as
       3 and zero and no longer held in the report register, which has no
       reset. Before the first report after power-up the old register held an
       unknown value there, so a reader that took the word without
       ``loop_rpt_valid`` would now see a different word. The cases worked
       were a commit with the enable high, the enable falling in the commit
       cycle and in the cycle after it, ``rst_n`` with a word valid, the first
       cycles after ``rst_n`` and after BIST, and scan shift.
     - low
     - No fault was found. Every load of the old register wrote 3 and zero
       into these bits, so from the first report on the port is the same in
       every cycle as before. Before it ``loop_rpt_valid`` is low from
       ``rst_n``, and the only reader, the report FIFO, masks the word with
       its take, which needs ``loop_rpt_valid``, so an unknown value never
       reached an entry in simulation either. A frozen cycle holds
       ``loop_rpt_valid``, the state machine and the 50 bits together, so the
       word is taken once at the next enabled edge. ``rst_n`` and BIST clear
       ``loop_rpt_valid`` and the FIFO write pointer in the same cycle, and
       the first lock change after either needs a third matching visit of one
       carrier. ``u_report_gate`` keeps its enable and clocks the 50 variable
       bits. Runs A1 and A2 show that the register policy already removed the
       14 constant bits, so the netlist and its scan chains should keep their
       flip-flops, and only the register names change, which no constraint or
       script names. Schedule, memory use and arithmetic are unchanged, and
       the field layout matches the interface description (Report words) and
       the unit chapter (Status and reports). The FIFO's own bits 63 and 62
       (``word_q`` and ``rpt_data``) still load only zero in the RTL, and this
       change leaves them as they are.
     - the mixer and loop unit testbench, which compares every report word
       bit for bit; bench runs ``frame_sync`` and ``frame_staggered``, the
       only runs with a kind 3 word, neither with an enable drop; Verilator's
       lint of the changed ``nwl_loop``, which gives the same single warning
       as before
   * - AR1
     - The new goal and the locked limit both bound ``die_area_um2``, so a
       pending row for the missed goal would also turn a die above the locked
       3,278,000 um2 from FAIL into OPEN. The held outline is only 381 um2
       under the lock.
     - high
     - The goal is a formula with a name of its own (``die_area_target_um2``
       with ``value = "die_area_um2"``), the floorplan generator fails above
       the locked limit, and the locked limit is never listed as pending. A
       missed goal leaves release 2.0 not signed off, and release 1.3 stays
       the signed-off part for both grades.
     - the goal ``die_area_target_um2`` in the sign-off configuration; the
       floorplan generator's refusal of an outline above the limits' die
       area, and its case in ``make check-floorplan-cases``; the pending row,
       which names the goal alone
   * - AR2
     - The mutant draw follows the RTL text, so an RTL change for area draws
       new mutants. Release 1.3 catches 27 of 30 against a bar of 26, and the
       locked top-level testbench cannot take a better test.
     - high
     - Sign-off's mutant check runs on each RTL change before it lands. A new
       survivor is listed with its mutant and the test that would catch it,
       and that test is named for the lock. The design is never changed to
       remove a survivor.
     - sign-off's mutant check after C1 to C3 and again after C5, each 27 of
       30 over all modules and 17 of 20 in control logic with no new
       survivor (Jet-NWL runs, N1 to N17)
   * - AR3
     - The plan held 2% per rail, but the integration notes (IR-drop share)
       give the block 1%, 10.8 mV at 1.08 V. A new grid at 1.5% would pass
       the plan and the lock and use up the chip's share.
     - high
     - The block's 1% share is held on the new grid by the project's own
       check (``make ir-share``), at the slow corner as well as the typical
       one, with the grid fed only at TopVia2 crossings 200 um apart.
     - ``make ir-share`` in the release run F11: at most 0.165% at the slow
       and typical corners
   * - AR4
     - The plan derived the Metal5 pitch from the rail current. The Metal5
       straps over the cells only tie the TopMetal1 straps together, and
       F10's worst Metal1 piece is a rail's feed into a stack under a
       TopMetal1 strap, so halving the Metal5 pitch would not change it and
       would undo the overflow fix of run H9.
     - high
     - The current is traced at the stacks. The TopMetal1 pitch and the stack
       cuts follow from the rail current, and the Metal5 pitch from the
       routing tracks alone.
     - the rail-current trace on release 1.3's layout (run ir_h9, Jet-NWL
       runs, N1 to N17); the grid derivation in the floorplan chapter
       (Jet-NWL floorplan and clocking, Release 2.0)
   * - AR5
     - Placement with ideal clocks reads -0.564 ns at 7.142 ns (run L3), and
       the repair after the clock tree closes it, so no mapping change can
       show the 0.1 ns margin at placement.
     - high
     - Mapping changes are judged after the clock tree and at global routing
       with the 0.1 ns margin, then on sign-off's extraction.
     - setup at global routing with the 0.1 ns margin in runs N1 to N17;
       sign-off's extraction at the ECO stage of N16 (+0.104 ns) and of
       N17 (+0.011 ns)
   * - AR6
     - The floorplan generator reads only the synthesized netlist, so
       trimming the ``scan_en`` tree (at least about 1,570 buffers against
       2,200) or the hold buffers changes placed utilization and power, not
       the die.
     - medium
     - Layout cuts are ranked by placed utilization and power. The die cut
       comes from synthesis and the RTL.
     - the ranked layout cuts (Jet-NWL runs, N1 to N17, Layout cuts); the
       die of runs A2, A12 and N17, set by synthesis and the RTL alone
   * - AR7
     - The correlator lanes keep their own copies of the broadcast reference
       and round start, which hold the broadcast fanout inside each lane.
       This is the broadcast path of the known risks, and the equivalence
       checks would accept merging them.
     - medium
     - Registers duplicated on purpose are listed and kept.
     - the held copies (``u_corr.g_lane*.u_lane.first`` and ``signs``, and
       ``u_bin_out.xfer_*``), kept in the register records of runs A12,
       N16 and N17
   * - AR8
     - The rail-current, spare-count and overflow items need the new outline,
       which the plan put after the area fixes. The CI time was to be taken
       before any synthesis change, yet a small change once moved the proof
       from 33 to 882 s, and its budget of 2,400 s already exceeded the CI
       aim.
     - medium
     - The three items move to the layout step. CI is timed again after the
       area fixes, and the proof's budget comes back under the CI aim.
     - the three items on the new outline (Jet-NWL runs, N1 to N17; the
       floorplan chapter); the proof's budget of 300 s, with N5's placed
       netlist proved in 46 s; CI on a clean clone of c430d28, 7 of 7
       targets in 14 min 15 s with the proof in 40 s (run C4)

Review of the memory derivative specification
---------------------------------------------

Release 3.0 replaces the two history SRAMs by the kit's 64-word two-port
macro RM_IHPSG13_2P_64x32_c2, which has no BIST pins and no bit mask. MR1 to
MR8 are the findings of the review of its specification (commit 2990ad2) and
RTL (commit 8174e85) against the filter bank schedule, the interface and the
kit's views. The review worked the history map through groups 0 to 3 hop by
hop, across the wrap of the four-bit hop count, and through the first hops
after ``rst_n`` and after BIST. A short script that replays the engine's
reads and writes over runs of 1 to 40 hops, with resets between them, found
every one of 12,816 operand reads holding the sample that the branch sum
needs, and every masked tap belonging to a sample before sample 0. The unit
testbenches and the top-level testbench were run at commit 129e6fd. Synthesis,
layout, gate-level simulation and the mutant check were not run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MR1
     - ``make unit`` stops at the control unit testbench, and the filter bank
       unit testbench does not build either. Both still instantiate
       ``nwl_sram_2p256x32``, which commit 8174e85 deletes, and only their
       file lists were changed. The figures in the Verification section of
       the filter bank chapter (417 hops, latency 49, seeds 5, 11 and 23) are
       therefore those of the 256-word RTL, and neither the history check in
       ``nwl_pfb`` nor the wrapper's cross-port assertion has run in a
       committed testbench. R1, R2 and R3 name these testbenches as cover.
     - high
     - Both testbenches instantiate ``nwl_sram_2p64x32`` with six-bit history
       address nets, and the chapter's figures are taken again from that
       run. Copies of the two testbenches with only the module name changed
       pass: the filter bank copy checks 417 hops over 4 resets with 0
       errors and no assertion message, and the control copy ends with
       ``BENCH PASS``.
     - ``make unit``: both testbenches now take ``nwl_sram_2p64x32``, and
       every unit testbench prints ``BENCH PASS`` (History checks in the
       verification chapter)
   * - MR2
     - Bench run ``bist`` fails with 12 errors. The case generator
       (``model/make_cases.py``) still gives selects 0 and 1 256 words, so
       the case writes addresses 0 to 255 through each history port and
       reads back addresses 0, 1, 128 and 255. The wrapper drops address bits
       7 and 6, so words 0 and 1 hold the patterns written at 192 and 193,
       and the reads at 0, 1 and 128 return them on both ports of both
       memories (0xA99A17F6 where 0 is expected at select 0, address 0). The
       RTL does what the interface says, and the case is stale. CI's bench
       group fails, R3 loses its bench run, and sign-off's mutant check,
       which AR2 requires before an RTL change lands, cannot pass while a run
       fails with no mutant on.
     - high
     - The generator's memory table gives the history 64 words, the ``bist``
       case is written again, and one read at an address above 63 checks the
       wrap that the interface now states. The testbench itself does not
       change.
     - bench run ``bist``, regenerated with the history at 64 words and
       reads across the wrap in both directions; the bench passes 12 of 12
       runs in sign-off's release run F12
   * - MR3
     - A chip-level memory test written from release 2.0's interface walks
       256 words through selects 0 and 1 and compares every read. On release
       3.0 it fails as MR2 does, although nothing is broken. The change is
       visible at the SRAM test port, and the integration notes (SRAM test)
       still give a full pass as 4,608 accesses in 9,216 cycles (65.8 us),
       which become 3,072 accesses in 6,144 cycles (43.9 us).
     - medium
     - The integration notes must give selects 0 and 1 as 64 words, state
       that an address above 63 reaches word *a* mod 64, and give the new
       pass length. The release notes name the port change, because the
       chip's BIST sequence must follow it.
     - integration notes, Release 3.0, which give the new BIST map and
       pass length
   * - MR4
     - The SRAM use section proves the map for groups 2 and 3 with "each
       group writes and reads only words of its own residue *r*". That is
       not so. Group *g* writes residue *g*, while groups 0 and 2 read
       residues 3 and 1 and groups 1 and 3 read residues 2 and 0. In hop 20,
       group 0 writes word 16 and at tap 1 reads words 11 and 9 of hop 18.
     - low
     - The conclusion holds on the hop argument alone, which the sentence
       should give instead. Every word of hop *h* is read only by the engines
       of hops *h* + 2 to *h* + 14 and written again only by that of hop
       *h* + 16, and 8\ *j* is never a multiple of 64 for taps 1 to 7. Writes
       use the tap-0 cycles, in which ``read_cycle`` is low and port B is
       idle, and BIST drives one port per access, so no cycle reads and
       writes one word. ``event_fill`` belongs to the engine's own hop, so
       the mask ``2j <= event_fill`` is also right for branches 8 to 15 of
       hop *m* + 1, which need hop *m* − 2\ *j*. No design change.
     - the sentence now gives the hop argument; the history check in
       ``nwl_pfb`` and the wrapper's cross-port assertion in the filter bank
       unit testbench (``make unit``); bench runs ``workload``,
       ``capture_drops`` and ``resets``
   * - MR5
     - Figures in the changed chapters still rest on the 256-word macro. The
       specification (Memories) gives the clock-to-output as 5.2 to 5.4 ns
       two paragraphs before it gives the new macro's 5.10 to 5.52 ns. The
       control chapter's two-cycle BIST read path quotes 0.78 ns with the
       macro output at 5.4 ns. The Synthesis section of the filter bank
       chapter (17,541 cells, 1.46 ns into ``read_q`` at 5.26 ns) was run
       with the 256x32 Liberty.
     - low
     - The figures are taken again from a synthesis of the release 3.0 RTL
       with the 64x32 Liberty. The new macro's slow table reaches 5.52 ns
       only at its largest clock slew and load, so no path is expected to
       change its verdict.
     - the specification gives 5.1 to 5.5 ns; the filter bank chapter marks
       its unit synthesis as a run with the 256-word macro, which was not
       repeated, and the control chapter's 0.78 ns is release 1.0's
       synthesis; the release layout's timing at every corner (run F12)
       covers the read paths
   * - MR6
     - The views were read against the specification's account of them: the
       supply pins in Liberty and LEF, the arcs on ``A_DLY``, ``B_DLY`` and
       between the two clocks, the capacitance of address bit 5, the
       Verilog model's write-through, cross-port read and start values, and
       the datasheet's row address and array size.
     - low
     - No fault was found. The LEF puts ``VDD!``, ``VDDARRAY!`` and ``VSS!``
       on Metal4, and the power grid script joins ``VDDARRAY!`` to ``VDD``.
       The shortest supply band is ``VDDARRAY!`` at 21.46 um, more than the
       17.12 um (15.12 um pitch and a 2 um strap) that the SRAM grid needs
       for a whole strap to cross it. The model updates the array with a
       nonblocking assignment, so a read of the word that the other port
       writes returns the old word only when both ports share one clock
       edge, as they do here. The datasheet states that the macro has no
       conflict handling. Hold at the slow corner is 0.99 ns on data, under
       the 1.03 ns of the floorplan's hold table, and 0.85 ns on address, as
       before.
     - the wrapper's cross-port assertion; sign-off's macros, grid and lvs
       checks on the release layout (runs W4 and F12)
   * - MR7
     - BIST entry and exit were worked edge by edge through the wrapper's
       select, with a reset in BIST mode and the unknown select after
       power-up, and BIST reads and writes at addresses above 63.
     - low
     - No fault was found. On entry the functional enables are low from
       edge 2, the select changes after edge 3 and the first BIST access is
       at edge 6. On exit the last BIST access is at edge 1, the select
       changes after edge 3 and the first functional access is at edge 6, so
       edges 2 to 5 are quiet both ways. ``rst_n`` in BIST mode clears the
       BIST enables at once while the select falls at the synchronous copy.
       An unknown select after power-up chooses between two low enables. An
       access above 63 reaches word *a* mod 64 on the port that
       ``bist_half`` selects, and its read data reaches ``bist_rdata`` at
       *P* + 4, as for every other memory. In bench run ``bist`` every read
       was compared at that edge: address 255 matched, and the reads at 0, 1
       and 128 returned the words at 192 and 193 (MR2).
     - the assertions in ``nwl_sram_2p64x32`` and ``nwl_bist``; the control
       unit testbench with its writes and reads across the wrap; bench run
       ``bist``
   * - MR8
     - Chapters outside the change still describe the 256-word history. The
       floorplan chapter lists the pair as 2 x 702.83 x 136.97 (192,533 um2)
       in the outline table, against 2 x 702.83 x 74.87 (105,242 um2). It
       counts 20 SRAM clock pins, 16 now, and up to 990 switching SRAM
       inputs, a count that held the history BIST pins and left out port B's
       data inputs, which now switch in BIST. Its power table prices the
       history at 26.0 pJ a read and 33.4 pJ a write (6.9 mW), where the
       64x32 typical Liberty gives 20.4 and 26.5 pJ (about 5.4 mW). The flow
       chapter still places the pair 302.40 um apart across the channel with
       a 40 um west passage and density limits behind the SRAMs, which the
       floorplan generator no longer has. The README and the run records do
       not yet mention release 3.0.
     - low
     - The chapters, the README and the run records are brought up to date
       with the release 3.0 layout. The stale figures are all on the safe
       side and change no verdict.
     - the floorplan chapter's Release 3.0 section, which lists the
       earlier figures that hold for releases 1.0 to 2.0; the flow chapter;
       the README and runs W0 to W4 and F12

Review of the memory derivative plan
------------------------------------

MD1 and MD2 are the findings of the review of the release 3.0 plan, which
moves the history pair to the core edges and sizes a smaller outline.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MD1
     - With the history pair kept against the west edge at release 2.0's
       places, the height that the shorter macros free turns into blocked
       rows rather than placeable ones, and the opening between the history
       pair and the carrier buffers becomes narrower.
     - high
     - The history SRAMs stand flush with the north and south core edges,
       so the height between them is rows that cells use and none lies
       behind them. The free rows grow from 2,038,924 to 2,477,015 um2, the
       density east of the history SRAMs falls from 62.6% to 50.1%, and the
       buffer gap widens to 100 um for the narrower opening.
     - trial runs W1 and W2 and release layout W4 against W0 (Jet-NWL
       runs, W0 to W4); the floorplan check's history SRAM edge rule
   * - MD2
     - An outline held to exactly 2:1 on every track grid can move only in
       coarse steps of about 2.5% of the die. The plan therefore snaps the
       width to two sites and the height to whole rows, each on its own,
       within 0.1% of 2:1.
     - medium
     - The generator snaps the width to two sites and the height to the
       nearest whole row, each on its own, and fails above a 0.1% ratio
       error, off the two-site grid or outside 53% +/- 0.005. Release 3.0's
       die is 2,470.08 x 1,236.06 um, 0.083% off 2:1, on the Metal1 to Metal5
       tracks.
     - run W4; the four outline cases of ``make check-floorplan-cases``

Defects of release 3.0 at the ports
-----------------------------------

RV1 to RV4 were found with input that the interface description allows. Each
is repaired at its cause, and each has a unit testbench case that fails on
release 3.0's RTL and passes on the repaired RTL (Jet-NWL runs, U1 and U2).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV1
     - Hops that end 64 enabled cycles apart, with one capture enable drop
       of 8 cycles in each, stop the simulation at the second hop start with
       the mixer's assertion, although the interface allows them and the
       data path keeps up. The assertion compared ``step`` with 64, and the
       schedule's last step is 63.
     - medium
     - The assertion accepts a hop start at step 63, the even-word write of
       carrier 7, or later. The step counter still rests at 64.
     - mixer and loop cases ``spacing`` and ``spacing_lanes3``: runs of
       64-cycle hops up to 13 in 16, every output bit for bit
   * - RV2
     - At four lanes, hops that end 65 or 66 enabled cycles apart, 1,043
       over every 16, bring the trigger of carrier 0's visit 1,015 cycles
       after carrier 7's, inside the 1,024-cycle visit. The running visit is
       restarted and carrier 7's result, peak and kind 1 word are lost in
       every block. Each visit was triggered at its own carrier's beat,
       which leaves the mixer at step 34 + 4\ *c*.
     - high
     - Every visit trigger and publish point is at the hop's slot point, the
       cycle after the mixer's strobe at the beat step of carrier
       ``NUM_CARRIERS`` - 1, so that triggers of consecutive slots are 16
       hops apart (20 at three lanes) and the interface's figures hold
       unchanged.
     - correlator scenarios ``lanes4_least``, ``lanes4_hops64`` and
       ``lanes3_least``: every result against the model and every visit's
       length; ``model/check_lanes.py`` at 128 cycles a sample
   * - RV3
     - One strong cell (300 LSB RMS) whose SSS-symbol window, a window half
       SSS and half PSS and its PSS window are found in that order. The
       loop tracks the SSS window and never locks, with ``CARRIER_TIMING``
       71 to 110 samples early, and the SSS unit captures the SSS window as
       a second cell and names cells that are not in the signal. The loop
       took only the first found result, and the SSS unit's same-cell test
       asked for one N_ID2 within 64 samples.
     - high
     - A stronger result within 137 samples of the track acquires again
       while the carrier is not locked, and the SSS unit takes a peak from
       137 samples before to 132 samples after a stronger one as a window of
       its cell whatever their N_ID2, the stronger giving target and N_ID2
       (mixer and loop chapter, Tracking rules; SSS unit chapter, Pending
       table).
     - mixer and loop cases ``strong_cell``, ``stronger_next``,
       ``stronger_far``, ``stronger_locked``; SSS unit cases ``strong_cell``,
       ``strong_armed``, ``apart200``, ``apart138``, ``apart137``; ``make
       check-model`` on the model
   * - RV4
     - ``rst_n`` falls between ``clk`` edges while a word waits. ``STATUS``
       [2] was ``rpt_valid``, which the reset clears at once, so its fall
       reached ``s_axi_rdata`` [2] through the read mux with no ``clk``
       register between and no constraint on the path.
     - medium
     - ``STATUS`` [2] is read from ``report_waiting``, which takes
       ``rpt_valid``'s next value and is cleared by ``core_rst_n_sync``.
     - control unit testbench: a read at the next ``aclk`` edge returns 1,
       reads after the second edge return 0, a BIST entry, and 400 reads
       against ``rpt_valid`` with words coming and going

Defect of release 3.2 at the ports
----------------------------------

RV5 was found with input that the interface description allows. It is
repaired at its cause, and the SSS unit case that covers it fails on release
3.2's RTL and passes on the repaired RTL (Jet-NWL runs, U7).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV5
     - Three cells on one carrier at four lanes (identities 154, 192 and
       262 at 182, 1,242 and 3,735, 422 to 746 LSB RMS). The cell captured
       last finds both entries taken in the next half-frame and its peaks
       are dropped. Its window 35 samples after its PSS window comes after
       its capture is released and the next armed, takes the free entry as
       a new cell, and the capture names cell 52, which is not in the
       signal. A cell was known only through a waiting entry, the capture
       or the served record, and a dropped peak left none.
     - high
     - Each carrier keeps the target of its last dropped peak, compared
       without the modulo until it is fewer than 70 samples ahead. A peak
       that would take a free entry but lies from 137 samples before to 132
       after it is dropped, counted and becomes the record (SSS unit
       chapter, Pending table).
     - SSS unit cases ``three_cells`` and ``three_cells_carrier1``; ``make
       check-three-cells`` on the model

Review of the repairs
---------------------

RR1 to RR9 are the findings of the review of the documents of RV1 to RV4,
which worked the interface's closest spacings at three to six lanes, a peak
at the slot point of a 64-cycle hop, strong cells, noise, two cells 137,
138, 190 and 200 samples apart and the 24-bit wrap through the rules, partly
on the Python model. It did not read the RTL, run the top-level testbench or
look at timing and layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RR1
     - Cell A's PSS window at 1219 with metric 5,000, cell B's 200 samples
       later with 64,000, and B's SSS-symbol window at 1350 with 6,000. The
       SSS window lies within 137 samples of A's capture and is stronger,
       so A's capture moves to B and A is never identified.
     - high
     - A weaker peak in the span of a known cell (137 samples before to 132
       after its target) is merged before a stronger peak may take an entry,
       and a peak in the span of the position served last takes no entry
       outside it (SSS unit chapter, Pending table). A weaker cell is taken
       as a window of a stronger one only when its PSS window starts 137
       samples or less before or 132 samples or less after it. With a third
       cell or noise peaks on the carrier, the guard holds only while the
       stronger cell is the one served last (SSS unit chapter,
       Verification).
     - SSS unit cases ``weaker_first``, ``apart132`` and ``apart133``;
       ``make check-two-cells`` on the model
   * - RR2
     - ``rst_n`` falls inside the setup window of the first ``clk`` edge.
       ``report_waiting`` takes its next value from logic that the reset
       has just cleared, so it can be at either value after that edge.
     - medium
     - Stated in the interface description and the control chapter. It
       holds for every register that ``core_rst_n_sync`` clears, and a
       second stage would move every ``STATUS`` [2] read by one edge.
     - the control unit testbench's reads after the second edge
   * - RR3
     - A stationary cell on a visit boundary is found at lag 0 of the
       expected visit and at lag 63 of the visit before, one sample apart,
       with metrics that differ by noise. The neighbour was often stronger
       and acquired again, so lock came at the second half-frame in only 41%
       of 400 model runs.
     - medium
     - A stronger result also needs *e* and *e* + 4,800 outside -1 to 1.
     - mixer and loop case ``window_edge``
   * - RR4
     - The SSS detector's budget took 144 enabled cycles a decimated sample,
       while two 64-cycle hops give 128.
     - low
     - The budget and the SSS chapter's spacings are restated against the
       interface's Samples rule.
     - specification, Cycle budgets
   * - RR5
     - Hop spacing said that the last slot of a block is no exception to
       2 ``SLOT`` hops between triggers, while at three lanes slot 0 follows
       slot 5 after 28 hops.
     - low
     - The sentence gives the three-lane wrap.
     - specification, Hop spacing
   * - RR6
     - "A BIST entry clears it in the same way" left the edge of
       ``STATUS`` [2] open.
     - low
     - Entry edge 2, the edge after ``bist_active`` rises.
     - control unit testbench, BIST entry
   * - RR7
     - "Step 0 modulo 4 of the hop schedule is always free" is false at step
       12 of a configuration hop, the frequency read.
     - low
     - The exception is named.
     - specification, Context memory port
   * - RR8
     - With a threshold that noise passes in every visit, a track on noise
       is never missed and only moves by the stronger rule.
     - low
     - The mixer and loop chapter states that tracking needs a
       ``PEAK_THRESHOLD`` above the metric that noise reaches.
     - none
   * - RR9
     - The verification chapter kept the same-cell rule of one N_ID2 within
       64 samples.
     - low
     - Restated.
     - verification chapter
