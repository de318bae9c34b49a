SSS unit
========

The SSS unit turns PSS peaks into cell identities. It keeps a small table of
pending peaks per carrier, chooses one at a time, and captures that cell's SSS
and PSS symbols from the mixer's output one half-frame later, because the SSS
before a peak's own PSS has left the carrier buffer by the time the peak is
found. A 64-point transform of both symbols, a channel estimate from the known
PSS, and the m-sequence tests then give N_ID1, the cell identity
3 N_ID1 + N_ID2 and the frame timing. The result goes to the report FIFO as a
kind 2 word and to the ``CARRIER_CELL`` register of its carrier.

The unit is ``nwl_sss`` (table, scan, capture, release and memory port) with
the detector ``nwl_sss_detect`` (transform, equalizer, m-sequence tests,
search and metric). The constant tables ``nwl_sss_twiddle``,
``nwl_sss_coeff``, ``nwl_sss_index`` and ``nwl_sss_sequence`` are written by
``model/gen_sss_rom.py`` from the model ``model/jet_nwl/sss.py``. The LTE
sequences are in ``model/jet_nwl/lte_sss.py``.

Ports
-----

Every port is on ``clk``. The memory port connects to the
``nwl_sram_1p64x64`` wrapper ``u_sss`` in the top level.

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
     - synchronous copy of the core reset, for ``carrier_cell`` and
       ``peak_drops``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``capture_en``
     - in
     - 1
     - registered capture enable; no register loads while it is low
   * - ``pk_valid``, ``pk_carrier``, ``pk_epoch``, ``pk_nid2``, ``pk_pos``,
       ``pk_metric``
     - in
     - 1, 3, 4, 2, 24, 24
     - a peak from the correlator; the fields hold until its next publish
   * - ``mix_valid``, ``mix_carrier``, ``mix_data``, ``mix_dsn``,
       ``mix_first``
     - in
     - 1, 3, 32, 24, 1
     - one decimated sample from the mixer; ``mix_first`` is not used
   * - ``carrier_active``, ``carrier_epoch``
     - in
     - 8, 8 x 4
     - configuration in force, per carrier
   * - ``report_enable``
     - in
     - 3
     - bit 1 enables the kind 2 report words
   * - ``sss_men``, ``sss_wen``, ``sss_ren``, ``sss_addr``, ``sss_din``
     - out
     - 1, 1, 1, 6, 64
     - memory command; the three enables are ANDed with ``capture_en`` and
       are low during reset
   * - ``sss_dout``
     - in
     - 64
     - memory read data, registered with no logic ahead of the register
   * - ``sss_rpt_valid``, ``sss_rpt_data``
     - out
     - 1, 64
     - report word; valid for exactly one enabled cycle
   * - ``carrier_cell``
     - out
     - 8 x 32
     - ``CARRIER_CELL`` values
   * - ``peak_drops``
     - out
     - 16
     - peaks dropped, saturating at 65,535

Decimated sample boundaries
---------------------------

Every decision of the unit is taken at a boundary, the first mixer sample
whose ``mix_dsn`` differs from the one before. At boundary *n* the unit
latches ``carrier_active`` and ``carrier_epoch`` and runs a scan of
1 + 4 ``NUM_CARRIERS`` enabled cycles (33 at eight carriers, 25 at six), in
this order:

#. release or abort of the capture;
#. ``CARRIER_CELL`` entries of carriers whose epoch changed are cleared;
#. for each carrier in turn, starting with the carrier after the last one
   served: its entries are aged, the waiting peak is inserted if it belongs
   to that carrier, and, if the unit is free and nothing has been chosen yet
   in this scan, the next capture is chosen from that carrier's entries.

A peak that arrives during decimated sample *n*, or in the same cycle as its
first sample, is inserted at boundary *n* + 1. The unit keeps only a valid
bit for the waiting peak. Its fields stay in the correlator's result registers
until the next publish, at least one visit slot later, and the boundary copies
them for the scan. Because the scan depends only
on the order of samples and peaks, its outcome is the same at any sample
spacing, and the model reproduces it exactly. The next boundary must not come
before the scan has ended. Two boundaries are two hops of at least 64 enabled
cycles apart, less 4 (``NUM_CARRIERS`` - 1) cycles when the first active
carrier moves from the last carrier to carrier 0, so at least 100 enabled
cycles at eight carriers and 108 at six. An assertion checks it.

