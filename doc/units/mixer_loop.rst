Mixer and loop
==============

The mixer brings each enabled carrier to zero frequency and decimates it to
0.96 Msps. It takes the FFT's 16 bins of every hop, rotates the bin that each
carrier selects by that carrier's NCO in a time-shared CORDIC, averages the
rotated values of two hops and sends one decimated sample a carrier to the
correlator and the SSS unit. It also keeps the global decimated sample number
and each carrier's configuration and epoch. The loop unit tracks each carrier's
timing and frequency from the correlator's visit results, keeps a lock state,
and feeds its frequency offset back to the NCO.

Both units share the context SRAM ``u_ctx``. The mixer owns its port in fixed
slots of every hop and the loop uses the other cycles. Four modules make up
the two units:

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``nwl_mixer``
     - bin selection, NCO, decimation, configuration points, epochs and the
       decimated sample number
   * - ``nwl_cordic``
     - four iterative rotation units, one micro-rotation a cycle
   * - ``nwl_loop``
     - tracking rules, two context register sets and the ``u_ctx`` port
   * - ``nwl_cordic_angle``
     - angle of a correlation value, one micro-rotation a cycle

The models are ``jet_nwl.mixer`` (class ``Mixer``) and ``jet_nwl.loop``
(class ``Loop``). Both are bit-exact with the RTL at the unit boundary.

Mixer
-----

Hops and configuration points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hop starts with the enabled cycle in which ``fft_valid`` is high with
``fft_index`` 0. The first hop after reset is hop 0, which is even, and hops
then alternate. Decimated sample *n* is made from hops 2\ *n* and 2\ *n* + 1,
and the decimated sample number ``dsn`` is *n* throughout both of them. It is
24 bits wide, counts from 0 after reset and wraps.

Carrier *c* (below ``NUM_CARRIERS``) has its configuration point at every even
hop 2\ *n* with *n* mod 64 = ``SLOT`` * *c*. The mixer then samples
``cfg_enable[c]``, ``cfg_bin[c]``, ``cfg_freq[c]`` and ``cfg_toggle[c]`` in the
cycle that starts the hop, and uses the sampled values for the whole hop. The
carrier's epoch advances by one (modulo 16) if any of the following holds:

* ``cfg_toggle[c]`` differs from ``cfg_toggle_seen[c]``, the value taken at
  the last point, which the register file sets by any write to
  ``CARRIER_CFG``\ *c* and by ``aresetn``,
* ``cfg_enable[c]`` differs from the active enable,
* the carrier is active and ``cfg_bin[c]`` or ``cfg_freq[c]`` differs from the
  values in force.

The mixer drives ``cfg_toggle_seen`` with the value that its taken toggles
will hold after the current edge, so that a write in the cycle of a point
counts for the next point. The taken toggles are cleared by the synchronous
copy of the core reset, because the register file reads them.

The bin and the NCO frequency are taken at every point, with or without a new
epoch. The carrier is active (``carrier_active[c]``) from the point at which
it is enabled to the point at which it is disabled. A new epoch that is
enabled starts the NCO phase at zero, restarts the loop's context, and marks
the carrier's first decimated sample with ``mix_first``.

NCO
~~~

The NCO of carrier *c* has a 24-bit phase *P* in 2\ :sup:`-24` turns and a
24-bit frequency *f* in 2\ :sup:`-24` turns a hop. At each configuration point

.. math::

   f = 256 \cdot \mathrm{cfg\_freq}[c] + F_c \pmod{2^{24}}

where *F*\ :sub:`c` is the loop's frequency offset of the carrier's current
epoch, or zero if the loop has written none for that epoch or the epoch
changes at this point. The frequency then holds until the next point. The bin
of hop *h* is rotated by -*P*\ :sub:`h`, and *P*\ :sub:`h+1` = *P*\ :sub:`h` +
*f* modulo 2\ :sup:`24`, with *P* = 0 at the first hop of an epoch. One LSB of
``cfg_freq`` is 1.92 MHz / 2\ :sup:`16` = 29.3 Hz.

Rotation and decimation
~~~~~~~~~~~~~~~~~~~~~~~

Every stage rounds half up (adds half an LSB of the result and shifts right)
and saturates to its output width.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Computed as
   * - angle *A*
     - 20 bits, 2\ :sup:`-20` turns
     - *P* rounded by 4 bits, modulo 2\ :sup:`20`
   * - quadrant *q*, residual *z*\ :sub:`0`
     - 2 bits, 18-bit signed
     - *t* = 2\ :sup:`17` - *A* modulo 2\ :sup:`20`, *q* = *t* / 2\ :sup:`18`,
       *z*\ :sub:`0` = (*t* mod 2\ :sup:`18`) - 2\ :sup:`17`
   * - start vector
     - 21-bit signed I and Q, 3 fraction bits
     - the bin turned by *q* quarter turns, times 8
   * - iteration *k* = 0 to 14
     - 21-bit x and y, 19-bit signed z
     - if *z* >= 0: x -= y >> *k*, y += x >> *k*, z -= a\ :sub:`k`, else the
       opposite signs, with arithmetic shifts of the old x and y
   * - rotated value
     - 16-bit I and Q
     - x and y rounded by 4 bits and saturated
   * - decimated sample
     - 16-bit I and Q
     - (even + odd + 1) >> 1 for I and Q, no saturation needed

