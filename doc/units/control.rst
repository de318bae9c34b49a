Control, reports and SRAM test
==============================

Three modules sit at the edges of the core and are not part of the sample
path. ``nwl_axi_regs`` is the AXI4-Lite slave and register file on ``aclk``.
``nwl_report`` merges the report words of the correlator, the SSS unit and the
loop unit into a FIFO that feeds the east-edge report port. ``nwl_bist`` takes
the registered SRAM test port from the south edge to the BIST pins of six
memories and to the BIST inputs of the two history wrappers. The register map and the ports of the block are given in the
interface description. This chapter gives what the modules add to it.

Register file
-------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``aclk``
     - in
     - 1
     - AXI clock
   * - ``axi_rst_n_async``
     - in
     - 1
     - ``aresetn`` asserted at once and released on ``aclk``
   * - ``axi_rst_n_sync``
     - in
     - 1
     - ``aresetn`` asserted and released on ``aclk``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``s_axi_*``
     - in, out
     -
     - AXI4-Lite slave as in the interface description
   * - ``cfg_enable``
     - out
     - 8
     - ``CARRIER_CFG``\ *c* bit 0
   * - ``cfg_bin``
     - out
     - 8 x 4
     - ``CARRIER_CFG``\ *c* bits 7 to 4
   * - ``cfg_freq``
     - out
     - 8 x 16
     - ``CARRIER_CFG``\ *c* bits 31 to 16
   * - ``cfg_drift``
     - out
     - 8 x 16
     - ``CARRIER_DRIFT``\ *c* bits 15 to 0
   * - ``cfg_toggle``
     - out
     - 8
     - inverts at a write to ``CARRIER_CFG``\ *c* when it equals
       ``cfg_toggle_seen[c]``, and is set to the inverse of
       ``cfg_toggle_seen[c]`` in reset, so it marks the carrier changed until
       the mixer takes it
   * - ``cfg_toggle_seen``
     - in
     - 8
     - the toggle values that the mixer takes at the edge, from the core
   * - ``peak_threshold``
     - out
     - 24
     - ``PEAK_THRESHOLD`` bits 23 to 0
   * - ``loop_gains``
     - out
     - 20
     - ``LOOP_GAINS`` bits 19 to 0, unused bits zero
   * - ``report_enable``
     - out
     - 3
     - ``CONTROL`` bits 2 to 0
   * - ``dsn``, ``block_cycles_last``, ``block_cycles_max``,
       ``report_drops``, ``peak_drops``, ``core_in_reset``, ``bist_active``,
       ``carrier_locked``, ``carrier_epoch``, ``carrier_freq``,
       ``carrier_cell``, ``carrier_timing``
     - in
     - as in the specification
     - status from the core, on ``clk``
   * - ``report_waiting``
     - in
     - 1
     - copy of ``rpt_valid`` from the report FIFO, on ``clk``, read as
       ``STATUS`` [2]

The per-carrier ports are packed arrays indexed by carrier
(``logic [7:0][15:0] cfg_freq``). The parameter ``NUM_LANES`` sets
``PARAMS`` [7:0], and the local parameter ``REVISION`` (1) sets ``PARAMS``
[11:8]. The RTL of revision 0 has neither ``report_waiting`` nor ``REVISION``,
so both fields read zero there (interface description, Revisions). Carriers
from ``NUM_CARRIERS`` up have no registers. They read as zero, ignore writes
and drive zero on every ``cfg_*`` output.

Transfers
~~~~~~~~~

Every ready and valid output of the slave is a register. The write address
and write data channels are independent. Each holds one transfer, and its
ready is low while it holds one. A write takes effect at the edge after both
its address and its data are held, unless a write response is still waiting
for ``s_axi_bready``. ``s_axi_bvalid`` rises at that same edge. A read loads
``s_axi_rdata`` at the edge after its address is taken, and ``s_axi_rvalid``
rises there. ``s_axi_arready`` is low from the edge that takes an address
up to the edge that takes the read data, at which it rises. Address bits 1 and 0 are
ignored. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - Edge
     - Write, ``s_axi_bready`` high
     - Read, ``s_axi_rready`` high
   * - E
     - address and data taken
     - address taken
   * - E + 1
     - register written, ``s_axi_bvalid`` high, ready outputs high
     - ``s_axi_rdata`` loaded, ``s_axi_rvalid`` high
   * - E + 2
     - response taken, next address and data can be taken
     - data taken, ``s_axi_arready`` high
   * - E + 3
     -
     - next address can be taken

