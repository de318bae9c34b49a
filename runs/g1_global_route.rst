G1 to G14 and L3, global-route overflow
=======================================

L2 ended global routing with 714 tracks over the adjusted capacity, 793 of
them on Metal2 in the 20 um strip between the die edge and the west ends of
the history SRAMs. The filter bank's sample bank (``u_pfb.g_bank``, 453
registers) and the input registers did not fit the 226.8 um channel beside the
MAC units, so the placer put them south of ``u_hist1``, and their write and
read nets ran north past the SRAM's west end. The FFT took the area north of
``u_hist0`` in the same way. Runs G1 to G14 change the floorplan from the RTL
of commit 6064fa7 and stop at global routing, on four threads. L3 is the flow
of commit 6285ad6, which keeps the settings of G10, run to the final GDS.

Each change was judged by where the overflow stood in the congestion report
and where each unit's registers were placed (channel, behind an SRAM, or east
of the history pair).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against L2
     - Overflow (tracks)
     - Setup, global route (ns)
     - Hold (ns)
     - What the report showed
   * - G1
     - history SRAMs 302.4 um apart (80 rows) instead of 226.8
     - 276
     - +0.347
     - +0.094
     - 329 sample bank registers in the channel, 126 still south of
       ``u_hist1``; 193 tracks in the three gcell columns west of the SRAMs
       and 45 in the buffer gap
   * - G2
     - 340.2 um apart
     - 198
     - not kept
     - +0.084
     - the same places, no gain over G1 for the height
   * - G3
     - G1, buffer gap 80 um, and Metal2 region adjustments of 0.15 in the
       cell-free strips at the macro ends
     - 684
     - not kept
     - +0.100
     - the router's region adjustment takes capacity away on top of the
       layer's, so the strips lost tracks; dropped
   * - G4
     - G1, buffer gap 80 um, 40 um cell-free passage west of each history
       SRAM
     - 12
     - +0.405
     - +0.099
     - the sample bank wholly in the channel; 1 to 2 tracks at the ends of
       ``u_cbuf0`` and ``u_hist0``
   * - G5
     - G4 with a 60 um passage
     - 17
     - +0.550
     - +0.100
     - as G4
   * - G6
     - G4 and 10 um cell-free strips at the macro ends that face the opening
     - 80
     - +0.340
     - +0.100
     - the sample bank went south of ``u_hist1`` again and the FFT into the
       west channel; 77 tracks in the passage
   * - G7
     - G6 with 20 um strips
     - 90
     - +0.364
     - +0.100
     - as G6
   * - G8
     - G4 and the area behind the history SRAMs held to 20% cells
     - 29
     - +0.448
     - +0.100
     - nothing in the passage; single tracks at macro corners and in the
       east channel
   * - G9
     - G4 and no cells behind the history SRAMs
     - 22
     - +0.282
     - +0.070
     - 363 sample bank registers pushed into the opening
   * - G10
     - G8 and Metal2 adjustment 0.5 instead of 0.65
     - 9
     - +0.378
     - +0.100
     - one Metal2 edge at the west end of ``u_cbuf0`` and eight single
       Metal3 tracks in the east channel and at the corner of ``u_hist1``
   * - G11
     - G8 and the 10 um end strips of G6
     - 17
     - +0.557
     - +0.100
     - single tracks at the ends of ``u_cbuf0`` and ``u_hist1``
   * - G12
     - G10 and Metal3 adjustment 0.4 instead of 0.5
     - 4
     - +0.248
     - +0.073
     - less overflow, but 0.13 ns of setup and the hold margin lost
   * - G13
     - G10 with 100 rounds of congestion repair instead of 30
     - 9
     - +0.378
     - +0.100
     - the router stops at round 26 with 9 tracks either way
   * - G14
     - G10 and 10 um cell-free strips along the channel side of both history
       SRAMs' halos
     - 20
     - +0.393
     - +0.100
     - the corner of ``u_hist1`` clears, but the channel, 20 um lower, has
       single Metal3 tracks over from x = 400 to 800 and in the east channel

The Metal2 adjustment of 0.65 had been chosen to shorten detailed routing, but
detailed routing takes under 20 s on this design. At 0.5 global routing still
keeps half the Metal2 tracks for pin access.

Where the overflow stood, G1 against G10:

::

  G1   (0, 800) V 65   (0, 400) V 58   (0, 300) V 40   (1900, 400) V 20   (1900, 500) V 19
  G10  (734.4, 496.8) H 1   (734.4, 525.6) H 1   (1641.6, 554.4 to 612.0) H 4
       (1828.8 to 1843.2, 547.2 to 554.4) H 2   (1476.0, 864.0) V 1

Coordinates are the lower left corners of 100 um tiles for G1 and of single
gcells for G10, in um, with the overflow in tracks.

L3
--

L3 runs the flow of commit 6285ad6 from synthesis to GDS on four threads in
3.5 minutes. Global routing ends as in G10, and detailed routing ends with no
violation after 18 s.

.. list-table::
   :header-rows: 1

   * - Quantity
     - L2
     - L3
   * - history SRAM spacing, west passage
     - 226.8 um, none
     - 302.4 um, 40 um
   * - placed setup, ideal clocks
     - +0.405 ns
     - -0.564 ns
   * - setup after the tree, global route, final
     - +0.390, +0.472, +0.362 ns
     - +0.465, +0.378, +0.290 ns
   * - hold after the tree, final
     - +0.100, +0.081 ns
     - +0.100, +0.049 ns
   * - global routing overflow
     - 714 tracks
     - 9 tracks
   * - detailed routing violations
     - 0
     - 0
   * - sample bank registers in the channel, final DEF
     - none (all south of ``u_hist1``)
     - all 449
   * - cell area, utilization
     - 1,807,221 um2, 57%
     - 1,802,497 um2, 56%

The placed slack of -0.564 ns is in the filter bank's product path
(``u_pfb.product_i[0][27]``), where one XNOR gate of the multiplier was placed
at (773.8, 230.6), at the edge of the sparse area south of ``u_hist1``, 430 um
from the gate that drives it, which gave a 0.131 pF net and a 1.97 ns slew.
Timing repair after the clock tree moves and buffers it, and the path meets
from then on.

Not done
--------

Global routing still ends with 9 tracks over the adjusted capacity, each edge
with free tracks, so the flow goes on to detailed routing with that overflow.
The placement of the units remains sensitive to small changes of the
blockages, as G6 and G7 show.