The arctangent constants are a\ :sub:`k` = round(atan(2\ :sup:`-k`) /
2π · 2\ :sup:`20`), from 131,072 for *k* = 0 to 10 for *k* = 14. The rotated
value carries half the CORDIC gain, 0.8234, because the final shift is by 4
bits against 3 fraction bits. No scaling multiplier is spent on the gain. The
rotated value saturates when a bin near full scale lies between the axes.

Hop schedule
~~~~~~~~~~~~

Steps count enabled cycles from the cycle in which the mixer's input register
holds bin 0 (one cycle after ``fft_index`` 0 at the input). Carrier *c* takes
four steps, so the schedule is the same for every hop and every sample
spacing. A hop is at least 64 enabled cycles. The schedule's last step is 63,
the even-word write of carrier 7, and the next hop may start in that cycle,
after which the step count rests at 64. An assertion reports a hop that starts
earlier.

.. list-table::
   :header-rows: 1

   * - Step
     - Mixer action
     - Context port
   * - 0 to 15
     - bins into the input register, each carrier keeping its bin
     -
   * - 12
     - (configuration hops)
     - read frequency word of the point's carrier
   * - 14 + 4\ *c*
     -
     - read phase word of *c*
   * - 16 + 4\ *c*
     - decide the point of *c*, start its rotation in unit *c* mod 4
     -
   * - 17 + 4\ *c*
     -
     - write phase word of *c*
   * - 31 + 4\ *c*
     - (odd hops)
     - read even word of *c*
   * - 33 + 4\ *c*
     - rotated value of *c* ready, decimated sample formed (odd hops)
     -
   * - 34 + 4\ *c*
     - ``mix_valid`` for *c* (odd hops)
     -
   * - 34 + 4 (``NUM_CARRIERS`` - 1)
     - ``mix_slot`` (odd hops)
     -
   * - 35 + 4\ *c*
     - (even hops)
     - write even word of *c*

Phase-word accesses fall on steps 1 and 2 modulo 4 and even-word accesses on
step 3. Of the steps 0 modulo 4 the mixer takes only step 12 of a
configuration hop, for the frequency read, and step 13 is free. Phase-word
and even-word accesses are made for active carriers only, and the frequency
read in every configuration hop, whether or not the point's carrier is
active. A rotation takes 15 iterations and a rounding cycle, so each of the
four units is free again when its next carrier (*c* + 4) starts, 16 steps
later. A unit that is started while it rotates raises an assertion.

Decimated samples leave in carrier order, one a cycle at most, in every odd
hop: ``mix_valid``, ``mix_carrier``, ``mix_data`` (I in bits 15 to 0, Q in 31
to 16), ``mix_dsn`` = *n* and ``mix_first``. The slot strobe ``mix_slot`` is
high for one enabled cycle in every odd hop, with the beat of carrier
``NUM_CARRIERS`` - 1 whether or not that carrier is active, and the
correlator starts its visits and publishes its results in the cycle after it
(specification, Carrier visits).

Loop
----

Tracking rules
~~~~~~~~~~~~~~

The loop processes each visit result (``vr_valid``) whose carrier is active
and whose epoch equals the carrier's epoch. Others are discarded. A visit of
carrier *c* tests the windows that start at *S* to *S* + 63, with
*S* ≡ ``SLOT`` * *c* + ``SLOT`` + 1 modulo 64, and ``vr_pos`` lies in that
range, so

.. math::

   S = \mathrm{vr\_pos} - ((\mathrm{vr\_pos} - (\mathrm{SLOT}\cdot c + \mathrm{SLOT} + 1)) \bmod 64)

The context of a carrier holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - *F*
     - 24-bit signed
     - frequency offset, 2\ :sup:`-24` turns a hop
   * - *R*
     - 24-bit signed
     - rate, added to *F* at every visit
   * - *X*
     - 24 bits
     - expected window start of the next peak of the tracked cell
   * - *X*\ :sub:`f`
     - 8 bits
     - fraction of *X*, 1/256 sample
   * - reference angle
     - 16 bits
     - angle of the last peak, 2\ :sup:`-16` turns
   * - reference sequence
     - 2 bits
     - ``vr_nid2`` of the tracked cell
   * - hits, misses
     - 2, 3 bits
     - consecutive found and missed expected peaks
   * - track, locked, reference valid
     - 1 bit each
     -
   * - *M*
     - 16 bits
     - ``vr_metric`` bits 23 to 8 of the tracked peak