Pending table
-------------

Each carrier has a slot of two entries, a record of the position served
last and a record of the last peak dropped for want of an entry. An entry
holds N_ID2, its target, the position of the PSS window to capture, and the
24-bit metric of its peak. The dropped record holds a target alone. A slot
also holds the epoch in which its entries were made. Targets are kept as
13-bit values, which is enough because every target lies between 70 and
4,869 samples ahead of the current boundary. Distances from an entry's or the
served record's target are taken modulo 4,800, and distances from the
capture's or the dropped record's target without the modulo.

A window that overlaps a cell's PSS symbol, or the SSS symbol before it,
starts at most 137 samples (two symbols with their cyclic prefix) before the
cell's PSS window and at most 63 samples after it. A window that starts up to
132 samples after the PSS window holds none of the cell's symbols, but its own
SSS window takes part of that cell's PSS symbol, so its capture cannot name
its cell. A window is therefore taken as one of a stronger peak's cell when it
starts from 137 samples before to 132 samples after that peak's window,
whatever its N_ID2, and this span is called the peak's span below. Windows of
a cell give weaker peaks than its PSS window and are often found in a visit
before the one that finds the PSS, so a target moves on to a stronger peak
whose span holds it.

A weaker peak that lies in the span of a waiting entry or of the capture is
merged before any stronger peak's rule is tried, so a window of a cell that
is already known never takes another cell's entry. The cell served last is
known in the same way: a peak in the span of the served record takes no entry
that lies outside that span. A weaker cell's entry that a stronger cell's SSS
window took in the half-frame that found both cells is therefore made again
in the next half-frame and kept.

A cell whose peak was dropped is known through the dropped record. Its
weaker windows can come after an entry frees, when a capture is released and
the next one armed, and a capture of such a window would name a cell that is
not in the signal. A peak that would take a free entry but lies in the span
of the dropped record is therefore dropped as well, and the dropped cell's
turn comes in a later half-frame.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - Insertion
     - A peak at position *p* has target *p* + 4,800. It is ignored if the
       carrier is inactive, its epoch differs from the peak's, or the target
       is not between 70 and 4,869 samples ahead. Otherwise the rules below
       are tried in order, and the first that applies is taken.
   * - Window of a cell as strong
     - The peak's target lies from 137 samples before to 132 samples after the
       target of the capture in progress on the same carrier or of a waiting
       entry of the carrier, and the peak's metric is not larger. Nothing
       changes.
   * - Stronger window of the capture's cell
     - The capture in progress is of the same carrier, its target lies from
       137 samples before to 132 samples after the peak's target, and the
       peak's metric is larger. If the capture has not been discarded, it
       takes the peak's N_ID2, target and metric, and the served record moves
       to the peak's target. Otherwise nothing changes.
   * - Stronger window of an entry's cell
     - The same test with a waiting entry, entry 0 first. An entry is
       skipped when the peak's target lies from 137 samples before to 132
       samples after the served record's and the entry's target does not.
       The entry takes the peak's N_ID2, target and metric.
   * - New cell
     - The peak takes the first free entry. With both entries taken, or with
       its target from 137 samples before to 132 samples after the dropped
       record's, it is dropped and counted, and its target becomes the
       dropped record.
   * - Ageing
     - An entry whose target is fewer than 70 samples ahead moves on by 4,800
       samples, to the same cell's next PSS. Ageing never frees an entry. A
       dropped record whose target is fewer than 70 samples ahead ends.
   * - Epoch change
     - When the carrier is inactive or its epoch differs from the slot's, the
       entries, the served record and the dropped record of that carrier are
       dropped.
   * - Order in a carrier
     - With two entries, an entry whose target lies from 137 samples before
       to 132 samples after the served record's goes after the other one.
       Otherwise the nearer target goes first, and entry 0 on a tie.
   * - Order of carriers
     - The scan starts with the carrier after the last one served and chooses
       from the first carrier that has an entry, so every carrier with a
       waiting entry is served within ``NUM_CARRIERS`` captures.

Choosing an entry arms the capture, frees the entry, and makes its position
the carrier's served record. The choice is taken at the first boundary at
which the unit is free, so at a stated decimated sample number: the boundary
of the release of the previous capture, of an abort before the capture
started, or of any later sample. Its target is at least 70 samples ahead, so
the capture's first sample comes after the scan that chose it.

