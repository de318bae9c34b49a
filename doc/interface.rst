Jet-NWL interface
=================

Jet-NWL is seen by the chip through five interfaces: the sample input on the
west edge, the bin and report outputs on the east edge, the AXI4-Lite slave on
the north edge, and the clocks, resets, scan and SRAM test ports on the south
edge. Every port has a register at the block's edge except ``rpt_ready``. All
transfers happen at rising edges of the port's clock, and ``aclk`` rises with
every second rising edge of ``clk``.

Cycle counts on the sample path are in enabled cycles. An enabled cycle is a
``clk`` cycle that follows an edge at which the port register took
``in_capture_en`` high. In the other cycles the sample path is frozen.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 140 MHz, or 160 MHz from release 1.3
   * - ``aclk``
     - in
     - 1
     -
     - south
     - AXI clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, asserted asynchronously
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - south
     - AXI and register file reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sample is on ``in_i`` and ``in_q``
   * - ``in_capture_en``
     - in
     - 1
     - ``clk``
     - west
     - the sample counts and the sample path runs
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - ``clk``
     - west
     - sample, two's complement
   * - ``bin_valid``
     - out
     - 1
     - ``clk``
     - east
     - a bin is on ``bin_index``, ``bin_i`` and ``bin_q``
   * - ``bin_index``
     - out
     - 4
     - ``clk``
     - east
     - bin number, 0 to 15
   * - ``bin_i``, ``bin_q``
     - out
     - 16 each
     - ``clk``
     - east
     - bin value, two's complement
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - a report word is on ``rpt_data``
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - report word
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - the modem takes the word on ``rpt_data`` at this edge
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - north
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``aclk``
     - north
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - ``aclk``
     - north
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - north
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``aclk``
     - north
     - read data channel
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - scan test; makes the reset synchronizers transparent
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - both
     - south
     - scan chains; chain 7 is the ``aclk`` chain
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - south
     - hands the memories to the BIST port and holds the sample path in reset
   * - ``bist_sel``
     - in
     - 4
     - ``clk``
     - south
     - memory select
   * - ``bist_addr``
     - in
     - 8
     - ``clk``
     - south
     - word address
   * - ``bist_wdata``, ``bist_rdata``
     - in, out
     - 32 each
     - ``clk``
     - south
     - write data, read data
   * - ``bist_half``
     - in
     - 1
     - ``clk``
     - south
     - port B of a two-port memory, or bits 63 to 32 of a 64-bit memory
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk``
     - south
     - memory enable, write enable, read enable

The slave has no ``AWPROT`` or ``ARPROT`` port, and ``s_axi_bresp`` and
``s_axi_rresp`` are always OKAY.

Samples
-------

A sample is taken at the rising edge of ``clk`` at which ``in_valid`` is high,
and it counts only if ``in_capture_en`` is high at the same edge. A sample
presented while ``in_capture_en`` is low is lost. ``in_i`` and ``in_q`` are
ignored when ``in_valid`` is low. Counted samples are numbered from 0 after
every reset of the sample path, and hop *m* is samples 8\ *m* to 8\ *m* + 7.

Samples must reach the port at least 9 cycles apart (9.11 on average at
15.36 Msps). The registered ``in_capture_en`` freezes the sample path from the
next edge. A drop of the enable shortens the enabled spacing of the two
counted samples around it by up to 8 cycles, because the samples that it hides
are lost with it. The front end must keep these enabled spacings:

.. list-table::
   :header-rows: 1

   * - Between
     - Least enabled cycles
     - Drops allowed at the closest spacing
   * - the last samples of consecutive hops
     - 64
     - one in each hop
   * - the last samples of hops 16 apart, four lanes or more
     - 1,043
     - 13 in 16 hops
   * - the last samples of hops 20 apart, three lanes
     - 1,424
     - 2 in 20 hops

The units' limits behind these figures are in the specification, Hop
spacing. Closer hops are not supported, and the unit that they overrun
reports it by an assertion in simulation.

Bins
----

