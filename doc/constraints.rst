Jet-NWL constraints
===================

Jet-NWL is timed in two modes, each with its own SDC file in
``constraints/``. The functional mode (``func``) is the one that the
layout is built and repaired for. The scan shift mode (``shift``) is checked
at sign-off on the same layout. Both files are arranged by clock and then by
interface, and both are read by synthesis, by the layout flow and by sign-off
without change.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``aclk``
     - Held by case analysis
   * - ``func``
     - 6.25 ns (160 MHz)
     - 12.5 ns (80 MHz), rising edges aligned with ``clk``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 20 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 1

Both clocks are defined on their ports and are timed together, so a path
between them is an ordinary single-cycle path of ``clk`` (6.25 ns in
``func``). There is no generated clock inside the block.

The functional periods are set once, in ``design.json`` (``clocks``,
``period_ns``). The ``func`` file reads them from the file that the
environment variable ``JET_NWL_DESIGN`` names, or else from ``design.json``
in the project's root. Synthesis, the layout, the workload run for power and
the view check therefore all time the same periods. The periods above are
those of the 160 MHz speed grade of release 1.3. Release 1.2 (commit 078957c)
is the 140 MHz grade, with ``clk`` at 7.142 ns and ``aclk`` at 14.284 ns, and
is still built from its commit. A layout that signs off at 160 MHz also
serves the 140 MHz parts. The ``shift`` file sets its 20 ns periods itself.

Every clock has a setup uncertainty of 0.2 ns and a hold uncertainty of
0.05 ns. The chip makes ``aclk`` by dividing ``clk`` outside the block and
delivers the two through separate branches of its tree. Their rising edges can
therefore reach the two pins up to 0.15 ns apart, early or late, which is 5%
variation on about 3 ns of unshared delay. A crossing path that just meets hold
with balanced pins would then miss by 0.10 ns. The constraints add the 0.15 ns
pin skew to both the setup and the hold uncertainty of every path from ``clk``
to ``aclk`` and back, which gives 0.35 ns for setup and 0.20 ns for hold. The
chip must keep the skew between the two pins within 0.15 ns at every corner.

Cell and net delays are derated by 5% early and late in both modes.

Port budgets
------------

Input and output delays count from the mean clock arrival at the port
registers. Each file sources the sign-off helper and takes the clock
reference from ``at_mean_arrival``, so the same delays hold before the clock
tree (ideal clocks) and after it (a reference pin at the mean arrival). Every
minimum delay is 0 ns. The delays are given in ns and are not scaled with
the period, so at 160 MHz every share left inside the block is smaller
than at 140 MHz by what the period lost (0.892 ns on ``clk``, 1.784 ns on
``aclk``). A west input keeps 6.25 - 0.2 - 3.2 = 2.85 ns and an AXI4-Lite
path 12.5 - 0.2 - 6.4 = 5.9 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - ``func`` in / out (ns)
     - ``shift`` in / out (ns)
   * - ``in_valid``, ``in_capture_en``, ``in_i``, ``in_q``
     - west
     - ``clk``
     - 3.2 / -
     - 3.2 / -
   * - ``bin_valid``, ``bin_index``, ``bin_i``, ``bin_q``, ``rpt_valid``,
       ``rpt_data``
     - east
     - ``clk``
     - - / 3.6
     - - / 3.6
   * - ``rpt_ready``
     - east
     - ``clk``
     - 3.6 / -
     - 3.6 / -
   * - ``s_axi_*``
     - north
     - ``aclk``
     - 6.4 / 6.4
     - 6.4 / 6.4
   * - ``bist_*``
     - south
     - ``clk``
     - 3.6 / 3.6
     - 3.6 / 3.6
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - ``clk``
     - 3.6 / 3.6
     - 8.0 / 8.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ``aclk``
     - 6.4 / 6.4
     - 8.0 / 8.0
   * - ``rst_n``, ``aresetn``
     - south
     - own clock
     - 0 and a 3.0 ns bound
     - 0 and a 10.0 ns bound

The SRAM test and scan ports are registered at the south edge. They take the
same share as the east outputs, so that 6.25 - 0.2 - 3.6 = 2.45 ns is left
inside the block for each (3.34 ns at 140 MHz). ``scan_in[7]`` and
``scan_out[7]`` belong to the ``aclk`` chain and take the AXI share of
``aclk``. In ``shift`` the scan ports give 8 ns of the 20 ns period to the
chip's path from the tester, which leaves 11.8 ns for the wire from the south
pins to the first and last flip-flop of each chain. The other ports keep their
functional delays in ``shift``, so that every endpoint stays constrained.

Drivers and loads
-----------------

Every input other than the clocks is driven by ``sg13g2_buf_4``, and the two
clock pins by ``sg13g2_buf_8``, the last buffer of a chip clock branch. Both are
within the kit's drive limit of 8. Every output carries 12 fF, which is one
``sg13g2_buf_4`` input at the receiving block (3.5 fF) and 50 um of Metal3 at
0.17 fF/um.

Exceptions
----------

Each exception is commented where it is written. The only exception between
registers is the two-cycle BIST read path below. Its proof is an assertion in
``nwl_bist``, run by the control unit test and the bench's ``bist`` run: in the
cycle between a BIST read and its capture no memory is accessed, so the macro
outputs and the read mux hold for both cycles. A copy of ``nwl_bist`` without
the access spacing fails that assertion.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_multicycle_path`` 2 (setup) and 1 (hold) to ``bist_rdata``
     - ``func``
     - a BIST read is captured two edges after the memory's read edge, and no
       memory is accessed on the edge between
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - defines the mode
   * - ``group_path -name rpt_ready -from rpt_ready``
     - ``func``
     - ``rpt_ready`` drives the report output register's load enable and the
       FIFO read pointer in the same cycle, and is reported against its
       2.45 ns on its own
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` and ``aresetn``
     - both
     - Both resets assert asynchronously and are released by a synchronizer,
       so they carry a bound in place of a clock relation. In ``func`` it is
       3.0 ns to the synchronizers. In ``shift``, where ``test_mode`` bypasses
       the synchronizers and the resets reach every clear pin of their domain,
       it is 10.0 ns.
   * - ``set_false_path -hold`` from ``rst_n`` and ``aresetn``
     - both
     - the synchronizers, and in ``shift`` the tester, which changes the
       resets only with the clocks stopped, remove any hold requirement

The capture enable path, from the input unit's ``capture_en`` register to the
enable of every clock gate and SRAM on the sample path, is a single-cycle path
with no exception. The layout flow reports it as a group of its own at every
stage.

Sign-off entries
----------------

Sign-off holds every port to a ``[[timing.port]]`` entry for its delays,
driver and load. The locked limits give the functional budgets of the west,
east and AXI ports. The entries for the SRAM test, scan and reset ports, the
``shift`` budgets and the drivers and loads belong in the project's sign-off
configuration, with the values of the tables above.
