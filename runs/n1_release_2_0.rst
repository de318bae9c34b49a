N1 to N17, release 2.0's layout
===============================

Release 2.0 is the 140 MHz grade (``clk`` 7.142 ns, ``aclk`` 14.284 ns) on
an outline of its own. Runs N1 to N17 take the synthesis settings of area run
A12 and the RTL changes to a routed layout, on four threads. Each run is
judged by the overflow of its first global route, the overflow left after the
stage's repairs, and the flow's worst setup slack at global routing with the
repairs' 0.1 ns margin at the slow corner.

The die goal of 2,950,000 um2 is missed. The best die is 2,538.24 x
1,269.12 um (3,221,331 um2, run N17), 9.2% over the goal and 1.7% below
release 1.3's 2,560.32 x 1,280.16 um (3,277,619 um2). Release 2.0 is
therefore not signed off and its die goal stays pending. Release 1.3 (commit
5a99f7f) stays the signed-off part for both grades, and release 1.2 (commit
078957c) is the earlier 140 MHz release.

Outline
-------

Releases 1.0 to 1.3 held a die width of 2,560.32 um. From N1 on, the
floorplan generator sizes the outline from the synthesized netlist at 2:1,
with every flip-flop at its scan size, so that cells and macros start at 53%.
For the netlist of N16 it gives a core of 2,518.08 x 1,247.40 um from
(10.08, 11.34) to (2,528.16, 1,258.74), at a starting utilization of 0.529
by the generator's rule. That width is now set in the flow's settings
(``FLOORPLAN_DIE_WIDTH = 2538.24``) and held for the later 2.x layouts. The
release netlist of N17 fills 0.528 of the same core by that rule, within the
floorplan check's band. The generator refuses an outline above the die area
of the limits, and ``make check-floorplan-cases`` holds a case that must fail
on it.

Release 2.0 is not a drop-in replacement for release 1.x. Its outline, pin
positions (integration notes, Pins), LEF and timing models are new, while
every port group keeps its edge and its pin order.

Each attempt at the die below adds to the one before. The area is that of the
standard cells with scan flip-flops, and the die is the floorplan
generator's.

.. csv-table::
   :header: Attempt, Run, Standard cells with scan (um2), Die (um2)

   "none, release 1.3's synthesis at 7.142 ns", A1, "1,199,520", "3,277,619"
   "1, constant and unread registers removed and duplicates merged (70 bits)", A2, "1,191,489", "3,257,985"
   "2, area mapping at high effort, with the intended copies held", A12, "1,183,798", "3,243,299"
   "3, RTL changes C1, C2 and C3, then C5", "N11, N16", "1,170,281", "3,221,331"
   "3, as N16 with two constant registers held for the RTL check", N17, "1,168,109", "3,221,331"

Floorplan fixes
---------------

N1 put A12's netlist on the new outline with release 1.3's floorplan settings
and ended its first global route 7 tracks over. North-south wires from the
channel pass the east ends of the carrier buffers beside the loop and SSS
regions, and the gcells at those SRAM corners were a track or two over. N2
holds a column 30 um wide east of the carrier buffers to 50% cells. N5 does
the same at the mouth of the history channel, where the filter bank's wires
leave round the history SRAMs' east ends and gcells had been over in every run
from G1 on. N5 ended its repairs 2 tracks over, against 3 in N3, with setup at
+0.384 ns against +0.217 ns. It was routed with no router violation, and on
sign-off's parasitics setup was +0.132 ns and hold +0.052 ns.