A new epoch's context is zero except *R*, which takes ``cfg_drift[c]``
sign-extended to 24 bits when the loop processes the epoch's first visit
result. Each result then applies these rules in order, with *d* = *X* - *S*
and *e* = ``vr_pos`` - *X*, both modulo 2\ :sup:`24` and taken as signed:

#. The visit is expected if track is set and *d* < 64 (a negative *d*
   included). It is a hit if it is expected, ``vr_found`` is 1, *e* is -1, 0
   or 1, and ``vr_nid2`` equals the reference sequence. It is stronger if
   track is set, locked is clear, ``vr_found`` is 1, the visit is not
   expected, *e* or *e* + 4,800 lies between -137 and 137 inclusive, neither
   lies between -1 and 1, and ``vr_metric`` bits 23 to 8 are greater than
   *M*.
#. Acquire, if track is clear, if the visit is expected, not a hit, found
   and not locked, or if the result is stronger: when ``vr_found`` is 1, set
   track, *X* = ``vr_pos``, *X*\ :sub:`f` = 0, hits = 1, misses = 0, take the
   angle and sequence as the reference, and set *M* to ``vr_metric`` bits 23
   to 8. Rules 3 and 4 are then skipped, also when ``vr_found`` is 0.
#. Otherwise, on a hit: if the reference is valid, the angle step
   Δ = angle - reference angle (16 bits, wrapped) gives
   *F* += round(Δ / 2\ :sup:`fs`) and *R* += round(Δ / 2\ :sup:`rs`), both
   saturated to 24 bits. The angle becomes the reference. The timing error
   256\ *e* - *X*\ :sub:`f` (in 1/256 sample) gives
   (*X*, *X*\ :sub:`f`) += round(error / 2\ :sup:`ts`). Hits count up to 3,
   misses clear, *M* takes ``vr_metric`` bits 23 to 8, and the third hit sets
   locked.
#. Otherwise, on an expected visit: hits and the reference clear and misses
   count. The fourth miss clears track, locked and misses.
#. At every processed visit, *F* = saturate(*F* + *R*). If the visit acquired,
   hit or missed without losing track, *X* advances by 4,800.

The angle is that of ``vr_corr`` by 16 vectoring iterations with the same
constants, in 2\ :sup:`-20` turns with two fraction bits on the vector. A
vector with a negative I is first turned by half a turn, with *z* starting at
2\ :sup:`19`, and otherwise *z* starts at 0. Both parts are shifted left by 2
bits, and iterations *k* = 0 to 15 drive *y* to zero, adding a\ :sub:`k` to
*z* when *y* >= 0 and subtracting it when *y* < 0 (a\ :sub:`15` = 5). *z*
modulo 2\ :sup:`20`, rounded half up by 4 bits, is the 16-bit angle. It is
formed only for found results.

The range of 137 samples is the spread of a cell's windows before its PSS
window (SSS unit chapter, Pending table). The visits of one half-frame find a cell's windows
in position order, so a weaker window that holds the SSS symbol or part of the
PSS, often with another N_ID2, is often found first. A stronger result of a
later visit in the same half-frame then acquires again, and the track holds
the strongest window, normally the PSS window, when the next half-frame's
expected visit comes. A result within one sample of the tracked window in a
visit beside the expected one is that window seen across a visit boundary, so
it is never stronger and noise between the two cannot restart the track. A
second cell whose PSS window starts within 137 samples of the tracked one is
treated as the same cell, and since stronger results can follow one another,
a track that is not locked can also move through a stronger cell's SSS
window to that cell, up to 274 samples away. Once the carrier is locked, only
the expected visit moves the track.

Tracking needs a ``PEAK_THRESHOLD`` above the metric that noise reaches. A
threshold that noise passes in every visit gives a found result in every
expected visit, so a track on noise is never missed and moves only by the
stronger rule.

Gains
~~~~~

``loop_gains`` is ``LOOP_GAINS`` bits 19 to 0: frequency shift *fs* in bits 3
to 0, rate shift *rs* in bits 11 to 8 and timing shift *ts* in bits 19 to 16. A
shift of 0 applies the whole step.

The angle step is in 2\ :sup:`-16` turns over a half-frame of 9,600 hops, so
a residual error *e* of *F* gives Δ = 37.5\ *e*. Per half-frame the loop adds
*a* *e* to *F*, with *a* = 37.5 / 2\ :sup:`fs`, and *b* *e* to the rate's sum
over the half-frame's 75 visits, with *b* = 75 · 37.5 / 2\ :sup:`rs`. The
loop is stable for

.. math::

   0 < a < 2, \qquad 0 < b < 4 - 2a

