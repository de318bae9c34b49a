Correlator
==========

The correlator searches each active carrier for the three LTE primary
synchronization sequences. It owns the four carrier buffers, takes every
decimated sample that the mixer writes, and visits one carrier at a time. A
visit tests 64 lags against all three sequences with sign-quantized
references, picks the best lag, and publishes it to the loop unit, to the SSS
unit when it reaches the peak threshold, and to the report FIFO as a kind 1
word. The unit is ``nwl_corr``, with ``NUM_LANES`` instances of
``nwl_corr_lane``, one write queue ``nwl_corr_queue`` per buffer, the metric
unit ``nwl_corr_metric`` and the reference ROM ``nwl_pss_ref``. The Python
model is ``model/jet_nwl/correlator.py``.

Ports
-----

Every port is on ``clk``. The carrier buffer ports connect to the
``nwl_sram_1p256x32`` wrappers ``u_cbuf0`` to ``u_cbuf3`` in the top level,
index *i* to buffer *i*.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and reset, asserted asynchronously, released on ``clk``
   * - ``rst_n_sync``
     - in
     - 1
     - synchronous copy of the core reset, for ``block_cycles_last`` and
       ``block_cycles_max``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``capture_en``
     - in
     - 1
     - registered capture enable; no register loads while it is low
   * - ``mix_valid``, ``mix_carrier``, ``mix_data``, ``mix_dsn``, ``mix_first``
     - in
     - 1, 3, 32, 24, 1
     - mixer output as in the specification, Unit boundaries
   * - ``mix_slot``, ``dsn``
     - in
     - 1, 24
     - the mixer's slot strobe and the hop's decimated sample number, as in
       the specification, Unit boundaries
   * - ``carrier_active``, ``carrier_epoch``
     - in
     - 8, 8 x 4
     - configuration in force, sampled with each mixer beat
   * - ``peak_threshold``
     - in
     - 24
     - least metric of a peak
   * - ``report_enable``
     - in
     - 3
     - bit 0 enables kind 1 report words; bits 2 and 1 are not used
   * - ``swap_busy``
     - in
     - 1
     - the loop unit is fetching or writing back a context
   * - ``cbuf_men``, ``cbuf_wen``, ``cbuf_ren``
     - out
     - 4 each
     - memory, write and read enables of each buffer
   * - ``cbuf_addr``
     - out
     - 4 x 8
     - word address of each buffer
   * - ``cbuf_din``
     - out
     - 4 x 32
     - write data of each buffer
   * - ``cbuf_dout``
     - in
     - 4 x 32
     - read data of each buffer
   * - ``vr_valid``, ``vr_carrier``, ``vr_epoch``, ``vr_found``, ``vr_nid2``,
       ``vr_pos``, ``vr_metric``, ``vr_corr``
     - out
     - 1, 3, 4, 1, 2, 24, 24, 32
     - visit result to the loop unit
   * - ``pk_valid``, ``pk_carrier``, ``pk_epoch``, ``pk_nid2``, ``pk_pos``,
       ``pk_metric``
     - out
     - 1, 3, 4, 2, 24, 24
     - peak to the SSS unit, the same fields as the visit result
   * - ``corr_rpt_valid``, ``corr_rpt_data``
     - out
     - 1, 64
     - kind 1 report word
   * - ``block_cycles_last``, ``block_cycles_max``
     - out
     - 16 each
     - ``BLOCK_CYCLES`` fields

The valid outputs are registers that load in enabled cycles only. A valid
that is high when ``capture_en`` falls stays high through the freeze, and a
receiver in the sample path sees it in exactly one enabled cycle.

PSS references
--------------

The three sequences are the Zadoff-Chu sequences of roots 25, 29 and 34
(``nid2`` 0, 1 and 2) on the 62 subcarriers around DC, taken to the time
domain by a 64-point inverse transform at 0.96 Msps. The reference of
sequence *n* at step *t* is the sign of the real and imaginary parts of that
symbol, one bit each, 1 for negative. No component of the three symbols is
smaller than 0.0015 of the symbol's RMS value, so the signs do not depend on
rounding. ``model/gen_pss_ref.py`` writes ``rtl/nwl_pss_ref.sv`` from
``model/jet_nwl/lte_pss.py``. ROM bit 2\ *n* is the I sign and bit 2\ *n* + 1
the Q sign of sequence *n*.