N3 makes no pin swap in the floorplan stage's timing repair
(``SKIP_PIN_SWAP`` in the flow's settings), for the sake of the equivalence
proof. Release 1.3's proof took 864 to 1,028 s because that repair swapped
like pins on 13 cells. One swap, on a NAND4 input of ``u_mixer.step[6]``, hid
a cone of 1,642 cells and 383 register bits from the hints of the synthesis
stages, and its 368 compare points took 676 s of a 798 s proof. Without the
swaps the proof of N5's placed netlist took 46 s on three threads, and
release 1.3's netlist with its 13 swaps undone took 32 s. The proof's budget
is now 300 s. The floorplan's repair works on wire estimates that placement
redoes, so its pin swaps gained nothing.

Five trials were not kept (see Runs): a Metal2 adjustment of 0.45 (N4), both
caps at 30% (N6), halos of 15 um (N7), the channel cap at 40% (N8), and 60
or 100 rounds of congestion repair (N9, N10). N9 and N10 gave the same
routes, because the router converges at its ninth round here, so the limit
at round 26 that G13 met in release 1.x no longer binds.

Register policy and the RTL check
---------------------------------

Sign-off's quick run on N5's layout gave 33.198 mW, but its RTL check failed
(attempt 1):

::

  registers  fail  33 of 10819 registers' next states differ from the RTL:
                   u_corr.result_publish[1], u_report.g_entry[0].word_q[60],
                   u_report.g_entry[0].word_q[61], u_report.g_entry[10].word_q[60],
                   u_report.g_entry[10].word_q[61] and 28 more

``u_corr.result_publish[1]`` differs because synthesis merged it, with an
inversion, with a duplicate. The report FIFO entries' bits 60 and 61 read the
loop unit's kind-field register bits, which synthesis removed as constant.
That field has no reset and only ever loads the constant 3, but in the RTL's
runs it starts at any value, and the check cannot follow its removal. RTL
change C5 drives the kind field (4'd3) and zero field (10'd0) of the loop
unit's report word as constants and registers only its other 50 bits, and C3
removes ``vis_publish``. With both the free policy stays. ``rpt_data`` bits
62 and 63 are then constant outputs, since the kind field holds 1 to 3, and
the sign-off configuration lists them under ``[[allow]]`` with that reason.

The same RTL under the keep policy, which removes and merges no register,
routed far worse. Its first global route ended 38 to 81 tracks over (N12 to
N14), against 4 to 10 for every netlist of the free policy (N1 to N11, N16
and N17). This was not traced further. N12's picture shows the correlator
split into two lumps, north and south of the opening.

RTL changes
-----------

No change alters a schedule, a memory's use or an arithmetic unit. Areas are
those of synthesis at 7.142 ns against the RTL before the change.

- C1 (filter bank) removes ``coeff_q`` (64 bits), ``bank_q`` (96 bits) and
  ``u_bank_gate``, and the multiplier stage selects its coefficients and
  tap-0 hop-bank samples from the s2 tags. It saves 3,768 um2 and 167
  registers.
- C2 (SSS unit) removes ``incoming_*`` (57 bits) and their gate. The scan's
  copy of the waiting peak loads from the correlator's ``vr_*`` and
  ``pk_*``, which hold until the next publish. It saves 10,279 um2, partly
  by the synthesis draw.
- C3 (correlator) replaces ``vis_span_start`` and ``vis_publish`` (48 bits)
  by ``vis_dsn`` (24 bits). It has 22 fewer registers but 4,110 um2 more
  area, which is the synthesis draw.
- C5 (loop unit) no longer registers the constant kind and zero fields of the
  report word (14 bits), for the RTL check.
- C9 (FFT) takes ``quad_written`` after the read selection. It is exact but
  adds 1,660 um2, and was dropped.

Each change passed its unit testbench, the locked top-level testbench with
coverage and sign-off's mutant check, and had one independent review (Jet-NWL
design review, AC1 to AC4). The mutant check after C1 to C3 and again after
C5 caught 27 of 30 over all modules and 17 of 20 in control logic, with the
six survivors of release 1.3 and none in changed code. The locked testbench
on the release RTL gives 8,233 block cycles and a bin latency of 49, and
coverage passes.

Synthesis of N16's netlist gives 62,949 cells, 10,497 registers and
1,509,058.5 um2 including 491,466 um2 of SRAMs, in 150 s, and its estimate
meets 7.142 ns by 0.03 ns. Scan flip-flops take 666,730 um2 (57%)
of the 1,170,281 um2 with scan.

Layout N16
----------

