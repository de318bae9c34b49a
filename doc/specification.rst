Jet-NWL specification
=====================

Jet-NWL is the LTE network-listen engine of a small-cell radio SoC. It takes
the digital front end's 15.36 Msps complex capture, splits it into 16 bins,
brings up to eight carriers to baseband, searches each carrier for the primary
and secondary synchronization signals (PSS and SSS), tracks the cells that it
finds and reports them to the modem. It is one flat hard macro on IHP SG13G2
with eight SRAM macros, closed at the slow corner (1.08 V, 125 C) and for
hold at the fast corner. Releases 1.0.1 to 1.3 close at the requirements'
140 MHz, and release 1.3 also closes at 160 MHz.

The ports and registers are specified in the interface description. Each unit
is specified in a chapter of its own, listed under Units. This specification
gives what passes between the units and the budgets that they share.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``clk``
     - 140 MHz, 7.142 ns (releases 1.0.1 to 1.3), or 160 MHz, 6.25 ns (from
       release 1.3)
   * - ``aclk``
     - 70 MHz, 14.284 ns, or 80 MHz, 12.5 ns, ``clk`` divided by two outside
       the block, rising edges aligned at the pins
   * - input sample rate
     - 15.36 Msps, at least 9 cycles between samples (9.11 on average)
   * - hop
     - 8 input samples, at least 72 cycles at the port
   * - bin rate
     - 1.92 Msps per bin, 16 bins a hop
   * - decimated sample
     - one per carrier every second hop, 0.96 Msps
   * - block
     - 64 decimated samples, 128 hops, 1,024 input samples, 9,333.3 cycles
   * - half-frame
     - 4,800 decimated samples (5 ms)

All cycle counts in this specification are enabled cycles of ``clk`` (see
`Capture enable`_). The table gives them at 140 MHz, the clock at which the
samples come closest in cycles. At 160 MHz the same rates leave more cycles
between samples (10.42 on average) and give a block 10,666.7 cycles, so the
least spacings and the block budgets below are met with more room.

``NUM_LANES`` sets the correlator width, from 3 to 6. The number of carriers
``NUM_CARRIERS`` is 8 for four lanes or more, and 6 for three lanes. The slot
spacing ``SLOT`` is 8 decimated samples for four lanes or more, and 10 for
three lanes.

Data path
---------

Samples enter through the input unit, which registers them at the west edge.
The filter bank writes each counted sample into the history SRAMs and, once a
hop's eighth sample has arrived, computes 16 branch outputs, four at a time.
The FFT transforms them into 16 bins, which stream out at the east edge with a
fixed latency and also feed the mixer. The mixer rotates each enabled
carrier's bin by that carrier's NCO, decimates by two and passes the result to
the correlator, which writes it into the carrier buffer.
The correlator visits one carrier at a time and tests the three PSS sequences
at 64 lags a visit. Peaks go to the SSS unit, which captures the next
half-frame's SSS and PSS symbols and finds the cell identity and frame timing,
and to the loop unit, which tracks each carrier's frequency and timing. Report
words from the correlator, the SSS unit and the loop unit are merged into a
FIFO at the east edge.

Unit boundaries
~~~~~~~~~~~~~~~

