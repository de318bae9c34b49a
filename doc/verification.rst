Verification
============

The top-level testbench drives ``jet_nwl`` only through its ports and checks
everything that leaves them against the whole-engine model. It was written
from the specification, the interface description and the unit chapters, not
from the RTL. The model chain in ``model/jet_nwl/engine.py`` feeds every
counted sample through the unit models in the order of the data path, and
``model/make_cases.py`` replays each run cycle by cycle, as the testbench will
drive it, to write the run's stimulus and expected results into
``tests/cases/bench/``. The testbench reads those files and has no model of
its own.

Testbench
---------

``tb/jet_nwl_tb.sv`` holds the design as ``dut`` and the harness beside it.
``tb/jet_nwl_lanes3_tb.sv`` is the same harness around ``jet_nwl`` with
``NUM_LANES`` = 3. The harness is split into four modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``jet_nwl_harness``
     - clocks, resets, sample driver, capture enable, BIST port, event player
   * - ``jet_nwl_axi_master``
     - AXI4-Lite master on ``aclk``, with ``aresetn``
   * - ``jet_nwl_bin_check``
     - bin order, bin values, freeze rule and latency
   * - ``jet_nwl_report_check``
     - modem model for ``rpt_ready`` and the report scoreboard

``clk`` and ``aclk`` come from one process, and ``aclk`` rises with every
second rising edge of ``clk``. The period is taken from ``+period_ns``. Every
input on ``clk`` changes on the falling edge and every output is sampled on
the rising edge, so asynchronous reset assertion is seen as the chip would
see it. AXI inputs change on the falling edge of ``clk`` in the low half of
``aclk``.

The sample driver sends 1,024 samples in 9,333 cycles, 9 or 10 cycles apart,
or one every 9 cycles at the closest spacing. Sample *n* of the front end is
frame position *n* modulo 153,600 of the run's capture. A sample presented
while ``in_capture_en`` is low is lost, as it is for the front end, and
between samples ``in_i`` and ``in_q`` carry a pattern that must be ignored.

Each run is a list of events at stated cycles: enable changes, resets,
``test_mode`` changes, BIST entry and exit and BIST requests, modem modes,
register writes and checked reads, and the start and end of a checked
segment. Register accesses run in order, each when the one before has ended,
and an access that starts more than 300 cycles after its stated cycle fails
the run, because the model's timing of that access would no longer hold.

Captures
~~~~~~~~

``model/jet_nwl/scenario.py`` synthesizes the 15.36 Msps input. A cell is the
SSS and PSS symbols of its N_ID1 and N_ID2, built from the sequences of the LTE
physical channels specification, in the last two symbols of slots 0 and 10 of
a 10 ms frame (normal cyclic prefix, 62 subcarriers around an unused DC at
15 kHz spacing). It is placed at the centre of a bin plus an offset that is a
multiple of 100 Hz, so the capture repeats exactly every frame. Outside these
bursts the capture is noise from a hash of the frame position, and the sum is
rounded and saturated to 12 bits. The case file holds only the bursts, and
the harness computes the noise with the same hash.

.. list-table::
   :header-rows: 1

   * - Capture
     - Cells
   * - 0, staggered
     - one cell in each odd bin, PSS 1,300 samples apart; spare cells in bins
       2 and 12 for retuning; a second cell in bin 13, strong enough to clip
       the input and saturate its bins
   * - 1, synchronized
     - one cell in each odd bin, all with the same frame timing
   * - 2, aborts
     - the cells of the SSS abort run at the positions given there, the third
       of carrier 2 placed 3 kHz off its carrier's NCO
   * - 3, staggered alone
     - the eight cells of capture 0 and no others

The eight carriers are configured on bins 1, 3, 5, 7, 9, 11, 13 and 15, with
NCO frequencies that remove most of each cell's offset and leave the rest to
the loop.

Checks
------

Bins
~~~~

Every hop must give 16 valid beats with indices 0 to 15 in order. Its bins are
folded into a 32-bit signature (FNV-1a over the words ``{bin_q, bin_i}``),
which is compared with the model's. The fold is invertible in each word, so a
hop that differs from the model in a single word always fails. A bin that is
valid at an edge must follow an enabled cycle, which is the freeze rule of
``bin_valid`` seen at the port.