Carrier buffers
---------------

Buffer *i* holds the last 128 samples of carriers 2\ *i* and 2\ *i* + 1.
Sample *n* of carrier *c* is at address ``{c[0], n[6:0]}``, so each word has
one writer, the mixer, through the buffer's write queue. At three lanes
carriers 6 and 7 do not exist and buffer 3 is never enabled.

Each cycle a buffer's port serves one request in this order:

.. list-table::
   :header-rows: 1

   * - Priority
     - Request
     - When
   * - 1
     - visit read
     - steps 0 to 62 of every round of a visit of one of the buffer's carriers
   * - 2
     - write of the queue's oldest entry
     - the queue is not empty
   * - 3
     - prefetch read
     - the queue is empty and no visit runs

Every mixer beat enters its buffer's two-entry queue and is written from
there, one cycle later at the earliest. Outside a visit of the buffer that is
the next cycle, and during a visit it is the free step 63 of a round. The
buffer's two samples of a decimated sample arrive at least 128 cycles after
the previous two (two hops of 64), and a visit frees one cycle in every 64, so
the queue never holds more than two entries (``model/check_lanes.py`` checks
this at 128 and 144 cycles a sample, for every offset of the two carriers
within a hop and every phase of their writes against the visit's rounds). A
third entry would be dropped, and an assertion in ``nwl_corr_queue`` reports
it. A visit never waits for a write.

The read data of each buffer is registered in its own register, with nothing
ahead of it, in the cycle after the read.

Visits
------

The visit of carrier *c* in block *k* covers the windows that end at samples
*E* - 63 to *E*, with *E* = 64\ *k* + ``SLOT``\ *c* + ``SLOT`` - 1. The mixer's
beat of sample *E* of carrier *c* decides the visit, which runs if the carrier
is active at that beat and *c* < ``NUM_CARRIERS``. The beat's carrier, epoch
and fill count wait in the beat registers until the slot strobe ``mix_slot``
of the same hop, and the visit starts in the cycle after the strobe, the
hop's slot point (specification, Carrier visits). Carrier ``NUM_CARRIERS`` - 1
beats in the strobe's own cycle, so its values are taken from the beat
directly. Lag *j* (0 to 63) is the window whose first sample is
*E* - 126 + *j*, so lags are tested oldest first.

A visit is ``ROUNDS`` = ceil(64 / ``NUM_LANES``) rounds of exactly 64 cycles.
Round *r* tests lags *r* ``NUM_LANES`` to *r* ``NUM_LANES`` + ``NUM_LANES`` - 1 in
lanes 0 to ``NUM_LANES`` - 1, and lags above 63 are masked. At step *t* of
the round every lane takes reference step *t*, and lane *l* takes sample
*E* - 126 + *r* ``NUM_LANES`` + *l* + *t* from a window of ``NUM_LANES``
samples that shifts by one sample a step. The window starts each round full,
from a preload register of ``NUM_LANES`` samples. Steps 0 to 62 of a round
read the 63 samples that follow the preloaded ones, the first ``NUM_LANES`` of
which also fill the preload register for the next round. Step 63 reads
nothing and leaves the port to the write queue.

The first round's preload is read before the visit. When no visit runs, the
unit reads the first ``NUM_LANES`` samples of the next slot's window into the
preload register, if that slot's carrier is active. The next slot follows
from the last mixer beat: after the trigger of slot *c* it is slot *c* + 1,
and otherwise it is the first slot whose last sample is at or after the
beat's position in its block. A prefetch that finds the next slot changed
starts again. A visit whose preload was not read for its own slot and block
masks lags 0 to ``NUM_LANES`` - 1, so no result depends on a stale preload.

Pipeline
~~~~~~~~

Cycle *T* is the cycle of the slot strobe in the hop that presents sample
*E*. The visit runs in cycles *T* + 1 to *T* + 64 ``ROUNDS``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register loaded at the end of the cycle
     - Cycle of the read at round step *t*
   * - address
     - buffer read at step *t*
     - *T* + 1 + 64 *r* + *t*
   * - read
     - per-buffer read data
     - + 1
   * - window
     - window shift or preload, I + Q and I - Q of the new sample, reference
       signs and round start in each lane
     - + 2
   * - lanes
     - six accumulators per lane
     - + 3
   * - round
     - round sums into the metric unit's hold register
     - + 4 after step 62
   * - metric
     - one sum a cycle: scale, square, metric and best so far
     - 3 ``NUM_LANES`` cycles, then 3 stages

Cycle budget
~~~~~~~~~~~~

The next slot's trigger and this visit's publish point come 2 ``SLOT`` hops
after *T*. At the least spacings of the interface description, Samples, that
is at least 1,043 enabled cycles at four lanes or more and 1,424 at three
(1,152 and 1,440 at the closest sample spacing without drops). The result is
ready 64 ``ROUNDS`` + 7 + 3 ``NUM_LANES`` cycles after *T*, and the prefetch
takes ``NUM_LANES`` cycles, plus one for each queued write that it waits for.

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - ``ROUNDS``
     - Visit
     - Least slot
     - Result ready
     - Visit and prefetch
   * - 3
     - 22
     - 1,408
     - 1,424
     - 1,424
     - 1,411 to 1,413
   * - 4
     - 16
     - 1,024
     - 1,043
     - 1,043
     - 1,028 to 1,030
   * - 5
     - 13
     - 832
     - 1,043
     - 854
     - 837 to 839
   * - 6
     - 11
     - 704
     - 1,043
     - 729
     - 710 to 712

Triggers and publish points are at slot points, so these spacings hold for
every slot, from the last slot of a block to slot 0 of the next included. A
visit's publish point is the cycle in which the next slot's visit starts,
except after the last slot at three lanes, where it comes 8 hops earlier. The
result therefore waits in registers of its own, and a trigger clears only the
metric unit.

Two assertions report the spacing hazards: a trigger while a visit runs, and a
result that is ready while the previous one still waits for its publish
point. At the least spacings of the interface description the result is ready
no later than the cycle of its publish point, and the visit and its prefetch
end at least 13 cycles (11 at three lanes) before the next trigger, so neither
fires.

Numerics
--------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Rule
   * - buffer sample
     - 16 + 16
     - I in bits 15 to 0, Q in bits 31 to 16
   * - window entry
     - 17 + 17
     - *a* = I + Q and *b* = I - Q, exact
   * - product term
     - 18
     - *x* times the conjugate of (*s*\ :sub:`I` + j\ *s*\ :sub:`Q`): the real
       part is *a*, *b*, -*b* or -*a* and the imaginary part -*b*, *a*, -*a*
       or *b* for the signs (+,+), (+,-), (-,+) and (-,-)
   * - accumulator
     - 24
     - sum of 64 terms, exact (at most 2\ :sup:`22` in magnitude)
   * - scaled value
     - 16 + 16
     - each accumulator shifted right by 6, rounded half up and saturated to
       16 bits
   * - metric
     - 24, unsigned
     - (I\ :sup:`2` + Q\ :sup:`2` + 128) shifted right by 8 from the scaled
       values, at most 2\ :sup:`23`, so it never saturates

A lag is valid when *j* < 64, *j* + *fill* >= 127 and the window's preload
was read (*j* >= ``NUM_LANES`` needs no preload). *fill* is the carrier's fill
count including sample *E*. It restarts at 1 with ``mix_first``, counts every
later sample of the carrier and stops at 127. Reset clears it. Windows that
hold a sample from before the epoch or from before reset are therefore never
used.

The best lag is the valid lag and sequence with the highest metric, taken in
the order of lag, then ``nid2``. A later candidate replaces the best only when
its metric is strictly greater, so ties go to the lowest lag and then the
lowest ``nid2``. A carrier of zeros therefore reports its first valid lag with
sequence 0 and metric 0.

Results
-------

The visit's result is published at the slot point of the hop that presents
sample *E* + ``SLOT``, the cycle after the slot strobe at which ``dsn`` is
*E* + ``SLOT``, as in the specification, Decisions at stated positions.
``vr_valid`` rises for one enabled cycle if ``carrier_epoch`` of the carrier
still equals the epoch sampled at *E*. Otherwise the result is discarded and
no output changes.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``vr_found``
     - a valid lag exists and its metric >= ``peak_threshold``, compared at the
       publish point
   * - ``vr_nid2``
     - sequence of the best lag
   * - ``vr_pos``
     - *E* - 126 + *j*, the decimated sample number of the best window's
       first sample, modulo 2\ :sup:`24`
   * - ``vr_metric``
     - metric of the best lag
   * - ``vr_corr``
     - scaled I in bits 15 to 0 and Q in bits 31 to 16
   * - all four
     - zero when no lag of the visit is valid

``pk_valid`` rises with ``vr_valid`` when ``vr_found`` is 1, and
``corr_rpt_valid`` rises too when ``report_enable[0]`` is 1 at the publish
point. Kind 1 report words hold:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 60
     - kind, 1
   * - 59 to 57
     - carrier
   * - 56 to 53
     - epoch
   * - 52 to 51
     - ``nid2``
   * - 50 to 48
     - zero
   * - 47 to 24
     - position, as ``vr_pos``
   * - 23 to 0
     - metric

Block cycles
------------

``BLOCK_CYCLES`` counts the enabled cycles in which a visit runs, a prefetch
runs or ``swap_busy`` is high. A cycle counts once when several of these hold.
Each counted cycle belongs to the block of the last visit started, and the
trigger cycle of a visit belongs to that visit's block. When a visit of a new
block starts, the count of the previous block goes to ``block_cycles_last``
and raises ``block_cycles_max`` if it is larger. The count saturates at
65,535 and the block in progress is not shown. Both fields are zero from reset
until the first visit of the second block starts.

The visit part is exactly 64 ``ROUNDS`` cycles a visit, which the model gives
per block (``Correlator.block_visit_cycles``). The prefetch part depends on
the cycles of queued writes, and the swap part on the loop unit, so neither
is in the model. At four lanes with eight carriers a block costs 8,192 visit
cycles, 32 to 48 prefetch cycles and the swap cycles outside visits, against
9,333 cycles a block. The worst totals and the figures measured on the
top-level testbench are given in the specification, Correlator work per
block.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Use
   * - ``CONTROL`` bit 0
     - kind 1 reports on
   * - ``PEAK_THRESHOLD``
     - ``peak_threshold``; the reset value is 0x001000
   * - ``BLOCK_CYCLES``
     - bits 15 to 0 ``block_cycles_last``, bits 31 to 16 ``block_cycles_max``

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - visit read and queued write on one buffer
     - the read goes first, the write waits for step 63 of the round
   * - queued write and prefetch read on one buffer
     - the write goes first, the prefetch waits
   * - mixer beat to a buffer whose queue holds two entries and writes none
     - cannot happen at the specified spacing; the beat is dropped and an
       assertion fails
   * - visit trigger while a visit runs
     - cannot happen at the specified spacing; the new visit restarts the
       sequencer and an assertion fails
   * - visit result ready while the last one waits for its publish point
     - cannot happen at the specified spacing; the new result replaces it and
       an assertion fails
   * - publish point and the next slot's trigger in one cycle
     - the normal case; the publish reads the result registers and the
       trigger loads the visit tags and clears the metric unit, so neither
       changes the other
   * - epoch change between trigger and publish point
     - the result is discarded
   * - ``capture_en`` low
     - every register and buffer enable holds, including the queues and the
       block count

Reset
-----

``rst_n`` clears the sequencer, the pending slot beat, the prefetch state, the
fill counts, the queue counts, the pipeline flags, the metric unit's flags,
the pending result, the valid outputs and the count of the block in progress.
Every buffer enable is low while it is asserted. ``block_cycles_last`` and
``block_cycles_max`` are read by the register file on ``aclk``, so they are
cleared by ``rst_n_sync`` instead and change only at a clock edge. They load
only at a visit trigger, which cannot come while ``rst_n`` holds the
sequencer. Data registers (window, preload, accumulators, read data, held sums
and result fields) are not reset, and the fill counts and flags keep them from
reaching an output. A reset during a visit abandons it and its result.

Clock gating
------------

Every register group that loads in few cycles sits behind its own
``nwl_clock_gate``, with ``scan_en`` as the test enable. The enable covers
every cycle in which the group can change and includes ``capture_en``, so a
shut gate never drops a load.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_sample_gate``
     - ``fill``
     - ``capture_en & mix_valid``
   * - ``u_beat_gate``
     - ``beat_carrier``, ``beat_epoch``, ``beat_fill``
     - ``capture_en & slot_beat``
   * - ``u_next_gate``
     - ``next_slot``, ``next_parity``, ``next_known``, ``last_position``
     - ``capture_en & (mix_valid | trigger)``
   * - ``u_tag_gate``
     - visit tags (``vis_carrier`` to ``vis_dsn``)
     - ``capture_en & trigger``
   * - ``g_read[b].u_read_gate``
     - read data of buffer *b*
     - ``capture_en & read_issued[b]``
   * - ``u_window_gate``
     - ``window``
     - ``capture_en & (s2_first | s2_shift)``
   * - ``u_preload_gate``
     - ``preload``
     - ``capture_en & s2_preload``
   * - ``u_lag_gate``
     - ``round_lag_base``
     - ``capture_en & (trigger | round_done)``
   * - ``u_metric.g_hold[l].u_gate``
     - ``g_hold[l].entries``, entries 3\ *l* to 3\ *l* + 2 of ``hold``
     - ``capture_en & (load | (busy & entry_lane <= NUM_LANES - 1 - l))``
   * - ``u_metric.u_s1_gate``, ``u_s2_gate``, ``u_best_gate``
     - metric pipeline data and the best entry
     - ``capture_en`` with ``busy``, ``s1_valid`` and ``update``
   * - ``u_result_gate``
     - result fields
     - ``capture_en & metric_done``
   * - ``u_publish_gate``
     - ``vr_*`` fields
     - ``capture_en & publish``
   * - ``u_block_gate``
     - ``block_known``, ``block_current``
     - ``capture_en & block_new``
   * - ``u_cycles_gate``
     - ``block_cycles_last``, ``block_cycles_max``
     - ``!rst_n_sync | (capture_en & block_new & block_known)``

The held sums shift toward entry 0 for the twelve cycles after a load (at four
lanes), and after *t* shifts every entry at or above 11 - *t* holds a copy of
the last one. The entries of lane *l* are therefore gated off once
``entry_lane`` passes ``NUM_LANES - 1 - l``, since a shift would only move
the same value onto them. The three entries of a lane are one register of
their own, so that every register is written by one process. Each lane's
accumulators and each write queue have gates of their own, enabled by
``s3_compute`` and by a push or pop.
``u_cycles_gate`` opens while ``rst_n_sync`` is low, so that the synchronous
clear takes effect.

Verification
------------

``model/check_lanes.py`` runs the lane, round, window and preload schedule at
3, 4, 5 and 6 lanes on random buffers. It checks that each visit tests lags 0
to 63 once each in order, that every round takes 64 cycles with 63 reads, that
no sample is read after the mixer may have overwritten it and that the write
queue holds at most two entries, both at 128 and at 144 cycles a decimated
sample, and that every lane count gives the model's sums and best lag bit for
bit. It exits non-zero on a miss. With
``--broken fixed-window`` (a four-sample window), ``--broken no-mask`` or
``--broken no-preload`` it fails at the lane counts that the design review
describes.

``tb/unit/correlator_tb.sv`` drives vectors from
``tests/cases/correlator/generate.py``, which runs the model on carriers of
noise with embedded PSS symbols of several amplitudes, a carrier of zeros, an
enable, a disable, retunes with ``mix_first``, and an epoch change between
trigger and publish point. It compares every visit result, peak and report
word with the model, including the slot strobe after which it is published.
The beat of carrier ``NUM_CARRIERS`` - 1, which every scenario keeps active,
stands in for the mixer's slot strobe, and ``mix_dsn`` drives ``dsn``. It
checks that each visit lasts exactly 64 ``ROUNDS`` enabled cycles and reads in
every step but 63, that each visit after the first finds its preload, the
length of each prefetch, the block cycle fields against its own count, and
that no buffer is enabled in reset. Each scenario ends with a reset during a
visit, followed by a beat in the first cycle after reset. The block cycle
fields must keep their values as ``rst_n`` falls and read zero by the end of
the reset. ``rst_n_sync`` follows ``rst_n`` two edges later, as the reset
synchronizer gives it.

The least-spacing scenarios drive the unit as the mixer does: carrier *c*
beats at step 34 + 4\ *c* of every odd hop, with hops counted in enabled
cycles and at most one drop of the capture enable in each hop, at a random
enabled cycle of it. The generator writes the drops into
``NAME_drops.hex``, and the testbench freezes the unit before each enabled
cycle that the file names and fails unless every drop was driven. All
carriers are active in these scenarios.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Lanes
     - Spacing and stimulus
   * - ``lanes4_closest``
     - 4 to 6
     - closest sample spacing, no drops; an enable, a disable, a retune and
       an epoch change between trigger and publish point
   * - ``lanes4_drops``
     - 4 to 6
     - random sample spacing, capture enable low in 12% of cycles, random
       ``swap_busy``, threshold 0 so that every visit gives a peak
   * - ``lanes4_least``
     - 4 to 6
     - hops of 64 to 66 enabled cycles, every 16 hops exactly 1,043, eight
       blocks with 1,023 drops
   * - ``lanes4_hops64``
     - 4 to 6
     - 13 drops of 8 cycles in every 16 hops, so hops of 64 and 72 and 1,048
       enabled cycles a slot, 830 drops
   * - ``lanes3_closest``
     - 3
     - six carriers at the closest sample spacing, a retune, a disable and an
       enable
   * - ``lanes3_least``
     - 3
     - 2 drops of 8 cycles in every 20 hops, 1,424 enabled cycles a slot, 102
       drops

The testbench runs the scenarios of its lane count one after the other. It
passes at 3, 4, 5 and 6 lanes in the simulator and in Verilator.

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R7, swap at three lanes
     - the unit testbench at ``NUM_LANES`` = 3, six carriers at the closest
       and at the least spacing: visits of 1,408 cycles, every preload in
       place, results bit for bit
   * - R9, window and lag count
     - ``model/check_lanes.py`` at 3, 4, 5 and 6 lanes, and the unit testbench
       at 3 to 6 lanes
   * - R11, visit length
     - the unit testbench: every visit exactly 64 ``ROUNDS`` cycles with the
       mixer writing, also at the least spacings of the interface
       description, ``FIGURE block_cycles`` printed per scenario
   * - RV2, trigger at the block wrap
     - ``lanes4_least``, ``lanes4_hops64`` and ``lanes3_least``: every result
       of every block, carrier 7's included, against the model, and no
       trigger while a visit runs

Size
----

Synthesis of the RTL before release 1.0 at the slow corner with the
7.142 ns clock gave:

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Cells
     - Registers
     - Worst slack
   * - 3
     - 10,817
     - 2,157
     - 0.07 ns
   * - 4
     - 12,329
     - 2,486
     - 0.06 ns
   * - 5
     - 14,192
     - 2,823
     - 0.03 ns
   * - 6
     - 15,965
     - 3,153
     - 0.06 ns

The worst path is the lane accumulator, from a lane's own reference or round
start register through the operand select and the 24-bit add. Synthesis builds
that adder as a ripple chain because it meets the clock. Synthesized for speed
instead, the four-lane unit reaches a 3.41 ns period with 14,915 cells, so the
small slack above is a choice of area and not a limit of the logic depth. At
four lanes the latest path of this synthesis is the enable of the metric
unit's best-lag clock gate instead, from the squared value. These figures are
estimates of synthesis without placement. They do not include the beat
registers and the logic of the slot point.
