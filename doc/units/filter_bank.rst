Filter bank and FFT
===================

The sample path starts with four modules. ``nwl_input`` registers the samples
and the capture enable at the west edge. ``nwl_pfb`` keeps the sample history
in the two history SRAMs and computes the 16 branch outputs of a 2x
oversampled polyphase filter bank once per hop of eight samples. ``nwl_fft16``
turns the branch outputs into 16 bins, and ``nwl_bin_out`` streams them to the
east edge, bin 0 first. The mixer takes the same bins from the FFT output.

Bin 15 of every hop leaves a fixed 49 enabled cycles after the hop's last
sample reaches the port register. The Python model ``jet_nwl.filter_bank`` (class
``FilterBank``, constant ``LATENCY``) gives the same bins bit for bit.

Function
--------

Samples are counted from reset. Hop *m* holds samples 8\ *m* to 8\ *m* + 7,
and *s* = 8\ *m* + 7 is its last sample. Branch *p* of hop *m* is

.. math::

   u_p = \sum_{j=0}^{7} h_{p+16j} \, x_{s-p-16j}, \qquad p = 0 \ldots 15

where *h* is the 128-tap prototype and samples before sample 0 are zero.
Branches 8 to 15 of a hop use only samples of earlier hops, so they are
computed after the previous hop ends. On odd hops the branches are rotated by
eight before the transform (branch *p* goes to input *p* XOR 8), which removes
the sign that the hop of half a transform length puts on every odd bin. The
transform is

.. math::

   X_k = \frac{1}{16} \sum_{n=0}^{15} x_n \, e^{+j 2\pi nk/16}

so bin *k* is the channel centred at +\ *k* times 0.96 MHz, and bins 8 to 15
are the negative frequencies. Each bin carries a constant phase of 7\ *k*/16
turns, the same on every hop, so a steady tone keeps its phase from hop to hop.

The prototype is a Blackman-windowed sinc with its cut-off at half the
channel spacing:

.. math::

   h[n] = \left\lfloor K\, w[n]\, \mathrm{sinc}\!\left(\frac{n - 63.5}{16}\right) + 0.5 \right\rfloor,
   \qquad n = 0 \ldots 127

with sinc(*x*) = sin(π\ *x*)/(π\ *x*),
*w*\ [*n*] = 0.42 - 0.5 cos(2π\ *n*/127) + 0.08 cos(4π\ *n*/127) and *K* =
2\ :sup:`19` divided by the sum of *w*\ [*n*] sinc((*n* - 63.5)/16), so the
taps sum to about 2\ :sup:`19` and the peak is 32,696. It is written by
``model/gen_pfb_coeffs.py`` into ``rtl/nwl_pfb_coeffs.sv``, which must not be edited by hand. A complex tone of
amplitude *A* at the centre of a bin gives a bin of magnitude 16\ *A*, so a
full-scale tone gives a full-scale bin.

Numerics
--------

Every stage rounds half up (adds half an LSB of the result, then shifts right)
and saturates to its output width.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Computed as
   * - sample
     - 12-bit I and Q
     - from ``in_i`` and ``in_q``
   * - history word
     - I in bits 15 to 0, Q in bits 31 to 16, each sign-extended from 12 bits
     -
   * - coefficient
     - 16-bit signed, peak 32,696
     - generated
   * - product
     - 28 bits
     - sample times coefficient, for I and Q
   * - accumulator
     - 31 bits
     - sum of the eight products of a branch, cannot overflow
   * - branch output
     - 16-bit I and Q
     - (accumulator + 2\ :sup:`10`) >> 11, saturated
   * - pass 1 butterfly
     - 16-bit I and Q
     - (sum of four terms + 2) >> 2, saturated
   * - twiddle
     - 16-bit signed, Q2.14, 16,384 is 1.0
     - cos and sin of 2π\ *e*/16, rounded to nearest
   * - pass 1 output
     - 16-bit I and Q
     - (complex product + 2\ :sup:`13`) >> 14, saturated
   * - bin
     - 16-bit I and Q, I in bits 15 to 0 of ``fft_data``
     - (sum of four terms + 2) >> 2, saturated

The transform is radix 4 in two passes. With *n* = 4\ *n*\ :sub:`1` +
*n*\ :sub:`2` and *k* = *k*\ :sub:`1` + 4\ *k*\ :sub:`2`, pass 1 computes
*y*\ [*n*\ :sub:`2`][*k*\ :sub:`1`] from inputs *n*\ :sub:`2`,
*n*\ :sub:`2` + 4, *n*\ :sub:`2` + 8 and *n*\ :sub:`2` + 12 and multiplies it
by the twiddle of exponent *e* = *n*\ :sub:`2`\ *k*\ :sub:`1`. Pass 2 combines
*y*\ [0..3][*k*\ :sub:`1`] into bin *k*. Each butterfly output is
*a*\ :sub:`0` + j\ :sup:`k` *a*\ :sub:`1` + (−1)\ :sup:`k` *a*\ :sub:`2` +
(−j)\ :sup:`k` *a*\ :sub:`3`.