The bin latency of a hop counts enabled cycles from the edge that takes its
last sample into the port register to the edge that loads its bin 15 onto the
port. An enabled cycle is one after which the registered ``in_capture_en`` is
high, so the count does not change with capture-enable drops. Every hop must
have the latency of the model's filter bank (49 cycles), and each run that
streams bins prints ``FIGURE bin_latency`` once.

Reports
~~~~~~~

Report words are checked per kind, in the model's order. The order between
kinds is free. With the modem ready at random, every word must arrive once and
none may be missing. In the back-pressure run, words may be missing, but those
that arrive must keep their order and never repeat, and ``REPORT_DROPS`` must
equal the number missing.

Registers
~~~~~~~~~

Status registers are read where they cannot change for at least 1,500 cycles,
between a visit's result and the carrier's next configuration point, and are
compared with the model. The case generator refuses a run in which a carrier
write comes within 300 cycles of that carrier's configuration point, or a
status read comes near a change, because the model applies writes at sample
boundaries and the core at its configuration points.

Some expected values are taken from the specification rather than from the
model. The epoch of a carrier must change at its configuration point after a
write to ``CARRIER_CFG``\ *c* or after ``aresetn``, and ``CARRIER_CELL`` must
hold the identity of the cell in the capture. The generator prints every place
where the model disagrees with such a value, and the testbench holds the
design to the specification there.

Segments and resets
~~~~~~~~~~~~~~~~~~~

A reset or a BIST entry ends a segment. The hops and words that the model
produced at least 300 and 2,000 cycles before the end are required, and later
ones may be cut off by the reset. No bin or report word may appear between
segments, and ``bin_valid`` and ``rpt_valid`` must be low while ``rst_n`` is.
Both streams are judged from the second rising edge at which ``rst_n`` is low.
Every run holds ``rst_n`` low from time zero, so a netlist that starts in a
random state clears its registers only at the first edge, and its outputs at
that edge still show the start state.
The next segment starts with the model restarted from reset and the register
file as it was, at the edge after the core leaves reset. A run ends with
the samples stopped and 4,000 cycles to drain, after which every word is
required.

Runs
----

The sign-off configuration runs the first eight runs below on the RTL. The
two runs over nine half-frames take about 5.8 million cycles each, far more
than the sign-off bench can spend, and the three-lane run needs its own top,
so these three are run separately. Every run but ``workload``, ``carrier_changes``
and the long ones sets the peak threshold to 2, so nearly every visit reports
and the report path is checked through drops, resets and BIST.

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 24

   * - Run
     - Cycles
     - Stimulus and checks
     - Covers
   * - ``workload``
     - 91,000
     - eight carriers for nine blocks; ``BLOCK_CYCLES`` between 8,192 and
       8,343 (visits plus the stated worst prefetch and swap cycles), printed
       as ``FIGURE block_cycles``; the power workload
     - R11, throughput
   * - ``capture_drops``
     - 66,000
     - 74 drops of ``in_capture_en``: falling and rising in the same cycle as
       ``in_valid``, one before and one after, at every hop offset; 1, 2, 5,
       40, hundreds and 2,500 cycles; 1 and 5 cycles while bins 0, 7 and 15
       are on the port
     - R1, R2
   * - ``resets``
     - 141,000
     - ``rst_n`` alone in mid-visit, with a sample and a report transfer on
       the first edge after the core leaves reset; ``STATUS`` in reset and
       the register file kept; ``aresetn`` alone, with a read in the first
       cycle after it; every carrier's epoch changed after ``aresetn``;
       ``aresetn`` again with ``test_mode`` high and ``scan_en`` low, where
       the synchronizers are transparent
     - R15
   * - ``report_backpressure``
     - 99,000
     - peak threshold 2, so every visit reports; ``rpt_ready`` held low until
       ``REPORT_DROPS`` shows the FIFO full, then one-cycle pulses and gaps
     - R4
   * - ``carrier_changes``
     - 124,000
     - every register address after reset, byte strobes, read-only and
       unused words; retunes to other bins, disable and enable, a retune just
       after a visit, two writes of one value; epochs, states and latency
       unchanged
     - R14, R5
   * - ``loop_drift``
     - 128,000
     - carrier 0 alone for four blocks, state read after every visit, then all
       eight with their own ``CARRIER_DRIFT``; spacing changed every block so
       the loop's writes sweep the mixer's slots; every visit reports, so the
       mixer output is checked through the correlation; ``PEAK_DROPS`` with
       the pending table overflowing on noise peaks
     - R6, R13, R14
   * - ``bist``
     - 128,000
     - BIST entered mid-visit and every word of all eight SRAMs written with
       a pattern; each word of the two 64-word history memories written on
       one port and read back on the other, then the reverse, at addresses
       up to 255, so that a write above word 63 is read below it and the
       reverse; the sample path restarted from the edge after it leaves
       reset; entered and left again during a freeze
     - R3
   * - ``sss_abort``
     - 910,000
     - carrier 7 armed when ``aresetn`` acts, carrier 5 disabled with a peak
       waiting, carrier 6 armed and retuned; the three cells of carrier 2 (one
       of each PSS sequence) identified afterwards, and no SSS report for 5, 6
       or 7; loop shifts of zero, and carrier 2 alone from block 85 to block
       89 (see Mutants)
     - R5, R13
   * - ``frame_sync``
     - 5,779,000
     - eight frame-synchronized cells; every identity within nine half-frames
       of the first PSS, checked in ``CARRIER_CELL`` against the capture
     - R8
   * - ``frame_staggered``
     - 5,775,000
     - as ``frame_sync``, with the eight cells' PSS 81 decimated samples
       apart
     - R8
   * - ``lanes3``
     - 98,000
     - three-lane top, six carriers at the closest spacing; ``BLOCK_CYCLES``
       between 8,448 and 8,532, every lag and report against the model
     - R7, R9