Bin *k* of a hop is loaded onto the port, with ``bin_valid`` high, at the edge
34 + *k* enabled cycles after the edge *E*\ :sub:`0` that took the hop's last
sample, and the receiver takes it at the next edge. The bin latency, to bin 15,
is therefore 49 enabled cycles for every hop, against the limit of 76. Bins
0 to 15 of a hop come in consecutive enabled cycles. In a frozen cycle
``bin_valid`` is low and the bin data hold, so each bin is valid in exactly one
cycle. The port has no ready, and the receiver must take every bin.

Reports
-------

A report word is transferred at an edge at which ``rpt_valid`` and
``rpt_ready`` are both high. ``rpt_ready`` is used in the same cycle, and while
it is low ``rpt_valid`` and ``rpt_data`` hold. ``rpt_ready`` has no effect
while ``rpt_valid`` is low. Words wait in a FIFO of 16 words behind the output
register. A word written into an empty FIFO at edge *E* is on the port from
edge *E* + 1, and after a transfer the next word is on the port at once. The
output side keeps delivering while the capture enable is low.

Words of one kind leave in the order of the events that made them. Words of
different kinds leave in the order in which their sources wrote them, which
depends on the sample spacing. Only sources that write in the same cycle have
a fixed order: correlator, SSS unit, loop unit. Each kind is switched on by its
bit of ``CONTROL``.

Report words
~~~~~~~~~~~~

Every word carries its kind in bits 63 to 60, its carrier in bits 59 to 57 and
the carrier's epoch in bits 56 to 53. Positions are global decimated sample
numbers, modulo 2\ :sup:`24` (specification, Global decimated sample number).

.. list-table:: Kind 1, correlator peak
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 60
     - 1
   * - 59 to 57
     - carrier
   * - 56 to 53
     - epoch of the visit
   * - 52 to 51
     - N_ID2, the PSS sequence of the best lag
   * - 50 to 48
     - zero
   * - 47 to 24
     - position of the first sample of the best lag's window
   * - 23 to 0
     - metric of the best lag, (I\ :sup:`2` + Q\ :sup:`2` + 128) >> 8 of the
       scaled correlation

A kind 1 word is sent for each visit whose best metric reaches
``PEAK_THRESHOLD`` and whose carrier keeps its epoch up to the publish point.

.. list-table:: Kind 2, SSS cell identity
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 60
     - 2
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
     - subframe of the captured symbols, 0 for subframe 0 and 1 for subframe 5
   * - 32 to 9
     - position of the captured PSS window
   * - 8 to 0
     - metric, 256 when every soft value agrees with the sequences

A kind 2 word is sent at the release of a capture whose carrier kept its epoch
and whose detector found a valid pair of m-sequences.

.. list-table:: Kind 3, loop lock change
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 60
     - 3
   * - 59 to 57
     - carrier
   * - 56 to 53
     - epoch
   * - 52
     - locked after the visit
   * - 51 to 50
     - N_ID2 of the tracked cell
   * - 49 to 26
     - expected window start of the tracked cell's next PSS
   * - 25 to 10
     - frequency offset, as in ``CARRIER_STATE``\ *c*
   * - 9 to 0
     - zero

A kind 3 word is sent for each visit result that changes the carrier's lock
state.

The numerics behind each field are in the chapter of the unit that writes the
word: Correlator, SSS unit, and Mixer and loop.

Control port
------------

The AXI4-Lite slave takes 12-bit byte addresses of 32-bit registers and
ignores address bits 1 and 0. Every ready and valid output is a register. The
write address and write data channels are independent, and each holds one
transfer while its ready is low. With the master ready at once, a write and a
read run as below.

.. list-table::
   :header-rows: 1

   * - ``aclk`` edge
     - Write
     - Read
   * - *E*
     - address and data taken
     - address taken
   * - *E* + 1
     - register written, ``s_axi_bvalid`` high
     - ``s_axi_rdata`` loaded, ``s_axi_rvalid`` high
   * - *E* + 2
     - response taken, next address and data can be taken
     - data taken, ``s_axi_arready`` high
   * - *E* + 3
     -
     - next address can be taken