N16 is the netlist with C1 to C3 and C5 on N5's floorplan. N11, with C1 to
C3 alone, had left the ECO stage at -0.0067 ns on one endpoint that sizing
did not mend (``u_pfb.s2_tap[2]`` to ``product_q[1][23]``, the path that C1
changed). N16 ends its first global route 5 tracks over on five edges, all
with free tracks. Two lie under the TopMetal1 pair at ``u_hist1``'s north
edge (x 705.6 to 720.0, y 482.4), one in the history channel beside a pair (x 396.0,
y 547.2), one under a pair north of ``u_cbuf0`` (x 1,519.2, y 1,029.6) and
one at ``u_hist1``'s north-east corner (x 763.2, y 475.2). The incremental
routes after the stage's repairs store no congestion markers, so no edge is
left over. Release 1.3's layout (H9) ended at 2 tracks by the first count and
4 by the second.

Setup at global routing is +0.275 ns. Detailed routing ends with no router
violation and 4.719 m of signal wire. The ECO stage added one hold buffer and
resized nothing. On sign-off's parasitics setup is +0.104 ns at the slow
corner, and hold +0.055 ns at the fast one and +0.218 ns at the slow one:

::

  corner check  worst before  worst after
  slow   setup        0.1044       0.1044
  slow   hold         0.2178       0.2178
  fast   hold         0.0425       0.0551

The ECO netlist holds 76,002 placed cells with the eight SRAMs, spares and
ties, and covers 1,765,575 um2, 56% of the core. The layout adds 19,086 cells
(154,716 um2): 10,280 in placement and timing repair (74,334 um2), 2,336 in
the clock tree (30,281 um2), 2,312 ties (16,780 um2), 2,132 in the
``scan_en`` tree (14,180 um2), 1,014 hold buffers (10,393 um2), 688 spares
(6,398 um2) and 324 port buffers (2,351 um2).

The RTL check on N16
--------------------

Sign-off's run on N16 failed its RTL check on two registers of the loop
unit:

::

  registers  fail  2 of 10562 registers' next states differ from the RTL:
                   u_loop.match_expected, u_loop.match_hit
  note             2 registers of the RTL have no partner: u_pfb.event_fill[0],
                   u_loop.res_start[0]

The next states of both registers read ``u_loop.res_start[0]`` and
``u_pfb.event_fill[0]``, which synthesis removed as constants.
``u_loop.res_start`` has no reset, and at four lanes it only ever loads 1 in
bit 0. ``u_pfb.event_fill[0]`` holds 0 from reset on. The check finds no
partner in the netlist for a register that synthesis removed, and so it
fails on the registers that read one.

Both bits were then listed under ``[[retimed]]``, which is sign-off's way of
naming registers that synthesis moved. The RTL check alone, run again on
N16 with that entry, ended in an error:

::

  run  error  nothing behind [[retimed]] changed in the random cycles
              (u_loop.match_expected, u_loop.match_hit); check the design's
              clocks and each reset's level

Random inputs never move the loop unit's match registers, so the check had
no cycle in which to compare what the listed bits feed. The entry was
removed. Synthesis now holds ``u_loop.res_start`` and ``u_pfb.event_fill``
whole, in the same way as the copies that the RTL makes on purpose, and the
sign-off configuration lists no register as moved.

Layout N17
----------

N17 is the release layout. It takes the RTL and settings of N16 and holds
the two registers in synthesis. Synthesis gives 62,921 cells, 10,501
registers and 1,506,824.0 um2 including the SRAMs, and its estimate meets
7.142 ns by 0.008 ns. Scan flip-flops take 666,957 um2 (57.1%) of the
1,168,109 um2 with scan, and the netlist has 242 flip-flops fewer than A12's
10,743. N17 holds four registers more than N16 but 2,172 um2 less area with
scan, which is the synthesis draw of the changed script. The die is the held
one, and the layout took 7 min 16 s from floorplan to the ECO stage on four
threads.