so *fs* must be at least 5, and *rs* at least 10 with *fs* = 6. The timing
loop is stable for any *ts*. ``LOOP_GAINS`` = 0x00010C06 (*fs* 6, *rs* 12,
*ts* 1, giving *a* = 0.59 and *b* = 0.69) is the setting that the unit test
uses most. A setting with *fs* of 4 or less, or *rs* of 9 or less, makes the
frequency loop diverge once peaks are found.

Status and reports
~~~~~~~~~~~~~~~~~~

After each processed visit the loop sets ``carrier_locked[c]``,
``carrier_freq[c]`` = *F* rounded by 8 bits and saturated to 16 (the unit of
``cfg_freq``), and ``carrier_timing[c]`` = *X* while track is set, else 0. An
epoch change clears all three on the next cycle without a report, because the
host caused it. When a visit changes locked and ``report_enable[2]`` is 1,
the loop sends one report word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 60
     - kind, 3
   * - 59 to 57
     - carrier
   * - 56 to 53
     - epoch
   * - 52
     - locked after the visit
   * - 51 to 50
     - reference sequence (N_ID2)
   * - 49 to 26
     - *X*, the next expected window start
   * - 25 to 10
     - frequency offset as in ``carrier_freq``
   * - 9 to 0
     - zero

Context sets and swaps
~~~~~~~~~~~~~~~~~~~~~~

The loop holds two context register sets, each tagged with a carrier and an
epoch. The work set holds the context that the next visit result will use.
The pending set holds the last updated context until it is written back, and
keeps it as a valid copy afterwards. A visit result is processed as follows:

#. Find the context. It is the work set if its tag matches the result, else
   the pending set if that matches (forwarding), else two words fetched from
   ``u_ctx``. A fetched context is valid only if the loop has written the
   carrier's context in its current epoch. A flag per carrier records this.
   It is set by a write-back of the current epoch and cleared at reset and at
   every epoch change of the carrier, so it cannot alias as a 4-bit tag would
   after 16 epoch changes. Without it the epoch's fresh context is used.
#. Form the angle (18 cycles, found results only) and apply the rules in four
   cycles.
#. Commit: if the carrier's epoch is still the result's, the context goes to
   the pending set and to the status outputs, and the report is sent.
   Otherwise the result is discarded.
#. Write the pending set back (two words), unless its epoch has ended, in
   which case it is discarded.
#. Prefetch the next active carrier in slot order into the work set, from the
   pending set if its tag matches the carrier's current epoch, else from
   ``u_ctx``.

Because the update comes before the write-back, and the write-back before the
prefetch, a single active carrier always finds its own updated context,
forwarded from the pending set. A carrier retuned after its visit starts a
new epoch at its configuration point, at least 45 decimated samples after its
result was written back, so the old context can only be fetched with a stale
tag and is replaced by a fresh one.

``swap_busy`` is high in every enabled cycle of a fetch or a write-back,
including cycles in which the mixer holds the port. A loop access waits for a
cycle in which the mixer makes none, which comes within three cycles, since
the mixer never holds the port for four steps in a row (Hop schedule).

The swap figures below are the worst over the cases of the unit testbench,
and those of a block over the cases with one result a visit slot. At four
lanes they come from ``stronger_far`` and ``spacing``, and at three lanes
from ``spacing_lanes3``.

.. list-table::
   :header-rows: 1

   * - Figure (unit test)
     - Four lanes
     - Three lanes
   * - result to idle, worst
     - 41 cycles
     - 36 cycles
   * - ``swap_busy`` cycles after one result, worst
     - 19
     - 17
   * - ``swap_busy`` cycles in a block, worst at one visit a slot
     - 85
     - 57
   * - budget for swaps in a block (9,333 less the visits)
     - 1,141
     - 885

The loop's frequency word is written within 41 enabled cycles of the result.
The result is published at step 63 (55 at three lanes) of the odd hop of
sample *E* + ``SLOT``, and the mixer reads the frequency word at step 12 of
the even hop that starts the carrier's next configuration point, 49 samples
later (45 at three lanes). The two hops are 97 hops apart, six spans of 16
hops and one more, which take at least 6 x 1,043 + 64 = 6,322 enabled cycles
at the least spacings of the interface description, Samples. At three lanes
they are 89 hops apart, four spans of 20 and nine more, at least
4 x 1,424 + 9 x 64 = 6,272 enabled cycles. Less the 51 steps (43 at three
lanes) from the publish point to step 12 of a hop, at least 6,271 and 6,229
enabled cycles remain. The new frequency therefore takes effect exactly at
that point.

Context SRAM
------------

``u_ctx`` holds eight 64-bit words a carrier at address 8\ *c* + *w*. Words 4
to 7 are not used.