A write takes effect at the edge after both its address and its data are held,
unless a response still waits for ``s_axi_bready``. While a response waits,
one more address and data are taken and held. ``s_axi_arready`` is low from the
edge that takes an address up to the edge that takes the read data, at which
it rises. Byte strobes select the bytes written, as the register table shows.

The core reads the register file, and the register file reads the core's
status, as single-cycle paths of ``clk``. A read returns the status of one
``clk`` edge, the one before the ``aclk`` edge that loads ``s_axi_rdata``, so
the fields of one register always belong together.

Registers
---------

Reads of an unused address return zero. Writes to an unused address or to
read-only bits are ignored. *c* runs from 0 to ``NUM_CARRIERS`` - 1. The
addresses of carriers from ``NUM_CARRIERS`` up read as zero and ignore writes.
The reset value of a read-only register is its value after the reset of the
domain that drives it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E574C31
     - [31:0] identification
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x184 at four lanes, 0x163 at three
     - [3:0] ``NUM_LANES``, [7:4] ``NUM_CARRIERS``, [11:8] revision
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x7
     - [0] kind 1 reports on, [1] kind 2 reports on, [2] kind 3 reports on
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0 in operation
     - [0] core in reset (``rst_n`` or BIST), [1] BIST active, [2] report
       word waiting
   * - 0x010
     - ``PEAK_THRESHOLD``
     - RW
     - 0x001000
     - [23:0] least metric of a peak
   * - 0x014
     - ``LOOP_GAINS``
     - RW
     - 0x00010C06
     - [3:0] frequency shift, [11:8] rate shift, [19:16] timing shift
   * - 0x018
     - ``DSN``
     - RO
     - 0
     - [23:0] global decimated sample number
   * - 0x01C
     - ``BLOCK_CYCLES``
     - RO
     - 0
     - [15:0] correlator work of the last block, [31:16] worst since reset,
       both saturating at 65,535
   * - 0x020
     - ``REPORT_DROPS``
     - RO
     - 0
     - [15:0] report words dropped at a full FIFO, saturating at 65,535
   * - 0x024
     - ``PEAK_DROPS``
     - RO
     - 0
     - [15:0] peaks dropped at a full pending table or as windows of a
       dropped peak's cell, saturating at 65,535
   * - 0x100 + 0x20 × *c*
     - ``CARRIER_CFG``\ *c*
     - RW
     - 0
     - [0] enable, [7:4] bin, [31:16] NCO frequency, signed, in
       2\ :sup:`-16` turns a hop (29.3 Hz)
   * - 0x104 + 0x20 × *c*
     - ``CARRIER_DRIFT``\ *c*
     - RW
     - 0
     - [15:0] signed starting rate of the loop, in 2\ :sup:`-24` turns a hop,
       added to its frequency offset at each visit
   * - 0x108 + 0x20 × *c*
     - ``CARRIER_STATE``\ *c*
     - RO
     - 0
     - [0] locked, [7:4] epoch, [31:16] frequency offset of the loop, in the
       unit of ``CARRIER_CFG``\ *c* [31:16]
   * - 0x10C + 0x20 × *c*
     - ``CARRIER_CELL``\ *c*
     - RO
     - 0
     - [31] valid, [15:12] epoch of the cell, [9] subframe as in the kind 2
       word, [8:0] cell identity; zero while not valid
   * - 0x110 + 0x20 × *c*
     - ``CARRIER_TIMING``\ *c*
     - RO
     - 0
     - [23:0] expected window start of the tracked cell's next PSS, zero while
       no cell is tracked

Bits not listed read as zero. ``PARAMS`` reads 0x185 at five lanes and 0x186
at six. The table gives the values of revision 1. Revision 0 reads zero in
``PARAMS`` [11:8] and ``STATUS`` [2] (Revisions).

``STATUS`` [2] reads 1 while a report word waits at the report port. It is
``rpt_valid`` as it stands after the ``clk`` edge before the ``aclk`` edge that
loads ``s_axi_rdata``, like the other status fields, and it is read from a
copy that changes only at ``clk`` edges. A word that leaves the port at that
``aclk`` edge, which is also a ``clk`` edge, is still read as waiting. After
``rst_n`` falls, the bit reads 0 from the second ``clk`` edge after the fall.
At the first edge the copy takes its next value from logic that ``rst_n`` has
already cleared, so it reads 0 from that edge if the fall comes before the
edge's setup window, and a fall inside the window can leave it at either
value. A BIST entry clears it at entry edge 2, the
edge after ``bist_active`` rises. ``aresetn`` alone leaves it to follow the
port. While ``rpt_ready`` is held low the bit stays 1, and it keeps
following the port while the capture enable is low, since the output side
keeps delivering.