Only a peak of the half-frame before a capture's target can move it. A peak
is inserted at most 137 samples after its position and its target lies 4,800
samples after it, so the boundary that moves a capture comes at least 4,457
samples before the old or the new SSS window starts. No word has then been
written for the capture, and the detector takes the N_ID2 in force when the
PSS window is written. A simulation assertion in ``nwl_sss`` reports a
capture that moves once its SSS window has started.

With one cell per carrier, each capture and its processing take one
half-frame when the cells are frame-synchronized, so eight carriers are all
identified within eight half-frames of their first peaks.

Two cells on one carrier are both captured when the weaker cell's PSS window
gives a peak in every half-frame, starts more than 137 samples before or
more than 132 samples after the stronger cell's PSS window, and no third cell
or noise peak comes on the carrier. In the
half-frame that first finds both, a window of the stronger cell that starts
between the two PSS windows can take the weaker cell's entry or capture, and
the weaker cell's entry is then made again in the next half-frame. The
example below gives the peaks of carrier 7 at four lanes in every
half-frame, with cell A at 128 and cell B at 768 LSB RMS and the unit idle.
The capture armed for A's window moves to the windows at 253, 319 and 353,
all of cell B, and B is captured in the second half-frame. In that
half-frame A's peak makes a new entry, B's windows lie in the span of the
served record and make an entry of their own instead of taking A's, and A is
captured in the third half-frame.

.. list-table::
   :header-rows: 1

   * - Window on carrier 7
     - Start
     - N_ID2
     - Metric
   * - cell A, PSS
     - 151
     - 2
     - 8,646
   * - cell B, part of its SSS symbol
     - 253
     - 0
     - 12,531
   * - cell B, both symbols
     - 319
     - 2
     - 80,074
   * - cell B, PSS
     - 353
     - 2
     - 311,456
   * - cell B, part of its PSS symbol
     - 388
     - 2
     - 39,263

A weaker cell whose PSS window starts 137 samples or less before the stronger
cell's, or 132 samples or less after it, is taken as one of the stronger
cell's windows and is not identified. Such a cell's SSS window holds part of
the stronger cell's PSS symbol, or its PSS window holds part of the stronger
cell's SSS or PSS symbol, so its capture would test the stronger cell's
symbols.

With more cells on a carrier than its two entries, the cell captured last
finds both entries taken in the next half-frame. Three cells on carrier 0 at
four lanes show it: cell 154 with its PSS window at 182, cell 192 at 1,242
and cell 262 at 3,735, at 422, 746 and 423 LSB RMS. In the first half-frame
the idle unit captures cell 154, and cells 192 and 262 take the entries. In
the second, cell 154's peaks are dropped, and its window at 5,017, 35
samples after its PSS window, comes after its capture is released and cell
192's armed. That window lies in the span of the dropped record and is
dropped as well, so the free entry goes to cell 192's next peak. The kind 2
words name cell 154 at 4,982, 192 at 6,042 and 262 at 8,535, and go on
naming the three cells in turn, each at its PSS window.

Capture
-------

A capture of target *t* (carrier *c*) takes that carrier's samples
*t* - 69 to *t* - 6 as the SSS symbol and *t* to *t* + 63 as the PSS symbol.
At 0.96 Msps an OFDM symbol with its cyclic prefix is 68.5 samples, so the
SSS window starts half a sample inside the SSS's own cyclic prefix and takes
no sample of the PSS symbol. The half-sample advance turns subcarrier *f* by
exp(-j pi f / 64), which the equalizer coefficients take back.

SSS sample *i* is written whole into word *i* with the PSS half zero. PSS
sample *i* is written into the upper half of word *i* by a read-modify-write
over four cycles, because the wrapper writes whole words. The last PSS write
starts the detector. Every capture rewrites all 64 words, so the detector
never reads a word left from before.

Release and abort
-----------------

.. list-table::
   :header-rows: 1

   * - Boundary *n*, capture of target *t* on carrier *c*
     - Outcome
   * - *n* >= *t* + 119 (release)
     - The unit is free. A report is written and ``CARRIER_CELL``\ *c* set
       when the capture was not discarded, all its samples arrived, the
       carrier is still active in the capture's epoch, and the detector found
       a valid pair of m-sequences.
   * - carrier inactive or epoch changed, *n* <= *t* - 69
     - Abort: the unit is free at once and nothing is written.
   * - carrier inactive or epoch changed, *n* > *t* - 69
     - The capture is discarded and runs on, unused, until its release.

