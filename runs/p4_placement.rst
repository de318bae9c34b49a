P3 and P4, placement within budget
==================================

P4 is the CI run of commit 883f4ca from a clean clone, which gave the same
slack as P3. The design is placed on its designed floorplan at 140 MHz:

.. list-table::
   :header-rows: 1

   * - Item
     - P4
   * - cells after synthesis, ``NUM_LANES`` 4
     - 64,862, of which 10,813 flip-flops, all scan flip-flops
   * - die
     - 2,560.32 x 1,280.16 um (2:1)
   * - core
     - 10.08, 11.34 to 2,550.24, 1,270.08 um, 3.197 mm2
   * - utilization
     - 52.9% synthesized with scan flip-flops and SRAMs, 54.8% placed
   * - setup WNS, TNS (slow corner)
     - -0.314 ns, -1.582 ns, 8 endpoints
   * - capture enable, worst slack
     - +1.791 ns, to ``u_sss`` memory enable
   * - ``rpt_ready``, worst slack
     - +1.225 ns
   * - hold, worst slack (fast corner)
     - +0.361 ns
   * - scan chains
     - 7 of 1,481 to 1,482 ``clk`` flip-flops, 1 of 443 ``aclk`` flip-flops
   * - equivalence of the placed netlist with the RTL
     - equivalent, 33 s
   * - floorplan check
     - 59 passed, 0 failed; both spoiled inputs fail

The worst path is the FFT's first pass, from the pass counter through the
store read and the butterfly sum into ``p1a_re``:

::

  Startpoint: u_fft.p1_count[3]$_DFFE_PN0P_
  Endpoint: u_fft.p1a_re[17]$_DFF_P_
  6.909   data arrival time
  6.595   data required time
  -0.314  slack (VIOLATED)

The failing endpoints are ``u_fft.p1a_re`` and ``u_fft.p1a_im`` bits 15 to 18
and one bit of ``u_pfb.read_q``. The slack is within the 0.36 ns (5% of the
period) that the first placement may miss. The early sign-off run on the
placed DEF passed its sdc, constrained and exceptions items. The bench passed
in sign-off with ``block_cycles`` 8,233 and ``bin_latency`` 49.

Not run yet: the clock tree, hold repair, routing and everything after it.
The capture-enable and hold slacks above are with ideal clocks, so they leave
out the clock gates' lead and the SRAM clock lead.

.. image:: p4_placed.png