Filter bank schedule
--------------------

The filter bank has four MAC units, each a complex sample times a real
coefficient. When a hop's last sample is loaded into the hop bank (edge *T*),
the MAC engine runs 32 enabled cycles in four groups of eight taps. Each group
takes four branches, two that read even samples and two that read odd ones, so
every cycle reads both ports of both history SRAMs.

.. list-table::
   :header-rows: 1

   * - Engine cycles
     - Group
     - Branches (MAC units 0 to 3)
     - Hop
   * - 0 to 7
     - 0
     - 0, 4, 1, 5
     - *m*
   * - 8 to 15
     - 1
     - 2, 6, 3, 7
     - *m*
   * - 16 to 23
     - 2
     - 8, 12, 9, 13
     - *m* + 1
   * - 24 to 31
     - 3
     - 10, 14, 11, 15
     - *m* + 1

Within a group, cycle *j* issues tap *j*. Tap 0 of every branch is a sample of
the hop that has just ended. These come from the hop bank, a register file of
two hops of eight samples indexed by hop parity, so the SRAM ports are free in
the tap-0 cycles. They write the ended hop into the history there, one even
and one odd sample per group.

A tap issued in cycle *c* is read from the SRAM at edge *c* + 1, its data are
registered at *c* + 2, the products at *c* + 3 and the accumulator at *c* + 4.
The coefficient and the hop-bank sample have no register of their own. Both
are selected in the multiplier stage from the tap's group and index, which the
stage tags already hold. The branch register
loads the rounded sum at *c* + 5 after tap 7, which is *T* + 12 for group 0 and
*T* + 20 for group 1.

Hops must end at least 32 enabled cycles apart. At 9 cycles or more between
samples a hop takes at least 72 cycles, and each enable drop inside a hop can
hide at most eight enabled cycles of it, so the filter bank tolerates up to
five drops in one hop. The mixer allows only one (specification, Hop
spacing). An assertion in ``nwl_pfb`` fires if a hop ends while the engine is
still busy.

SRAM use
~~~~~~~~

Each history SRAM has 64 words of 32 bits. Word *a* holds the samples of hop
*h* with *a* = (4\ *h* + *g*) mod 64, where *g* is the group that writes it.
Addresses are six bits wide, so the hop count of the address is the hop number
mod 16.

.. list-table::
   :header-rows: 1

   * - Memory
     - Word 4\ *h* + *g* mod 64 holds
     - Writes
     - Reads
   * - ``u_hist0``
     - even sample 8\ *h* + 2\ *g*
     - port A, engine cycle 8\ *g* of each group *g*
     - ports A and B, engine cycles 8\ *g* + 1 to 8\ *g* + 7 of group *g*,
       each only if its tap is filled
   * - ``u_hist1``
     - odd sample 8\ *h* + 2\ *g* + 1
     - port A, the same cycles
     - ports A and B, the same cycles

The filter bank is the only writer of both memories, and port B never writes.
In engine cycle 8\ *g* + *j* of hop *m* (tap *j* from 1 to 7) the read base is
4\ *m* − 8\ *j* mod 64. Groups 0 and 2 read words base + 3 (port A) and
base + 1 (port B), and groups 1 and 3 read base + 2 and base + 0. Every read of
tap *j* in hop *m* is therefore a word that hop *m* − 2\ *j* wrote, in its
group *r* = 0 to 3, because 4\ *m* − 8\ *j* + *r* = 4(*m* − 2\ *j*) + *r*.
Groups 2 and 3 compute branches 8 to 15 of hop *m* + 1, which use the same
hops as groups 0 and 1 of hop *m*.

The 64-word map holds for these reasons:

- The words of hop *h* are read only in hops *h* + 2 to *h* + 14 (taps 1 to
  7), and the last read is at the latest in engine cycle 31 of hop *h* + 14. The same words
  are next written by hop *h* + 16, in engine cycle 8\ *r*. Hops run their
  engines one after another, at least 32 enabled cycles apart, so every word
  is read for the last time one whole hop (hop *h* + 15) before it is
  overwritten. This holds for every group, groups 2 and 3 included, because
  the hop that wrote a word alone decides when it is read and when it is
  written again, whichever group reads it.