From the last PSS sample to the release, 56 decimated samples pass, which
are 112 hops. At the least spacings of the interface description, Samples,
they take at least 7 x 1,043 = 7,301 enabled cycles at four lanes or more and
5 x 1,424 + 12 x 64 = 7,888 at three, counted between beats of one carrier.
The last sample comes with its own carrier's beat and the release with the
first active carrier's, which can be 28 cycles earlier in its hop (20 at six
carriers), so at least 7,273 and 7,868 enabled cycles remain. The last write
and the detector take 6,746 of them, which leaves 527 and 1,122. An assertion
checks that the detector has finished at the release.

Detector
--------

Every stage rounds half up and saturates to 16 bits unless the table says
that the value cannot overflow. Complex values are 16-bit I and Q, I in the
lower half.

.. list-table::
   :header-rows: 1

   * - Stage
     - Computation
     - Width and rounding
   * - Transform
     - radix-2 decimation in frequency, 6 stages of 32 butterflies on both
       symbols at once, natural order in, bit-reversed order out
     - sum (a + b + 1) >> 1, which never overflows; difference 17 bits times
       twiddle exp(-j 2 pi k / 64) in 2^-14 units, (x + 2^14) >> 15,
       saturated; the transform is the DFT divided by 64
   * - Exponent
     - OR of the one's-complement magnitudes of every output of the last
       stage; *L* its bit length (0 to 15)
     - shift = max(0, 2 *L* - 13)
   * - Channel
     - H = Y_PSS G, with G = conj(PSS(n)) exp(-j pi f / 64) in 2^-14 units
     - (x + 2^13) >> 14, saturated
   * - Soft value
     - z = Re(Y_SSS conj(H))
     - round half up by shift, saturated
   * - Descrambling
     - e = z or -z by c0 (even subcarriers) or c1 (odd), both from N_ID2
     - -(-32768) saturates to 32767
   * - Even test
     - C(m) = sum over k of e(2k) s((k + m) mod 31), m = 0 to 30
     - 21 bits, no overflow; the first largest C gives m_even
   * - Odd test
     - the same on e(2k + 1) times z1((k + m_even mod 8) mod 31)
     - gives m_odd
   * - Identity
     - (m0, m1) = (m_even, m_odd) gives subframe 0, (m_odd, m_even)
       subframe 5; no match in the 168 pairs gives no result
     - the index is N_ID1
   * - Metric
     - (512 A + T) div (2 T), with A = max(C_even, 0) + max(C_odd, 0), the
       largest C of each test clamped at zero, and T the sum of the 62 values
       abs(e); 0 when T is 0
     - 9 bits, 256 when every soft value agrees with the sequences

One multiplier of 17 by 16 bits serves the transform and the equalizer. Its
operands are registered, the two 17 by 8 halves are registered, and their sum
is registered before it reaches the accumulator, so a product is added three
cycles after its operands are chosen.

.. list-table::
   :header-rows: 1

   * - Phase
     - Enabled cycles
     - Memory accesses
   * - Transform
     - 192 butterflies of 18 cycles: 3,456
     - per butterfly, read a, read b, write a', write b'
   * - Equalizer
     - 62 subcarriers of 19 cycles: 1,178
     - per subcarrier, one read and one write
   * - Even and odd tests
     - 2 x (961 + 3): 1,928
     - one read a cycle
   * - Search
     - 168
     - none
   * - Metric
     - 12
     - none
   * - Total from the last capture write
     - 6,742
     -

Memory map
----------

The unit is the only writer of ``u_sss``, and the capture and the detector
never use it at the same time.

.. list-table::
   :header-rows: 1

   * - Time
     - Word *w*, bits 31 to 0
     - Word *w*, bits 63 to 32
   * - After the capture
     - SSS sample *w*
     - PSS sample *w*
   * - After the transform
     - SSS bin *b*, *w* = bit-reversed *b*
     - PSS bin *b*
   * - After the equalizer
     - soft value e in bits 15 to 0 for the 62 subcarrier words, the
       transform's output in words 0 and 1 (bins 0 and 32)
     - zero in the subcarrier words

