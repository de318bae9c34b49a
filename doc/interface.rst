Jet-NWL interface
=================

Jet-NWL is seen by the chip through five interfaces: the sample input on the
west edge, the bin and report outputs on the east edge, the AXI4-Lite slave on
the north edge, and the clocks, resets, scan and SRAM test ports on the south
edge. Every port has a register at the block's edge except ``rpt_ready``.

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
     - core clock, 140 MHz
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
     -
     - ``aclk``
     - north
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - north
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - north
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``aclk``
     - north
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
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

Registers
---------

The register file is on ``aclk``. Addresses are byte addresses of 32-bit
registers. Reads of an unused address return zero, writes to it and to
read-only bits are ignored, and every response is OKAY. Byte strobes are
honoured.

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
     - identification
   * - 0x004
     - ``PARAMS``
     - RO
     -
     - [3:0] ``NUM_LANES``, [7:4] ``NUM_CARRIERS``
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x7
     - [0] peak reports on, [1] cell reports on, [2] loop reports on
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [0] core in reset, [1] BIST active
   * - 0x010
     - ``PEAK_THRESHOLD``
     - RW
     - see the correlator chapter
     - [23:0] least metric of a peak
   * - 0x014
     - ``LOOP_GAINS``
     - RW
     - see the loop chapter
     - [3:0] frequency shift, [11:8] rate shift, [19:16] timing shift
   * - 0x018
     - ``DSN``
     - RO
     -
     - [23:0] global decimated sample number
   * - 0x01C
     - ``BLOCK_CYCLES``
     - RO
     -
     - [15:0] correlator work of the last block, [31:16] worst since reset
   * - 0x020
     - ``REPORT_DROPS``
     - RO
     -
     - [15:0] report words dropped at a full FIFO, saturating
   * - 0x024
     - ``PEAK_DROPS``
     - RO
     -
     - [15:0] peaks dropped at a full pending table, saturating
   * - 0x100 + 0x20c
     - ``CARRIER_CFG``\ *c*
     - RW
     - 0
     - [0] enable, [7:4] bin, [31:16] NCO frequency, signed, in 2\ :sup:`-16`
       turns a hop; a write retunes the carrier
   * - 0x104 + 0x20c
     - ``CARRIER_DRIFT``\ *c*
     - RW
     - 0
     - [15:0] signed starting frequency rate of the loop, taken at each epoch
       start
   * - 0x108 + 0x20c
     - ``CARRIER_STATE``\ *c*
     - RO
     -
     - [0] locked, [7:4] epoch, [31:16] frequency offset of the loop
   * - 0x10C + 0x20c
     - ``CARRIER_CELL``\ *c*
     - RO
     -
     - last cell found, see the SSS chapter
   * - 0x110 + 0x20c
     - ``CARRIER_TIMING``\ *c*
     - RO
     -
     - [23:0] tracked PSS position, see the loop chapter

Report words
------------

Every report word carries its kind in bits 63 to 60 and its carrier in bits 59
to 57. The other fields are given in the chapter of the unit that writes it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Source
   * - 1
     - correlator peak
   * - 2
     - SSS cell identity
   * - 3
     - loop lock change