Revisions
~~~~~~~~~

``PARAMS`` [11:8] gives the revision of the block's function. Revision 1
adds ``PARAMS`` [11:8] and ``STATUS`` [2] to revision 0. The ports and every
other register are the same in both.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 0
     - Revision 1
   * - ``PARAMS`` at four lanes
     - 0x84
     - 0x184
   * - ``PARAMS`` at three lanes
     - 0x63
     - 0x163
   * - ``PARAMS`` [11:8]
     - 0
     - 1
   * - ``STATUS`` [2]
     - 0
     - report word waiting (``rpt_valid``)
   * - releases
     - 1.0 and 1.0.1
     - 1.1, made as a metal-only ECO on the layout of 1.0.1, and 1.2, a
       new layout in all layers
   * - RTL
     - ``rtl/`` up to release 1.1
     - the patch of release 1.1, and ``rtl/`` on main

Release 1.2 has the ports, outline and pins of 1.1 and differs from it only
in its layout and power. Its clock gates hold registers still in cycles in
which they would keep their value, so nothing seen at the ports or in the
registers changes.

.. list-table:: Byte strobes
   :header-rows: 1

   * - Register
     - Strobe 0
     - Strobe 1
     - Strobe 2
     - Strobe 3
   * - ``CONTROL``
     - [2:0]
     -
     -
     -
   * - ``PEAK_THRESHOLD``
     - [7:0]
     - [15:8]
     - [23:16]
     -
   * - ``LOOP_GAINS``
     - [3:0]
     - [11:8]
     - [19:16]
     -
   * - ``CARRIER_CFG``\ *c*
     - [0], [7:4]
     -
     - [23:16]
     - [31:24]
   * - ``CARRIER_DRIFT``\ *c*
     - [7:0]
     - [15:8]
     -
     -

Every write to ``CARRIER_CFG``\ *c* counts as a configuration write for the
epoch rule, whatever its strobes. The core takes a carrier's configuration at
that carrier's configuration points, and ``CARRIER_DRIFT``\ *c* when the loop
processes the first visit result of a new epoch of the carrier (specification,
Epochs and configuration). ``PEAK_THRESHOLD`` and ``CONTROL`` bit 0 are used
at each visit's publish point, ``CONTROL`` bit 1 at each capture's release,
bit 2 at each loop commit, and ``LOOP_GAINS`` at each loop update.

SRAM test port
--------------

``bist_en`` hands the eight memories to the port and holds the core in reset.
The port registers sample every ``bist_*`` input at every edge. Edges are
counted from the edge at which the port register first holds the new
``bist_en``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Entry (``bist_en`` rises)
     - Exit (``bist_en`` falls)
   * - 0
     - ``bist_en`` registered
     - ``bist_en`` registered, the request sampled at the edge before is the
       last one loaded
   * - 1
     - ``STATUS`` [1] rises, functional memory enables held low, the core
       enters reset
     - last BIST access at the macros
   * - 3
     - memories' BIST enable rises
     - memories' BIST enable falls
   * - 5
     - the first request, sampled at edge 4, is loaded
     - ``STATUS`` [1] falls, the core leaves reset
   * - 6
     - first BIST access at the macros
     - first functional access, and first counted sample

A ``bist_en`` that falls during entry finishes the entry first, and one that
rises during exit finishes the exit first. The exit then takes entry edge 4 as
its edge 0, or the edge that registers the low ``bist_en`` if that is later,
and an entry after an interrupted exit takes exit edge 5, or the edge that
registers the high ``bist_en`` if that is later.

