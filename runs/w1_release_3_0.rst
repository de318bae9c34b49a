W0 to W6, release 3.0's layout
===============================

Release 3.0 is the 140 MHz grade (``clk`` 7.142 ns, ``aclk`` 14.284 ns) with
the two history SRAMs replaced by the kit's 64-word two-port macro
RM_IHPSG13_2P_64x32_c2 (702.83 x 74.87 um) and the other six SRAMs as they
were. Runs W0 to W6 take a netlist to global routing, and W4 to W6 on to the
ECO stage, on four threads unless named otherwise. W6 is the release
layout. Each run is judged by the
overflow of its first global route, the overflow left after the stage's
repairs, and the flow's worst setup slack at global routing with the repairs'
0.1 ns margin at the slow corner. Densities are those of the standard cells
after global routing over the free rows, which are the core less the SRAMs,
their halos and the hard blockages. The east part starts at the history
SRAMs' east halo edge, x = 773.31 um.

The die of release 3.0 is 2,470.08 x 1,236.06 um (3,053,167 um2), 0.9% under
the goal of 3,080,000 um2, 5.2% below release 2.0's 3,221,331 um2 and 6.8%
below release 1.3's 3,277,619 um2.

Trial floorplan
---------------

The history SRAMs are 62.1 um shorter than the 256-word ones. With the pair
held at release 2.0's places, at the west end of the central channel, the
height that they free would have become blocked rows behind them, and the
rows that cells can use east of the channel would have shrunk. The floorplan
generator now places ``u_hist0`` flush with the north core edge (R0) and
``u_hist1`` flush with the south core edge (MX), with their pins facing each
other across the full core height. The filter bank, the input stage and the
west part of the FFT then have 1,063.64 um of rows between the SRAMs instead
of release 2.0's 302.4 um channel. No row lies behind either SRAM, so the
blockages behind them, the history mouth cap and the strap caps of the
history channel go.

W0 rebuilds release 2.0 (commit 1e91664) to global routing. W1 and W2 take
release 2.0's synthesized netlist, with the history macros changed to the
64-word macro by ``scripts/history_swap_trial.py`` (address bits 7 and 6,
the bit masks and the BIST pins left open), onto the outline that the
generator gives, 2,470.08 x 1,236.06 um. W1 keeps the buffer gap of 80 um.
W2 widens it to 100 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - W0, release 2.0
     - W1, trial, gap 80 um
     - W2, trial, gap 100 um
   * - die (um2)
     - 3,221,331
     - 3,053,167
     - 3,053,167
   * - free rows (um2)
     - 2,038,924
     - 2,477,015
     - 2,477,015
   * - density over the free rows
     - 62.6%
     - 51.7%
     - 51.5%
   * - density east of x = 773.31 um
     - 62.6%
     - 50.6%
     - 50.4%
   * - density west of it
     - 62.0%
     - 53.9%
     - 53.9%
   * - opening between history SRAMs and carrier buffers
     - 701.17 um, 1,460 tracks a vertical layer
     - 633.01 um, 1,318 tracks
     - 612.85 um, 1,276 tracks
   * - buffer gap between halos
     - 60 um, 125 tracks a vertical layer
     - 60 um, 125 tracks
     - 80 um, 166 tracks
   * - first global route, tracks over
     - 8
     - 120
     - 13
   * - after the stage's repairs
     - 3
     - 69
     - 1
   * - setup at global routing (ns)
     - +0.265
     - +0.393
     - +0.242

W0 repeats release 2.0's layout N17 edge for edge: the same 8 edges at its
first route and 3 after the repairs, and setup +0.265 ns. W2 runs on eight
threads, the others on four.

The free rows grow by 438,091 um2, 21%, because the rows once blocked behind
the history SRAMs are now rows between them. The density east of the history
SRAMs falls from 62.6% to about 50%, so the east is well below release 2.0's
density, and the west holds the filter bank at 54%. The opening narrows by
68 um with the outline and by 20 um more with W2's wider gap, because the
carrier buffers are placed from the east strip inward while the history
SRAMs keep their east edge at x = 763.31 um.