Every signal below is on ``clk`` and belongs to the core, except where noted.
Complex values of 16 bits are packed as one 32-bit word with I in bits 15 to 0
and Q in bits 31 to 16, in two's complement. Per-carrier signals are packed
arrays indexed by carrier (``carrier_epoch[7:0][3:0]``).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Meaning
   * - input
     - all core units
     - ``capture_en``
     - the registered ``in_capture_en``; freezes the sample path
   * - input
     - filter bank
     - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - a counted sample (``in_valid`` and ``in_capture_en`` high in the same
       cycle at the port)
   * - filter bank
     - FFT
     - ``br_valid``, ``br_first``, ``br_pos[3:0]``, ``br_data[127:0]``
     - four branch outputs, one 32-bit word each; ``br_data[31:0]`` goes to
       FFT input ``br_pos`` and the other three words to inputs ``br_pos`` + 4,
       + 1 and + 5; ``br_first`` marks group 0, after which the transform of
       the hop can start
   * - FFT
     - bin output, mixer
     - ``fft_valid``, ``fft_index[3:0]``, ``fft_data[31:0]``
     - 16 bins a hop, bin 0 first, in 16 consecutive enabled cycles
   * - mixer
     - correlator, SSS
     - ``mix_valid``, ``mix_carrier[2:0]``, ``mix_data[31:0]``,
       ``mix_dsn[23:0]``, ``mix_first``
     - one decimated sample of one carrier; ``mix_dsn`` is the global
       decimated sample number; ``mix_first`` marks the first sample of a new
       epoch of that carrier
   * - mixer
     - correlator
     - ``mix_slot``, ``dsn[23:0]``
     - the slot strobe, high for one enabled cycle in every odd hop with the
       beat of carrier ``NUM_CARRIERS`` - 1, whether or not that carrier is
       active, and the decimated sample number of the hop (see Carrier
       visits)
   * - mixer
     - correlator, loop, SSS
     - ``carrier_active[7:0]``, ``carrier_epoch[7:0][3:0]``
     - the configuration in force in the core, per carrier
   * - mixer
     - loop
     - ``mix_ctx_men``, ``mix_ctx_wen``, ``mix_ctx_addr[5:0]``,
       ``mix_ctx_din[63:0]``
     - the mixer's request for the ``u_ctx`` port (see Context memory port)
   * - loop
     - mixer
     - ``ctx_rdata[63:0]``, ``loop_ctx_valid[7:0]``
     - registered ``u_ctx`` read data for both units, and per carrier whether
       the loop has written the carrier's context in its current epoch
   * - correlator
     - loop
     - ``vr_valid``, ``vr_carrier[2:0]``, ``vr_epoch[3:0]``, ``vr_found``,
       ``vr_nid2[1:0]``, ``vr_pos[23:0]``, ``vr_metric[23:0]``,
       ``vr_corr[31:0]``
     - the best lag of a visit over the three sequences: whether its metric
       reaches the threshold, its sequence, the decimated sample number of its
       window's first sample, its metric and its correlation value scaled to
       16-bit I and Q
   * - correlator
     - SSS
     - ``pk_valid``, ``pk_carrier[2:0]``, ``pk_epoch[3:0]``, ``pk_nid2[1:0]``,
       ``pk_pos[23:0]``, ``pk_metric[23:0]``
     - a peak: the same best lag, sent only when its metric reaches the
       threshold. The fields are the correlator's result registers, which
       hold until its next publish, at least one visit slot later. The SSS
       unit keeps only a valid bit for a waiting peak and copies the fields
       at the next sample boundary, so it depends on that hold.
   * - loop
     - correlator
     - ``swap_busy``
     - the loop is fetching or writing back a context; counted in
       ``BLOCK_CYCLES``
   * - correlator, SSS, loop
     - reports
     - ``corr_rpt_valid``, ``sss_rpt_valid``, ``loop_rpt_valid``, each with
       its ``*_rpt_data[63:0]``
     - one report word a cycle at most from each source; sources never wait
   * - SRAM test
     - top level
     - ``bist_active``, ``mem_hold``
     - hold the core in reset and every functional memory enable low
   * - register file (``aclk``)
     - core
     - ``cfg_enable[7:0]``, ``cfg_bin[7:0][3:0]``, ``cfg_freq[7:0][15:0]``,
       ``cfg_drift[7:0][15:0]``, ``cfg_toggle[7:0]``, ``peak_threshold[23:0]``,
       ``loop_gains[19:0]``, ``report_enable[2:0]``
     - read by the core as single-cycle paths of ``clk``; ``cfg_toggle[c]``
       inverts at every write to ``CARRIER_CFG``\ *c*
   * - core
     - register file (``aclk``)
     - ``dsn[23:0]``, ``block_cycles_last[15:0]``, ``block_cycles_max[15:0]``,
       ``report_drops[15:0]``, ``peak_drops[15:0]``, ``core_in_reset``,
       ``bist_active``, ``carrier_locked[7:0]``, ``carrier_epoch[7:0][3:0]``,
       ``carrier_freq[7:0][15:0]``, ``carrier_cell[7:0][31:0]``,
       ``carrier_timing[7:0][23:0]``
     - read by the register file as single-cycle paths of ``clk``
   * - report FIFO
     - register file (``aclk``)
     - ``report_waiting``, a copy of ``rpt_valid``
     - read as ``STATUS`` [2], a single-cycle path of ``clk`` (not in
       revision 0)