.. list-table::
   :header-rows: 1

   * - Word
     - Writer
     - Readers
     - Bits
   * - 0, phase
     - mixer, every hop of an active carrier
     - mixer
     - 23 to 0 *P* for the next hop, 47 to 24 *f*, 63 to 48 ``cfg_freq`` in
       force
   * - 1, even
     - mixer, even hops
     - mixer, odd hops
     - 31 to 0 rotated value of the even hop (I low, Q high)
   * - 2, frequency
     - loop, write-back
     - loop, mixer at configuration points
     - 23 to 0 *F*, 47 to 24 *R*, 63 to 48 *M*
   * - 3, tracking
     - loop, write-back
     - loop
     - 23 to 0 *X*, 31 to 24 *X*\ :sub:`f`, 47 to 32 reference angle, 49 to 48
       reference sequence, 51 to 50 hits, 54 to 52 misses, 55 track, 56
       locked, 57 reference valid

No output depends on a word not written since reset. The phase word is not
read at an epoch's first hop, where *P* is zero, and is written at every hop
after it. The even word is written in the even hop of every decimated sample
before the odd hop reads it, and epochs start at even hops. The loop's words
are used only under the loop's valid flag of the carrier, which is cleared
at reset and at every epoch change. The mixer takes *F* at a configuration
point only with that flag set (``loop_ctx_valid``).

The port is driven by ``nwl_loop``: ``ctx_men`` = ``capture_en`` and (mixer
request or loop request), with the mixer's request taking the cycle.
``ctx_ren`` is high for reads only. Read data are registered in ``nwl_loop``
with no logic ahead of the register, the cycle after every read, and both
units take them from that register (``ctx_rdata``) two enabled cycles after
their read.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - mixer and loop on the ``u_ctx`` port in one cycle
     - the mixer's access is made, the loop's waits for the next free cycle
   * - loop write of a frequency word and the mixer's read of it
     - never in one cycle, so the read returns the last write made before it
   * - two register writes to ``CARRIER_CFG``\ *c* between two points
     - taken as one change if the values differ, as none if they do not
   * - a register write during a configuration hop
     - the values sampled at the hop's start hold for that hop, and the write
       is seen at the next point
   * - a visit result of an ended epoch, or of an inactive carrier
     - discarded, with no status change and no report
   * - an epoch change while the carrier's context is in a register set
     - the set's tag no longer matches, so the context is not used, written
       back or forwarded
   * - a visit result while the last one is processed
     - cannot occur, because results are a slot apart, and an assertion
       reports it
   * - a commit and an epoch change of the same carrier
     - the clear of the status wins

Capture enable and reset
------------------------

Every register of both units after the bin input loads only in cycles with
``capture_en`` high, and ``ctx_men`` includes ``capture_en``, so a drop
freezes the schedule, the rotations and the loop together. The SRAM holds its
read data while no access is made, so a read just before a drop is taken
after it.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reset
   * - hop state, schedule step, active carriers, toggles, bins in force,
       first-sample flags, CORDIC and angle control, loop state machine,
       register set tags, valid flags, read pipeline, ``mix_valid``,
       ``mix_slot``, ``loop_rpt_valid``
     - ``rst_n``, asserted at once
   * - ``dsn``, ``carrier_epoch``, ``carrier_locked``, ``carrier_freq``,
       ``carrier_timing``
     - ``rst_n_sync``, synchronous, because the register file reads them
   * - data registers (bins, rotation vectors, words, results, contexts)
     - none

In reset every ``u_ctx`` enable is low: the mixer's requests come from a
schedule step held at its end and from the active flags, and the loop's from
its idle state. After reset all carriers are inactive with epoch 0, and the
first hop is hop 0 with ``dsn`` 0.

Clock gating
------------

The data registers of both units sit behind ``nwl_clock_gate`` instances
enabled by their loads: the bin input, the configuration snapshot, the held
bins, the loop frequency, the phase word, the rotation units and the mixer
output in the mixer, and the context read data, the visit result, the working
and pending contexts, the status fields and the report word in the loop. The
carrier state changes only at a configuration point, an output sample or an
epoch change, and has gates of its own:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_mixer.u_carrier_gate``
     - ``active``, ``active_bin``
     - ``capture_en & issue_config``
   * - ``u_mixer.u_toggle_gate``
     - ``toggle_seen``
     - ``!rst_n_sync | (capture_en & issue_config)``
   * - ``u_mixer.u_epoch_gate``
     - ``epoch`` (``carrier_epoch``)
     - ``!rst_n_sync | (capture_en & issue_config & change)``
   * - ``u_mixer.u_dsn_gate``
     - ``dsn``
     - ``!rst_n_sync | (capture_en & hop_start & started & hop_odd)``
   * - ``u_mixer.u_first_gate``
     - ``first_pending``
     - ``capture_en & ((rot_valid & hop_odd) | (issue_config & change))``
   * - ``u_loop.u_seen_gate``
     - ``epoch_seen``, ``ctx_valid``
     - ``capture_en & (epoch_moved != 0 | set_valid)``