A request is the cycle in which ``bist_men`` is high with ``bist_wen`` or
``bist_ren`` high. It is performed only between entry and exit, and only if no
access was made for the request sampled one edge before, so accesses are at
least two cycles apart and a request in the cycle right after an accepted one
is ignored. A read request sampled at edge *P* reaches the macro at *P* + 2,
and ``bist_rdata`` loads the word at *P* + 4 and holds it until the next read.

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

The BIST enable of the memories is the macros' own BIST enable pin for
``u_cbuf0`` to ``u_cbuf3``, ``u_ctx`` and ``u_sss``. The history macros have no
BIST pins, and their wrappers switch the functional pins over to the BIST
request while the enable is high. No access is made on the edges at which
the enable changes, for both kinds of memory.

``bist_addr`` bits 5 to 0 address the 64-word memories, and the history
memories (``bist_sel`` 0 and 1) are among them. Their wrappers ignore bits 7
and 6, so a history access at an address *a* above 63 reaches word *a* mod 64,
and a write there changes that word. A history read is loaded into
``bist_rdata`` at *P* + 4, as for every other memory. A write to a 64-bit
memory changes only the selected half. A request with both ``bist_wen`` and
``bist_ren`` writes the word and returns it. A request with a select of 8 or
more makes no access and leaves ``bist_rdata`` unchanged.

Scan
----

``test_mode`` and ``scan_en`` high select the ``shift`` mode, in which both
clock pins run at 20 ns and every flip-flop shifts from ``scan_in`` to
``scan_out`` in one of eight chains. Chains 0 to 6 hold ``clk`` flip-flops and
chain 7 the ``aclk`` flip-flops, so no chain changes clock. ``test_mode`` makes
both reset synchronizers transparent, so ``rst_n`` and ``aresetn`` act directly
in scan test. ``scan_en`` is also the test enable of every clock gate. In
functional operation ``test_mode`` and ``scan_en`` are held low.
The chains are stitched after placement, and the RTL drives ``scan_out`` low.

Resets
------

Each reset is asserted at once and released through a two-stage synchronizer
on its own clock. Edge 1 below is the first rising edge of the reset's clock
at which the pin is high. The logic behind the reset leaves it at edge 2. The
sample and SRAM test ports take their first transfer at edge 3, and the AXI
slave at edge 4, because its ready outputs are registers. No port accepts a
transfer while the logic behind it is in reset. Each reset must stay low for
at least four rising edges of its own clock, with that clock running.

.. list-table::
   :header-rows: 1

   * - Port
     - While in reset
     - First transfer after the reset ends
   * - samples, ``rst_n``
     - not counted
     - a sample taken at edge 3 counts as sample 0
   * - bins, ``rst_n``
     - ``bin_valid`` falls at once, hops in flight are lost
     - bin 0 of hop 0, 34 enabled cycles after its last sample
   * - reports, ``rst_n``
     - ``rpt_valid`` falls at once, the word on the port and the words in the
       FIFO are lost, ``rpt_ready`` is ignored
     - the first word written after the reset, one edge after it is written
   * - SRAM test, ``rst_n``
     - requests ignored; in BIST mode the accesses stop at once and the
       macros leave BIST at the third edge after ``rst_n`` falls
     - ``bist_en`` registered at edge 3, which is edge 0 of a new entry if it
       is high
   * - AXI, ``aresetn``
     - ready and valid outputs fall at once, a transfer in progress is lost
       without a response, the RW registers take their reset values at the
       third ``aclk`` edge after ``aresetn`` falls
     - ready outputs high from ``aclk`` edge 3, first transfer taken at edge 4
   * - samples, bins, reports, ``bist_en``
     - as for ``rst_n`` from entry edge 1
     - a sample taken at exit edge 6 counts as sample 0

``rst_n`` alone leaves the register file and the AXI slave running. ``STATUS``
[0] reads 1 from the second ``clk`` edge after ``rst_n`` falls up to edge 2.
After the reset every carrier is inactive with epoch 0, and each carrier that
the register file still enables starts epoch 1 at its first configuration
point.

