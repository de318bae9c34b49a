U1, U2 and Y0 to Y3, the repaired RTL and its layout
=====================================================

Four defects of release 3.0's RTL showed at the ports with input that the
interface description allows (design review, RV1 to RV4). Each is repaired
at its cause. RV2 and RV3 add registers and logic to the correlator, the loop
unit and the SSS unit, which a metal-only ECO on the signed-off database
cannot carry, so the repaired RTL is laid out once in a new layout run with
release 3.0's flow, floorplan generator and held die width. No ECO script or
patch was written for it. The runs are on four threads unless named.

New tests
---------

U1 runs each new unit case on release 3.0's RTL and U2 on the repaired RTL.
Where a committed testbench connects a port that only the repaired RTL has,
U1 ran it with that one connection as release 3.0's top makes it
(``rpt_valid`` in place of ``report_waiting``; no ``vr_metric``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Defect, cases
     - U1, release 3.0's RTL
     - U2, repaired RTL
   * - RV1, mixer and loop ``spacing``, ``spacing_lanes3``
     - the mixer's assertion fires 608 times at four lanes and 148 at three,
       and the simulator exits 1
     - pass at both lane counts
   * - RV2, correlator ``lanes4_least``, ``lanes4_hops64``
     - BENCH FAIL: "visit trigger while a visit is running" 7 times a
       scenario, 56 of 63 results, carrier 7's lost at every block wrap
     - BENCH PASS, also at 5 and 6 lanes; ``lanes3_least`` passes on both
   * - RV3, mixer and loop ``strong_cell``, ``stronger_next``,
       ``stronger_far``, ``stronger_locked``, ``window_edge``
     - BENCH FAIL 4 of 9 cases, first "carrier 0 tracks window 4868, the
       case asserts 4902 to 4904"
     - BENCH PASS, 10 cases at four lanes and 2 at three
   * - RV3, SSS ``strong_cell``, ``strong_armed``, ``apart200``,
       ``apart138``, ``apart137``
     - BENCH FAIL, all five, first "first report of carrier 0 is of the
       window at 10637, expected the PSS window at 5837"
     - BENCH PASS, 15 cases
   * - RV3, ``make check-model``
     - 0 of 9 runs, ``CARRIER_TIMING`` 14,468 and not locked for cell 96
     - 9 of 9, ``CARRIER_TIMING`` 14,541, locked, cell 96 at 4,941 and 9,741
   * - RV4, control testbench
     - 3 errors, "read 0x00c gave 0x00000001, expected 0x00000005", BENCH FAIL
     - BENCH PASS at four and three lanes
   * - RR3, mixer and loop ``window_edge``, ``stronger_next``
     - on the stronger rule before RR3: "carrier 7 tracks window 5633, the
       case asserts 5632 to 5632", BENCH FAIL 2 of 10 cases
     - BENCH PASS

Top-level cases
---------------

The repaired rules change 20 expected register reads of six locked top-level
cases, all values that release 3.0's rules gave. The events files stay as
locked, so those runs fail at their first such read and stand in
``signoff/pending``. ``tests/cases/bench/repaired`` holds the six cases with
the repaired model's values of those reads and every other word as locked,
written by ``model/refresh_reads.py``. ``make bench-repaired`` passes all six
in 3 min 37 s, and sign-off's bench runs four of them.

.. code-block:: text

   workload: tick 90542 CARRIER_TIMING6 000013f8 -> 00001479
   capture_drops: tick 64846 CARRIER_TIMING0 000012c2 -> 0000131c
   capture_drops: tick 65766 PEAK_DROPS 0000000c -> 00000000
   resets: tick 140684 PEAK_DROPS 0000000e -> 00000000
   report_backpressure: tick 99245 PEAK_DROPS 00000030 -> 00000000
   loop_drift: tick 127181 CARRIER_TIMING5 0000142c -> 000014f6
   frame_staggered: tick 5774040 CARRIER_STATE7 00000010 -> ffff0011
   frame_staggered: tick 5774120 CARRIER_TIMING7 0000ab72 -> 0000ab98

``frame_staggered``'s carrier 7 had tracked a window 38 samples before its
PSS and never locked; it now tracks the PSS window and locks. The PEAK_DROPS
reads fall where noise peaks of different N_ID2 within 137 samples merge.
``frame_staggered.reports.hex``, which is not locked, gains carrier 7's kind
3 lock word, and 8 of its kind 1 metrics change through that carrier's loop
frequency. No bins file changes. ``carrier_changes`` changed one read under
the stronger rule before RR3 and equals its locked copy with RR3.

Layout
------

Y0 rebuilds release 3.0 (commit 2632783, the sources and flow of a328422) on
this machine. It repeats W6 exactly: 9 tracks over at the first global
route, slow setup +0.2656 ns and fast hold +0.0632 ns after the ECO stage.
Y1 lays out the repaired RTL without RR3, Y2 with it, and Y3 is Y2 with the
strap density cap at 30% in place of 40%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Y0, release 3.0
     - Y1
     - Y2, kept
     - Y3
   * - synthesized cells
     - 62,828
     - 63,268
     - 63,650
     - 63,650
   * - first global route, tracks on edges
     - 9 on 9
     - 27 on 25
     - 53 on 50
     - 49 on 47
   * - after the stage's repairs
     - 2
     - 18
     - 24
     - 25
   * - setup at global routing (ns)
     - +0.486
     - +0.357
     - +0.390
     - +0.253
   * - slow setup after the ECO stage (ns)
     - +0.2656
     - +0.2697
     - +0.2743
     - not run
   * - fast hold after the ECO stage (ns)
     - +0.0632
     - +0.0713
     - +0.0618
     - not run
   * - detailed routing
     - clean, 4.945 m
     - clean, 4.945 m
     - clean, 4.946 m
     - not run

The die stays 2,470.08 x 1,236.06 um at a utilization of 0.531. Every
overflowed edge has free tracks. Y1's edges are vertical, in the top 30 um of
the buffer gap between ``u_cbuf2`` and ``u_cbuf3`` (x 1,792.8 to 1,893.6 um,
y 475 to 504 um) and at ``u_cbuf2``'s west edge. Y2's are horizontal, under
the TopMetal1 pairs at x 1,439.6, 1,540.4, 1,641.2 and 1,742.0 um in the rows
between ``u_cbuf0`` and ``u_ctx`` (y 857 to 1,102 um), where the report FIFO
and the SSS strip stand and where the rail stacks take horizontal tracks, and
three at ``u_cbuf2``'s south-east corner (x 1,785.6 um, y 338 to 382 um). The RR3 change is
three gates in the loop unit, so the edges follow the placement rather than a
new bundle of wires: 577 nets cross a 25 um slice under the pair at
1,439.6 um in Y0 and 688 in Y2, most of them unnamed logic, 44 report FIFO
entries, 19 loop report fields and 51 clock nets. Y3's lower cap under every
capped pair left the overflow as it was, so cells under the pairs are not the
cause, and Y3 was not kept.

.. code-block:: text

   Y2 5_1_grt.log: [INFO GRT-9038] Overflow: 53 tracks on 50 gcell edges, 0 edges short of tracks.
   Y2 5_1_grt.log: [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.
   Y2 eco.rpt:     slow setup 0.2743 0.2743 / fast hold 0.0618 0.0618, no cell changed

Detailed routing started on Y2 after the repairs with 24 tracks over and
ended with no violation. Y2 is the layout that sign-off builds again from a
clean checkout (run F13), and the overflow row of ``signoff/pending`` gives
its figures.