W1's first route ended 120 tracks over on 78 edges. 55 of them are vertical
edges in the buffer gap at its south end, x 1,807 to 1,893 and y 454 to 504,
where the wires between the central channel and the SSS region turn through
the gap beside ``u_cbuf2``'s and ``u_cbuf3``'s north edges. The narrower
opening sends more of them through the gap, whose 60 um between the halos
give 125 tracks a layer. W2 widens the gap to 100 um (166 tracks), and its
first route ends 13 tracks over on 13 edges of one track each, eleven of them
under TopMetal1 pairs in the loop and SSS regions, with 1 left after the
repairs. The east's density was held well below release 2.0's, so the plan
was not redesigned further.

.. code-block:: text

   W1 congestion.rpt:  78 edges, 120 tracks
      V cap 17 use 20 x 1864.8-1872.0 y 489.6-496.8
      V cap 17 use 20 x 1872.0-1879.2 y 482.4-489.6
   W2 congestion.rpt:  13 edges, 13 tracks
   W2 congestion_post_repair_timing.rpt:  1 edges, 1 tracks

Release layout
--------------

W3 synthesizes release 3.0's RTL: 62,828 cells and 1,420,547 um2 with the
macros, 10,496 flip-flops. The floorplan generator counts 1,016,690 um2 of
standard cells, 152,352 um2 of scan growth and 404,174 um2 of macros, and
gives the same outline as the trial, 2,470.08 x 1,236.06 um, at a starting
utilization of 0.529. Its first global route ended 26 tracks over on 23
edges and its repairs left 25. 22 of the 23 edges are horizontal edges at
x 1,828.8 to 1,850.4, y 79 to 194, under the TopMetal1 pair that stands in
the middle of the buffer gap, where it runs south into the SSS region. Every
other pair is capped at 40% where it crosses the loop and SSS regions, but
the gap's pair was left out of those caps whole, because the gap has its own
cap of 30%. That cap ends at the carrier buffers' outer halo edges.

W4 caps the gap's pair at 40% in the loop and SSS regions as well. Its first
route ends 6 tracks over and its repairs leave 2, against release 2.0's 8
and 3, and setup at global routing is +0.414 ns with the 0.1 ns margin met.
W4 was routed and taken through the ECO stage, and sign-off's ``drc`` and
``lvs`` passed on it (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
     - W4
   * - first global route, tracks over
     - 26 on 23 edges
     - 6 on 6 edges
   * - after the stage's repairs
     - 25
     - 2
   * - setup at placement, ideal clocks (ns)
     - -1.202
     - -2.303
   * - setup after the clock tree (ns)
     - +0.154
     - +0.205
   * - setup at global routing (ns)
     - +0.383
     - +0.414
   * - hold at global routing (ns)
     - +0.068
     - +0.100
   * - density over the free rows
     - 51.6%
     - 51.3%
   * - density east, west
     - 50.8%, 53.5%
     - 50.1%, 53.8%

W4's six edges: three at ``u_cbuf2``'s north-west corner (x 1,360.8 to
1,382.4, y 496.8 to 511.2), one under the pair at x = 1,540.4 um above
``u_sss``, one in the filter bank at x 316.8, y 374.4, and one north of
``u_cbuf1`` under the pair at x = 1,943.6 um. The two left after the repairs
are vertical edges at ``u_cbuf2``'s north-west corner.

.. code-block:: text

   W4 congestion.rpt:  6 edges, 6 tracks
      H cap 24 use 25 x 1368.0-1375.2 y 504.0-511.2
      V cap 4 use 5 x 1375.2-1382.4 y 496.8-504.0
   W4 congestion_post_repair_timing.rpt:  2 edges, 2 tracks

Port strips
-----------

A first sign-off run on W4 failed its placement check on four cells, the
first stages of the ``aclk`` reset synchronizer and two buffers beside them,
at x 1,195 to 1,216 um on the south edge.

.. code-block:: text

   FAIL  placement    2 of 3 items passed, 120 s
         fail legal: check_placement: region placement (4): load_slew22954,
         rebuffer13887 and 2 more

The north and south pin groups now start past the port strip's margin, 20 um
further east than in release 2.0, so the last test pin stands at
x = 1,196 um, and the strip of the test pins, 20 um beyond it, reached over
the strip of the reset pins, which starts 20 um before ``rst_n`` at
1,215.04 um. The synchronizer's cells in the overlap stood in two strips.
W5 moved the clocks and resets east, clear of the test pins' strip. Its
first route ended 12 tracks over and its repairs 5, and the ECO stage left
setup at +0.064 ns, so W5 was not kept. W6 keeps W4's pins, and where the
margins of two groups on one edge meet, both strips end halfway between the
groups' nearest pins, here at x = 1,205.5 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - W4
     - W5, reset pins moved
     - W6, strips cut
   * - first global route, tracks over
     - 6
     - 12
     - 9
   * - after the stage's repairs
     - 2
     - 5
     - 2
   * - setup at global routing (ns)
     - +0.414
     - +0.303
     - +0.486
   * - slow setup after the ECO stage (ns)
     - +0.239
     - +0.064
     - +0.266
   * - fast hold after the ECO stage (ns)
     - +0.056
     - +0.069
     - +0.063
   * - sign-off placement check
     - fails
     - not run
     - 3 of 3

W6's nine edges are all horizontal, under the TopMetal1 pairs at
x = 1,540.4 um above ``u_sss`` and x = 1,439.6 um below ``u_cbuf2``, both
capped at 40%, where the rail stacks take horizontal tracks. Its first route
is one track over release 2.0's 8 and its repairs leave 2, one under
release 2.0's 3. Detailed routing starts from the route after the repairs,
and W6 was routed.

.. code-block:: text

   W6 congestion.rpt:  9 edges, 9 tracks
      H cap 20 use 21 x 1425.6-1432.8 y 295.2-302.4
      H cap 18 use 19 x 1526.4-1533.6 y 79.2-86.4
   W6 congestion_post_repair_timing.rpt:  2 edges, 2 tracks
   PASS  placement    3 of 3 items passed, 39 s

Routing and ECO
---------------

W6's detailed route ends with no violation and 4.945 m of wire (release 2.0,
N17: 4.809 m). The clock tree stage inserted 441 hold buffers and the global
routing stage 473. The ECO stage, timed on sign-off's parasitics, changed no
cell, since every endpoint met both margins of 0.05 ns.