Report word and register
------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Kind 2 report word
   * - 63 to 60
     - kind, 2
   * - 59 to 57
     - carrier
   * - 56 to 53
     - epoch of the capture
   * - 52 to 44
     - cell identity, 3 N_ID1 + N_ID2
   * - 43 to 36
     - N_ID1
   * - 35 to 34
     - N_ID2
   * - 33
     - subframe of the captured symbols: 0 for subframe 0, 1 for subframe 5
   * - 32 to 9
     - position *t* of the captured PSS window
   * - 8 to 0
     - metric

.. list-table::
   :header-rows: 1

   * - Bits
     - ``CARRIER_CELL``\ *c*
   * - 31
     - valid: a cell was found in the carrier's current epoch and the carrier
       is active
   * - 15 to 12
     - epoch of that cell
   * - 9
     - subframe, as in the report word
   * - 8 to 0
     - cell identity

The register reads zero when it is not valid. Its valid bit follows
``carrier_epoch`` at once, and the stored entry is cleared at the next
boundary. Every enable or disable of a carrier starts a new epoch, so the
bit is clear while the carrier is inactive without a path from
``carrier_active``.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two peaks in one decimated sample
     - the second is dropped and counted
   * - A peak for a carrier whose two entries wait for other cells
     - dropped and counted
   * - A peak and a waiting entry or the armed capture of the same cell
     - the larger metric gives the target and the N_ID2, unless the capture
       has been discarded; a tie keeps the waiting entry or the capture
   * - A peak in the same cycle as the first sample of a decimated sample
     - inserted at the next boundary
   * - Both drop counts in one cycle
     - both counted
   * - An epoch change at the boundary of a release
     - no report and no register change
   * - An epoch change at the boundary of the capture's first sample
     - abort; the sample written is never read
   * - Capture writes and detector accesses
     - cannot meet: the detector starts after the last write and ends before
       the next capture is chosen
   * - A report while ``capture_en`` is low
     - the word waits for the next enabled cycle
   * - A new boundary during a scan
     - cannot happen, because boundaries are at least 100 enabled cycles
       apart; an assertion stops the simulation

Reset
-----

``rst_n`` clears the table, the capture, the detector's control, the report
valid and the memory enables. The ``CARRIER_CELL`` valid bits and
``peak_drops`` are read by the register file on ``aclk``, so they are cleared
by ``rst_n_sync`` instead and change only at a clock edge. No capture can be
released and no peak dropped while ``rst_n`` holds the scan idle, so nothing
loads them in the cycles before ``rst_n_sync`` acts.

Data registers have no reset. Every output that depends on them is masked by
a valid bit, and the memory words are all rewritten by a capture before the
detector reads them. The memory contents survive the reset.

Clock gating
------------

Each register group has its own clock gate, enabled by ``capture_en`` and
the group's load condition: the sample stage, the boundary copy of the
configuration, the waiting peak's copy for the scan, the working copy of
a slot's valid bits and offsets, each of the eight slots, each entry's N_ID2
and metric (loaded by the insertion that fills or moves it), each dropped
record's target (loaded by the insertion that drops a peak), the armed
capture (loaded when it is armed or moved), each of the eight
``CARRIER_CELL`` entries, the write data, the read data, the held PSS sample,
and the detector's datapath. The control groups below that hold for long
stretches are gated too, and the other control registers use plain enables.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_gate_address``
     - ``sss_addr``
     - ``capture_en & cmd_valid``
   * - ``u_gate_valid``
     - the eight ``CARRIER_CELL`` valid bits (``g_cell[c].g_used.valid_q``)
     - ``!rst_n_sync | (capture_en & scan_state == SCAN_RELEASE)``
   * - ``u_gate_drops``
     - ``peak_drops``
     - ``!rst_n_sync | (capture_en & (drop_incoming | drop_table))``
   * - ``u_detect.u_gate_datapath``
     - the detector's counters (``stage``, ``item``, ``step``, ``parity``,
       ``issuing``, ``issue_m``, ``issue_k``, ``result_m``, ``search_index``,
       ``divide_step``) and its datapath
     - ``capture_en & (running | start)``

The valid bits and ``peak_drops`` are cleared by ``rst_n_sync``, so their
gates open while it is low. The detector's phase and pipeline tags stay on the
free-running clock, because the tags shift in every enabled cycle.

Verification
------------