The upper bound of ``lanes3`` is its visits with 48 prefetch and 36 swap
cycles, 3 cycles below the specification's worst total at three lanes
(Correlator work per block), so a run within the specification can fail it.

Results
-------

The table gives the eleven runs on the current RTL in the simulator, three
runs side by side on one thread each, with their wall time (run U7). The
expected register reads and report words of the events files follow the
model (``model/refresh_reads.py`` renews them without changing a write,
enable, reset or cycle), while the bin and signal files and the testbench
stay locked. The sign-off bench runs the eight four-lane cases other than
``frame_sync`` and ``frame_staggered``. The block cycle figures of
``workload`` and ``lanes3`` are those of the specification, Correlator work
per block.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 58

   * - Run
     - Result
     - Seconds
     - Figures and misses
   * - ``workload``
     - pass
     - 2
     - ``FIGURE block_cycles`` printed, ``bin_latency`` 49
   * - ``capture_drops``
     - pass
     - 2
     - ``bin_latency`` 49 through every drop
   * - ``resets``
     - pass
     - 3
     - every carrier starts a new epoch after ``aresetn``, with its
       configuration written back before its configuration point, and the
       register file resets and takes writes with ``test_mode`` high
   * - ``report_backpressure``
     - pass
     - 3
     - 63 words received in order, 8 dropped, ``REPORT_DROPS`` 8
   * - ``carrier_changes``
     - pass
     - 3
     - two writes of one value to ``CARRIER_CFG``\ 4 start exactly one epoch
   * - ``loop_drift``
     - pass
     - 3
     - ``PEAK_DROPS`` 5
   * - ``bist``
     - pass
     - 3
     - 320 BIST reads checked, 272 of them on the history memories
   * - ``sss_abort``
     - pass
     - 23
     - all three cells of carrier 2 identified, the third with SSS metric
       199; ``PEAK_DROPS`` 1
   * - ``frame_sync``
     - pass
     - 118
     - all eight identities, the last 8.0 half-frames after the first PSS
   * - ``frame_staggered``
     - pass
     - 114
     - all eight identities, the last 8.1 half-frames after the first PSS;
       all eight carriers lock
   * - ``lanes3``
     - pass
     - 2
     - ``FIGURE block_cycles`` printed

Sign-off run F16 on release 3.3 took 97.6% of lines and 97.0% of branches
over the eight sign-off runs, which the sign-off command timed at 14.0 s
together against a budget of 40 s. A copy of
the history wrapper that folds ``bist_addr`` bits 7 and 6 into bits 5 and 4
fails 272 of the ``bist`` run's reads.