The groups cleared by ``rst_n_sync`` have the reset in the enable, so the
clear takes effect at the clock edge. ``epoch_seen`` takes ``carrier_epoch``
in every enabled cycle, and the two differ only after an epoch has moved, so
its gate is shut only in cycles in which it would reload the value it holds.
``ctx_valid`` changes only with an epoch move or a stored context, and shares
the gate.

Ports
-----

``nwl_mixer`` has the parameter ``NUM_LANES`` (3 to 6).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``rst_n_sync``, ``scan_en``, ``capture_en``
     - in
     - 1 each
     - clock, resets, clock-gate test enable, capture enable
   * - ``fft_valid``, ``fft_index``, ``fft_data``
     - in
     - 1, 4, 32
     - bins from the FFT
   * - ``cfg_enable``, ``cfg_toggle``
     - in
     - 8 each
     - from the register file
   * - ``cfg_bin``, ``cfg_freq``
     - in
     - 8 x 4, 8 x 16
     - from the register file
   * - ``mix_ctx_men``, ``mix_ctx_wen``, ``mix_ctx_addr``, ``mix_ctx_din``
     - out
     - 1, 1, 6, 64
     - context request to ``nwl_loop``
   * - ``ctx_rdata``, ``loop_ctx_valid``
     - in
     - 64, 8
     - registered context read data and valid flags from ``nwl_loop``
   * - ``mix_valid``, ``mix_carrier``, ``mix_data``, ``mix_dsn``, ``mix_first``
     - out
     - 1, 3, 32, 24, 1
     - decimated samples
   * - ``mix_slot``
     - out
     - 1
     - slot strobe to the correlator
   * - ``carrier_active``, ``carrier_epoch``
     - out
     - 8, 8 x 4
     - configuration in force
   * - ``dsn``
     - out
     - 24
     - decimated sample number for the register file and the correlator

``nwl_loop`` has the parameter ``NUM_LANES`` (3 to 6).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``rst_n_sync``, ``scan_en``, ``capture_en``
     - in
     - 1 each
     - as for the mixer
   * - ``vr_valid``, ``vr_carrier``, ``vr_epoch``, ``vr_found``, ``vr_nid2``,
       ``vr_pos``, ``vr_metric``, ``vr_corr``
     - in
     - 1, 3, 4, 1, 2, 24, 24, 32
     - visit result from the correlator
   * - ``carrier_active``, ``carrier_epoch``
     - in
     - 8, 8 x 4
     - from the mixer
   * - ``cfg_drift``, ``loop_gains``, ``report_enable``
     - in
     - 8 x 16, 20, 3
     - from the register file (only ``report_enable[2]`` is used)
   * - ``swap_busy``
     - out
     - 1
     - to the correlator's ``BLOCK_CYCLES`` count
   * - ``loop_rpt_valid``, ``loop_rpt_data``
     - out
     - 1, 64
     - lock reports
   * - ``carrier_locked``, ``carrier_freq``, ``carrier_timing``
     - out
     - 8, 8 x 16, 8 x 24
     - status for the register file
   * - ``mix_ctx_men``, ``mix_ctx_wen``, ``mix_ctx_addr``, ``mix_ctx_din``
     - in
     - 1, 1, 6, 64
     - the mixer's context requests
   * - ``ctx_rdata``, ``loop_ctx_valid``
     - out
     - 64, 8
     - to the mixer
   * - ``ctx_men``, ``ctx_wen``, ``ctx_ren``, ``ctx_addr``, ``ctx_din``
     - out
     - 1, 1, 1, 6, 64
     - to ``u_ctx``
   * - ``ctx_dout``
     - in
     - 64
     - from ``u_ctx``

Models
------

``Mixer(num_lanes=4)`` has ``reset()`` and ``hop(bins, regs, loop)``. *bins*
is the list of 16 (i, q) tuples of a hop, *regs* an object with lists
``cfg_enable``, ``cfg_bin``, ``cfg_freq``, ``cfg_drift`` and ``cfg_toggle`` as
the register file shows them at the hop's start, and *loop* the ``Loop``. It
returns the hop's decimated samples as dicts with ``carrier``, ``dsn``, ``i``,
``q`` and ``first``, in carrier order. Its lists ``active`` and ``epoch`` give
the configuration in force. At each epoch change it calls
``loop.configure(carrier, active, epoch)``, and at each point it asks
``loop.frequency(carrier, epoch)`` for *F*.