Decisions at stated positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every decision that passes between units takes effect at a stated decimated
sample number, never at a cycle that depends on the sample spacing. The stated
number is late enough that the unit that produces the decision has finished at
the least spacings of the interface description, Samples. The model and the
RTL then agree however the front end spaces its samples or drops the capture
enable within them.

.. list-table::
   :header-rows: 1

   * - Decision
     - Takes effect
   * - a carrier's configuration and epoch
     - when the mixer starts decimated sample ``n`` with
       ``n mod 64 = SLOT*c``
   * - a visit's result and peak (visit ending at ``E``)
     - at the slot point of the hop that presents sample ``E + SLOT`` (see
       Carrier visits)
   * - the loop's new frequency for carrier ``c``
     - at that carrier's next configuration point
   * - the SSS unit's choice of the next capture
     - at the first decimated-sample boundary at which the unit is free: the
       boundary of the last capture's release or abort, or a later one

Global decimated sample number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mixer counts decimated samples in ``mix_dsn``, 24 bits, from 0 after
reset. Decimated sample ``n`` of every carrier is produced from hops ``2n`` and
``2n + 1``. Positions in peaks, captures and reports are values of this count,
modulo 2\ :sup:`24`.

Carrier visits
~~~~~~~~~~~~~~

The visit of carrier ``c`` in block ``k`` tests the 64 lags whose 64-sample
windows end at decimated samples ``E - 63`` to ``E``, where
``E = 64k + SLOT*c + SLOT - 1``. The carrier's beat of sample ``E`` decides the
visit, which runs if the carrier is active at that beat and takes its epoch
there. A visit is ``ceil(64 / NUM_LANES)`` rounds of exactly 64 cycles (1,024
cycles at four lanes, 1,408 at three).

Every visit starts, and every result is published, at a slot point. Each odd
hop, which presents decimated samples, has one slot point, the cycle after
the mixer's slot strobe. The strobe comes with the beat of carrier
``NUM_CARRIERS - 1`` at hop step ``34 + 4*(NUM_CARRIERS - 1)`` (step 62 at
eight carriers and 54 at six), whether or not that carrier is active, and
after every other beat of the hop. The visit ending at ``E`` starts at the slot
point of the hop that presents sample ``E`` and publishes at that of the hop
that presents ``E + SLOT``, ``2*SLOT`` hops later. That is also the hop and
the cycle in which the next slot's visit starts, except after the last slot
of a block at three lanes, whose six slots of 10 samples leave 4 samples of
the block to the next block's first visit.

Epochs and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

The core takes carrier ``c``'s configuration from the register file at the
carrier's configuration points, when the mixer starts decimated sample ``n``
with ``n mod 64 = SLOT*c``. A write to ``CARRIER_CFG``\ *c*, whatever its
value and strobes, marks the carrier changed, and so does ``aresetn``. The mark
is held as a toggle pair: the register file inverts ``cfg_toggle[c]`` only when
it equals ``cfg_toggle_seen[c]``, the value that the mixer took at its last
point, and ``aresetn`` sets it to the inverse of that value. Further writes
before the point leave the mark as it is. At a configuration point the
carrier's epoch advances by one, modulo 16, if any of these holds:

* the carrier is marked changed (``cfg_toggle[c]`` differs from
  ``cfg_toggle_seen[c]``),
* ``cfg_enable[c]`` differs from the carrier's active state,
* the carrier is active and its bin or frequency differs from the values in
  force.

Any number of writes between two points therefore starts exactly one epoch,
and so does an ``aresetn``, whether or not the host writes the same
configuration back before the point. A write in the cycle in which the mixer
takes the mark counts for the next point, because the register file compares
with the value that ``cfg_toggle_seen`` takes at that edge. After power-up
every carrier is marked, so each starts epoch 1 at its first point, enabled or
not.