A write therefore takes two ``aclk`` cycles and a read three when the master
is ready at once.

Byte strobes select the bytes that are written. A write to ``LOOP_GAINS``
takes bits 3 to 0 with strobe 0, bits 11 to 8 with strobe 1 and bits 19 to 16
with strobe 2. A write to ``CARRIER_CFG``\ *c* takes the enable and bin with
strobe 0 and the frequency with strobes 2 and 3.

Reset values
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Meaning of the reset value
   * - ``CONTROL``
     - 0x00000007
     - all three report kinds on
   * - ``PEAK_THRESHOLD``
     - 0x00001000
     - the correlator's default, a correlation magnitude of 1,024 on the
       16-bit scale
   * - ``LOOP_GAINS``
     - 0x00010C06
     - frequency shift 6, rate shift 12, timing shift 1, inside the stability limits derived in the mixer and loop chapter
   * - ``CARRIER_CFG``\ *c*, ``CARRIER_DRIFT``\ *c*
     - 0
     - carrier disabled

Clocks and resets
~~~~~~~~~~~~~~~~~

The ``cfg_*``, ``peak_threshold``, ``loop_gains`` and ``report_enable``
outputs come straight from registers on ``aclk``, and the core reads them as
single-cycle paths of ``clk``. The status inputs go through the read mux into
``s_axi_rdata`` as single-cycle paths of ``clk``. A read therefore returns the
status of one ``clk`` edge, so the fields of ``BLOCK_CYCLES`` and
``CARRIER_STATE``\ *c* always belong together.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reset
   * - ``CONTROL``, ``PEAK_THRESHOLD``, ``LOOP_GAINS``, ``CARRIER_CFG``\ *c*,
       ``CARRIER_DRIFT``\ *c*, ``cfg_toggle``
     - ``axi_rst_n_sync``, synchronous
   * - channel state, ready and valid outputs, ``s_axi_rdata``
     - ``axi_rst_n_async``, asynchronous

``aresetn`` therefore drops the ready outputs at once, while the registers
that the core reads change only at the third ``aclk`` edge after it, so the
core never sees them change between clock edges. The ready outputs rise at
the third ``aclk`` edge after ``aresetn`` rises, and a transfer presented then
is taken at the fourth. A transfer taken before the reset and not finished is
lost without a response. ``aresetn`` must stay low over at least one rising
edge of ``aclk``, or the synchronous copy misses it. ``rst_n`` has no effect on the
register file.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write of one register taken at the same edge
     - the read returns the value before the write
   * - read taken one edge or more after the write has taken effect
     - the read returns the new value
   * - address before data, or data before address
     - each is held until the other arrives, in either order
   * - ``s_axi_bready`` low
     - the response is held. One more write address and data are taken and
       held, and that write takes effect only after the response is taken.
   * - ``s_axi_rready`` low
     - ``s_axi_rdata`` and ``s_axi_rvalid`` are held, and no address is taken
   * - write to ``CARRIER_CFG``\ *c* while the core uses the carrier
     - the new value takes effect at that carrier's next configuration point
   * - write to ``CARRIER_DRIFT``\ *c* while the core uses the carrier
     - the loop takes the new value at the first visit result of the
       carrier's next epoch
   * - two or more writes to ``CARRIER_CFG``\ *c* between two of its
       configuration points
     - the first write marks the carrier changed and later ones leave the
       mark, so exactly one new epoch starts at the next point, with the last
       values written
   * - ``aresetn`` while a carrier runs
     - the reset marks every carrier changed and clears its enable, so the
       carrier starts a new epoch at its next configuration point, disabled
       unless the host has written it again before that point
   * - read of a carrier's status while the core updates it
     - the value of the ``clk`` edge before the ``aclk`` edge that loads
       ``s_axi_rdata``

Report FIFO
-----------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted at once and released on ``clk``
   * - ``core_rst_n_sync``
     - in
     - 1
     - core reset, asserted and released on ``clk``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``capture_en``
     - in
     - 1
     - registered capture enable
   * - ``corr_rpt_valid``, ``corr_rpt_data``
     - in
     - 1, 64
     - correlator report word
   * - ``sss_rpt_valid``, ``sss_rpt_data``
     - in
     - 1, 64
     - SSS report word
   * - ``loop_rpt_valid``, ``loop_rpt_data``
     - in
     - 1, 64
     - loop report word
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 64
     - east-edge report register
   * - ``rpt_ready``
     - in
     - 1
     - the modem takes ``rpt_data`` at this edge
   * - ``report_waiting``
     - out
     - 1
     - copy of ``rpt_valid`` for ``STATUS`` [2]
   * - ``report_drops``
     - out
     - 16
     - words dropped at a full FIFO, to ``REPORT_DROPS``