``Loop(num_lanes=4)`` has ``reset()`` and ``visit(result, regs)``, which
returns the list of report words. *result* has ``carrier``, ``epoch``,
``found``, ``nid2``, ``pos``, ``metric`` and ``corr`` (packed as
``vr_corr``, or ``corr_i`` and ``corr_q``). *regs* also gives
``loop_gains`` and ``report_enable``, which default to 0 and 7. Its lists
``locked``, ``freq`` and ``timing`` are the status outputs. ``visit`` must be
called after the ``hop`` in which the result is published, and before the
carrier's next configuration point.

Verification
------------

The testbench ``tb/unit/mixer_loop_tb.sv`` (file list ``tb/unit/mixer_loop.f``)
connects both units to the ``u_ctx`` wrapper with the kit's functional model,
whose words start unknown. ``tests/cases/mixer_loop/make_cases.py`` runs the
models and writes each case into its own folder. The testbench runs every
case of its lane count one after the other, each after four cycles of
``rst_n`` and ``rst_n_sync`` low, and ends with ``BENCH FAIL`` and the number
of failed cases when any fails. ``+case=tests/cases/mixer_loop/NAME`` runs
one folder, and a case whose files cannot be read fails. The three-lane cases
need the testbench parameter ``NUM_LANES`` set to 3.

Every case checks, in enabled cycles, every decimated sample, every context
write of the mixer (phase words with *P* and *f*, and even words) and every
report word bit for bit, the configuration and ``dsn`` at the end of every
hop, and the loop's status at the end of every hop with no result in it or
the hop before. It also checks the ``swap_busy`` cycles against the budget of
a visit and of a block. Each result carries the metric that the correlator
forms from its correlation value, (I\ :sup:`2` + Q\ :sup:`2` + 128) >> 8, on
``vr_metric``. A case with a ``tracking.hex`` also requires, at the end of the
second hop after a visit, that ``carrier_timing`` lies within one sample of
the window that the tracking rules give and that ``carrier_locked`` has the
listed value. These checks are written from the case's own windows, not from
the model, and the generator refuses a case whose model run disagrees with
them. The four tracking cases run at the reset gains (``LOOP_GAINS``
0x00010C06) and the 4,096 threshold, with visits that find nothing between
the listed windows.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Covers
   * - ``random``
     - 900 hops of random bins with full-scale hops, up to eight carriers
       enabled, disabled and retuned, repeated toggles, two writes between
       points, a cleared register file as after ``aresetn``, gaps of 72 to
       140 cycles, capture drops of 1 to 200 cycles, results of random kinds
       with some of an ended epoch, and two ``rst_n`` pulses between hops
       while carriers run, after which the SRAM still holds the old words
     - numerics, configuration points, epochs, discards, the capture enable,
       reset
   * - ``single_carrier``
     - carrier 0 alone, a result at every visit slot for seven blocks, locked
       with a rate from ``cfg_drift``, and retuned just after its visit in
       block 4
     - R14, one carrier: forwarding and the retune
   * - ``retune``
     - eight carriers with a result at every visit slot, and carrier 0 retuned
       just after its visit in block 2
     - R14, eight carriers: the new frequency holds and the old context is
       not restored
   * - ``sweep``
     - eight carriers with nonzero rates, so each carrier's frequency
       changes at every visit, with result offsets stepping by 37 cycles through all
       72 cycles of a hop over nine blocks
     - R6: NCO phase, frequency and output against the model at every
       offset of the mixer's slots
   * - ``spacing``
     - eight carriers for eight blocks with a result at every visit slot and
       carrier 1 retuned in block 4; hops 64 or 72 enabled cycles apart,
       three times 13 hops of 64 and 3 of 72, then a random mix of 64 to 90
       held to 1,043 cycles over 16 hops (608 of 1,027 spacings are 64); a
       capture-enable drop of 1 to 60 cycles in half the hops, results and
       drops at offsets 0 to 63
     - RV1: hops of 64 enabled cycles, the schedule's last step 63
   * - ``strong_cell``
     - carrier 0 on bin 3 finds windows 68 (N_ID2 1, metric about 7,670),
       103 (16,306) and 141 (41,890) in its first half-frame, and the same
       windows a half-frame later each time, the SSS window moving by 3
       samples; carriers 2, 5 and 7 carry cells of other positions and N_ID2
     - RV3: carrier 0 tracks 141 + 4,800 *n* from the first half-frame on
       and locks at the visit of half-frame 2
   * - ``stronger_next``
     - a stronger window in the half-frame after the acquisition at -137,
       -100, -64, -50 (a half-frame later), +2, +40 (after a missed expected
       visit) and +137 samples, and one at -1 in the visit before the
       expected one
     - RV3, the range of the stronger rule: each window taken and then hit,
       the one at -1 kept out and the carrier locked at its third hit
   * - ``stronger_far``
     - windows 138 samples before or after, 138 after in the acquisition's
       own half-frame, 600 away, and one of equal metric bits 23 to 8, against
       137 in the same half-frame, -137, and metric bits one higher
     - RV3: the first five kept out, the last three taken
   * - ``stronger_locked``
     - much stronger windows next to a locked carrier's window, also through
       two missed visits, and one between the acquisition's and the last
       hit's metric
     - RV3: all kept out
   * - ``window_edge``
     - eight carriers at the reset gains; on five a stationary cell whose PSS
       window sits on a visit boundary, also found one sample away by the
       visit beside the expected one, with a metric 1.5 to 4% above or below
       *M* (*e* = -1 on carriers 0, 3 and 4 from the second half-frame on,
       *e* + 4,800 = +1 on carriers 1 and 2, *e* + 4,800 = -1 on carrier 4 in
       the half-frame of the acquisition); on carrier 7 a window at lag 63 and one at lag 0 of the
       next visit with twice the metric and another N_ID2; on carriers 5 and
       6 stronger windows two samples away
     - RR3: carriers 0 to 4 and 7 keep the acquired window start to the
       sample and lock at their third hit, and carriers 5 and 6 take the
       windows two samples away
   * - ``lanes3``
     - three lanes, six carriers, hops 72 cycles apart (the closest sample
       spacing), a result at every visit slot for three blocks
     - R7: swaps inside the slot and the block budget
   * - ``spacing_lanes3``
     - as ``spacing`` with six carriers at three lanes for five blocks,
       within 1,424 cycles over 20 hops (148 of 643 spacings are 64)
     - R7 and RV1 at the least spacings of the interface description