A new epoch restarts the carrier's buffer fill count, starts its NCO phase at
zero, restarts its loop context, and drops its pending peaks. A capture for the
carrier is aborted if the change comes no later than the boundary of the
capture's first sample, and otherwise runs on to its release without a
report. Results of a visit or capture whose epoch has changed
meanwhile are discarded. ``CARRIER_DRIFT``\ *c* is not part of the epoch rule.
The loop takes it when it processes the first visit result of a new epoch.

Pending peaks
~~~~~~~~~~~~~

The SSS unit serves one capture at a time, and keeps up to two pending
entries per carrier so that two cells on one carrier can both be identified.
An entry is an N_ID2, a target, the position of the PSS window to capture,
4,800 decimated samples after the peak, and the peak's metric. Every window
that overlaps a cell's PSS or SSS symbol starts between 137 samples before and
63 samples after the cell's PSS window, and a window that starts up to 132
samples after it has the cell's PSS symbol in its own SSS window. A peak whose
window starts from 137 samples before to 132 samples after a stronger peak's
is therefore taken as a window of that peak's cell, of any N_ID2. A weaker
peak in that span of a waiting entry or of the capture changes nothing, and a
stronger peak that has the entry's or the capture's target in its own span
takes it, so a window that holds the SSS symbol or part of the PSS cannot take
the cell's turn. A peak in that span of the position served last takes no
entry outside it. A peak that finds both entries of its carrier taken is
dropped and counted in ``PEAK_DROPS``, and its target becomes the carrier's
dropped record. A peak that would take a free entry but lies in that span of
the dropped record is taken as a window of the dropped peak's cell: it is
dropped and counted in the same way and becomes the record. The dropped
record is compared without the modulo and ends when its target comes closer
than 70 samples, so a window of a cell whose peak was just dropped takes no
entry that frees after it, and the cell's turn comes in a later half-frame.
An entry whose target comes closer than 70 samples is not freed but moves on
to the same cell's next PSS.

Two cells on one carrier are both captured when the weaker cell's PSS window
gives a peak in every half-frame and starts more than 137 samples before or
more than 132 samples after the stronger cell's, and no third cell or noise
peak comes on the carrier. A weaker cell closer than
that is taken as a window of the stronger cell, because its capture would
hold the stronger cell's symbols in place of its own. With more cells on a
carrier than its two entries, peaks are dropped in every half-frame and the
cells are captured in turn as entries free, each at its PSS window.

When the unit is free, it chooses from the first carrier with a waiting entry,
starting with the carrier after the last one served. Within a carrier, an
entry in the span of the position served last goes after the other, and
otherwise the nearer target goes first. Every carrier with a waiting entry is therefore
served within ``NUM_CARRIERS`` captures. The table, scan and capture rules are
given in full in the SSS unit chapter.

Context memory port
~~~~~~~~~~~~~~~~~~~

The mixer and the loop share ``u_ctx`` through one port, which ``nwl_loop``
drives. The mixer requests it with ``mix_ctx_*`` in fixed steps of each hop,
and its request takes the cycle. The loop uses the cycles that the mixer
leaves. Every step 0 modulo 4 of the hop schedule is free except step 12 of a
configuration hop, at which the mixer reads the frequency word of the point's
carrier. Read data are registered once in ``nwl_loop`` and reach both units as
``ctx_rdata``, two enabled cycles after their read. ``loop_ctx_valid[c]`` is
set when the loop writes back carrier ``c``'s context in its current epoch,
and cleared at reset and at every epoch change of the carrier. The mixer adds
the loop's frequency offset at a configuration point only with it set. The
mixer alone writes the phase and even words, and the loop alone writes the
frequency and tracking words.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Used (enabled cycles)
     - Limit
     - Spare
   * - bin latency, hop's last sample to bin 15 on the port
     - 49
     - 76
     - 27
   * - loop update and write-back after a result
     - 41
     - 6,229, the least time to the mixer's frequency read at the carrier's
       next configuration point
     - 6,188
   * - last PSS write and SSS detector, before the release
     - 6,746
     - 7,273 at four lanes or more and 7,868 at three, 112 hops at the least
       spacings less the beat offset
     - 527 at four lanes or more, 1,122 at three