Operation
~~~~~~~~~

The FIFO holds 16 words, and the output register holds one more. In an
enabled cycle every valid source word is written, in the order correlator,
SSS, loop, while there is room. Room is counted from the pointers at the
start of the cycle, so a slot that the modem frees becomes usable in the next
cycle. A word that finds no room is dropped. Words pass through unchanged:
the sources fill in bits 63 to 60 (kind) and 59 to 57 (carrier) and the rest,
and apply ``report_enable`` themselves.

The output register loads in every cycle in which it is empty or
``rpt_ready`` is high. It then takes the oldest word, or becomes empty if the
FIFO is. ``rpt_ready`` reaches the output register's clock gate and the read
pointer through one gate each, within the 2.45 ns that the port leaves at
160 MHz (3.34 ns at 140 MHz). A word written at edge E into an empty FIFO is
on the port from edge E + 1.

Reports are rare. Each source gives at most one word a visit (1,024 cycles at
four lanes), so three words a visit is the most that arrives. Sixteen words
plus the output register hold the reports of five visits, so the modem may
stall for about 5,000 cycles before a word is lost.

The write side (entries, write pointer, drop count) is part of the sample
path and loads only in cycles where ``capture_en`` is 1. The output register
and read pointer stay live. Each entry has its own clock gate, enabled by
``capture_en`` and a write to that entry.

``report_drops`` counts dropped words and stops at 65,535. A cycle's drops
are added in the next enabled cycle, which keeps the adder off the pointer
logic.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or three sources in one cycle
     - written in the order correlator, SSS, loop
   * - more words than room
     - the first in that order are written and the rest dropped and counted
   * - read and write in one cycle
     - both happen. The freed slot is counted from the next cycle.
   * - ``capture_en`` low with a source valid
     - nothing is written or counted. The output side keeps delivering.
   * - ``rpt_ready`` high with the output register empty
     - no effect

Reset
~~~~~

``rst_n`` clears the pointers, ``rpt_valid`` and the pending drop count at
once, so ``rpt_valid`` falls at once. ``report_drops`` and ``report_waiting``
are read by the register file on ``aclk``, so they are cleared by
``core_rst_n_sync`` at a ``clk`` edge. ``report_waiting`` takes the same next
value as ``rpt_valid`` at every ``clk`` edge, so the two are equal while the
core runs. After ``rst_n`` falls, ``report_waiting`` keeps its value up to the
next ``clk`` edge and is 0 from the second edge. At the first edge its next
value comes from the pointers that ``rst_n`` has already cleared, so a fall
inside that edge's setup window can leave it at either value, as it can
every register here that ``core_rst_n_sync`` clears. A BIST entry clears it at entry edge 2, the edge
after ``bist_active`` rises.
The entries and ``rpt_data`` have no reset. A source word presented in the
first enabled cycle after the reset ends is written.

SRAM test port
--------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``scan_en``
     - in
     - 1 each
     - core clock, clock gate test enable
   * - ``rst_n``, ``rst_n_sync``
     - in
     - 1 each
     - the two copies of ``rst_n`` alone, asserted at once and asserted on
       ``clk``, both released on ``clk``
   * - ``bist_en``, ``bist_sel``, ``bist_addr``, ``bist_wdata``,
       ``bist_half``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1, 4, 8, 32, 1, 1, 1, 1
     - block ports, registered here
   * - ``bist_rdata``
     - out
     - 32
     - block port, a register
   * - ``bist_active``
     - out
     - 1
     - held in reset: ORed into the core reset by the top
   * - ``mem_hold``
     - out
     - 1
     - forces every functional memory enable low in the top
   * - ``mem_bist_en``
     - out
     - 1
     - BIST enable of every memory
   * - ``mem_bist_wen``, ``mem_bist_ren``, ``mem_bist_addr``,
       ``mem_bist_din``
     - out
     - 1, 1, 8, 32
     - shared by every memory (the history and 64x64 memories use address
       bits 5 to 0)
   * - ``wide_bist_din``, ``wide_bist_bm``
     - out
     - 64 each
     - data and bit mask of the 64x64 memories
   * - ``hist_bist_a_men``, ``hist_bist_b_men``
     - out
     - 2 each
     - memory enables of ports A and B of ``u_hist0`` and ``u_hist1``
   * - ``cbuf_bist_men``
     - out
     - 4
     - memory enables of ``u_cbuf0`` to ``u_cbuf3``
   * - ``ctx_bist_men``, ``sss_bist_men``
     - out
     - 1 each
     - memory enables of ``u_ctx`` and ``u_sss``
   * - ``hist0_a_dout`` to ``cbuf3_dout``, ``ctx_dout``, ``sss_dout``
     - in
     - 32 or 64
     - read data of every memory port