- Hops *h* + 1 to *h* + 15 write other words, because 4(*h* + *d*) + *r*
  differs from 4\ *h* + *r* mod 64 for *d* = 1 to 15. A read of hop *h*'s
  words finds the value that hop *h* wrote.
- Hop *m* reads words of hops *m* − 2 to *m* − 14 only, and never the four
  words that it writes itself, because 8\ *j* is not a multiple of 64 for
  *j* = 1 to 7.
- Writes use only the tap-0 cycles (8\ *g*), in which nothing is read. No
  cycle reads and writes one address, on one port or across the two.
- After reset the hop number restarts at 0 and the fill count masks every tap
  whose hop *m* − 2\ *j* does not exist, so no word is read before the
  current run has written it. Old words from before the reset are never used.

The outcome is that the history needs only 64 words, and the bins are the
same as with a 256-word history. An assertion in ``nwl_pfb`` keeps, in
simulation, the full hop number that last wrote each word and fails when a
read finds a word written by a hop other than *m* − 2\ *j*. The
``nwl_sram_2p64x32`` wrapper also fails an assertion when one port writes a
word in the same cycle as the other port reads it.

History not written since reset reads as zero. A saturating count of hops
since reset gives the taps that exist: tap *j* of hop *m* is read only if
*m* ≥ 2\ *j*, and otherwise the SRAM is not enabled and the operand is forced
to zero. Branches 8 to 15 of hop 0 are never computed. The FFT keeps a flag
per quarter of its input store, cleared by reset, and reads an unwritten
quarter as zero.

FFT schedule
~~~~~~~~~~~~

The FFT input store holds 16 words and is written four at a time from the
branch registers at *T* + 13 and *T* + 21. Pass 1 issues one output a cycle
from *T* + 13, *n*\ :sub:`2` major, so the butterflies over branches 0, 1, 4
and 5 run while group 1 is still accumulating. Each pass 1 output takes four
stages (sum, scaling, twiddle, rounding) into a 16-word store. The twiddle
stage multiplies by constants: 15137 and 6270 for *e* = 1, on swapped inputs
for *e* = 3 and with the sign turned afterwards for *e* = 9, 11585 on the sum
and difference of I and Q for *e* = 2 and 6, and shifts for *e* = 0 and 4. The
products are exact, so the result equals the general complex product.
Pass 2 starts the cycle after pass 1 issues its last output and reads bin *k*
in cycle *T* + 29 + *k*. Bin 0 needs *y*\ [3][0], which is written at
*T* + 29, and each later bin finds its inputs one cycle ahead.

The next hop's groups 2 and 3 write the FFT input store at *T* + 29 and
*T* + 37. They overwrite the words of groups 0 and 1 of the same event, which
pass 1 has read by *T* + 20 and *T* + 28.

Bin latency
~~~~~~~~~~~

Latency counts enabled cycles from the edge at which the port register takes
a hop's last sample (edge *E*\ :sub:`0`) to the edge at which bin 15 of that
hop becomes valid on ``bin_valid``. Bin *k* is valid 34 + *k* enabled cycles
after *E*\ :sub:`0`.

.. list-table::
   :header-rows: 1

   * - Step
     - Enabled cycles
   * - port register to hop bank (*T* = *E*\ :sub:`0` + 1)
     - 1
   * - branches 0 to 7: 16 taps a unit, then read, register, product,
       accumulator and branch register of the last tap
     - 20
   * - branch register to FFT input store
     - 1
   * - pass 1 butterflies over *n*\ :sub:`2` = 2 and 3 up to *y*\ [3][0]
     - 8
   * - pass 2 sum and output register of bin 0
     - 2
   * - bins 1 to 15
     - 15
   * - transfer register and east-edge port register
     - 2
   * - total
     - 49
   * - spare against the limit of 76
     - 27

Every register after the port registers loads only in enabled cycles, and
every step above is a fixed number of enabled cycles, so the latency is the
same for every hop whatever the enable does.

Capture enable and bin output
-----------------------------

The port registers of ``in_valid``, ``in_capture_en``, ``in_i`` and ``in_q``
always run. ``capture_en`` is the registered ``in_capture_en``, and
``smp_valid`` is high when the registered ``in_valid`` and ``in_capture_en``
are both high, so a sample counts exactly when the enable is high in its own
cycle at the port.

Every other register loads only when ``capture_en`` is 1. Register groups sit
behind ``nwl_clock_gate`` instances whose enable includes ``capture_en``, and
small control groups use plain enables. The multiplier stage reads tap 0
straight from the hop bank. The entries that it selects belong to the hop that
has just ended, and the next hop writes the other half of the bank, so they
hold until the engine has used them. The SRAM enables are ANDed with
``capture_en``, so a frozen cycle makes no access and the SRAM output keeps the
word that the next read register will take.