``frame_staggered`` is the run that needs the same-cell rule of the SSS unit
(SSS unit chapter, Pending table). The visit before the one that finds carrier
7's PSS ends its windows 24 samples short of it. Its best window starts 38
samples before the PSS and holds the end of the SSS and the start of the PSS,
and in every other half-frame its metric (4,937) passes the reset threshold
(4,096). The SSS unit takes that window as one of the PSS peak's cell, so the
PSS peak (metric 11,842) takes the entry and
carrier 7 is captured at its PSS window (39,128) at its first turn and
identified at decimated sample 39,247. The loop's stronger rule likewise moves
carrier 7's track from the partial window to the PSS window, and the carrier
locks.

Not run here: the bench on synthesized or routed netlists. No sign-off run
reaches a change of lock, which takes three hits of one cell over two
half-frames, so kind 3 words are checked only in ``frame_sync`` and
``frame_staggered``, and neither has a drop of the capture enable. No bench
run holds its hops at the least spacings of the interface description, which
are checked only in the unit testbenches (the mixer and loop cases
``spacing`` and ``spacing_lanes3``, and the correlator scenarios
``lanes4_least``, ``lanes4_hops64`` and ``lanes3_least``).

Unit testbenches
----------------

Each unit chapter describes its own testbench and cases under
Verification. ``make unit`` runs the five below with the simulator, one run
each, at the default of four lanes.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Modules
     - Checked against
   * - ``filter_bank_tb``
     - ``nwl_input``, ``nwl_pfb``, ``nwl_fft16``, ``nwl_bin_out`` and both
       history wrappers
     - every bin and its latency from the model's vectors, and every history
       access against the reference below
   * - ``control_tb``
     - ``nwl_axi_regs``, ``nwl_report``, ``nwl_bist`` and all eight SRAM
       wrappers
     - the register script and report vectors of the model, and the BIST
       port against the interface description
   * - ``correlator_tb``
     - ``nwl_corr``, its lanes and the carrier buffer wrappers
     - the model's visit results, peaks and report words
   * - ``mixer_loop_tb``
     - ``nwl_mixer``, ``nwl_loop`` and the ``u_ctx`` wrapper
     - the model's decimated samples, context writes and report words
   * - ``sss_tb``
     - ``nwl_sss`` and the ``u_sss`` wrapper
     - the model's report words, ``CARRIER_CELL`` and ``peak_drops``, and
       the cells that each carrier must name

Every testbench ends with ``$finish`` after it prints ``BENCH FAIL``, so the
simulator exits with 0 on a failure. ``make unit`` therefore keeps each log
under ``build/unit`` and stops when a log lacks ``BENCH PASS`` or holds
``BENCH FAIL``. It was seen to stop on a copy of ``nwl_pfb`` whose history
writes land one hop late.

On the current RTL ``make unit`` passes all five. The other lane counts are run by
hand with the ``NUM_LANES`` parameter: the correlator at 3, 5 and 6 lanes,
and the mixer and loop and the SSS unit at 3 lanes all pass.

Model check
~~~~~~~~~~~

``make check-model`` runs ``tests/cases/strong_cell/check.py`` outside CI. It
builds one LTE cell, its PSS and SSS with the normal cyclic prefix and
nothing else, at 300 LSB RMS over the two symbols with 3 LSB RMS of complex
noise, on bin 3 with no frequency offset and its PSS window at decimated
sample 141 modulo 4,800. The whole-engine model takes 200 blocks of samples
with carrier 0 enabled on bin 3 and every other register at its reset
value. A run fails unless ``CARRIER_TIMING``\ 0 ends within one sample of
the next PSS window, the carrier is locked, and at least one kind 2 word
comes and every one names the cell. The check runs cells 96, 409, 270 and
112 at four and at three lanes and cell 96 once at 160 LSB RMS, on four
processes. All nine runs pass in 33 s, each with ``CARRIER_TIMING``\ 0 at
14,541 and kind 2 words at 4,941 and 9,741.

History checks
~~~~~~~~~~~~~~

The filter bank testbench keeps its own copy of each history memory in 256
words, indexed as the 256-word map had it, so that word 4\ *h* + *g* of
``u_hist0`` holds sample 8\ *h* + 2\ *g* and that of ``u_hist1`` sample
8\ *h* + 2\ *g* + 1, with *h* the hop number mod 64. The copy is filled from
the samples that ``nwl_input`` passes on, at the engine cycles of the filter
bank schedule (Filter bank and FFT, Filter bank schedule), and it does not use
the design's addresses. A word of the copy is written again 512 samples
later, far beyond the 127 samples that a branch reaches back.