``aresetn`` alone leaves the core running. The core sees the cleared
registers from the third ``aclk`` edge after ``aresetn`` falls, so
``CONTROL``, ``PEAK_THRESHOLD`` and ``LOOP_GAINS`` act with their reset values
from there, and each carrier is disabled at its next configuration point.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write of one register taken at the same edge
     - the read returns the value before the write
   * - AXI write address and data at different edges
     - each is held until the other arrives, in either order
   * - host write to ``CARRIER_CFG``\ *c* while the carrier is in use
     - takes effect at the carrier's next configuration point; a write during
       the configuration hop is seen at the following point
   * - two or more writes to ``CARRIER_CFG``\ *c* between two configuration
       points
     - exactly one new epoch at the next point, with the values of the last
       write
   * - host write to ``CARRIER_DRIFT``\ *c* while the carrier is in use
     - used from the first visit result of the carrier's next epoch
   * - ``aresetn`` while a carrier runs
     - the carrier is disabled at its next configuration point, with a new
       epoch
   * - ``aresetn``, then one write of the same configuration before the
       carrier's next configuration point
     - a new epoch at that point, with the configuration written
   * - write to ``CARRIER_CFG``\ *c* in the cycle in which the mixer takes the
       carrier's configuration
     - counts for the next point
   * - status read while the core updates it
     - the value of one ``clk`` edge, the one before the ``aclk`` edge that
       loads ``s_axi_rdata``
   * - mixer write and correlator visit on one carrier buffer
     - the visit reads first; the write waits in the buffer's two-entry queue
       for the free step 63 of the round, and the visit never waits
   * - queued buffer write and preload read on one buffer
     - the write goes first
   * - mixer and loop on ``u_ctx`` in one cycle
     - the mixer's access is made and the loop's waits for the next free cycle
   * - report words from several sources in one cycle
     - written in the order correlator, SSS unit, loop unit
   * - report FIFO full
     - the words that find no room, the last in that order, are dropped and
       added to ``REPORT_DROPS`` in the next enabled cycle; a slot freed by
       the modem is usable from the next cycle
   * - report source valid while the capture enable is low
     - the word is written in the next enabled cycle
   * - peak whose target lies from 137 samples before to 132 samples after
       the target of an armed capture or a waiting entry of its carrier, of
       any N_ID2, with a metric no larger
     - merged as a window of that cell; nothing changes
   * - peak that no row above merges, with a larger metric, whose target
       lies from 132 samples before to 137 samples after the target of an
       armed capture or a waiting entry of its carrier, of any N_ID2
     - the capture unless it is discarded, or else the first such entry,
       moves to the peak's target and N_ID2; a peak whose target lies from
       137 samples before to 132 samples after the position served last
       moves no entry whose target lies outside that span
   * - peak of another cell while a capture is armed for the carrier
     - takes a free entry of the carrier's two, and waits its turn, unless
       it lies in the span of the carrier's dropped record (below)
   * - peak for a carrier whose two entries wait for other cells
     - dropped and added to ``PEAK_DROPS``; its target becomes the carrier's
       dropped record until it is fewer than 70 samples ahead
   * - peak that would take a free entry, whose target lies from 137 samples
       before to 132 samples after the carrier's dropped record, without the
       modulo
     - dropped and added to ``PEAK_DROPS``, and its target becomes the
       dropped record
   * - two peaks in one decimated sample
     - the second is dropped and added to ``PEAK_DROPS``
   * - peak of an old epoch or an inactive carrier
     - ignored
   * - epoch change of a carrier with waiting entries or an armed capture
     - the entries are dropped; the capture is aborted if the change comes at
       or before the boundary of its first sample, and otherwise runs on to
       its release without a report
   * - ``bist_en`` rises mid-visit
     - the core is reset from entry edge 1: the visit and its result, the
       pending peaks, the capture, the FIFO and the hops in flight are lost,
       and the register file keeps its contents
   * - BIST entry or exit during a freeze
     - as at any other time; after exit the sample path stays frozen until the
       port register takes ``in_capture_en`` high
   * - BIST request one cycle after an accepted one
     - ignored
   * - ``rst_n`` in BIST mode
     - as in the reset table; BIST is entered again if ``bist_en`` is still
       high when the reset ends
   * - ``rst_n`` and ``aresetn`` together, or in either order
     - each acts as when alone