``nwl_bin_out`` has a transfer register and the east-edge port registers.
``bin_valid`` is a live flip-flop that loads the transfer stage's valid ANDed
with ``capture_en``. In a frozen cycle the bin data hold and ``bin_valid``
falls, so each bin is valid in exactly one cycle.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write on one SRAM port in one cycle
     - cannot happen: writes use only the tap-0 cycles, in which nothing is
       read
   * - write and read of one SRAM word in one cycle on the two ports
     - cannot happen, for the same reason, and the wrapper's assertion fails
       if it does
   * - hop *h* + 16 writes a word of hop *h*
     - one hop after the last read of that word, in hop *h* + 14 (see SRAM
       use)
   * - a sample arrives while the engine runs
     - it goes to the other hop bank, which the engine does not read
   * - hop *m* + 2 overwrites the hop bank of hop *m*
     - after the next hop ends, 32 or more enabled cycles after *T*, while
       the last use of the bank is at *T* + 26
   * - next hop's branches 8 to 15 and the FFT's reads of the same store
       words
     - the writes come after the last reads (see FFT schedule)
   * - next transform and the pass 1 store that pass 2 reads
     - the next pass 1 writes from *T* + 49 at the earliest, after pass 2
       reads its last word at *T* + 44; an assertion in ``nwl_fft16`` checks
       that no transform starts while one runs
   * - hop ends within 32 enabled cycles of the last
     - not supported; the assertion in ``nwl_pfb`` fires
   * - capture enable drops in any cycle
     - every register and SRAM access of the unit waits, and ``bin_valid``
       falls for the frozen cycles

Reset
-----

