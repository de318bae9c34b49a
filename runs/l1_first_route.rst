L1 and L2, clock tree to GDS and the first full sign-off
========================================================

L1 is the first run of the flow past placement (commit a81d315, eight
threads), from synthesis to the final GDS. F1 is the first full sign-off run,
both modes and every group, on L1's DEF and GDS. L2 is the same flow after
the power grid fix of commit 049d6ed, on four threads. The flow is
deterministic for a given thread count, and a second run of L2's settings gave
the same figures.

Global routing overflow
-----------------------

With the placement density of 0.55 that placement had used, global routing
overflowed by 974 tracks, most of it on Metal2 in the 20 um strip west of the
history SRAMs (die margin and halo). The nets there were the filter bank's
products, accumulators and branch data:

::

  [INFO GRT-9010] 359 gcell edges exceed the adjusted capacity by 974 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (14.4, 748.8) (43.2, 777.6) um: 130% of what detailed routing can fill

At 0.55, which is the utilization, the placer spread the filter bank evenly
over the west half. About 840 of its cells went south of ``u_hist1`` and the
FFT went north of ``u_hist0``, so their nets to the channel ran round the
SRAMs' west ends. Cell-free corridors of 30, 55 and 70 um beside the SRAMs
left 608, 181 and 565 tracks, since the placer then drew more of the filter
bank south. Raising the density to 0.70, with placement reading the routing
capacities of global routing, kept the products and read registers in the
channel and cut the routing demand by 11%. A placement blockage holds
the buffer gap to 30% cells. The corridor was then dropped again.

The remaining overflow comes from the filter bank's sample bank
(``u_pfb.g_bank``, 453 registers written from the input registers and read
through a mux tree into the channel). It does not fit the channel beside the
MAC units, and in L2 400 of its registers and 24 of the 26 input registers
lie south of ``u_hist1``, so its write and read nets pass the SRAM's west
end. The overflow was 51 tracks in L1 and 714 in L2, in the west strip and in
the northern half of the buffer gap. Every gcell edge over its adjusted
capacity still had free tracks, and detailed routing finished both runs with
no violation on signal nets in 12 to 16 s. The requirement of no overflow
before detailed routing is therefore not met, and it is listed as open.

Power grid cuts
---------------

L1's detailed routing ended with 4,520 violations, all ``Cut Short`` on
TopVia1 of ``VDD`` and ``VSS``, four at each crossing of a Metal5 strap and a
TopMetal1 strap:

::

  Violations left: 4520 Cut Short on TopVia1.
    4 at ( 36.33 14.91 ) - ( 37.59 15.33 ): pins or wires hemmed in by obstructions or supply wires

The Metal5 straps over the cells were centred on rails of their own net, so
their TopVia1 arrays lay on the same row as the rail's via stack, and the two
sets of cuts overlapped. F1's DRC found the same places as 1,130 TV1.a
markers (TopVia1 2.1 by 0.42 um where it must be 0.42 square). Commit 049d6ed
moves each strap midway between two rails, 0.67 um clear of the stacks of
both nets. In L2 no TopVia1 of a strap lies within 1.5 um of a rail stack,
and detailed routing ends with no violation.

Clock tree
----------

The SRAM clock pins lead the mean of their own input and read registers by
0.38 to 0.44 ns in L2 (0.35 to 0.42 ns in L1), inside the 0.3 to 0.5 ns of
the plan. Five pad buffers bring ``aclk``'s crossing registers to within
0.02 ns of ``clk``'s. The tree repair added 491 hold buffers, global routing
755 more, and no SRAM input misses hold at the slow corner (see
``sram_hold_cts.rpt``).

Figures
-------

Timing is at the slow corner for setup and over both corners for hold, on
estimated wires up to global routing and on the flow's own extraction at the
final stage. Clock arrivals are the late ones at the slow corner.

.. list-table::
   :header-rows: 1

   * - Quantity
     - P4 (placed)
     - L1
     - L2
   * - placed setup WNS, ideal clocks
     - -0.314 ns
     - +0.388 ns
     - +0.405 ns
   * - setup after the tree, global route, final
     - not run
     - +0.526, +0.611, +0.551 ns
     - +0.390, +0.472, +0.362 ns
   * - hold after the tree, final
     - not run
     - +0.100, +0.077 ns
     - +0.100, +0.081 ns
   * - global routing overflow
     - not run
     - 51 tracks
     - 714 tracks
   * - detailed routing violations
     - not run
     - 4,520 (grid cuts)
     - 0
   * - port registers, insertion and spread, final
     - not run
     - 1.445 to 1.661 ns, 0.216 ns
     - 1.722 to 1.911 ns, 0.189 ns
   * - all registers, skew after the tree
     - not run
     - 0.224 ns
     - 0.285 ns
   * - cell area, utilization
     - 54.8%
     - 1,805,062 um2, 56%
     - 1,807,221 um2, 57%
   * - time, synthesis to GDS
     - about 3 minutes to placement
     - 5 minutes on eight threads
     - 5 minutes on four threads

Sign-off F1
-----------

F1 ran on eight threads. Every group but the DRC's extra rules had reported
after about 50 minutes; two of the extra rule decks were still running after
more than two hours, when this record was written, so F1 has no final verdict
line. Timing, clocks, electrical, routing, antenna, grid, power, drop,
placement, macros, LVS, equivalence and the bench passed:

::

  PASS  slack        39 of 39 items passed, 521 s
  PASS  clocks       16 of 16 items passed, 856 s
  PASS  routing      6 of 6 items passed, 1199 s
  PASS  lvs          12 of 12 items passed, 1637 s
  PASS  ir           2 of 2 items passed, 1718 s

Worst slacks were +0.572 ns for setup (``func``, slow corner) and +0.067 ns
for hold (fast corner), and the static drop 0.13% on ``VDD`` and 0.14% on
``VSS`` at 37.5 mW. These checks failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result and cause
   * - structure
     - ``s_axi_bresp`` and ``s_axi_rresp`` are constant and
       ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` unread, with no
       ``[[allow]]`` entry
   * - crossings
     - 2,461 crossings have no ``[[crossing]]`` entry: the two reset
       synchronizers, and the ``clk`` and ``aclk`` paths, which the plan
       times as one family but the configuration does not declare related
   * - gatesim
     - all eight runs of the final netlist fail from random start states
       (seeds 2 and 3) at cycle 1, with ``bin_valid`` still holding its random
       power-up value. ``rst_n`` is low from time 0, so no register is
       cleared before the first edge, and the bin checker judges that edge.
       The synthesized netlist passed the same seeds.
   * - rtl
     - 107 of 10,685 registers differ in their next state, all in the SSS
       unit, where 121 RTL registers have no partner because their names
       differ in the array index (``nid2_q[0]`` against ``nid2_q[2][0]``)
   * - drc
     - 1,130 TV1.a markers from the grid cuts above

Not checked
-----------

L2 has not been through sign-off, so its DRC and routing results are the
router's own. The flow's drop analysis is left out in favour of sign-off's.

.. image:: l2_routed.png