The steps of the bin latency are tabled in the filter bank and FFT chapter,
and those of a visit in the correlator chapter.

Correlator work per block
~~~~~~~~~~~~~~~~~~~~~~~~~

``BLOCK_CYCLES`` counts the enabled cycles of a block's visits, the prefetch
reads between them and the loop's context swaps, each cycle once. The prefetch
range follows from the correlator's schedule, and the swap figure covers the
worst seen in the mixer and loop unit testbench (Mixer and loop, Context sets
and swaps).

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Carriers
     - Visits
     - Prefetch
     - Swaps
     - Worst total
     - Block
     - Measured
   * - 4
     - 8
     - 8,192
     - 32 to 48
     - up to 103
     - 8,343
     - 9,333
     - 8,224
   * - 3
     - 6
     - 8,448
     - 18 to 30
     - up to 57
     - 8,535
     - 9,333
     - 8,472

The measured figures are the bench's ``workload`` and ``lanes3`` runs on the
RTL.

Hop spacing
~~~~~~~~~~~

Each unit needs a least spacing of its events in enabled cycles, and checks it
by an assertion in simulation.

.. list-table::
   :header-rows: 1

   * - Events
     - Least enabled cycles
     - Unit
   * - consecutive hop ends at the filter bank engine
     - 32
     - filter bank
   * - consecutive hop starts at the mixer
     - 64
     - mixer
   * - visit trigger to the next slot's trigger
     - 1,030 at four lanes, 1,413 at three
     - correlator
   * - visit trigger to its publish point
     - 1,043 at four lanes, 1,424 at three
     - correlator
   * - consecutive decimated-sample boundaries
     - 33 at eight carriers, 25 at six
     - SSS

A hop's steps count enabled cycles from its bin 0, which comes a fixed number
of enabled cycles after the hop's last input sample, so two slot points are
as many enabled cycles apart as the last input samples of their hops. A
visit's publish point comes ``2*SLOT`` hops after its trigger for every slot,
16 hops at four lanes or more and 20 at three. The next slot's trigger comes
as many hops after it, except after the last slot of a block at three lanes,
whose six slots of 10 samples leave 4 of the block's 64, so that slot 0 of
the next block follows slot 5 after 28 hops. At four lanes or more eight
slots of 8 samples fill the block, and slot 0 follows slot 7 after 16 hops.
The correlator's limits therefore bound the enabled cycles between the last
samples of hops 16 apart (20 at three lanes), and the limit to the publish
point is the larger. Together with the mixer's limit they give the rule of
the interface description, Samples, for the front end:

* 64 enabled cycles between the last samples of consecutive hops,
* 1,043 between those of hops 16 apart at four lanes or more,
* 1,424 between those of hops 20 apart at three lanes.

At the closest sample spacing a hop has 72 enabled cycles, and a drop of the
capture enable removes up to 8 of them. The rule therefore allows one drop in
each hop, 13 drops of 8 cycles in 16 hops (1,152 less 1,043 leaves 109) and 2
in 20 hops (1,440 less 1,424 leaves 16). The other limits follow from these,
and the filter bank alone would take five drops in a hop.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
     - Owner
   * - ``u_hist0``, ``u_hist1``
     - RM_IHPSG13_2P_64x32_c2, 64 words, 702.83 by 74.87 um (52,621 um2)
     - filter history, even and odd samples, 16 hops
     - filter bank
   * - ``u_cbuf0`` to ``u_cbuf3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 128 samples each of carriers ``2i`` and ``2i + 1``
     - correlator; the mixer's writes wait for the free cycle of each round
   * - ``u_ctx``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 8 words per carrier at 8\ *c* + *w*: phase, even hop, frequency and
       tracking words; words 4 to 7 unused
     - mixer (phase and even words, fixed steps), loop (frequency and
       tracking words, other cycles)
   * - ``u_sss``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - SSS and PSS points and the transform in place
     - SSS unit

