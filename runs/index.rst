Jet-NWL runs
============

Each layout row is one run of the flow, P1 to P4 from a clean checkout. G1 to
G17 stop at placement or global routing, with the figures of that stage. Setup
timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns
uncertainty, and hold at the fast corner. Up to P4 both are at placement, with
ideal clocks and wires estimated by the placer. From L1 on they are at the
final stage, with the built clock tree, the flow's own extraction and hold
over both corners. Overflow is that of global routing against its reduced
capacities, and the DRC count that of the router's checker at the end of
detailed routing.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - 1d40c5a
     - placement
     - -1.20
     - -7.78
     - not kept
     - not run
     - not run
     - 63,461 cells, 55% of the core
     - `P1, BIST read path <p1_bist_read_path.rst>`_
   * - P2
     - d553b48
     - placement
     - -0.759
     - -64.93
     - not kept
     - not run
     - not run
     - 55% of the core
     - `P2, exceptions lost at the scan swap <p2_scan_swap_exceptions.rst>`_
   * - P3
     - flow of 6726b64, RTL of d553b48
     - placement
     - -0.314
     - -1.582
     - not kept
     - not run
     - not run
     - 55% of the core
     - `P3 and P4, placement within budget <p4_placement.rst>`_
   * - P4
     - 883f4ca
     - placement (CI, clean clone)
     - -0.314
     - -1.582
     - +0.361
     - not run
     - not run
     - 64,862 cells, 54.8% of 3.197 mm2
     - `P3 and P4, placement within budget <p4_placement.rst>`_
   * - P5
     - 9072288
     - placement (CI, clean clone, density 0.70)
     - +0.405
     - 0
     - +0.346
     - not run
     - not run
     - 54.7% of 3.197 mm2
     - `P5, CI placement <p5_ci_placement.rst>`_
   * - L1
     - a81d315
     - GDS (eight threads)
     - +0.551
     - 0
     - +0.077
     - 51 tracks
     - 4,520 (supply cuts on TopVia1)
     - 1,805,062 um2, 56%
     - `L1 and L2, clock tree to GDS <l1_first_route.rst>`_
   * - L2
     - 049d6ed
     - GDS (four threads)
     - +0.362
     - 0
     - +0.081
     - 714 tracks
     - 0
     - 1,807,221 um2, 57%
     - `L1 and L2, clock tree to GDS <l1_first_route.rst>`_
   * - G1
     - 6064fa7, history SRAMs 302.4 um apart
     - global route
     - +0.347
     - 0
     - +0.094
     - 276 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G2
     - 6064fa7, 340.2 um apart
     - global route
     - not kept
     - 0
     - +0.084
     - 198 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G3
     - 6064fa7, G1 with Metal2 region adjustments
     - global route
     - not kept
     - 0
     - +0.100
     - 684 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G4
     - 6064fa7, G1 with a 40 um west passage
     - global route
     - +0.405
     - 0
     - +0.099
     - 12 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G5
     - 6064fa7, G1 with a 60 um west passage
     - global route
     - +0.550
     - 0
     - +0.100
     - 17 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G6
     - 6064fa7, G4 with 10 um end strips
     - global route
     - +0.340
     - 0
     - +0.100
     - 80 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G7
     - 6064fa7, G4 with 20 um end strips
     - global route
     - +0.364
     - 0
     - +0.100
     - 90 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G8
     - 6064fa7, G4 with 20% cells behind the history SRAMs
     - global route
     - +0.448
     - 0
     - +0.100
     - 29 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G9
     - 6064fa7, G4 with no cells behind the history SRAMs
     - global route
     - +0.282
     - 0
     - +0.070
     - 22 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G10
     - 6064fa7, G8 with Metal2 adjustment 0.5
     - global route
     - +0.378
     - 0
     - +0.100
     - 9 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G11
     - 6064fa7, G8 with 10 um end strips
     - global route
     - +0.557
     - 0
     - +0.100
     - 17 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G12
     - 6064fa7, G10 with Metal3 adjustment 0.4
     - global route
     - +0.248
     - 0
     - +0.073
     - 4 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G13
     - 6064fa7, G10 with 100 repair rounds
     - global route
     - +0.378
     - 0
     - +0.100
     - 9 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G14
     - 6064fa7, G10 with strips along the history channel
     - global route
     - +0.393
     - 0
     - +0.100
     - 20 tracks
     - not run
     - not kept
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - L3
     - 6285ad6
     - GDS (four threads)
     - +0.290
     - 0
     - +0.049
     - 9 tracks
     - 0
     - 1,802,497 um2, 56%
     - `G1 to G14 and L3, global-route overflow <g1_global_route.rst>`_
   * - G15
     - c338e1d, the density caps of L3 removed before legalization
     - placement
     - -0.825
     - -10.07
     - not judged
     - not run
     - not run
     - not kept
     - `G15 to G18, placed timing at its cause <g15_placement.rst>`_
   * - G16
     - c338e1d, no cells behind the history SRAMs, gap capped
     - global route
     - +0.511
     - 0
     - -0.008
     - 20 tracks
     - not run
     - not kept
     - `G15 to G18, placed timing at its cause <g15_placement.rst>`_
   * - G17
     - c338e1d, as G16 with the gap cap lifted before legalization
     - global route
     - +0.423
     - 0
     - +0.035
     - 6 tracks
     - not run
     - not kept
     - `G15 to G18, placed timing at its cause <g15_placement.rst>`_
   * - G18
     - df2c173, as G17 with the north and south pins east of the blocked
       areas
     - GDS (four threads)
     - +0.467
     - 0
     - +0.070
     - 17 tracks
     - 0
     - 1,798,650 um2, 56%
     - `G15 to G18, placed timing at its cause <g15_placement.rst>`_
   * - L4
     - ffac072, with spare cells and fill; K2 is its ECO stage
     - GDS and ECO (four threads)
     - +0.454 (ECO on sign-off's extraction +0.432)
     - 0
     - +0.070 (ECO +0.064)
     - 9 tracks
     - 0
     - 1,803,563 um2, 56%
     - `L4 and K2, the final layout <l4_final.rst>`_
   * - Y4
     - 39ade8e, release 3.2 on release 3.0's flow and held die
     - GDS, ECO and views (four threads)
     - -0.100 before the ECO on sign-off's extraction, +0.150 after
     - 0 after the ECO
     - +0.051 after the ECO
     - 9 tracks, 2 after repairs
     - 0
     - 63,315 cells, 53.1% at synthesis, 55.3% placed
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - Y5
     - 823d02d, release 3.3 on release 3.0's flow and held die
     - GDS, ECO and views (four threads)
     - -0.013 before the ECO on sign-off's extraction, +0.014 after
     - 0 after the ECO
     - +0.061 after the ECO
     - 12 tracks, 3 after repairs
     - 0
     - 63,542 cells, 53.3% at synthesis, 55.6% placed
     - `U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell <y5_dropped_peaks.rst>`_

Synthesis and sign-off runs
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
     - Record
   * - S1
     - 883f4ca
     - synthesis at 3, 4, 5 and 6 lanes
     - 61,681, 64,862, 66,846 and 68,392 cells; four lanes chosen
     - `S1, lane count <s1_lane_count.rst>`_
   * - B1
     - 883f4ca
     - sign-off lock, design and bench (CI)
     - design 14 of 14, bench 12 of 12, 30 s; ``block_cycles`` 8,233,
       ``bin_latency`` 49
     - `P3 and P4, placement within budget <p4_placement.rst>`_
   * - E1
     - 883f4ca
     - sign-off early run on the placed DEF of P4 (CI)
     - sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3
     - `P3 and P4, placement within budget <p4_placement.rst>`_
   * - M1
     - 883f4ca
     - sign-off mutation check, eight cores, 8.3 minutes
     - fail: 20 of 30 caught over all modules (bar 26), 17 of 20 in control
       logic (bar 14)
     - `M1, mutants <m1_mutants.rst>`_
   * - F1
     - a81d315
     - full sign-off of L1, both modes and every group, eight threads
     - fail: structure, crossings, gatesim (final netlist, random start),
       rtl (SSS register names) and drc (1,130 TV1.a); timing, clocks,
       routing, LVS, drop and the other groups pass
     - `L1 and L2, clock tree to GDS <l1_first_route.rst>`_
   * - M2
     - 9072288
     - sign-off mutation check in CI, eight cores, 412 s
     - pass: 27 of 30 over all modules, 17 of 20 in control logic
     - `P5, CI placement <p5_ci_placement.rst>`_
   * - C1
     - 9072288
     - sign-off lock, design, bench and coverage in CI
     - pass: design 14 of 14, bench 12 of 12; lines 97.5%, branches 97.0%
     - `P5, CI placement <p5_ci_placement.rst>`_
   * - X1
     - configuration of b0bdf0e, on L2's final layout (049d6ed)
     - sign-off structure and crossings, after declaring the related
       clocks, the reset scheme and the two allowed port cases
     - pass apart from the removed pending rows: structure 7 of 7, crossings
       4 of 4 (``clk`` and ``aclk`` left to timing as related clocks)
     - this table
   * - F2
     - layout of 6285ad6 (L3), configuration of 745fd7b
     - full sign-off of L3, both modes and every group, eight threads, with
       ``--record``, then the project's own checks
     - SIGNOFF PASS, 29 checks; setup +0.162 ns, hold +0.037 ns, drop
       0.153%, 0 DRC markers (main rules); own checks pass
     - `F2, full sign-off of L3 <f2_signoff.rst>`_
   * - D1
     - L3 filled by the flow of df9509f
     - the kit's density deck, and sign-off's drc (with density), routing and
       lvs on a copy of the configuration
     - every density rule met but TM2.c (TopMetal2 left to the chip); drc,
       routing and lvs otherwise clean
     - `D1, metal fill and density <d1_metal_fill.rst>`_
   * - K1
     - L3, ECO stage of 3a22f1b
     - ``make eco`` with margins of 0.05 ns, then sign-off's placement,
       routing, slack, electrical and equiv checks
     - 2 hold buffers, hold from +0.037 to +0.048 ns; the five checks pass
     - `K1, the ECO stage on L3 <k1_eco.rst>`_
   * - F3
     - layout of L4 after K2, configuration of ffac072
     - full sign-off of L4, both modes and every group, eight threads, with
       ``--record``, then the project's own checks
     - SIGNOFF OPEN, 29 checks pass and drc is open on TM2.c alone; setup
       +0.433 ns, hold +0.064 ns, drop 0.152%; own checks pass
     - `F3 and R1, full sign-off of L4 <f3_signoff.rst>`_
   * - R1
     - layout of L4 after K2, configuration of ffac072, record of 3235509
     - ``signoff run --release``, eight threads, 55 minutes
     - SIGNOFF FAIL: 30 checks pass, record 19 of 19; drc fails on TM2.c,
       which a release cannot hold open
     - `F3 and R1, full sign-off of L4 <f3_signoff.rst>`_
   * - V1, V2
     - views of L4 from the flow of 5ac3a83 (V1) and 4e6e585 (V2)
     - the project's check of the hand-off views in a wrapper of registers,
       against F3's port timing
     - fail: every port meets its budget, but the models differ from
       sign-off by up to 0.18 ns (V1, nominal parasitics) and 0.184 ns slow
       and 0.071 ns fast (V2, each corner's parasitics), over the 0.05 ns
       tolerance
     - `V1 and V2, hand-off views against sign-off <v1_views.rst>`_
   * - V3
     - views of L4 as committed (flow of 4e6e585), check of 442f5cc
     - the port paths of F3 taken apart, then the view check with the
       wrapper driven, loaded and referenced as sign-off does
     - fail: 5 of 24 group checks over the 0.05 ns tolerance, largest
       difference 0.094 ns slow (``s_axi_arvalid``) and 0.055 ns fast; no
       clock reconvergence credit and no extraction difference; the
       clock-to-output arcs are written without the derates
     - `V3, causes of the difference between the timing models and sign-off <v3_views.rst>`_
   * - V4
     - views of L4 written by hand with the views commands of 1ff03d9, check
       of 442f5cc
     - the models' tables read at the wrapper's and F3's slews, then models
       written from the platform's cell library in place of the kit's
     - fail: 1 of 24 group checks over the 0.05 ns tolerance (``s_axi_arvalid``
       hold, 0.061 ns slow), against 5 of 24 with the committed models; the
       kit's library (0.1.4), where the flow and sign-off use the platform's
       (0.1.3), made the 0.09 ns at the AXI inputs; committed views unchanged
     - `V3, causes of the difference between the timing models and sign-off <v3_views.rst>`_
   * - V5
     - views of L4 from the flow of e648bbf, as committed
     - ``make update-views`` with the platform's cell library, then ``make
       check-views`` and ``make check-views-cases``
     - fail: 1 of 24 group checks (``s_axi_arvalid`` hold, 0.061 ns slow);
       the fast corner passes, largest difference 0.021 ns; the spoiled
       cases fail as they must
     - `V3, causes of the difference between the timing models and sign-off <v3_views.rst>`_
   * - F4
     - release 1.0, commit e648bbf, from a clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``: flow through the ECO stage,
       views, full sign-off on eight threads, own checks and unit
       testbenches, 69 minutes
     - SIGNOFF OPEN, 29 checks pass and drc is open on TM2.c alone (the
       chip's TopMetal2 density); layout equal to L4 and every figure equal
       to F3's; own checks and unit testbenches pass
     - `F4 and R2, release 1.0 <f4_release.rst>`_
   * - R2
     - release 1.0, the build of F4
     - ``signoff run --release``, eight threads, 45 minutes
     - SIGNOFF FAIL: 30 checks pass, record 19 of 19; drc fails on TM2.c,
       which a release cannot hold open
     - `F4 and R2, release 1.0 <f4_release.rst>`_
   * - V6
     - views of release 1.0 against F4
     - ``make check-views`` and ``make check-views-cases``
     - fail as V5: 1 of 24 group checks (``s_axi_arvalid`` hold, 0.061 ns
       slow); the fast corner passes; the spoiled cases fail as they must
     - `F4 and R2, release 1.0 <f4_release.rst>`_
   * - F5
     - release 1.0.1, commit 1604924, from a clean checkout beside the
       project
     - ``make signoff SIGNOFF_ARGS=--record``: flow through the ECO stage,
       views, full sign-off on eight threads, own checks and unit
       testbenches, 108 minutes
     - SIGNOFF PASS, 31 checks pass, lock 2 of 2; DEF byte for byte that
       of L4 and every figure equal to F3's; own checks and unit
       testbenches pass
     - `F5 and R3, release 1.0.1 <f5_release.rst>`_
   * - R3
     - release 1.0.1, the build of F5
     - ``signoff run --release``, eight threads, 51 minutes
     - SIGNOFF PASS: 32 checks pass, lock 2 of 2, record 19 of 19
     - `F5 and R3, release 1.0.1 <f5_release.rst>`_
   * - E2
     - revision 1 on the layout of F5 after its ECO stage (L4)
     - ``make rev1``: plan, spare wiring and routing, fill, GDS and timing,
       four threads, 3 minutes 21 s
     - 8 spares, 22 nets rerouted and none beside them, no cell changed, 0
       router and antenna violations; new path +3.858 ns setup and
       +2.062 ns hold at the slow corner, +0.605 ns hold at the fast one;
       sign-off frozen 8 of 8 with 23 nets rerouted
     - `E2, the metal-only ECO of revision 1 <e2_metal_eco.rst>`_
   * - F6
     - revision 1 from E2, in the working build
     - ``signoff run signoff/jet_nwl_rev1.toml --record``, eight threads,
       48 minutes, then the project's own checks on revision 1
     - SIGNOFF PASS, 31 checks pass, frozen 8 of 8, goals 9 of 9 (0 cells
       changed, 23 nets rerouted); setup +0.433 ns, hold +0.064 ns; own
       checks pass
     - `F6, V7 and D2, revision 1 in the working build <f6_rev1.rst>`_
   * - V7
     - views of revision 1 against F6
     - ``make rev1-views``, then ``make check-views`` on them
     - fail as V6: 1 of 24 group checks (``s_axi_arvalid`` hold, 0.061 ns
       slow); LEF equal to release 1.0.1's; ``rpt_valid`` clock-to-output
       up to 0.054 ns later
     - `F6, V7 and D2, revision 1 in the working build <f6_rev1.rst>`_
   * - D2
     - revision 1's GDS from E2
     - the kit's density deck, one thread, 25 minutes
     - TM2.c only, as on L4; Metal4 and Metal5 0.01 points lower
     - `F6, V7 and D2, revision 1 in the working build <f6_rev1.rst>`_
   * - F7
     - release 1.1, commit 5bea48d, from a clean checkout beside the
       project
     - ``make signoff SIGNOFF_ARGS=--record``: flow through the ECO stage,
       revision 1's metal-only ECO, views of both, full sign-off of each on
       eight threads, own checks and unit testbenches of each, 87 minutes
     - SIGNOFF PASS on revision 0 and on revision 1, 31 checks each, lock
       compared; DEFs byte for byte those of L4 and E2; own checks and unit
       testbenches pass on both
     - `F7 and R4, release 1.1 <f7_release.rst>`_
   * - R4
     - release 1.1, revision 1 in the build of F7
     - ``signoff run signoff/jet_nwl_rev1.toml --release``, seven threads,
       beside F7, 42 minutes
     - SIGNOFF PASS: 32 checks pass, frozen 8 of 8, goals 9 of 9, record
       19 of 19
     - `F7 and R4, release 1.1 <f7_release.rst>`_
   * - P6
     - revision 1 (d2f7ad5) on release 1.1's flow with the outline held,
       commit 6faf48b, working build
     - flow to the ECO stage, four threads; ``signoff run --only power``;
       ``make power-breakdown``
     - power 38.013 mW (release 1.1: 37.04); setup +0.037 ns, hold
       +0.058 ns; clock tree 8.56 mW, clock pins 11.02 mW, SRAMs 3.69 mW
     - `P6, where the power goes <p6_power.rst>`_
   * - P7 to P10
     - flow trials on P6's netlist: power pricing in placement, then leaf
       slew aims of 150, 120 and 180 ps
     - placement, clock tree and global routing, ``make power-cts`` and
       ``power-grt``; P9 to the ECO stage and ``signoff run --only
       power,clocks,slack,electrical``
     - after the tree 32.5, 31.4, 31.6 and 31.0 mW against P6's 33.7; P9
       signed off at 35.920 mW, setup +0.163 ns, hold +0.057 ns, checks
       pass
     - `P7 to P12, power fixes <p7_power_fixes.rst>`_
   * - P11, P12
     - the clock gates of R17 (30aee33) on P9's and P10's flow
     - flow from synthesis to the ECO stage; ``signoff run --only power``,
       P12 with ``slack`` and ``clocks``
     - 64,395 cells; 32.983 and 32.404 mW; setup -0.053 and -0.025 ns at
       the slow corner, which the repairs' setup margin answers
     - `P7 to P12, power fixes <p7_power_fixes.rst>`_
   * - F8
     - release 1.2, commit 078957c, working build
     - flow from synthesis to the ECO stage and views, four threads;
       ``signoff run --only power,slack,clocks,goals``
     - power 32.482 mW, setup +0.209 ns, hold +0.054 ns, clocks 16 of 16;
       goals not judged under ``--only``
     - `F9 and R5, release 1.2 <f9_release.rst>`_
   * - F9
     - release 1.2, commit 078957c, from a clean checkout beside the project
     - ``make signoff SIGNOFF_ARGS=--record``: flow, views, full sign-off on
       eight threads, own checks and unit testbenches, 58 minutes
     - SIGNOFF PASS, 31 checks pass, lock 3 of 3, goals 5 of 5; DEF,
       netlist and models byte for byte F8's; own checks and unit
       testbenches pass
     - `F9 and R5, release 1.2 <f9_release.rst>`_
   * - R5
     - release 1.2, the build of F9
     - ``signoff run --release``, eight threads, 43 minutes
     - SIGNOFF PASS: 32 checks pass, lock 3 of 3, goals 5 of 5, record 19
       of 19
     - `F9 and R5, release 1.2 <f9_release.rst>`_
   * - V8
     - views of release 1.2 against F9
     - ``make check-views``
     - fail: 1 of 24 group checks at each corner (``s_axi_arvalid`` hold,
       0.431 ns slow, 0.165 ns fast); LEF outline, pins and obstructions
       equal to release 1.1's
     - `F9 and R5, release 1.2 <f9_release.rst>`_
   * - D3
     - release 1.2's GDS from F8
     - the kit's density deck, two threads, 21 minutes
     - TM2.c only; Metal2 36.56%
     - `F9 and R5, release 1.2 <f9_release.rst>`_
   * - C2
     - commit 078957c, clean clone
     - ``.ci/run``
     - 7 of 7 targets pass in 980 s
     - `F9 and R5, release 1.2 <f9_release.rst>`_
   * - H1
     - release 1.2's flow with the periods of the 160 MHz grade, commit
       98e9050, working build
     - flow to global routing, four threads; ``make slack-profile`` at
       placement, after the tree and at global routing; ``make power-cts``
     - 66,011 cells, 0.533 of the core at synthesis; placed -0.522 ns (73
       endpoints, all in the SSS unit or SRAM reads), +0.177 ns after the
       tree and at global routing; 33.6 mW after the tree; overflow 9 tracks
     - `H1 to H10, the 160 MHz speed grade <h1_speed_grade.rst>`_
   * - H2 to H8, H10
     - H1 with the port strips, the scan chain ends and the reset strip
       (H2 to H4), then the strap and channel caps, a placement aim of 90%
       of capacity, a lower density and the Metal5 strap pitch (H5 to H8,
       H10)
     - flow to global routing from the stage that changed, four threads
     - overflow 43, 28, 25, 21, 26, 15, 25 and 14 tracks; setup at global
       routing -0.061 to +0.250 ns; 33.7 to 34.1 mW after the tree
     - `H1 to H10, the 160 MHz speed grade <h1_speed_grade.rst>`_
   * - H9
     - the kept fixes, commit 1b82ed9, working build
     - flow from synthesis to the ECO stage and views, four threads;
       ``signoff run --only power,slack,clocks,electrical``; the same with
       the 140 MHz periods and ``--only power``
     - overflow 2 tracks, detailed routing with no violation; setup
       +0.057 ns, hold +0.050 ns, 37.481 mW; 32.802 mW at 140 MHz
     - `H1 to H10, the 160 MHz speed grade <h1_speed_grade.rst>`_
   * - P13
     - the layout of H9 with the periods of the 140 MHz grade
     - ``signoff run --only power`` with a copy of ``design.json`` at
       7.142 and 14.284 ns (``make power-140``), four threads
     - 32.802 mW, 21,300.0 nJ; release 1.2 32.482 mW, 21,092.6 nJ
     - `F10 and R6, release 1.3 <f10_release.rst>`_
   * - F10
     - release 1.3, commit 5a99f7f, from a clean checkout beside the project
     - ``make signoff SIGNOFF_ARGS=--record``: flow, views, full sign-off on
       eight threads, own checks and unit testbenches, 55 minutes
     - SIGNOFF PASS, 31 checks pass, lock 3 of 3, goals 7 of 7 (6.25 ns,
       12.5 ns, 37.481 mW); DEF, netlist and models byte for byte H9's; own
       checks and unit testbenches pass
     - `F10 and R6, release 1.3 <f10_release.rst>`_
   * - R6
     - release 1.3, the build of F10
     - ``signoff run --release``, eight threads, 45 minutes
     - SIGNOFF PASS: 32 checks pass, lock 3 of 3, goals 7 of 7, record 19
       of 19
     - `F10 and R6, release 1.3 <f10_release.rst>`_
   * - V9
     - views of release 1.3 against F10
     - ``make check-views``
     - fail: 1 of 24 group checks at each corner (``s_axi_rready`` setup,
       0.140 ns slow, 0.053 ns fast); LEF outline, pins and obstructions
       equal to release 1.2's
     - `F10 and R6, release 1.3 <f10_release.rst>`_
   * - B2
     - the three-lane testbench on the RTL of 5a99f7f at 6.25 ns
     - ``+test=lanes3 +period_ns=6.25``
     - BENCH PASS, bin latency 49
     - `F10 and R6, release 1.3 <f10_release.rst>`_
   * - D4
     - release 1.3's GDS from H9
     - the kit's density deck, two threads, 17 minutes
     - TM2.c only; Metal2 35.56%, Metal3 35.48%
     - `F10 and R6, release 1.3 <f10_release.rst>`_
   * - C3
     - commits 5a99f7f and def0ca7, clean clones
     - ``.ci/run``
     - 7 of 7 targets pass on each, in 1,592 and 1,602 s
     - `F10 and R6, release 1.3 <f10_release.rst>`_
   * - A1
     - RTL, constraints and synthesis script of release 1.3 (5a99f7f) at
       7.142 ns
     - synthesis; the floorplan generator; the area profile by unit and kind
     - 64,395 cells, 10,813 registers; 1,199,520 um2 of standard cells with
       scan, 57% of it scan flip-flops; die 3,277,619 um2
     - `A1 to A12, where the area goes <a1_area_runs.rst>`_
   * - A2 to A8
     - A1 with the register policy (A2), area mapping (A3), both (A4), the
       hierarchy kept (A5), inferred clock gating on A2 and A1 (A6, A7),
       and A6 with area mapping and gates of 8 bits or more (A8)
     - synthesis; the floorplan generator on A2; the area profile of A1
       against A2
     - A2, A4, A6 and A8 64,070 cells, 10,743 registers, die 3,257,985 um2;
       A3 1,104 um2 below A1; A7 equal to A1; no clock gate inferred; A5 for
       module areas only
     - `A1 to A12, where the area goes <a1_area_runs.rst>`_
   * - A9
     - release 1.3's flow at 7.142 ns on the netlist of A1
     - flow to the ECO stage, four threads, 8 min 47 s; the area profile of
       the cells that each stage adds
     - setup 0.000 ns, hold +0.084 ns; 18,258 cells (149,931 um2) added, of
       them 9,634 in repair, 2,360 ties, 2,244 in the clock tree and 1,927
       in the ``scan_en`` tree
     - `A1 to A12, where the area goes <a1_area_runs.rst>`_
   * - A10 to A12
     - A2 with high mapping effort (A10) and with area mapping at high effort
       (A11), and A11 with the copies that the RTL makes on purpose held
       (A12, release 2.0's settings)
     - synthesis; the floorplan generator
     - 63,053, 62,058 and 62,949 cells; dies 3,248,191, 3,238,411 and
       3,243,299 um2, A12's 1.05% below release 1.3's
     - `A1 to A12, where the area goes <a1_area_runs.rst>`_
   * - A13
     - A12 with four synthesis draws
     - synthesis
     - 1,517,954 um2 of synthesis area, 0.07% below A12; not kept
     - this table
   * - A14
     - release 1.3's synthesis script, which keeps every register, with
       area mapping at high effort
     - synthesis
     - 1,522,126.7 um2 of synthesis area, 10,813 registers
     - this table
   * - N1 to N4
     - A12's netlist on the outline that the netlist gives (N1), then a
       column east of the carrier buffers held to 50% (N2), no pin swap in
       the floorplan's repair (N3) and a Metal2 adjustment of 0.45 (N4),
       working build
     - flow to global routing, four threads
     - first global route 7, 7, 4 and 5 tracks over, 3 after N3's repairs;
       setup at global routing +0.403, +0.182, +0.217 and +0.337 ns; N4 not
       kept
     - `N1 to N17, release 2.0's layout <n1_release_2_0.rst>`_
   * - N5
     - N3 and the history channel's mouth held to 50%, commit 5ca8acb,
       working build
     - flow to the ECO stage, four threads; sign-off's quick run; the
       equivalence proof of the placed netlist on three threads
     - 5 tracks at the first global route, 2 after the repairs, setup
       +0.384 ns; routed with no violation, setup +0.132 ns and hold
       +0.052 ns on sign-off's parasitics; 33.198 mW; RTL check fail (33
       registers); proof 46 s
     - `N1 to N17, release 2.0's layout <n1_release_2_0.rst>`_
   * - N6 to N10
     - N5 with both caps at 30% (N6), halos of 15 um (N7), the channel cap at
       40% (N8), and 60 and 100 congestion rounds (N9, N10)
     - flow to global routing, four threads
     - first global route 10, 5, 8, 5 and 5 tracks over, N9 and N10 the
       same routes; none kept
     - `N1 to N17, release 2.0's layout <n1_release_2_0.rst>`_
   * - N11
     - N5's flow on the RTL changes C1 to C3 (fc89649), working build
     - flow to the ECO stage, four threads
     - 6 tracks at the first global route, 2 after the repairs, setup
       +0.291 ns; the ECO stage left -0.0067 ns at one endpoint
       (``u_pfb.s2_tap[2]`` to ``product_q[1][23]``)
     - `N1 to N17, release 2.0's layout <n1_release_2_0.rst>`_
   * - N12 to N15
     - the RTL changes under the keep policy, which keeps every register, at
       high effort (N12), with a setup margin of 0.15 ns (N13) and at default
       effort (N14); N15 with release 1.3's script, whose netlist equalled N14's
     - flow to global routing, four threads; N15 to global placement
     - first global route 81, 59 and 38 tracks over; none kept
     - `N1 to N17, release 2.0's layout <n1_release_2_0.rst>`_
   * - N16
     - the netlist of C1 to C3 and C5 (fb08039) on N5's flow, working build
     - flow to the ECO stage, four threads; the ECO stage on sign-off's
       parasitics; sign-off's run, then its RTL check alone with two
       registers under ``[[retimed]]``
     - die 2,538.24 x 1,269.12 um (3,221,331 um2); 5 tracks at the first
       global route, 0 after the repairs, setup +0.275 ns; no router
       violation, 4.719 m of wire; 1 hold buffer; setup +0.104 ns, hold
       +0.055 ns; 76,002 cells, 56% of the core; RTL check fail (2
       registers), then error (nothing behind ``[[retimed]]`` changed)
     - `N1 to N17, release 2.0's layout <n1_release_2_0.rst>`_
   * - N17
     - release 2.0's netlist, N16 with ``u_loop.res_start`` and
       ``u_pfb.event_fill`` held in synthesis (74bdb71), working build
     - synthesis; flow to the ECO stage, four threads, 7 min 16 s; the ECO
       stage on sign-off's parasitics
     - 62,921 cells, 10,501 registers, 1,168,109 um2 with scan; die held at
       3,221,331 um2, 0.528 of the core; 8 tracks at the first global
       route, 3 after the repairs, setup +0.265 ns; no router violation,
       4.809 m of wire; 10 hold buffers; setup +0.011 ns, hold +0.065 ns;
       76,134 cells, 56% of the core
     - `N1 to N17, release 2.0's layout <n1_release_2_0.rst>`_
   * - F11
     - release 2.0, commit c430d28 from a clean checkout beside the project,
       then commit 669cadf in the same clone
     - ``make signoff SIGNOFF_ARGS=--record``: flow from synthesis at
       c430d28; at 669cadf the ECO stage, views, full sign-off on eight
       threads, own checks and unit testbenches
     - SIGNOFF OPEN, 30 checks pass, the die goal open; rebuilt 3 of 3;
       setup +0.012 ns, hold +0.064 ns, 32.298 mW; own checks and unit
       testbenches pass
     - `F11, release 2.0 <f11_release.rst>`_
   * - C4
     - ``.ci/run`` on a clean clone of c430d28
     - the CI targets
     - 7 of 7 in 14 min 15 s; the placed netlist's proof 40 s
     - `F11, release 2.0 <f11_release.rst>`_
   * - V10
     - views of release 2.0 against F11
     - ``make check-views``
     - 24 of 24 port groups within 0.05 ns at both corners
     - `F11, release 2.0 <f11_release.rst>`_
   * - W0
     - release 2.0, commit 1e91664, rebuilt
     - flow to global routing, four threads
     - the same 8 edges as N17 at the first global route and 3 after the
       repairs, setup +0.265 ns; free-row density 62.6%, east 62.6%
     - `W0 to W6, release 3.0's layout <w1_release_3_0.rst>`_
   * - W1, W2
     - release 2.0's netlist with the 64-word history SRAMs
       (``scripts/history_swap_trial.py``), history SRAMs at the core
       edges, buffer gap 80 um (W1) and 100 um (W2)
     - floorplan generator, flow to global routing, four and eight threads
     - die 2,470.08 x 1,236.06 um; free rows 2,477,015 um2 at 51.7% and
       51.5%, east 50.6% and 50.4%; W1 120 tracks over, 55 edges in the
       buffer gap, and 69 after the repairs; W2 13 and 1, setup +0.242 ns
     - `W0 to W6, release 3.0's layout <w1_release_3_0.rst>`_
   * - W3
     - release 3.0's RTL, working build
     - synthesis; flow to global routing, four threads
     - 62,828 cells, 10,496 registers, 1,169,042 um2 with scan, 0.529 of
       the core; 26 tracks over, 22 edges under the buffer gap's
       TopMetal1 pair, 25 after the repairs
     - `W0 to W6, release 3.0's layout <w1_release_3_0.rst>`_
   * - W4
     - W3 with the gap's pair capped (276ae4a)
     - flow to the ECO stage, views; sign-off drc and lvs with ``--only``
     - 6 and 2 tracks, setup +0.414 ns at global routing; ECO setup
       +0.239 ns, hold +0.056 ns; drc 3 of 3 and lvs 12 of 12 with the SRAMs
       as black boxes; sign-off's placement check fails on the overlap of
       the test and reset port strips
     - `W0 to W6, release 3.0's layout <w1_release_3_0.rst>`_
   * - W5
     - W4 with the clock and reset pins moved east, not kept
     - flow to the ECO stage
     - 12 and 5 tracks, setup +0.303 ns at global routing; ECO setup
       +0.064 ns
     - `W0 to W6, release 3.0's layout <w1_release_3_0.rst>`_
   * - W6
     - W4 with the port strips cut where they meet (6046fdb)
     - flow to the ECO stage, views; sign-off placement with ``--only``
     - 9 and 2 tracks, setup +0.486 ns at global routing; no ECO change,
       setup +0.266 ns, hold +0.063 ns; 4.945 m of wire; placement 3 of 3
     - `W0 to W6, release 3.0's layout <w1_release_3_0.rst>`_
   * - F12
     - release 3.0, commit a328422 from a clean checkout beside the project
     - ``make signoff SIGNOFF_ARGS=--record``: flow from synthesis, full
       sign-off on eight threads, own checks and unit testbenches, 44 min
     - SIGNOFF PASS, 31 checks pass, goals 8 of 8; rebuilt 3 of 3; setup
       +0.268 ns, hold +0.063 ns, 31.863 mW, die 3,053,167 um2; own checks
       and unit testbenches pass
     - `F12, release 3.0 <f12_release.rst>`_
   * - R7
     - release 3.0 on F12's build
     - ``signoff run --release``
     - SIGNOFF PASS, 32 checks pass, the record 20 of 20 among them
     - `F12, release 3.0 <f12_release.rst>`_
   * - V11
     - views of release 3.0 against F12
     - ``make check-views``
     - 24 of 24 port groups within 0.05 ns at both corners, at most
       0.039 ns apart
     - `F12, release 3.0 <f12_release.rst>`_
   * - C5
     - ``.ci/run`` on a clean clone of fd56930
     - the CI targets
     - 7 of 7 in 8 min 56 s; the placed netlist's equivalence proof passed
       within the target's 28 s
     - `F12, release 3.0 <f12_release.rst>`_
   * - U1
     - the new unit cases of RV1 to RV4 and RR3 on release 3.0's RTL
     - unit testbenches, ``make check-model``
     - every new case fails: the mixer's assertion, a visit trigger during a
       visit, tracking and first-capture errors, ``STATUS`` [2] 0 after the
       reset; the model check 0 of 9
     - `U1, U2 and Y0 to Y3, the repaired RTL <y1_revision_repairs.rst>`_
   * - U2
     - the same cases on the repaired RTL
     - unit testbenches, ``make check-model``, ``make bench-repaired``
     - every case passes; the model check 9 of 9; six repaired top-level
       cases pass
     - `U1, U2 and Y0 to Y3, the repaired RTL <y1_revision_repairs.rst>`_
   * - Y0
     - release 3.0, commit 2632783, rebuilt on this machine
     - flow to the ECO stage, four and eight threads
     - repeats W6: 9 and 2 tracks over, ECO setup +0.2656 ns, hold
       +0.0632 ns
     - `U1, U2 and Y0 to Y3, the repaired RTL <y1_revision_repairs.rst>`_
   * - Y1
     - the repaired RTL without RR3
     - flow to the ECO stage
     - 63,268 cells; 27 and 18 tracks over in the buffer gap; ECO setup
       +0.2697 ns, hold +0.0713 ns; routed clean
     - `U1, U2 and Y0 to Y3, the repaired RTL <y1_revision_repairs.rst>`_
   * - Y2
     - the repaired RTL with RR3 (21d9b06)
     - flow to the ECO stage, views
     - 63,650 cells; 53 and 24 tracks over under the TopMetal1 pairs north
       of ``u_cbuf0``; ECO setup +0.2743 ns, hold +0.0618 ns; 4.946 m,
       routed clean
     - `U1, U2 and Y0 to Y3, the repaired RTL <y1_revision_repairs.rst>`_
   * - Y3
     - Y2 with the strap density cap at 30%
     - flow to global routing
     - 49 and 25 tracks over, setup +0.253 ns; not kept
     - `U1, U2 and Y0 to Y3, the repaired RTL <y1_revision_repairs.rst>`_
   * - F13
     - the repaired RTL, commit 0efe267 from a clean checkout beside the
       project
     - ``make signoff SIGNOFF_ARGS=--record``, 48 min; then ``--only
       power,ir,goals`` and coverage and mutants on the passing runs
     - SIGNOFF FAIL: 24 checks pass, bench open, gatesim fails on the six
       locked cases' reads, coverage and mutants do not run, power and ir
       failed on a run name; see the record
     - `F13, the repaired RTL <f13_repairs.rst>`_
   * - C6
     - ``.ci/run`` on a clean clone of cedba39
     - the CI targets
     - 7 of 7 in 8 min 17 s; sign-off's bench, coverage and mutants open on
       the pending rows of the locked cases
     - `F13, the repaired RTL <f13_repairs.rst>`_
   * - U3
     - 0efe267 and 39ade8e
     - SSS unit cases ``weaker_first``, ``apart133``, ``apart132`` and
       ``apart137`` on release 3.1's and release 3.2's RTL
     - release 3.1 fails ``weaker_first`` (cell 251 never reported) and
       ``apart133``; release 3.2 passes all four
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - U4
     - 0efe267 and 39ade8e
     - ``make check-two-cells`` and ``make check-model`` on both models
     - release 3.1: 4 of 8 listed and 31 of 56 random pairs; release 3.2: 8
       of 8 and 56 of 56; one strong cell 9 of 9 on both
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - U5
     - releases 1.0 to 3.1 at their commits
     - the cases of RV1 to RV4 and the two-cell check on each release
     - RV1 to RV3 held by 1.0 to 3.0, RV4 by 1.1 to 3.0, RR1 by 3.1 alone
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - F14
     - fbdda52 from a clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``, 44 min
     - SIGNOFF FAIL: 30 checks pass, frozen placement fails on one resized
       cell that the ECO's new sizing moved
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - F15
     - 39ade8e from a clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``, 50 min
     - SIGNOFF PASS with 31 checks, the project's own checks and the unit
       testbenches passing; setup +0.150 ns, hold +0.051 ns, 31.28 mW
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - R8
     - 39ade8e, F15's build
     - ``signoff run --release``
     - SIGNOFF PASS with 32 checks passed, the record among them, 30 min
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - C7
     - ``.ci/run`` on a clean clone of ba7c33e
     - the CI targets
     - 7 of 7 in 9 min 12 s: lock with bench and coverage, mutants, place,
       equiv, early, floorplan check and its cases
     - `U3 to U5, Y4, F14 and F15, the weaker of two cells <y4_weaker_cell.rst>`_
   * - U6
     - releases 1.0 to 3.2 at their commits
     - SSS unit case ``three_cells`` and ``make check-three-cells`` on each
       release's RTL and model
     - RV5 held by every release: ``three_cells`` fails and the listed
       streams pass 0 of 2 in each
     - `U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell <y5_dropped_peaks.rst>`_
   * - U7
     - 39ade8e and c0bb3ad, then 730a890
     - ``three_cells`` and ``three_cells_carrier1`` on both RTLs, the SSS
       unit testbench, the model checks, the eleven top-level runs
     - release 3.2 fails both cases and passes 5 of 30 random three-cell
       runs; release 3.3 passes every case and 30 of 30; top-level output
       unchanged
     - `U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell <y5_dropped_peaks.rst>`_
   * - F16
     - c0bb3ad from a clean checkout
     - ``make signoff SIGNOFF_ARGS=--record``, 43 min
     - SIGNOFF PASS with 31 checks, the project's own checks and the unit
       testbenches passing; setup +0.014 ns, hold +0.061 ns, 31.70 mW
     - `U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell <y5_dropped_peaks.rst>`_
   * - V12
     - F16's build
     - ``make check-views``
     - all checks passed at the slow and the fast corner, 2 min
     - `U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell <y5_dropped_peaks.rst>`_
   * - R9
     - c19f09f, F16's build
     - ``signoff run --release``
     - SIGNOFF PASS with 32 checks passed, the record among them, 32 min
     - `U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell <y5_dropped_peaks.rst>`_
   * - C8
     - ``.ci/run`` on a clean clone of e8ae86e
     - the CI targets
     - 7 of 7 in 8 min 25 s: lock with bench and coverage, mutants, place,
       equiv, early, floorplan check and its cases
     - `U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell <y5_dropped_peaks.rst>`_
