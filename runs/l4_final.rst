L4 and K2, the final layout
===========================

L4 is the flow of commit ffac072 from the synthesized netlist to the final
stage, on four threads, and K2 the ECO stage on it (``make eco``). It carries the placement
fix of runs G15 to G18, the spare cells, and the metal fill of the final
stage and of the GDS. Its layout is the one that sign-off run F3 judges.

.. image:: l4_placed.png

The picture shows the placed layout, without filler cells and wires: the
history SRAMs at the west end with the filter bank in the channel between
them, the empty areas behind them, the opening, and the carrier buffers with
the correlator lanes between them.

The picture of the units (``l4_units.png``) is made by ``make unit-image``, which
gives each unnamed logic cell of synthesis the unit of the cells it connects to.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Other figures
   * - placement, ideal clocks
     - +0.244
     - not judged before the tree
     - 632 spare gates in 79 clusters; the legalizer's largest move 241 um
       (29 cells over 40 um, against 1,864 in L3)
   * - clock tree and repair
     - +0.587
     - +0.100
     -
   * - global routing
     - +0.412
     - +0.100
     - 9 tracks over the adjusted capacity, as in L3
   * - detailed routing
     -
     -
     - 0 violations, 19 s
   * - final, the flow's extraction with metal fill
     - +0.454
     - +0.070
     - 383,006 metal fill shapes; 1,803,563 um2 of cells, 56%
   * - ECO (K2), on sign-off's extraction
     - +0.432
     - +0.064
     - no change: every endpoint met both margins of 0.05 ns; 28,215
       front-end fill tiles added to the GDS

The flow took 3 minutes 48 seconds from the floorplan to the final GDS, and
the ECO stage about three and a half minutes.

K2
--

::

  cells added                               0
  cells resized                             0
  cells removed                             0
  nets with changed pins, rerouted          0
  router violations                         0
  filler cells kept in place         217226 of 217226
  metal fill shapes removed            383006

  The repair changed no cell: every endpoint met the setup margin of 0.05 ns
  and the hold margin of 0.05 ns before the ECO.

  corner check  worst before  worst after
  slow   setup        0.4320       0.4320
  slow   hold         0.2500       0.2500
  fast   setup        2.0199       2.0199
  fast   hold         0.0644       0.0644

Paths by kind
-------------

From the final stage's reports, against G18 and L3 (runs G15 to G18).

.. list-table::
   :header-rows: 1

   * - Kind
     - L4 count, worst (ns)
     - worst path
   * - setup, logic
     - 3, +0.454
     - ``u_fft.p1b_im[0]`` to ``u_fft.p1c_im[29]``
   * - hold, port
     - 149, +0.070
     - ``s_axi_wdata[6]`` to ``u_regs.write_data[6]``
   * - hold, scan shift
     - 1,730, +0.096
     - ``u_loop.g_status[3].freq_q[12]`` to
       ``u_loop.g_status[0].freq_q[10]``
   * - hold, SRAM inputs
     - 73, +0.103
     - ``u_sss_unit.sss_din[1]`` to ``u_sss`` data input
   * - hold, ``clk`` to ``aclk`` crossings
     - 6, +0.125
     - ``u_regs.g_carrier[3].g_present.drift_q[3]`` to
       ``u_loop.work_ctx[61]``
   * - hold, other logic
     - 240, +0.105
     - ``u_bist.wdata_q[12]`` to ``u_bist.mem_bist_din[12]``

The filter bank's multiplier, the worst path of F2, is no longer among the
three endpoints under 0.5 ns. The worst setup path is now the FFT's first
pass, with 0.45 ns to spare. The worst hold is an AXI write data port into
its holding register, whose clock arrives later than the mean arrival at the
port registers against which the input delay is given; the flow's hold margin
of 0.1 ns covers it.

Density
-------

The kit's density deck (``run_drc.py --density_only``, one thread, 18
minutes) on the GDS after the ECO stage, with the metal fill of the final
stage and the front-end fill of the GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule, global (%)
     - L4 (%)
   * - Activ
     - 35 to 55
     - 38.07
   * - GatPoly
     - at least 15
     - 19.19
   * - Metal1
     - 35 to 60
     - 43.70
   * - Metal2
     - 35 to 60
     - 36.34
   * - Metal3
     - 35 to 60
     - 37.09
   * - Metal4
     - 35 to 60
     - 41.93
   * - Metal5
     - 35 to 60
     - 46.36
   * - TopMetal1
     - 25 to 70
     - 48.97
   * - TopMetal2
     - 25 to 70
     - 0.00

The only rule broken is TM2.c, since TopMetal2 is left to the chip. Metal2
stands 1.3 points over its minimum, so a layout with less Metal2 wiring can
fall under it. Sign-off's drc with the density deck gave the same result
(run F3).

Not checked by the flow: sign-off (run F3).