The first global route ends 8 tracks over on eight edges, all with free
tracks. Five lie under the TopMetal1 pairs at x = 1,618.7 and 2,122.7 um
north of the carrier buffers (x 1,605.6 to 1,627.2, y 1,108.8 to 1,173.6,
and x 2,109.6 to 2,131.2, y 1,058.4 to 1,072.8), where the rail stacks take
horizontal tracks. Three lie at ``u_cbuf3``'s north-east corner (x 2,383.2
to 2,419.2, y 511.2). The stage's repairs and incremental routes leave
3 tracks on three edges:

::

  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

Setup at global routing is +0.265 ns with the 0.1 ns margin. Detailed
routing ends with no router violation and 4.809 m of signal wire. The ECO
stage added 10 hold buffers and resized nothing. The first release run on it
then failed sign-off's electrical check on one pin, ``u_ctx.u_macro/A_DOUT[47]``
at 66.5 fF against its 64 fF limit at the slow corner, so the ECO stage now
repairs the design rules on sign-off's parasitics before timing, and added one
buffer on that net beside the 10 hold buffers. On sign-off's parasitics at the
ECO stage:

::

  corner check  worst before  worst after
  slow   setup        0.0112       0.0112
  slow   hold         0.1560       0.2574
  fast   hold         0.0224       0.0647

The layout's repairs removed three constant flip-flops,
``u_corr.u_metric.s2_square_i[0]``, ``s2_square_q[0]`` and
``u_pfb.event_fill[0]``, so the ECO netlist holds 10,498 scan flip-flops of
the 10,501 registers (N16: 10,495 of 10,497). It holds 76,134 placed cells with the eight SRAMs, spares and
ties, and covers 1,767,183 um2, 56% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - N16
     - N17
   * - cells after synthesis
     - 62,949
     - 62,921
   * - registers after synthesis
     - 10,497
     - 10,501
   * - synthesis area, SRAMs included (um2)
     - 1,509,058.5
     - 1,506,824.0
   * - standard cells with scan (um2)
     - 1,170,281
     - 1,168,109
   * - synthesis estimate of setup (ns)
     - +0.03
     - +0.008
   * - first global route, tracks over (edges)
     - 5 (5)
     - 8 (8)
   * - after the stage's repairs, tracks over (edges)
     - 0 (0)
     - 3 (3)
   * - setup at global routing (ns)
     - +0.275
     - +0.265
   * - signal wire (m)
     - 4.719
     - 4.809
   * - hold buffers of the ECO stage
     - 1
     - 10
   * - setup, slow corner, sign-off's parasitics (ns)
     - +0.104
     - +0.011
   * - hold, fast corner, sign-off's parasitics (ns)
     - +0.055
     - +0.065
   * - placed cells after the ECO stage
     - 76,002
     - 76,134
   * - placed design area (um2)
     - 1,765,575
     - 1,767,183

The layout adds 16,912 cells (138,139 um2) to N17's netlist.

.. list-table::
   :header-rows: 1

   * - Added cells
     - N16 cells (um2)
     - N17 cells (um2)
   * - placement and timing repair
     - 10,280 (74,334)
     - 8,427 (59,587)
   * - clock tree
     - 2,336 (30,281)
     - 2,238 (29,747)
   * - ties
     - 2,312 (16,780)
     - 2,308 (16,751)
   * - ``scan_en`` tree
     - 2,132 (14,180)
     - 1,849 (12,675)
   * - hold buffers
     - 1,014 (10,393)
     - 1,065 (10,560)
   * - spares
     - 688 (6,398)
     - 688 (6,398)
   * - port buffers
     - 324 (2,351)
     - 324 (2,351)
   * - antenna diodes
     - none
     - 13 (71)
   * - total
     - 19,086 (154,716)
     - 16,912 (138,139)

Layout cuts
-----------

The floorplan generator reads only the synthesized netlist, so no layout cut
shrinks the die. None was made. Ranked by placed utilization and power on
N17, the cuts are:

1. repair buffers, 59,587 um2 (1.9% of the core)
2. ties, 16,751 um2 (0.5%)
3. the ``scan_en`` tree, 12,675 um2 (0.40%). About 10,500 loads at a
   fanout of 8 need about 1,500 buffers against its 1,849, so at most about
   2,400 um2 (0.08%) could go, and the cut saves no dynamic power, because
   ``scan_en`` is static in functional mode.