``rst_n`` (the core's synchronized reset) clears the control registers: the
port valid and enable registers, the sample and hop counts, the fill count,
the engine, the pipeline tags, the FFT's pass counters and store flags, and
every valid bit. The SRAM enables are low while it is asserted, and
``bin_valid`` falls at once. Hops in flight are lost. Data registers are not
reset, and the fill count and store flags keep old values out of every result.
A sample in the first cycle after reset counts as sample 0 of hop 0.

The unit uses no register of the register file and writes no report words.

Ports
-----

``nwl_input``

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and reset
   * - ``in_valid``, ``in_capture_en``
     - in
     - 1 each
     - from the west edge
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - sample
   * - ``capture_en``
     - out
     - 1
     - registered ``in_capture_en``, 0 in reset
   * - ``smp_valid``
     - out
     - 1
     - a counted sample is on ``smp_i`` and ``smp_q``
   * - ``smp_i``, ``smp_q``
     - out
     - 12 each
     - registered sample

``nwl_pfb``

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - clock, reset, test enable of the clock gates
   * - ``capture_en``, ``smp_valid``
     - in
     - 1 each
     - from ``nwl_input``
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - from ``nwl_input``
   * - ``hist0_a_men``, ``hist0_a_wen``, ``hist0_a_ren``
     - out
     - 1 each
     - port A of ``u_hist0``, likewise ``hist0_b_*``, ``hist1_a_*`` and
       ``hist1_b_*``
   * - ``hist0_a_addr``
     - out
     - 6
     - word address
   * - ``hist0_a_din``
     - out
     - 32
     - write data
   * - ``hist0_a_dout``
     - in
     - 32
     - read data, straight from the macro
   * - ``br_valid``
     - out
     - 1
     - four branch outputs are on ``br_data``
   * - ``br_first``
     - out
     - 1
     - group 0: the transform of a hop can start
   * - ``br_pos``
     - out
     - 4
     - FFT input of ``br_data[31:0]``; the other three words go to inputs
       ``br_pos`` + 4, + 1 and + 5
   * - ``br_data``
     - out
     - 128
     - four branch outputs, I in the low half of each word

``nwl_fft16``

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``capture_en``
     - in
     - 1 each
     -
   * - ``br_valid``, ``br_first``, ``br_pos``, ``br_data``
     - in
     - 1, 1, 4, 128
     - from ``nwl_pfb``
   * - ``fft_valid``
     - out
     - 1
     - a bin is on ``fft_data``, in 16 consecutive enabled cycles a hop
   * - ``fft_index``
     - out
     - 4
     - bin number, 0 first
   * - ``fft_data``
     - out
     - 32
     - bin, I in bits 15 to 0 and Q in bits 31 to 16

``nwl_bin_out``

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``capture_en``
     - in
     - 1 each
     -
   * - ``fft_valid``, ``fft_index``, ``fft_data``
     - in
     - 1, 4, 32
     - from ``nwl_fft16``
   * - ``bin_valid``
     - out
     - 1
     - live flip-flop, high for one cycle per bin
   * - ``bin_index``
     - out
     - 4
     - bin number
   * - ``bin_i``, ``bin_q``
     - out
     - 16 each
     - bin value

Verification
------------

The testbench ``tb/unit/filter_bank_tb.sv`` (file list
``tb/unit/filter_bank.f``) connects the four modules to two history SRAM
wrappers with the kit's functional models. It drives the stimulus that
``tests/cases/filter_bank/generate.py`` writes from the model, checks every
bin bit for bit, checks that each hop gives exactly 16 valid beats with
indices 0 to 15 in order, and checks that bin *k* arrives 34 + *k* enabled
cycles after the hop's end. It prints ``FIGURE bin_latency`` for every hop.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - first hops
     - 20 hops of random samples from the first cycle after reset
     - zero history before sample 0
   * - saturation
     - full-scale DC, alternating, tone and square inputs, and four crafted
       windows that drive every branch to its limit
     - branch, pass 1, twiddle and bin saturation are each reached (the
       generator prints the counts)
   * - R1
     - drops of 1, 2, 5 and 40 cycles at every hop offset, falling one cycle
       before, with and after an ``in_valid``, and drops of 2, 5 and 40 cycles
       rising one cycle before, with and after one
     - bins against the model, in which a sample counts only with the enable
       high in its own cycle
   * - long drops
     - drops of 150 to 450 cycles at every hop offset, falling and rising
       at the three alignments
     - bins and latency
   * - R2
     - drops of 1 and 5 cycles and of several hundred while bins 0, 7 and 15
       are on the port
     - one valid beat per bin, unchanged latency; the testbench counts the
       frozen cycles it saw at bins 0, 7 and 15 and fails if one is missing
   * - reset
     - ``rst_n`` while bins stream out, and again inside a drop, with a
       sample in the first cycle after each
     - ``bin_valid`` low at once, lost hops are exactly those that the model
       says, later hops restart from zero history

In the last run 417 hops were checked, of which 415 left the port (two were
lost to the resets as expected), all with a latency of 49, in both the
simulator and Verilator (``verilator --binary --timing``). The run also passed
with the SRAM models and the registers of ``nwl_pfb``, ``nwl_fft16`` and
``nwl_bin_out`` started from random two-state values (seeds 5, 11 and 23),
which shows that no bin depends on an unwritten word or a register that reset
leaves alone.

The testbench starts the wrappers' BIST enable unknown for the first edge.
The wrappers compare the BIST enable with the value at the previous edge,
which is unknown at the first edge in a four-state simulator, and would
report a change of the BIST enable there.

Synthesis
---------

Each module was synthesized alone at the slow corner (1.08 V, 125 C) against a
7.142 ns clock with 0.2 ns uncertainty. The history read data were given
5.4 ns of input delay, the SRAM inputs 1.0 ns of output delay and
``capture_en`` 3.0 ns of input delay. Slack is synthesis's own estimate of the
layout, and it trades any spare time for area, so a slack near zero is
expected.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ns)
     - Worst path
   * - ``nwl_input``
     - 28
     - 26
     - 1,290
     - 3.56
     - ``in_q`` to its port register
   * - ``nwl_pfb``
     - 10,970
     - 1,302
     - 156,667
     - 0.02
     - pipeline tag through the operand select and a 12 by 16 multiplier
   * - ``nwl_fft16``
     - 6,502
     - 1,269
     - 113,543
     - 0.09
     - pass 1 counter through the store read and the butterfly sum
   * - ``nwl_bin_out``
     - 81
     - 74
     - 3,730
     - 2.42
     - port register to output
   * - total
     - 17,581
     - 2,671
     - 275,230
     -
     -

Synthesized together with the two history SRAMs and their slow-corner
Liberty models, the four modules came to 17,541 cells, 2,671 of them
registers, and met the clock with 0.12 ns to spare. The SRAM read path into
``read_q`` had 1.46 ns of slack on ideal clocks (5.26 ns clock to output), and
the worst path into an SRAM pin 3.49 ns. These runs were made with the
256-word history macro and were not repeated for release 3.0, whose read and
write paths are timed in the layout of the whole block.

The separate runs with a 5% late derate still met the clock (0.11 ns spare in
``nwl_pfb``, 0.06 ns in ``nwl_fft16``). The eight MAC multipliers take about
6,300 cells. General multipliers for the twiddles took 1,534 cells more than
the constant multipliers.