The testbench follows the engine from each hop's last sample for 32 enabled
cycles. In each cycle it requires exactly the accesses of the schedule: a
write on port A of both memories at tap 0, a read on all four ports at a tap
*j* of hop *m* with *m* ≥ 2\ *j*, and nothing otherwise, in reset or in a
frozen cycle. For every read it finds the sample that each port must return.
Ports A and B of ``u_hist1`` feed MAC units 0 and 1, and those of ``u_hist0``
units 2 and 3. A unit that computes branch *p* reads sample
*s* − *p* − 16\ *j*, with *s* = 8\ *m* + 7 for groups 0 and 1 and
8\ *m* + 15 for groups 2 and 3, which compute branches 8 to 15 of the next
hop. After the edge that takes the read, each macro output must equal the
copy's word of that sample, and the word must have been written since reset.
A word that the design overwrites before its last read, or writes at another
address, returns another sample and fails.

.. list-table::
   :header-rows: 1

   * - RTL of ``nwl_pfb``
     - Result of ``filter_bank_tb``
   * - release 3.0
     - pass: 417 hops through 4 resets, 1,668 group writes and 11,048 reads
       of four ports checked
   * - write address one hop later (+4)
     - fail: 46,515 errors, from the first read in hop 2
   * - address bit 5 dropped, a 32-word history in which hop *h* + 8
       overwrites the words of hop *h* before its reads of tap 4
     - fail: 27,410 errors, from hop 8, tap 4

The two faulty copies were simulated without the overwrite assertion of
``nwl_pfb``, so that only the testbench could see them. Which port of a
memory reads which of its two samples is taken from the RTL, because the
filter bank chapter does not fix it. A swap of ports A and B would pass this
check and fail the bin comparison.

The overwrite assertion and the tags that it reads stand in ``nwl_pfb``
behind ``ifndef SYNTHESIS``, the only such block in the RTL, so that
synthesis never sees the 64 tag words. The wrapper's assertion covers a read
of the word that the other port writes. No assertion covers both ports
writing one word in a cycle. The filter bank writes on port A alone, and the
BIST unit drives one port at a time.

The control testbench writes, for each history memory, each port and *k* from
1 to 3, one word *a* at *a* + 64\ *k* and reads it back at *a* on both ports,
then writes it at *a* and reads it back at *a* + 64\ *k* on both ports. Four
words written earlier are read afterwards to show that no other word changed.
A copy of the wrapper that folds ``bist_addr`` bits 7 and 6 into bits 5 and 4
fails 48 reads.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and a run that fails or hangs catches a mutant. The first check
on this bench caught 20 and 17, and the stimulus below was added for the
survivors.

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - First check
     - Now
   * - all modules
     - 26 of 30
     - 20 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 17 of 20
     - 17 of 20

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Mutant
     - Stimulus
     - Seen at the ports
   * - ``nwl_reset_sync.sv`` line 28, the AXI register reset held in test
       mode
     - ``resets``: ``aresetn`` pulsed with ``test_mode`` high and ``scan_en``
       low, then the configuration written back and read
     - ``PEAK_THRESHOLD`` keeps its reset value
   * - ``nwl_sss_index.sv`` line 10, bit 2 of m0 stuck at 0
     - ``sss_abort``: carrier 2's cells have N_ID1 3, 101 and 161, whose m0
       (3, 14, 21) and m1 (4, 18, 27) set and clear every bit
     - kind 2 words, ``CARRIER_CELL``\ 2
   * - ``nwl_sss_coeff.sv`` line 11, bit 12 of the imaginary part stuck at 0;
       ``nwl_sss_twiddle.sv`` line 10, bit 5 of the imaginary part stuck at 1
     - ``sss_abort``: carrier 2's third cell is 3 kHz off the NCO, which turns
       its SSS against its PSS by about 77 degrees, so its SSS metric is 199
       and moves with any error of the tables
     - metric of the third kind 2 word
   * - ``nwl_cordic_angle.sv`` line 77, bit 11 of ``y - x_shift`` stuck at 1
     - ``sss_abort``: ``LOOP_GAINS`` 0 from the first ``aresetn``, so the
       change of angle of carrier 2's tracked PSS over a half-frame moves its
       NCO unscaled
     - later kind 1 and kind 2 words of carrier 2
   * - ``nwl_sss.sv`` line 513, capture writes without their sample, busy and
       complete terms
     - ``sss_abort``: carrier 2 alone from block 85 to block 89, so the mixer
       presents its samples back to back through its first capture
     - the first kind 2 word
   * - ``nwl_report.sv`` line 75, an SSS word not written to FIFO entry 13
     - ``sss_abort``: a cell on carrier 0 adds one kind 1 word, so carrier 2's
       third identity is the fourteenth word since reset
     - the third kind 2 word