Memory select
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``bist_sel``
     - Memory
     - ``bist_half`` 0
     - ``bist_half`` 1
   * - 0, 1
     - ``u_hist0``, ``u_hist1``
     - port A
     - port B
   * - 2 to 5
     - ``u_cbuf0`` to ``u_cbuf3``
     - the word
     - the word
   * - 6, 7
     - ``u_ctx``, ``u_sss``
     - bits 31 to 0
     - bits 63 to 32
   * - 8 to 15
     - none
     - ignored
     - ignored

A write to a 64x64 memory sets the bit mask on the selected half only, so the
other half keeps its contents. The two ports of a two-port memory reach the
same words. A request with both ``bist_wen`` and ``bist_ren`` writes and
returns the written word.

Entry and exit
~~~~~~~~~~~~~~

The macros forbid an access on the last edge that sees the old BIST enable
and on the first that sees the new one. The history macros have no BIST pins,
and their wrappers switch the functional pins to the BIST request on the same
edges, so they keep the same rule. The sequence below keeps one more
quiet edge on each side. Edges are counted from the edge at which the port
register first holds the new ``bist_en``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Entry (``bist_en`` rises)
     - Exit (``bist_en`` falls)
   * - 0
     - ``bist_en`` registered
     - ``bist_en`` registered, the access registers load their last request
   * - 1
     - ``bist_active`` and ``mem_hold`` rise, the core enters reset
     - last BIST access at the macros
   * - 3
     - ``mem_bist_en`` rises
     - ``mem_bist_en`` falls
   * - 4
     - first edge at which the macros see BIST enable
     - first edge at which the macros see functional mode
   * - 5
     - the access registers load the first request
     - ``bist_active`` and ``mem_hold`` fall
   * - 6
     - first BIST access at the macros
     - first functional access can reach the macros

``mem_hold`` keeps the functional enables low by itself, whatever the units
do in reset. ``bist_active`` is ANDed into the core resets after their
synchronizer, so the core leaves reset at the edge at which ``bist_active``
falls and restarts exactly as after ``rst_n``, with a sample at edge 6 as its
first. A
``bist_en`` that falls during entry finishes the entry first, and one that
rises during exit finishes the exit first. The exit then takes entry edge 4 as
its edge 0, or the edge that registers the low ``bist_en`` if that is later,
and an entry after an interrupted exit takes exit edge 5, or the edge that
registers the high ``bist_en`` if that is later.

Accesses
~~~~~~~~

A request is sampled with ``bist_men`` high and ``bist_wen`` or ``bist_ren``
high. It is performed only between entry and exit, only if ``bist_en`` is
still high, and only if no access was issued in the cycle before, so
accesses are at least two cycles apart and a request in the cycle right after
an access is ignored.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read request sampled at edge P
   * - P
     - port registers load the request
   * - P + 1
     - the access registers drive the memory pins
   * - P + 2
     - the macro reads
   * - P + 4
     - ``bist_rdata`` loads the selected word

``bist_rdata`` holds the last word read until the next read. A read with a
select of 8 or more leaves it unchanged.

The access registers and the source of the access (``source_q``) load on one
clock gate, enabled by the issue. The source of a read moves to
``capture_source`` on a gate of its own, enabled by ``read_q`` one cycle
later, and ``bist_rdata`` loads on a third gate. The port registers sample the
pins in every cycle and are not gated.

The read data crosses the die from every macro to the mux in front of
``bist_rdata``, which is the one place where logic stands between a macro
output and its register. Because accesses are two cycles apart, a macro's
output holds from its read until after the second edge that follows, and
``bist_rdata`` loads at that second edge. The path from the macro clock pins
through their read data outputs to ``bist_rdata`` is therefore a two-cycle
path, and the constraints must carry it as a multicycle path of 2 for setup
and 1 for hold. Without the exception, synthesis leaves 0.78 ns on it at the
slow corner with the macro output at 5.4 ns and no wires, which the distance
from the corner macros to the mux may use up.

Reset
~~~~~