Each word has one writer. SRAM read data are registered with no logic ahead
of the register, because the macros' clock-to-output is 5.1 to 5.5 ns at the
slow corner. The BIST read mux in front of ``bist_rdata`` is the one exception,
and it is a two-cycle path (see the Control, reports and SRAM test chapter).
``A_DLY`` and ``B_DLY`` are tied to 1. No output depends on a word that has not
been written since reset or BIST. The history is masked by a count of hops
since reset, the carrier buffers by fill counts per carrier, the loop's words
by ``loop_ctx_valid``, and the mixer's words are written in each epoch before
they are read. Every SSS capture rewrites all 64 words of ``u_sss`` before the
detector reads them.

From release 3.0 the history memories are the kit's 64-word two-port macro,
which has no BIST pins and no bit mask. The filter bank keeps 64 live words
of each history (Filter bank and FFT, SRAM use), and the wrapper
``nwl_sram_2p64x32`` switches the functional pins to the BIST request while
the BIST enable is high and drops bits 7 and 6 of the BIST address. The other
six macros are unchanged.

The macro's views were read as follows. The supply pins are ``VDD``,
``VDDARRAY`` and ``VSS`` in Liberty and ``VDD!``, ``VDDARRAY!`` and ``VSS!`` in
the LEF, so the array supply must be connected like the other macros'. The
Liberty model has setup and hold arcs from ``A_CLK`` and ``B_CLK`` to their
own port's pins, a minimum pulse width on each clock and a clock-to-output
arc of 5.10 to 5.52 ns at the slow corner. It has no arc on ``A_DLY`` or
``B_DLY`` and no arc between the two ports' clocks, so a collision of the two
ports on one word is not timed. Address bit 5 has no capacitance of its own
and takes the bus value. The Verilog model writes through on one port with
both enables high, and a read on one port of the word that the other port
writes in the same cycle returns the old word, because the array is updated
after both ports have sampled. The datasheet promises nothing for that case.
The model's words and outputs start unknown.
``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet requires. The
datasheet gives the row address as ``ADDR[6:2]``, a bit that the macro does
not have (the four row bits are ``ADDR[5:2]``), and the array as 2 by 64 by
64 bit cells, four times the 2,048 bits of the macro. Neither affects the
design, which relies only on the pin list, the models and the LEF.

Clocks, resets and modes
------------------------

Capture enable
~~~~~~~~~~~~~~

``in_capture_en``, ``in_valid``, ``in_i`` and ``in_q`` are registered at the
west edge by registers that always run. A sample counts only if
``in_capture_en`` is high in the same cycle as ``in_valid``. The registered
enable ``capture_en`` freezes, on the next edge, every register of the sample
path after the port registers through the report writer. It is in the enable
of every clock gate on that path and gates every SRAM enable there. The AXI
slave, the register file, the report FIFO's output side, the BIST port and the
``bin_valid`` flip-flop stay live. ``bin_valid`` loads the next valid ANDed
with ``capture_en``, so each bin is valid in exactly one enabled cycle while
the bin data is frozen.

Resets
~~~~~~

Each reset passes through a synchronizer on its own clock, which gives two
copies. One asserts at once and releases at the second edge after the pin
rises, and the other asserts and releases at clock edges. The core's resets
also hold while the SRAM test unit holds the core (``bist_active``).

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - the sample path, correlator, SSS, loop, report FIFO and SRAM test unit
       are reset; the register file keeps its contents; ``bin_valid`` and
       ``rpt_valid`` fall at once
   * - ``aresetn`` low
     - the AXI slave and register file are reset; the ready outputs fall at
       once; the core sees every carrier disabled from each carrier's next
       configuration point
   * - ``bist_en`` high
     - the core is held in reset as by ``rst_n``, and the memories are handed
       to the BIST port; the core restarts after BIST as after ``rst_n``

