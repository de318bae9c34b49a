H1 to H10, the 160 MHz speed grade
===================================

The speed grade runs ``clk`` at 6.25 ns and ``aclk`` at 12.5 ns, with the
port delays, uncertainty and derates of release 1.2 unchanged in ns. Both
periods are set in ``design.json``, which the constraints, synthesis, the
workload run and the view check read. H1 is release 1.2's flow with the new
periods and no other change. H2 to H10 add one fix each at its cause and are
judged at placement, after the clock tree and at global routing, four threads
each. Setup is the flow's worst slack at the slow corner with the repairs'
0.1 ns margin, power is ``make power-cts`` on the workload at the typical
corner, and overflow is the global router's final count over the adjusted
capacities.

Synthesis at 6.25 ns gives 66,011 cells and 1,547,076 um2, against 64,395
cells and 1,533,693 um2 at 7.142 ns (the same sources, synthesized again
here), so the floorplan check's utilization is 0.533 against 0.529, within
its band around 0.53. The outline and the 53% target are unchanged.

Where the time goes (H1)
------------------------

After placement, with ideal clocks, 73 endpoints fail and the worst is
-0.522 ns. All of them are in the SSS unit, from ``cap_target`` to the SSS
memory's write data and address (21 to 25 cells, start and end 0.9 to
1.0 mm apart), and four are SRAM reads into the filter bank, within 0.02 ns.
No port, crossing, clock-gate enable or capture-enable path fails. The
repair on the built tree closes every endpoint with its 0.1 ns margin: the
worst is then +0.177 ns, an SRAM read into ``u_pfb.read_q``, and global
routing keeps it. ``make slack-profile STAGE=place`` on H1:

::

  worst endpoint slack -0.522 ns
  endpoints under 0 ns: 73
  endpoints under 0.1 ns: 232
       -0.6      -0.5         1
       -0.5      -0.4        16
       -0.4      -0.3        12
       -0.3      -0.2        28
       -0.2      -0.1         9
       -0.1       0.0         7
        0.0       0.1       159
  u_sss_unit   u_sss_unit   wire    63   -0.522   21   1025   cap_target[2] -> sss_din[13]
  u_sss_unit   u_sss_unit   depth    6   -0.400   23    547   cap_target[2] -> sss_addr[5]
  u_pfb        u_hist1      sram     2   -0.017    1    201   B_DOUT[2] -> read_q[1][2]
  u_pfb        u_hist0      sram     2   -0.014    2    323   B_DOUT[9] -> read_q[3][9]

The ports are where release 1.2's placement spends the most. After H1's
tree the bins leave from ``u_bin_out`` 1,882 um from their pins with
+0.466 ns, ``rpt_ready`` reaches the read pointer with +0.420 ns of its
2.45 ns, the capture enable's register stands 1,842 um from its pin, and the
scan outputs come from flip-flops up to 1,104 um away. In release 1.2's
picture (``runs/f9_units.png``) the report unit is in the die centre and the
bin stage at the north centre, and H1 placed them the same way.

Global routing of H1 ends with 9 tracks over, against release 1.2's 4 at
140 MHz.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed (ns)
     - Clock tree (ns)
     - Clock tree (mW)
     - Global route (ns)
     - Overflow
   * - H1
     - release 1.2's flow at 6.25 ns
     - -0.522
     - +0.177
     - 33.6
     - +0.177
     - 9 tracks
   * - H2
     - port register stages in strips at their edges
     - -0.205
     - +0.180
     - 34.1
     - +0.185
     - 43 tracks
   * - H3
     - H2 and scan chains that start and end beside their pins
     - -1.444
     - -0.251
     - not run
     - -0.061
     - 28 tracks
   * - H4
     - H3 and the reset synchronizers in a strip beside their pins
     - -0.608
     - +0.120
     - 34.1
     - +0.120
     - 25 tracks
   * - H5
     - H4 and cells under the TopMetal1 pairs in the SRAM channels at 40%
     - -0.601
     - +0.179
     - 33.7
     - +0.250
     - 21 tracks
   * - H6
     - H4 and placement aiming at 90% of the routing capacity
     - -0.424
     - +0.167
     - not run
     - +0.240
     - 26 tracks
   * - H7
     - H5 and the channel between the carrier buffers at 50%
     - -0.331
     - +0.161
     - 33.7
     - +0.164
     - 15 tracks
   * - H8
     - H5 and a placement density of 0.62 for 0.70
     - -0.083
     - +0.181
     - not run
     - +0.237
     - 25 tracks
   * - H9
     - H7 and the Metal5 straps over the cells 90.72 um apart for 45.36
     - -0.413
     - +0.176
     - 33.7
     - +0.160
     - 2 tracks
   * - H10
     - H5 and the Metal5 straps 90.72 um apart, without the channel cap
     - -0.652
     - +0.180
     - not run
     - +0.215
     - 14 tracks