All ten four-lane cases and both three-lane cases pass in the simulator.
Both three-lane cases also pass in Verilator (``verilator --binary
--timing``). At four lanes Verilator is no judge of this testbench. Its
memories hold no unknown words, so the unwritten entries of
``tracking.hex`` count as checks that are never reached, and the run still
ends with ``BENCH PASS`` after the cases report mismatches. ``random``,
``single_carrier``, ``retune`` and ``sweep`` passed on the synthesized
netlists of ``nwl_mixer`` and ``nwl_loop`` of the RTL before release 1.0 in
the simulator, from unknown register and SRAM contents.

Altered copies of the RTL were run to see that the cases fail. Each of these
fails at least one case: a mean rounded down, the phase not restarted at an
epoch, the mixer or the loop taking a stored context without the valid flag,
the valid flag not cleared at an epoch change, a work-set tag without the
epoch, and a work set left stale instead of forwarded. Copies of the loop
with a range of 138 or 136 samples, >= for the metric, no locked or expected
term, only one of the two half-frame terms, no metric update at a hit, or
metric bits 15 to 0 each fail at least one tracking case. A loop without the
one-sample term of the stronger rule fails ``stronger_next`` and, on carriers
0 to 4 and 7, ``window_edge``. Two checks are not
reached by any case, and copies without them still pass. Under the positional
rules a result is processed and written back long before its carrier's next
configuration point, so neither the write-back's epoch check nor the second
epoch check at commit ever discards. The first epoch check, before the
context is sought, discards every result of an ended epoch that the cases
send.

The testbench starts the wrapper's BIST enable unknown for the first edge,
because the wrapper compares it with its value at the previous edge.

Synthesis
---------

Both units of the RTL before release 1.0 were synthesized together at the
slow corner (1.08 V, 125 C) against a 7.142 ns clock with 0.2 ns
uncertainty, 5.4 ns input delay on ``ctx_dout``, 1.0 ns output delay on the
SRAM inputs, 3.0 ns input delay on ``capture_en`` and 2.0 ns on the other
ports. Slack is synthesis's own
estimate of the layout, and it trades spare time for area.

.. list-table::
   :header-rows: 1

   * - Modules
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ns)
     - Worst path
   * - ``nwl_mixer`` with ``nwl_cordic``
     - 6,545
     - 905
     - 97,329
     - 0.04
     - unit iteration count through the shift and the y adder
   * - ``nwl_cordic`` alone
     - 3,785
     - 316
     - 49,708
     - 0.01
     - as above
   * - ``nwl_loop`` with ``nwl_cordic_angle``
     - 5,780
     - 914
     - 89,358
     - 0.03
     - timing shift of ``loop_gains`` through the rounding shift and the
       position adder
   * - both, four lanes
     - 12,297
     - 1,819
     - 186,740
     - 0.005
     - angle unit iteration count through the shift and the z adder
   * - both, three lanes
     - 11,863
     - 1,729
     - 179,151
     - 0.01
     - as above

The four rotation units take 3,785 cells, most of them in the two 15-way
shifters of each unit. The first form of the mixer, a pipeline of eight
stages with two fixed micro-rotations each and a register per carrier for the
even hop, took 8,230 cells. The figures do not include the loop's metric
field *M*, its stronger rule or the mixer's slot strobe.