The testbench ``tb/unit/sss_tb.sv`` runs the cases written by
``tests/cases/sss/generate.py``, which synthesizes cells from
``model/jet_nwl/lte_sss.py`` and the PSS sequences, adds hashed noise, and
runs the model on the same stream. The report words are compared in order,
and ``CARRIER_CELL`` and ``peak_drops`` at stated points. Each case starts
with a reset, and ``CARRIER_CELL`` and ``peak_drops`` must keep their values
as ``rst_n`` falls and read zero by its end. ``rst_n_sync`` follows ``rst_n``
two edges later, as the reset synchronizer gives it. Samples are 144 to
152 enabled cycles apart wherever the unit captures, processes or decides,
and 80 cycles apart only where it waits for a capture that starts more than
four samples later, or is idle with an empty table, and no peak or
configuration change is near. No case runs the detector at the least
spacings of the interface description, so its budget there rests on the
figures under Release and abort.

Most cases place one peak at each PSS window. In ``strong_cell``,
``strong_armed``, ``weaker_first`` and the ``apart`` cases the peaks of one
carrier come from the correlator model run on the synthesized stream instead,
so that each half-frame of a strong cell sends the window of its SSS symbol
(74 to 80 samples early, of another N_ID2 and the weakest), a window of both
symbols and the PSS window, in that order. The generator refuses a
``strong_*`` case whose peaks break that order. These cases also list
the cells that a carrier's kind 2 words may name, each at least once, and
where the carrier's first word must capture. The testbench checks these
claims on the unit, and the generator refuses a model whose words break them.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Covers
   * - ``basic``
     - three carriers, one cell each, across the wrap of the 24-bit count
     -
   * - ``slow``
     - the same stream at 300 to 340 cycles a sample, ``capture_en`` low in
       10% of cycles
     - decisions independent of spacing
   * - ``two_cells``
     - cells of N_ID2 0 and 1, 200 samples apart on one carrier, with peaks
       at their PSS windows only, and a repeated peak one sample off; both
       identified in every half-frame
     - R13
   * - ``drops``
     - three cells on one carrier; the table fills and ``peak_drops`` counts
       the third cell's peaks
     - R13
   * - ``sync8``
     - eight frame-synchronized carriers; every ``CARRIER_CELL`` valid nine
       half-frames after the first PSS
     - R8
   * - ``stagger8``
     - eight carriers with staggered cells
     - R8
   * - ``epochs``
     - carrier 5 disabled while armed, re-enabled, retuned during its
       capture, then carriers 2 and 5 disabled and enabled again by the host;
       no report for carrier 5 in an old epoch, carrier 2 reported throughout
     - R5
   * - ``noise``
     - a weak cell (metrics 222 and 180) and two peaks on a carrier that
       carries only noise, which give no report
     -
   * - ``reset``
     - ``rst_n`` in the middle of a capture, a sample in the first cycle
       after it
     -
   * - ``lanes3``
     - ``NUM_LANES`` = 3: six frame-synchronized carriers, every
       ``CARRIER_CELL`` valid seven half-frames after the first PSS
     - R8
   * - ``partial``
     - a peak 38 samples before each PSS, published one visit ahead of the
       true peak, on three carriers: on carrier 1 it arms the idle unit and
       the stronger true peak moves the capture, on carrier 4 it waits and the
       true peak replaces it, on carrier 6 it is stronger and then as strong,
       and stays; the generator requires every capture at those positions
     - R8
   * - ``strong_cell``
     - a strong cell (identity 96) on carrier 0 while a cell on carrier 3
       holds the unit, so that its three peaks meet in a waiting entry; the
       first kind 2 word of carrier 0 must capture the PSS window of the
       second half-frame and name cell 96
     - R8, RV3
   * - ``strong_armed``
     - the same cell on carrier 5 with the unit idle: the SSS window arms the
       capture, and the stronger peaks move it and give it their N_ID2
     - R8, RV3
   * - ``apart200``
     - a strong cell (identity 135) and a weaker one of the same N_ID2 200
       samples later on carrier 2; both reported in every half-frame
     - R13, RV3
   * - ``apart138``
     - the weaker cell 138 samples after the strong one; both reported
     - R13, RV3
   * - ``apart137``
     - the weaker cell 137 samples after the strong one, of another N_ID2;
       both reported
     - R13, RV3
   * - ``apart133``
     - the weaker cell 133 samples after the strong one, of another N_ID2;
       both reported
     - R13, RV3, RR1
   * - ``apart132``
     - the weaker cell 132 samples after the strong one, of another N_ID2;
       its PSS window is a window of the strong cell, and only the strong
       cell is reported
     - R13, RV3, RR1
   * - ``weaker_first``
     - cells of identity 251 and 71 on carrier 7, with peaks from the
       correlator model, the weaker one's PSS window 202 samples before the
       other's at a sixth of its amplitude; the idle unit arms the capture on
       the weaker cell and the stronger cell's windows move it there, and in
       the next half-frame the weaker cell's entry, outside the span of the
       position served last, is kept; both reported
     - R13, RR1
   * - ``three_cells``
     - cells of identity 154, 192 and 262 on carrier 0 at 182, 1,242 and
       3,735, with peaks from the correlator model, for five half-frames at
       the real sample spacing; the cell captured last loses its peaks to
       full entries, its later windows are dropped with them, and only the
       three cells are named, each at its PSS window; ``peak_drops`` 11
     - RV5
   * - ``three_cells_carrier1``
     - the same cells on carrier 1, 8 samples later so that they keep their
       place in its visits, at other phases; carrier 1's own dropped record
       keeps the windows of its dropped cells out of freed entries;
       ``peak_drops`` 10
     - RV5