H2 holds each port's register stage in a strip at its own edge, beside its
pins, found by walking the netlist from each port to its first registers:
26 input registers in the west, the 37 bin registers and the report FIFO's
read side (70 registers, the output registers and ``rpt_ready``'s loads) in
the east, 96 AXI registers in the north and 81 BIST registers in the south.
After the tree the bins gain 0.55 ns and ``rpt_ready`` 0.09 ns. H3 starts
and ends each scan chain at the flip-flops of its clock nearest its pins,
which takes the scan outputs from +0.48 to +1.35 ns. The ``aclk`` reset
synchronizer, 1,333 um from ``aresetn``, then missed its 3.0 ns bound by
0.251 ns, where H2 had met it by 0.253 ns. H4 puts both synchronizers in a
strip beside their pins (+0.618 ns at global routing).

The strips sent more of the correlator's and the bins' nets through the
channel between the carrier buffers, and the overflow rose to 25 tracks. All
of it lay on horizontal edges at the TopMetal1 pairs where they cross the
channels between SRAM rows (x = 734, 1,741, 1,842 and 2,245 um). Under each
strap the rail stacks take a Metal3 and a Metal5 track every 7.56 um, and
each Metal5 strap over the cells takes about six horizontal tracks from its
row of gcells; the edges of those rows had capacities of 14 to 18 where the
others had 19 to 22. Three fixes were kept. Cells under the pairs in the
channels are held to 40% (H5), the channel between the carrier buffers to
50%, which moves the correlator's lanes out of it (H7), and the Metal5
straps that only tie the TopMetal1 straps together stand twice as far apart
(H9). The SRAMs' own Metal5 straps keep their 15.12 um pitch. The router's
effort does not move it: H5 again with 100 rounds of congestion repair for
30 gave the same 21 tracks. Aiming placement at 90% of the capacity (H6) or
a lower density (H8) left it at 25 or more, and were not kept.

H9 ends global routing with 2 tracks over, one at the east end of
``u_cbuf2`` and one at the mouth of the history channel, both on edges with
free tracks, and setup met with the 0.1 ns margin, so it went on to detailed
routing. ``make slack-profile`` on H9:

::

  place  worst endpoint slack -0.413 ns, endpoints under 0 ns: 151
    u_mixer  u_loop   wire   94  -0.413  26  1376  ctx_rdata[63] -> phase_word[22]
    u_loop   u_loop   depth  19  -0.203  20   215  state[3] -> work_ctx[57]
    u_pfb    u_hist1  sram   12  -0.081   2   486  A_DOUT[27] -> read_q[0][23]
  cts    worst endpoint slack 0.176 ns, endpoints under 0.1 ns: 0
  grt    worst endpoint slack 0.106 ns, endpoints under 0.1 ns: 0

The profile's global-route figure reads the saved database in a session of
its own and is 0.054 ns below the flow's, whose session holds the routes.

Detailed routing of H9 ended with no violation and 4.916 m of signal wire.
On the flow's extraction after routing, setup is +0.026 ns and hold
+0.080 ns. The ECO stage added 16 hold buffers and left setup at +0.055 ns
and hold at +0.051 ns on its own extraction. No change to the RTL was needed:
no timing report named a path that the flow could not close.

Not run
-------

Power was not measured on H3, H6, H8 and H10, which were not kept. The leaf slew aim stayed at 180 ps.
