Jet-NWL design review
=====================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. R1 to R12 are
the findings of that review, as recorded in the Jet-NWL plan review. R13 to
R16 are further faults of the plan, found by the same method afterwards. Every
fix below is part of the specification, the floorplan chapter or the
integration notes, and each row names the test or run that covers it.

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
     - bench runs with the enable falling and rising in, one cycle before and
       one cycle after an ``in_valid`` cycle, with drops of 1, 2 and 40
       cycles, checked against the model with zero latency spread
   * - R2
     - A drop while bin 4 is on the port holds ``bin_valid`` high, so the
       modem takes bin 4 once for every frozen cycle.
     - high
     - ``bin_valid`` stays live and loads the next valid ANDed with
       ``capture_en``, while the bin data stays frozen.
     - bench runs with drops of 1 and 5 cycles at bins 0, 7 and 15 and long
       drops at every hop offset, where the bin checker requires 16 valid
       beats a hop with indices 0 to 15 once each
   * - R3
     - ``bist_en`` rises mid-visit, the SRAMs are accessed on the edges around
       their BIST enable change, and after BIST the contents look like valid
       history and contexts.
     - high
     - ``bist_en`` holds the sample path in reset, the BIST unit keeps every
       memory enable low on the edges around each change, and the sample
       path restarts as after ``rst_n``.
     - the assertion in every SRAM wrapper, the control unit testbench's BIST
       run (entry while the core reads every memory, exit with an access
       pending), the bench's BIST run entering and leaving BIST mid-visit and
       during a freeze, and gate-level simulation from random SRAM contents
   * - R4
     - With the FIFO full and a registered ``rpt_ready`` of 1, 1, 1, 0 at the
       port, the modem takes one word twice and another is lost.
     - high
     - ``rpt_ready`` drives the output register's load enable and the FIFO
       read pointer in the same cycle, within 3.34 ns and reported as its own
       path group. A word that finds the FIFO full is dropped and counted.
     - the control unit testbench's report runs (random ready, and every
       source writing with the modem stalled), bench runs with ``rpt_ready``
       held low until the FIFO fills and then toggled at random, where the
       report checker requires every word once and in order and matches the
       drop count, and sign-off port timing
   * - R5
     - A capture armed for carrier 5 never completes after the carrier is
       disabled or ``aresetn`` acts, and after a retune a cell that was never
       found is reported.
     - medium
     - Each carrier has an epoch that changes on enable, disable, retune and
       ``aresetn``, and a change drops its pending peaks and aborts its capture.
     - bench runs that arm carrier 5 and then disable it, retune it or pulse
       ``aresetn`` during the wait, where carrier 2's cell is still reported
       and carrier 5 gives no SSS report
   * - R6
     - With NCO phase and frequency in one word, the loop's late write-back
       steps the phase back once a block, or the mixer's write loses a loop
       update.
     - high
     - Phase and frequency are separate words. The mixer alone writes the
       phase and the loop alone writes the frequency and loop words.
     - the mixer and loop unit testbench's frequency sweep, in which the loop
       changes a carrier's frequency at every visit across every offset of
       the mixer's slots, with NCO phase and mixer output matched to the model
       bit for bit
   * - R7
     - At three lanes a context swap of 16 accesses does not fit the 11 to 29
       cycles left in a slot, so later visits start late and read overwritten
       samples.
     - medium
     - The loop unit has two context register sets. The next context is
       fetched during a visit and the last one written back during the next.
     - the correlator unit testbench at three lanes and the closest sample
       spacing, and the sustained bench run at three lanes with six carriers,
       checking visit start times and every lag against the model
   * - R8
     - Eight carriers with frame-synchronized cells find their peaks in the
       same order every half-frame, and a first-come rule serves the same
       carrier every time.
     - medium
     - Carriers are served in turn from the carrier after the last one
       served, so each is served within eight half-frames (see also R13).
     - a bench run with eight frame-synchronized carriers of one cell each,
       all identified within nine half-frames, and one with staggered timing
   * - R9
     - At five or six lanes a window of four samples lacks the samples of the
       upper lanes, and ``ceil(64/N)*N`` lags give a second peak near a block
       edge.
     - medium
     - The window holds ``NUM_LANES`` samples and is preloaded whole, and lags
       beyond the 64th are masked in the last round.
     - the model's lane schedule check at three to six lanes (64 lags a visit,
       64-cycle rounds), and the bench's three-lane run
   * - R10
     - With balanced clocks, hold into the SRAM data, mask and address pins
       fails by up to 0.74 ns at the slow corner over some 900 pins, and a
       repair at the fast corner alone leaves it failing.
     - high
     - SRAM clock pins lead their registers by 0.3 to 0.5 ns, one delay cell
       per switching SRAM input is in the area estimate, and hold repair
       loads both corners (floorplan chapter, SRAM clock lead).
     - sign-off items hold/func/slow_1p08V_125C and
       hold/shift/slow_1p08V_125C, and a minimum-delay report to every SRAM
       input at the slow corner after each clock tree run, kept in the run
       records
   * - R11
     - With the buffer read every cycle, each mixer write stalls a visit, so a
       visit takes 1,040 cycles at four lanes and the throughput figure is
       undefined.
     - medium
     - Each 64-cycle round reads 63 samples and leaves one free cycle, the
       mixer's writes wait for it in a two-entry register, and
       ``block_cycles`` counts the correlator's visits and swaps.
     - the correlator unit testbench, which requires a buffer read in every
       cycle but the last of each round and every prefetch to end before its
       trigger, and the sustained bench run, which prints
       ``FIGURE block_cycles`` and requires every visit to take exactly 1,024
       cycles (1,408 at three lanes)
   * - R12
     - Read as the planned size, the limit of 62,000 cells lets synthesis grow
       to three times the estimate before the size check fails.
     - not adopted
     - The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The planned size stays about
       31,000 placed cells, with ``NUM_LANES`` set after the first synthesis
       to come nearest it.
     - the project's own count of placed cells against 31,000 in every run
       record
   * - R13
     - Two cells on one carrier share one pending peak. If a new peak
       replaces the old, the second cell's peak, some 334 samples later,
       replaces the first before its capture near 4,732 samples on, and the
       first cell's next peak then replaces the second, so neither is
       identified. If the stronger peak is kept, the weaker cell is never
       served.
     - high
     - Each carrier holds several pending peaks, told apart by PSS sequence and
       by position modulo 4,800. A pending peak is never replaced, and within
       the carrier's turn the peak served least recently goes first. A peak
       that finds the table full is dropped and counted in ``PEAK_DROPS``.
     - a bench run with two cells of different PSS sequences on one carrier,
       both identified, and a run that fills the pending table and checks
       ``PEAK_DROPS``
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
     - the mixer and loop unit testbench with one carrier enabled, whose loop
       state must match the model at every visit, and with a retune just
       after a visit, whose new frequency must hold
   * - R15
     - A reset of one domain alone changes registers that the other, running
       domain samples as single-cycle paths. ``aresetn`` clears the register
       file asynchronously under the core's capture, and ``rst_n`` does the
       same to status that the live AXI slave reads.
     - high
     - Registers read by the other domain are cleared by a copy of their own
       domain's reset that is synchronous to their clock. The copy that
       asserts at once only blocks port handshakes.
     - the control unit testbench's reset runs (``rst_n`` alone in
       mid-traffic, and an access in the first cycle after each reset), bench
       runs that pulse each reset alone in mid-traffic, and the sign-off check
       of clock-domain crossings
   * - R16
     - Paths between ``clk`` and ``aclk`` were signed off with no allowance for
       skew between the two clock pins. A chip with 3 ns of separate clock
       delay and 5% variation delivers ``aclk`` 0.15 ns late, which turns zero
       hold slack into -0.10 ns.
     - high
     - The pin skew is bounded at 0.15 ns either way, added to the setup and
       hold uncertainty of every path between the two clocks, and the chip
       must check it at every corner (integration notes, Clock pin skew).
     - sign-off items setup/func and hold/func at every corner with the
       constraints' crossing uncertainty, and the chip's own timing check
