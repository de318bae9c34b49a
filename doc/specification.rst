Jet-NWL specification
=====================

Jet-NWL is the LTE network-listen engine of a small-cell radio SoC. It takes
the digital front end's 15.36 Msps complex capture, splits it into 16 bins,
brings up to eight carriers to baseband, searches each carrier for the primary
and secondary synchronization signals (PSS and SSS), tracks the cells that it
finds and reports them to the modem. It is one flat hard macro on IHP SG13G2
with eight SRAM macros, closed at 140 MHz at the slow corner (1.08 V, 125 C)
and for hold at the fast corner.

The ports and registers are specified in the interface description. The units
are specified in their own chapters: filter bank and FFT, mixer and loop,
correlator, SSS, and control, reports and BIST.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``clk``
     - 140 MHz, 7.142 ns
   * - ``aclk``
     - 70 MHz, 14.284 ns, ``clk`` divided by two outside the block, rising
       edges aligned at the pins
   * - input sample rate
     - 15.36 Msps, at least 9 cycles between samples (9.11 on average)
   * - hop
     - 8 input samples, at least 72 cycles
   * - bin rate
     - 1.92 Msps per bin, 16 bins a hop
   * - decimated sample
     - one per carrier every second hop, 0.96 Msps
   * - block
     - 64 decimated samples, 128 hops, 1,024 input samples, 9,333.3 cycles
   * - half-frame
     - 4,800 decimated samples (5 ms)

All cycle counts in this specification are enabled cycles of ``clk`` (see
`Capture enable`_). ``NUM_LANES`` sets the correlator width, from 3 to 6. The
number of carriers ``NUM_CARRIERS`` is 8 for four lanes or more, and 6 for
three lanes. The slot spacing ``SLOT`` is 8 decimated samples for four lanes or
more, and 10 for three lanes.

Data path
---------

Samples enter through the input unit, which registers them at the west edge.
The filter bank writes each counted sample into the history SRAMs and, once a
hop's eighth sample has arrived, computes 16 branch outputs. The FFT transforms
them into 16 bins, which stream out at the east edge with a fixed latency and
also feed the mixer. The mixer rotates each enabled carrier's bin by that
carrier's NCO, decimates by two and writes the result into the carrier buffer.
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
and Q in bits 31 to 16, in two's complement.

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
     - correlator, loop, SSS
     - ``carrier_active[7:0]``, ``carrier_epoch[8][3:0]``
     - the configuration in force in the core, per carrier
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
       threshold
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
   * - register file (``aclk``)
     - core
     - ``cfg_enable[7:0]``, ``cfg_bin[8][3:0]``, ``cfg_freq[8][15:0]``,
       ``cfg_drift[8][15:0]``, ``cfg_toggle[7:0]``, ``peak_threshold[23:0]``,
       ``loop_gains[19:0]``, ``report_enable[2:0]``
     - read by the core as single-cycle paths of ``clk``; ``cfg_toggle[c]``
       changes at every write to ``CARRIER_CFG``\ *c*
   * - core
     - register file (``aclk``)
     - ``dsn[23:0]``, ``block_cycles_last[15:0]``, ``block_cycles_max[15:0]``,
       ``report_drops[15:0]``, ``peak_drops[15:0]``, ``core_in_reset``,
       ``bist_active``, and per carrier ``carrier_locked``,
       ``carrier_epoch[3:0]``, ``carrier_freq[15:0]``, ``carrier_cell[31:0]``,
       ``carrier_timing[23:0]``
     - read by the register file as single-cycle paths of ``clk``

Decisions at stated positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every decision that passes between units takes effect at a stated decimated
sample number, never at a cycle that depends on the sample spacing. The stated
number is late enough that the unit that produces the decision has finished at
the closest sample spacing (9 cycles). The model and the RTL then agree however
the front end spaces its samples or drops the capture enable.

.. list-table::
   :header-rows: 1

   * - Decision
     - Takes effect
   * - a carrier's configuration and epoch
     - when the mixer starts decimated sample ``n`` with
       ``n mod 64 = SLOT*c``
   * - a visit's result and peak (visit ending at ``E``)
     - when sample ``E + SLOT`` of that carrier is written, which is also when
       the next slot's visit starts
   * - the loop's new frequency for carrier ``c``
     - at that carrier's next configuration point
   * - the SSS unit's choice of the next peak to capture
     - stated in the SSS chapter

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
``E = 64k + SLOT*c + SLOT - 1``. It starts once sample ``E`` of that carrier is
in the carrier buffer. A visit is ``ceil(64 / NUM_LANES)`` rounds of exactly 64
cycles (1,024 cycles at four lanes, 1,408 at three).

Epochs and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

The core takes carrier ``c``'s configuration from the register file when the
mixer starts decimated sample ``n`` with ``n mod 64 = SLOT*c``. If the host has
written that carrier's configuration register since the last such point, or if
``aresetn`` has acted since, the carrier's epoch changes there: its buffer fill
count restarts, its NCO phase restarts at zero, its loop context restarts, its
pending peaks are dropped and a capture in progress for it is aborted. Results
of a visit or capture whose epoch has changed meanwhile are discarded.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
     - Owner
   * - ``u_hist0``, ``u_hist1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - filter history, even and odd samples
     - filter bank
   * - ``u_cbuf0`` to ``u_cbuf3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 128 samples each of carriers ``2i`` and ``2i + 1``
     - correlator; the mixer's writes wait for the free cycle of each round
   * - ``u_ctx``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 8 words per carrier: NCO phase, frequency offset, loop state
     - mixer (phase word, fixed slots), loop (other words, other cycles)
   * - ``u_sss``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - SSS and PSS points and the transform in place
     - SSS unit

Each word has one writer. SRAM read data is registered with no logic ahead of
the register, because the macros' clock-to-output is 5.2 to 5.4 ns at the slow
corner. ``A_DLY`` and ``B_DLY`` are tied to 1. No output depends on a word that
has not been written since reset: the history and carrier buffers are masked by
fill counts, and contexts are tagged with the carrier's epoch.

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

Each reset passes through a synchronizer, which asserts at once and releases
on its own clock, and also gives a copy that asserts and releases on the clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - the sample path, correlator, SSS, loop and report FIFO are reset; the
       register file keeps its contents; ``bin_valid`` and ``rpt_valid`` fall at
       once
   * - ``aresetn`` low
     - the AXI slave and register file are reset; the ready outputs fall at
       once; the core sees every carrier disabled from each carrier's next
       configuration point
   * - ``bist_en`` high
     - the sample path is held in reset as by ``rst_n``; the memories are
       handed to the BIST port

Registers that the other domain reads are cleared by the synchronous copy of
their own domain's reset, so that a reset of one domain changes them only at a
clock edge and the crossing stays a timed single-cycle path. The copy that
asserts at once only blocks the port handshakes.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 7.142 ns, ``aclk`` 14.284 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - both at 20 ns (50 MHz)
     - ``test_mode`` 1, ``scan_en`` 1

Every flip-flop is a scan flip-flop in one of eight chains, stitched by
placement. The ``aclk`` flip-flops form a chain of their own. Every clock gate
is the kit's gate with a test enable, driven by ``scan_en``. ``test_mode``
makes the reset synchronizers transparent.