.. code-block:: text

   The repair changed no cell: every endpoint met the setup margin of 0.05 ns
   and the hold margin of 0.05 ns before the ECO.
   corner check  worst before  worst after   failing after
   slow   setup        0.2656       0.2656       0
   slow   hold         0.2352       0.2352       0
   fast   setup        1.9700       1.9700       0
   fast   hold         0.0632       0.0632       0

Release 2.0 closed at +0.012 ns on ``u_pfb.product_q``, the filter bank's
multiplier output. In W4 the worst path of that class ran from
``u_pfb.s2_odd`` to ``u_pfb.product_q[2][26]`` with +0.271 ns at the slow
corner on the ECO stage's extraction, through 29 cells whose largest delay is
0.631 ns in an ``sg13g2_a21oi_1`` driving five loads at a slew of 0.74 ns.
On sign-off's timing of W6 at the slow corner (run F12) the multiplier
outputs have +0.294 ns at worst, at ``u_pfb.product_i[2][23]`` from
``u_pfb.s2_group[0]``, and ``u_pfb.product_q`` +0.362 ns, above the aim of
+0.05 ns. The layout's worst path runs from ``u_corr.vr_pos[4]`` to
``u_loop.res_start[23]`` at +0.268 ns. The filter bank
now sits in rows at 54% instead of 62%, with its logic and read registers
closer together, so the wires on its multiplier paths are shorter.

Sign-off's ``drc`` and ``lvs`` ran with ``--only`` on W4 in a folder of their
own, before closure was judged. Both passed, lvs with 12 of 12 items in
646 s and drc with 3 of 3 in 737 s. The SRAMs, the new macro among them, are
black boxes in both, so neither checks inside a macro. The kit's extra rules
and the density rules were not run.

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 646 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
         RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_64x32_c2 (the kit's)
   PASS  drc          3 of 3 items passed, 737 s

Not run or not kept
-------------------

W1 to W3 were not routed. The trial netlist of W1 and W2 keeps release 2.0's
BIST multiplexers and address logic for the open pins, so its cell area is
that of release 2.0. W3's floorplan settings and W5's pin places were not
kept. ``drc`` and ``lvs`` ran on W4 alone before closure. W6 differs from it
in placement and routing, and sign-off's release run checks it in full.