.. list-table::
   :header-rows: 1

   * - Units
     - Reset asserted at once
     - Synchronous copy, for the registers that the other domain reads
   * - input, filter bank, FFT, bin output
     - ``core_rst_n``
     -
   * - mixer and loop
     - ``core_rst_n``
     - ``core_rst_n_sync``: ``dsn``, ``carrier_epoch``, ``carrier_locked``,
       ``carrier_freq``, ``carrier_timing``
   * - correlator, SSS
     - ``core_rst_n``
     - ``core_rst_n_sync``: ``block_cycles_last``, ``block_cycles_max``,
       ``peak_drops`` and the valid bits behind ``carrier_cell``
   * - reports
     - ``core_rst_n``
     - ``core_rst_n_sync``: ``report_drops``, ``report_waiting``
   * - SRAM test
     - ``rst_n`` alone, synchronized
     - ``rst_n`` alone, synchronous copy: the entry and exit sequence,
       ``bist_active`` and the macros' BIST enable
   * - register file
     - ``axi_rst_n_async``: channel state, ready and valid outputs,
       ``s_axi_rdata``
     - ``axi_rst_n_sync``: the RW registers and ``cfg_toggle``

``core_rst_n`` is the synchronized ``rst_n`` held low while ``bist_active`` is
high, except in ``test_mode``. ``core_rst_n_sync`` is the synchronous copy
held low likewise, and ``core_in_reset`` (``STATUS`` bit 0) is its inverse.
The SRAM test unit takes ``rst_n`` alone, because ``bist_active`` would
otherwise reset the unit that drives it.

Registers that the other domain reads are cleared by the synchronous copy of
their own domain's reset, so that a reset of one domain changes them only at a
clock edge and the crossing stays a timed single-cycle path.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 6.25 ns and ``aclk`` 12.5 ns at 160 MHz, ``clk`` 7.142 ns
       and ``aclk`` 14.284 ns at 140 MHz
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - both at 20 ns (50 MHz)
     - ``test_mode`` 1, ``scan_en`` 1

Every flip-flop is a scan flip-flop in one of eight chains, stitched by
placement. The ``aclk`` flip-flops form a chain of their own. Every clock gate
is the kit's gate with a test enable, driven by ``scan_en``. ``test_mode``
makes the reset synchronizers transparent.

A register group is placed behind a clock gate wherever it holds in most
cycles, one gate a group. The enable covers every cycle in which the group can
change, so a shut gate never drops a load, and it includes ``capture_en``
wherever the group's load does. A group cleared by ``rst_n_sync`` has that
reset in its enable. The port registers, the pipeline tags that shift in
every enabled cycle and the small control groups keep plain enables on the
free-running clock. The unit chapters list the gates.

Units
-----

Each unit is specified in its own chapter. The sizes are estimates from
synthesis of each unit alone, on the RTL before release 1.0, at the slow
corner against the 7.142 ns clock, without placement, scan stitching, clock
tree or hold repair. The filter bank and FFT were synthesized together with
the two history SRAMs, the mixer and loop together, and the control modules
one by one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Chapter
     - Cells, four lanes
     - Registers, four lanes
     - Cells, three lanes
   * - filter bank and FFT
     - ``nwl_input``, ``nwl_pfb``, ``nwl_pfb_coeffs``, ``nwl_fft16``,
       ``nwl_bin_out``
     - Filter bank and FFT
     - 17,541
     - 2,671
     - 17,541
   * - mixer and loop
     - ``nwl_mixer``, ``nwl_cordic``, ``nwl_loop``, ``nwl_cordic_angle``
     - Mixer and loop
     - 12,297
     - 1,819
     - 11,863
   * - correlator
     - ``nwl_corr``, ``nwl_corr_lane``, ``nwl_corr_queue``,
       ``nwl_corr_metric``, ``nwl_pss_ref``
     - Correlator
     - 12,329
     - 2,486
     - 10,817
   * - SSS
     - ``nwl_sss``, ``nwl_sss_detect`` and its four tables
     - SSS unit
     - 14,006
     - 2,086
     - 13,577
   * - control, reports, SRAM test
     - ``nwl_axi_regs``, ``nwl_report``, ``nwl_bist``
     - Control, reports and SRAM test
     - 8,409
     - 1,707
     - not synthesized
   * - total
     -
     -
     - 64,582
     - 10,769
     - about 62,200, with the control figure of four lanes