``nwl_bist`` takes its reset from ``rst_n`` alone, because ``bist_active``
would otherwise reset the unit that drives it. The port registers, the access
registers and ``bist_rdata`` are cleared by ``rst_n`` at once. The sequence
and the macros' BIST enable are cleared by ``rst_n_sync``, and ``bist_active``
and ``mem_hold`` fall one edge after the BIST enable. A reset in BIST mode
therefore stops the accesses at once, takes the macros out of BIST at the
third edge after ``rst_n`` falls, and keeps them quiet on the edges around it.
If ``bist_en`` is still high when the reset ends, BIST is entered again. For
the first three edges after power-up the macros' BIST enable is unknown,
while every memory enable is already low.

Verification
------------

``tb/unit/control_tb.sv`` runs all three modules with the kit's SRAM and
clock gate models and the project's reset synchronizers. It reads the vectors
that ``tests/cases/control/generate.py`` writes from the model
``model/jet_nwl/control.py`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.
It is run at ``NUM_LANES`` 4 and 3 with the simulator, and builds and passes
in Verilator as well. ``aclk`` rises with every second rising edge of ``clk``,
as at the block's pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - start
     - no control output of the three modules is unknown after both resets
   * - register script
     - every address read at reset, written with ones, zeros and a pattern and
       read back, single and mixed byte strobes, address before data, data
       before address, back-to-back writes and reads with and without
       back-pressure, same-edge read and write, and every output against the
       model after each group
   * - revision run
     - ``PARAMS`` with revision 1 in [11:8], and ``STATUS`` [2] read four
       times with ``report_waiting`` held at 1, held at 0, and changing 0 to
       1 to 0 and 1 to 0 to 1 around the ``aclk`` edge that loads
       ``s_axi_rdata``
   * - ``aresetn`` runs
     - a write whose address is taken when ``aresetn`` falls, ready outputs low
       at once and at every edge in reset, no configuration change between
       clock edges, configuration cleared in reset, and a write presented
       as the reset ends that is taken at the fourth edge
   * - report script
     - 2,528 cycles against the model cycle by cycle: ``rpt_ready`` low until
       the FIFO overflows, 1, 1, 1, 0 against a full FIFO, then random
       one-cycle pulses and gaps, all three sources at once, and capture
       enable drops with sources valid. A scoreboard checks that every word
       arrives once and in order and that the words received and dropped add
       up to those issued.
   * - drop saturation
     - 22,000 cycles of three words a cycle into a stalled FIFO
   * - ``rst_n`` run
     - ``rpt_valid`` falls at once, ``report_drops`` is cleared only at a
       clock edge, the register file keeps its contents, and a word presented
       in the first cycle after the reset is delivered once
   * - BIST runs
     - entry while a core reads every memory, writes and reads of every select
       and half, the half mask, write-through, the two-cycle spacing, the read
       latency, selects above 7, exit with a request on the pins as
       ``bist_en`` falls, entry and exit under a request on every cycle,
       ``rst_n`` in BIST mode under a request on every cycle, and contents
       kept across exit. A monitor checks every memory for accesses
       on the two edges before, at and after each BIST enable change, beside
       the wrappers' own assertions.

The core in the testbench ignores its reset and is held off by ``mem_hold``
alone, except in the ``rst_n`` run, where it is in reset as the real units
are. The wrappers' check registers have no reset and are set to zero at
the start, because they would otherwise read as a BIST enable change at the
first clock edge.

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R3, BIST entry and exit during operation
     - the BIST runs
   * - R4, registered ``rpt_ready``
     - the report script and its scoreboard
   * - R15, a reset of one domain changes registers that the other reads
     - the ``aresetn`` runs and the ``rst_n`` run

Synthesis
---------

Each module was synthesized alone at the slow corner (1.08 V, 125 C), with the
block's port budgets, the status inputs due 8 ns into the ``aclk`` period and
the macro outputs due 5.4 ns into the ``clk`` period. Slack is the worst of
the synthesis timing report, without wires.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ns)
     - Worst path
   * - ``nwl_axi_regs``
     - 2,409
     - 439
     - 39,866
     - 4.66
     - ``carrier_freq`` through the read mux to ``s_axi_rdata``
   * - ``nwl_report``
     - 5,304
     - 1,117
     - 94,933
     - 0.57
     - write pointer to the write pointer, through the room count
   * - ``nwl_bist``
     - 696
     - 151
     - 12,532
     - 0.78
     - macro read data through the mux to ``bist_rdata``

The report FIFO is most of the area: 1,024 entry registers, a three-way write
mux on each and a 16-way read mux. ``rpt_ready`` to the read pointer has
1.91 ns to spare.