Carrier 2 alone through all three captures hid a mutant of the same capture
writes (``nwl_sss.sv`` line 515) that the first check had caught, so carriers
3 and 4 are enabled again before the second capture.

Six mutants survive in run F2, and the same six in the CI run of release
1.2's sources, whose line numbers the table gives. Four change no output, one
changes only the time of an internal fetch, and one needs runs that the bench
cannot spend.
The check on the sources of release 3.0 catches 27 of 30 and 17 of 20 again,
with the same six survivors, in 545 s on three threads. The one mutant drawn in
the new history wrapper (the BIST switch of port B's write data) is caught by
``bist``.
Since the SSS pending table became packed arrays (commit 6064fa7) the draw no
longer holds the SSS mutant of ``served_match`` that survived run M2, and held
a loop mutant, ``next_in_pend`` stuck at 1, in its place, which only delays a
fetch inside the visit. The check on release 3.3's sources (run F16) catches
27 of 30 and 17 of 20 again. Its draw no longer holds that loop mutant and
holds, in its place, the carrier test of the clock gate that loads carrier
1's dropped record in the SSS unit. No top-level case lets carrier 1's
dropped record decide an insertion, so the locked cases cannot see it. The
SSS unit case ``three_cells_carrier1`` fails on it (``peak_drops`` unknown,
3 reports of 9), while ``three_cells`` on carrier 0 passes.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Mutant
     - Draw
     - Reason
   * - ``nwl_fft16.sv`` line 74, bit 0 of the operand of
       ``shifted > 18'sd32767`` inverted
     - all
     - No effect. The compare holds exactly when ``shifted`` is at least
       32,768, an even number, and inverting bit 0 never moves a value across
       it.
   * - ``nwl_corr_metric.sv`` line 196, ``s2_square_i[31]`` stuck at 0
     - all
     - No effect. The square of a 16-bit two's complement value is at most
       2\ :sup:`30`, so bit 31 is never set.
   * - ``nwl_sss.sv`` line 473, ``scan_carrier == 1`` inverted in the
       enable of ``g_slot[1].g_used.u_gate_dropped``
     - all
     - The locked cases never need carrier 1's dropped record. With the
       mutant, carrier 1's record takes the targets of every other
       carrier's drops and never its own, which the SSS unit case
       ``three_cells_carrier1`` shows.
   * - ``nwl_fft16.sv`` line 92, ``quad_written`` set in every cycle
     - control
     - No effect from reset. ``br_pos`` is reset to zero and otherwise holds
       the quad of the last branch group, which that group's valid has
       already marked. The early mark of quad 0 is overtaken by group 0 of
       hop 0, which writes the quad at the edge that starts the transform.
   * - ``nwl_sss_detect.sv`` line 420, ``issuing`` kept high in ``CORRELATE``
     - control
     - No effect at the ports. Up to three more terms of m = 30 are issued
       after the last term of each parity. They reach the accumulator after
       that parity's result is taken and are cleared by the next first term,
       and their reads of ``u_sss`` reach no output. No capture write waits
       behind them, because a capture is complete while its detector runs.
   * - ``nwl_loop.sv`` line 691, ``loop_rpt_valid`` loaded in frozen cycles
     - control
     - It repeats or loses a kind 3 word only when the capture enable falls
       in the cycle of the loop's commit or in the cycle after it. No
       sign-off run has a kind 3 word (see Results).

Revision 1
----------

Revision 1 adds ``PARAMS`` [11:8] and ``STATUS`` [2] (interface description,
Revisions), and the testbench checks both. The cases were written by the
model of revision 0, so the testbench puts the revision into the ``PARAMS``
value that a case expects, and checks ``STATUS`` [2] against a monitor of its
own rather than the model. The ``bist`` case of release 3.0 was written by
the model of revision 1 and already expects 0x184.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
   * - ``PARAMS``
     - every read with the case's [7:0] and revision 1 in [11:8], 0x184 at
       four lanes and 0x163 at three
   * - ``STATUS`` [2]
     - every read with ``rpt_valid`` as the monitor saw it after the ``clk``
       edge before the ``aclk`` edge that loaded ``s_axi_rdata``, and bits
       31 to 3 of the testbench's own reads with zero
   * - unit testbench
     - ``PARAMS`` at four and three lanes, and ``STATUS`` [2] read four times
       with ``report_waiting`` held at 1, held at 0, and changing 0 to 1 to 0
       and 1 to 0 to 1 around the loading edge
   * - unit testbench, ``STATUS`` [2] from the report FIFO
     - back-to-back reads with words coming and going at random, each against
       ``rpt_valid`` before the ``aclk`` edge that raised ``rvalid`` (257
       reads of 1, 144 of 0, 33 at a change on the ``clk`` edge before the
       load); with a word held, ``rst_n`` falling 1 ns and 7 ns after the
       ``clk`` edge before the load edge (1), 1 ns after the read is taken
       (0), later reads in reset and the first after it (0); a BIST entry
       whose core reset follows the ``clk`` edge before the load edge (1,
       then 0)

The testbench reads ``STATUS`` in planned episodes. Before each event it
lowers the peak threshold so that every visit reports, and holds
``rpt_ready`` low from 1,900 cycles before the event so that a word waits.
Each read must give the value that the episode was set up for, and an
episode that does not finish fails the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Episode
     - ``STATUS`` [2]
   * - ``resets``, ``bist``
     - before ``rst_n`` falls and before each BIST entry; after it; after
       the reset ends and before the first new word; with the first new word
       waiting, then drained
     - 1; 0; 0; 1, then 0
   * - ``resets``
     - before and after each of two ``aresetn`` pulses
     - 1 both times, 0 once released and drained
   * - ``capture_drops``
     - during the 2,500-cycle drop of the capture enable with a word
       waiting; after release, drained
     - 1; 0
   * - ``bist``
     - second BIST entry, during its freeze
     - 1
   * - ``report_backpressure``
     - every 16th read while the modem holds ``rpt_ready`` low, then after
       release once the port drains
     - the monitor's value, at least one 1; 0

Against the RTL of revision 0 (release 1.0.1), every run fails on ``PARAMS``
(0x84 where 0x184 is expected), ``resets`` fails six ``STATUS`` reads,
``bist`` four, ``capture_drops`` one and ``report_backpressure`` 206, and the
unit testbench fails six ``PARAMS`` reads and both reads that expect 1 once
the port is added. The reads that expect 0 cannot fail on revision 0, whose
bit is always 0. A variant with the bit tied to 1 fails them in all four runs,
and one that samples ``report_waiting`` a ``clk`` edge late fails the two edge
reads of the unit testbench.

Not covered: the capture enable is dropped with a word waiting only once,
because words start late in ``capture_drops``. ``sss_abort`` runs at the
default threshold, where words are too rare for a check around its
``aresetn``. The top-level monitor rarely meets a change of ``rpt_valid`` at
the loading edge, which the unit testbench covers. The model keeps a queue
of words not yet taken, with no depth or drops, and no case relies on it.

Running
-------

The cases are written by ``python3 model/make_cases.py`` (all runs, about a
minute and a half) or with run names as arguments. They must be written again
whenever a unit model changes. A run is started from the project's root with
``+test=NAME`` and passes when its last line is ``BENCH PASS``. The harness
runs ``clk`` at 7.142 ns unless ``+period_ns`` gives another period. The
workload run for power takes ``+period_ns`` from the ``clk`` period in
``design.json`` (6.25 ns). The sign-off configuration lists the eight sign-off
runs. ``frame_sync`` and ``frame_staggered`` are built and run as they are, and
``lanes3`` with ``jet_nwl_lanes3_tb`` as the top.