The top level ``jet_nwl`` holds the units, the SRAM wrappers
(``nwl_sram_2p64x32``, ``nwl_sram_1p256x32``, ``nwl_sram_1p64x64``), the
clock gate wrapper ``nwl_clock_gate`` and the two reset synchronizers
(``nwl_reset_sync``). The size of the whole design is given under Size.

Size
----

The requirements estimate about 31,000 placed cells at four lanes. The planned
size is corrected to the measured one of release 2.0: 62,921 cells after
synthesis, the eight SRAM macros among them, with 10,501 registers, and
76,134 placed cells after the ECO stage (run N17). Four is the least lane
count that carries eight carriers, which the sustained run needs, since three
lanes serve six (Clocks and rates). The lane count moves the size little. The
whole RTL of commit 883f4ca synthesized to 61,681 cells at three lanes and
68,392 at six (run S1), so no accepted count comes near the estimate.
Sign-off holds the size to the limits' planned 62,000 cells with a bar of 1.5
times, on a count that leaves buffers and tie cells out, which was 60,491 in
the release run F11.

The table counts the cells of release 2.0's synthesized netlist by top-level
instance. The synthesis report gives no breakdown, so the count is taken from
the netlist's instance names. The netlist is flat, and only registers, clock
gates and macros keep their hierarchical names. Every other cell is counted to
the unit that reads its output most, or, for logic that feeds only SRAM pins,
to the unit that drives its inputs most. The unit totals are within 3.0% of
the estimates under Units, except the SSS unit (8.8% below) and the control,
report and SRAM test modules (8.0% below), whose estimates come from
synthesis of each unit alone before the register policy and RTL changes of
release 2.0.

.. include:: generated/unit_cells.rst

The design is larger than the estimate for three reasons, and none of them is
padding:

* Registers are a sixth of the cells, and as scan flip-flops they take 57% of
  the standard-cell area (666,957 of 1,168,109 um2, run N17). The correlator,
  the SSS unit and the filter bank and FFT hold 2,000 to 2,500 each in their
  pipelines and working sets, and the report FIFO holds 16 words of 64 bits.
* The kit's library has no adder cell, so every adder and multiplier bit is
  built from XOR, XNOR and AND-OR gates. The synthesized netlist has 5,494 XOR
  and XNOR cells alone, in the filter bank's four multiply-accumulate units,
  the FFT's butterflies and twiddle multipliers, the CORDIC, the twelve
  correlator accumulators and the SSS unit's 64-point transform.
* The architecture fixes the width of the largest units: the 128-tap
  prototype held in logic, four multiply-accumulate units, twelve complex
  accumulators, and a transform and m-sequence tables in the SSS unit.

Synthesis removes registers that hold a constant or that nothing reads, and
merges duplicate registers into one. Registers that the design duplicates on
purpose are held. These are each correlator lane's own copies of the
broadcast reference signs and of its round start (``first``), which keep the
broadcast fanout inside the lane, and the bin output's transfer registers
(``xfer_*``). The loop unit drives the kind and zero fields of its report
word as constants in the RTL instead of from registers that would only ever
load them, so that sign-off's RTL check finds a register in the RTL for
every register of the netlist.

No function was cut to approach the estimate, and no logic was added to reach
a size. The placed count is higher than the synthesized one because the layout
adds the buffers of the clock and ``scan_en`` trees, the buffers and delay
cells of timing and hold repair, the port buffers, tie cells and the spare
gates.

Open points
-----------

These are known departures of the design from this specification or from
the requirements, and known limits of its use. Each stays listed until it is
resolved.

.. list-table::
   :header-rows: 1

   * - Point
     - State
   * - size
     - The requirements estimate about 31,000 placed cells. The planned size
       is corrected to the measured one (see Size).
   * - drops at three lanes
     - At the closest spacing a slot leaves 16 enabled cycles over the visit
       and its result, which allows only two capture-enable drops in 20 hops
       (see Hop spacing).