4. hold buffers, 10,560 um2 (0.34%)

Spare cells
-----------

Spares are clusters of eight gates (two each of ``inv_2``, ``nand2`` and
``nor2``, one ``a21o`` and one ``mux2``, with their tie cells). One cluster
is placed in every cell of a grid over the core that has at least a quarter
of its area in free rows, outside macros, halos, blockages and capped areas.
The grid pitch is the coarsest at or below 200 um, in steps of 5 um, at which
those grid cells hold at least 600 gates. Release 2.0 has 688 gates in 86
clusters on a 15 x 8 grid of 167.9 x 155.9 um cells, and release 1.2 had 632
in 79. Release 1.3 had 688 in 86 as well, because its strap and channel caps
and port strips kept more area out, so the 200 um grid held too few clusters
and the pitch stepped down.

Rail current
------------

Release 2.0's grid has TopMetal1 pairs of 8 um straps 4 um apart every
100.8 um, offset 90.64 um so that a pair is centred on the buffer gap, Metal5
straps of 2.0 um at 90.72 um per net over the cells, and the SRAMs' own
Metal5 grid at 15.12 um. Stacks run from Metal1 to TopMetal1 with one row and
two columns of cuts at each level.

The current was traced at the stacks on release 1.3's layout under F10's
conditions, with sign-off's drop analysis at the typical corner (run ir_h9).
The worst Metal1 piece carries 0.0993 mA, 22.6% of the 0.44 mA limit of a
0.44 um rail, into the stack at (1,632.96, 385.56) under the TopMetal1 VDD
strap at x = 1,634.8 um. That stack carries 0.048 mA up, the same from Via1
to TopVia1, which is 0.024 mA a cut against 0.4 mA (6%). The rail brings
0.099 mA from the west and 0.051 mA goes on east. Of it 0.087 mA enters at
one node, the VDD pin of ``u_corr.s1_index[1]`` at (1,602.17, 384.90), whose
own power is 12.6 uW (10.5 uA). The analysis thus places more current at that
pin than the cell draws, which was not traced further. The Metal5 straps
carry none of this current.

Runs
----

Setup is the flow's at global routing.

.. csv-table::
   :header: Run, Change, "Overflow, first route and after repairs (tracks)", Setup (ns)

   N1, "A12's netlist, outline from the netlist", "7, not kept", +0.403
   N2, N1 and the column east of the carrier buffers at 50%, "7, not kept", +0.182
   N3, N2 and no pin swap in the floorplan's repair, "4, 3", +0.217
   N4, N3 and a Metal2 adjustment of 0.45, "5, not kept", +0.337
   N5, N3 and the history channel's mouth at 50%, "5, 2", +0.384
   N6, N5 with both caps at 30%, "10, not kept", not kept
   N7, N5 with halos of 15 um, "5, not kept", not kept
   N8, N5 with the channel cap at 40%, "8, not kept", not kept
   "N9, N10", "N5 with 60 and 100 congestion rounds", "5, not kept", not kept
   N11, N5 with C1 to C3, "6, 2", +0.291
   N12, keep policy at high effort, "81, not kept", not kept
   N13, N12 with a setup margin of 0.15 ns, "59, not kept", not kept
   N14, keep policy at default effort, "38, not kept", not kept
   N15, "release 1.3's synthesis script (no area mapping) on the RTL changes; its netlist equalled N14's, so it was stopped in global placement", not run, not run
   N16, N5 with C1 to C3 and C5, "5, 0", +0.275
   N17, "N16 with ``u_loop.res_start`` and ``u_pfb.event_fill`` held in synthesis (the release netlist)", "8, 3", +0.265

Not run
-------

The sign-off run of N17 is the release run F11 (``runs/f11_release.rst``),
on the layout after the ECO stage's design-rule repair, and the block's 1%
IR-drop share and the CI time after the area changes are given there. Of
N16's sign-off run only the RTL check is recorded here, and N5's quick run
holds the only power figure of this series. The poor routing of the keep
policy and the current at ``u_corr.s1_index[1]``'s pin were not traced, and
no layout cut was made.