The testbench runs ``lanes3`` when its ``NUM_LANES`` parameter is 3 and the
other twenty cases otherwise. All twenty-one cases pass bit-exact in the
simulator (run U7, and the twenty before ``three_cells_carrier1`` in run
F16). Verilator was last run on the sixteen cases before ``apart133``,
``apart132``, ``weaker_first``, ``three_cells`` and
``three_cells_carrier1``.
A stream of the same pattern on carrier 4, the cells 170 samples apart, with
two peaks on noise 1,600 and 1,950 samples after the weaker cell in every
half-frame, does not name the weaker cell within three half-frames. The
stronger cell's windows move the capture away from it in the first
half-frame, the noise peaks hold both entries when its peak comes in the
second, and in the third, with a noise peak served last, the stronger cell's
SSS-symbol window takes its entry again, since only the cell served last is
kept from other cells' entries. No case holds this stream, since the
generator refuses a case whose model breaks its claims.

Beyond the unit, ``make check-two-cells`` runs the whole-engine model on pairs
of cells on one carrier (``tests/cases/two_cells/check.py``): eight listed
pairs, among them the weaker cell 202 and 215 samples before a stronger one
and 78, 130, 133 and 140 samples after it at three and four lanes, and 56
random pairs with the weaker cell 4 to 6 times weaker, 138 to 215 samples
before or 64 to 132 after. Every cell whose PSS window gives a peak in every
half-frame must be named at that window where the rules keep it, and no
other cell may be named. ``make check-three-cells`` does the same for three
or four cells on one carrier over eight half-frames
(``tests/cases/three_cells/check.py``): the stream of the example above at
three and four lanes, and 30 random runs of three cells at least 600 samples
apart, of a pair 200 to 215 samples apart with a third cell, and of four
cells, at 200 to 800 LSB RMS. Every cell whose PSS window gives a peak in
every half-frame must be named at least once, and every kind 2 word must
name a cell of the stream at its PSS window. A cell whose PSS window gave no
peak in the half-frame before a capture, at the start of the stream, may be
named at the strongest window found, and the check lists it apart.

Size
----

Synthesized alone at the slow corner (1.08 V, 125 C) with a 7.142 ns clock,
the RTL before release 1.0 gave:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
     - Worst slack by the layout estimate
   * - ``nwl_sss`` with ``nwl_sss_detect``, four lanes
     - 14,006
     - 2,086
     - 0.16 ns
   * - ``nwl_sss`` with ``nwl_sss_detect``, three lanes
     - 13,577
     - 1,856
     - 0.16 ns
   * - ``nwl_sss_detect`` alone
     - 7,955
     - 541
     -

The worst paths run through the two 17 by 8 halves of the multiplier. Before
any repair, with ideal clocks and wires by fan-out, they miss by up to
0.61 ns, so their timing rests on sizing in the layout. The metrics held for
the same-cell rule cost 432 registers at four lanes: two of 24 bits in each
carrier's slot, and one each in the waiting peak's copy for the scan and the
capture. These are estimates of synthesis without placement. The table does
not include the span test of any N_ID2 from 137 samples before to 132 after,
the test against the served record, or the dropped records, 14 registers a
carrier. With them the whole design synthesizes to 63,542 cells, against
release 3.2's 63,315 and release 3.1's 63,650.
