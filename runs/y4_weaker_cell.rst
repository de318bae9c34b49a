U3 to U5, Y4, F14 and F15, the weaker of two cells on one carrier
=================================================================

Release 3.1 took any two peaks whose targets lay within 137 samples of each
other, either way and of any N_ID2, as one cell, and compared a new peak only
with an entry's or the capture's present target. With two cells on one
carrier the weaker one was lost in two ways. When it lay about 200 samples
before a stronger cell, a window of the stronger cell that holds part of its
SSS symbol was stronger than the weaker cell's PSS window and within 137
samples of it, took its entry or capture, and the stronger cell's later
windows moved it on to the stronger cell. When it lay 133 to 137 samples
after the stronger cell, it merged although no window of that cell starts
there. The design review's RR1 had stated the first as a limit.

A window that overlaps a cell's PSS or SSS symbol starts 137 samples before
to 63 samples after its PSS window, and a window that starts up to 132 samples
after it has that PSS symbol in its own SSS window. The repair takes a peak as
a window of a stronger peak's cell only in that span, merges weaker windows
before a stronger peak may move anything, and lets no peak in the span of the
position served last take an entry outside it. In the half-frame that finds
both cells the capture can still move to the stronger cell, and the weaker
cell's entry made in the next half-frame is then kept.

Cause-side experiments on the model
-----------------------------------

Two other versions were tried on the model before the RTL and rejected.

* The span ending 63 samples after the stronger window, as a window of the
  cell ends there. The weaker cell 64 to 132 samples after the stronger one
  is then captured, but its SSS window holds the stronger cell's PSS symbol.
  In the issue's pair of cells 469 and 435, 78 samples apart at 645 and 124
  LSB RMS, every capture of cell 435 gave the m-sequence pair 16, 24, which no
  identity has, in eight of eight noise seeds. Over 28 random pairs 64 to 132
  samples apart (``check.py --random 56 --seed 11``, the pairs after the
  stronger cell) 7 named the weaker cell and 3 named a cell that is not in
  the signal. Over the captures of 28 such pairs, neither the detector's
  metric (correct identities from 129, absent ones up to 157, in 1/256) nor
  the energy of the SSS window against the PSS window (correct up to 21
  times, absent from 12 times) separated the two. The span therefore ends
  at 132.
* Each entry and the capture keeping the first window of their cell, and
  inserting it again after a move that leaves it outside the new span. It
  passed the same model checks, cost 716 registers and 2,943 cells in
  synthesis and took the held core to 55.5%, against the requirements' 53%.
  With the served record's span it added nothing on any model check, so it
  went, and synthesis gives 63,315 cells.

Tests
-----

U3 runs the new and changed SSS unit cases on release 3.1's RTL
(``rtl/nwl_sss.sv`` of commit 0efe267) and on the repaired RTL, one case at a
time (``+case=``). U4 runs the model checks on both models.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case or check
     - Release 3.1
     - Release 3.2
   * - SSS unit ``weaker_first``
     - ``cell 251 of carrier 7 never reported``, 2 reports of 3, BENCH FAIL
     - 3 reports, BENCH PASS
   * - SSS unit ``apart133``
     - ``cell 340 of carrier 2 never reported``, BENCH FAIL
     - 2 reports, BENCH PASS
   * - SSS unit ``apart132``, ``apart137``
     - not run; ``apart137`` expected one cell in release 3.1
     - BENCH PASS
   * - SSS unit testbench, all 19 cases
     - not run
     - BENCH PASS beside F14 and F15
   * - ``make check-two-cells``, 8 listed pairs
     - 4 of 8: ``weaker_first``, ``weaker_first_lanes3``,
       ``weaker_first_215`` and ``weaker_after_133`` name one cell
     - 8 of 8
   * - ``make check-two-cells``, 56 random pairs
     - 31 of 56
     - 56 of 56; also 56 of 56 with seeds 12 to 15
   * - ``make check-model``, one strong cell
     - 9 of 9
     - 9 of 9

Without the served record's span (a copy of the model) ``weaker_first`` names
only cell 71, and the listed pairs pass 5 of 8.

U3 also ran the eleven top-level cases on release 3.2's RTL in the
simulator, three side by side on one thread each: all pass, ``frame_sync``
and ``frame_staggered`` in 109 s each and the others in 1 to 16 s
(verification chapter, Results).

U5 ran the cases of each defect repaired since release 3.0 on the RTL and
the model of every earlier release, in clones of their commits. The
committed testbenches connect ports that older RTL lacks (``vr_metric``,
``mix_slot``, ``dsn``, ``report_waiting``), so those connections were made as
each release's top makes them, and the correlator checker of release 3.0 was
used for releases before 3.1. The table in the README gives the result.

* RV1: ``spacing`` and ``spacing_lanes3`` fire the mixer's assertion 608 and
  148 times in releases 1.0 to 3.0 (``STEP_LAST`` 64 and one step asserted).
* RV2: ``lanes4_least`` and ``lanes4_hops64`` lose carrier 7's result in
  releases 1.0 to 3.0, with ``visit trigger while a visit is running``.
* RV3: the five mixer and loop cases and the SSS cases ``strong_cell``,
  ``strong_armed`` and the ``apart`` cases fail in releases 1.0 to 3.0, and
  ``make check-model`` passes 0 of 9.
* RV4: the control cases read ``0x00c gave 0x00000001, expected 0x00000005``
  in releases 1.1 to 3.0. Revision 0 (1.0, 1.0.1) has no ``STATUS`` [2].
* RR1: the two-cell check names the weaker cell in ``weaker_first`` in
  releases 1.0 to 3.0, whose misses there are RV3's (an absent cell named).

Top-level cases
---------------

The expected register reads and report words of the top-level cases follow
the model again (``model/refresh_reads.py``). Every write, enable, reset and
cycle of the events files, the bin and signal files and the testbench are as
locked. Release 3.2's model gives the same reads and report words as release
3.1's, so the changed values are those of release 3.1's repairs against
release 3.0 (design review RV3): a track that moves to the PSS window of its
cell, and windows of one cell that merge in the pending table instead of
filling it.

.. list-table::
   :header-rows: 1

   * - Case, cycle
     - Register
     - Release 3.0
     - Now
     - Reason
   * - ``capture_drops`` 64,846
     - ``CARRIER_TIMING0``
     - 0x12c2
     - 0x131c
     - track on the PSS window, 90 samples later
   * - ``capture_drops`` 64,966
     - ``CARRIER_TIMING1``
     - 0x12cf
     - 0x135c
     - track on the PSS window
   * - ``capture_drops`` 65,086
     - ``CARRIER_TIMING2``
     - 0x12d1
     - 0x1397
     - track on the PSS window
   * - ``capture_drops`` 65,766
     - ``PEAK_DROPS``
     - 12
     - 0
     - the SSS-symbol windows merge with their cells' entries
   * - ``frame_staggered`` 5,774,040
     - ``CARRIER_STATE7``
     - 0x00000010
     - 0xffff0011
     - carrier 7 tracks its PSS window and locks (the window 38 samples
       early never locked)
   * - ``frame_staggered`` 5,774,120
     - ``CARRIER_TIMING7``
     - 0xab72
     - 0xab98
     - the PSS window, 38 samples later
   * - ``loop_drift`` 24,563, 33,868, 43,111, 126,581
     - ``CARRIER_TIMING0``
     - 0x12c4 four times
     - 0x1300, 0x1317, 0x1360, 0x1360
     - the track moves on to the PSS window as stronger windows come
   * - ``loop_drift`` 126,941 to 127,301
     - ``CARRIER_TIMING3`` to ``6``
     - 0x141e, 0x1428, 0x142c, 0x1434
     - 0x1453, 0x14a5, 0x14f6, 0x1479
     - tracks on the PSS windows
   * - ``loop_drift`` 127,501
     - ``PEAK_DROPS``
     - 38
     - 5
     - windows of one cell merge
   * - ``report_backpressure`` 98,325 and 98,445
     - ``CARRIER_TIMING0``, ``1``
     - 0x12c4, 0x12ca
     - 0x1360, 0x13b1
     - tracks on the PSS windows
   * - ``report_backpressure`` 99,245
     - ``PEAK_DROPS``
     - 48
     - 0
     - windows of one cell merge
   * - ``resets`` 140,684
     - ``PEAK_DROPS``
     - 14
     - 0
     - windows of one cell merge
   * - ``workload`` 90,542
     - ``CARRIER_TIMING6``
     - 0x13f8
     - 0x1479
     - track on the PSS window

No report word and no bin changes. The eleven runs pass on release 3.2's
RTL in the simulator (verification chapter, Results), and the copies under
``tests/cases/bench/repaired/`` and the pending rows of the locked reads went.

Layout Y4
---------

Y4 is release 3.0's flow on release 3.2's netlist, on the held die, at four
threads, from synthesis to the views in about seven minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Y2, release 3.1
     - Y4
   * - synthesized cells
     - 63,650
     - 63,315
   * - synthesized cells, scan and macros in the core
     - 53.2%
     - 53.1%
   * - first global route, tracks over (edges)
     - 53 (50)
     - 9 (9)
   * - after the stage's repairs
     - 24 (24)
     - 2 (2)
   * - setup before the ECO, sign-off's parasitics (ns)
     - not in its record
     - -0.100, one endpoint
   * - setup and hold after the ECO (ns)
     - +0.2743, +0.0618
     - +0.1503, +0.0508

Eight of the nine edges over capacity lie under the TopMetal1 pair at
x 1,641.2 north of ``u_cbuf0`` (y 921.6 to 1,065.6), and one is vertical at
(1,375.2, 842.4). Detailed routing ends with no violation.

The final stage missed setup on one endpoint on sign-off's parasitics::

   u_corr.vr_pos[11]$_DFF_P_/CLK -> u_sss_unit.peak_target[22]$_DFF_P_/D
     rebuffer15482/Y (sg13g2_inv_1)   cap 0.153 pF  slew 0.777 ns
     _075824_/Y      (sg13g2_nor2b_1) cap 0.069 pF  slew 0.886 ns
     slack -0.100 (VIOLATED)

The path is unchanged logic, the snapshot of the correlator's peak position
plus 4,800, laid out longer than before. The ECO stage's repair, sizing
only, left it, having judged the area of sizing worth more than the slack.
The stage now gives each combinational driver on a path that still fails at
the slow corner, with an output slew above 0.4 ns, the next drive strength of
its cell where that fits in its place. A first version without the fit test
moved one resized cell 2.88 um, which sign-off's frozen placement failed in
F14. With the test it resized ``_075824_``, ``rebuffer15482`` and
``rebuffer15487`` in place, and setup ended at +0.150 ns.

Sign-off
--------

F14 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
fbdda52, in 44 min 29 s. It gave SIGNOFF FAIL with 30 checks passed and one
failed, frozen placement::

   FAIL  frozen       5 of 6 items passed
         fail placement: 1 changes: rebuffer15485 (was 1814.88 1009.26 R0, is 1817.76 1009.26 R0)

Every other check, the project's own checks and the unit testbenches passed.

F15 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
39ade8e, beside the project, from synthesis to sign-off in 50 min. It
gave SIGNOFF PASS, so release 3.2 is signed off.

.. code-block:: text

   SIGNOFF PASS jet_nwl: 31 passed; not applicable: levels, faults, record
   PASS  bench        12 of 12    PASS  gatesim  16 of 16    PASS  coverage  3 of 3
   PASS  mutants       2 of 2     PASS  frozen    6 of 6     PASS  slack    39 of 39
   PASS  drc           3 of 3     PASS  lvs      12 of 12    PASS  rebuilt   3 of 3
   PASS  goals         8 of 8     PASS  rtl       7 of 7     PASS  equiv     6 of 6

The project's own checks passed on its sign-off parasitics and currents:
scan shift through 10 chains and 10,542 flip-flops, reset, port clock skew
(``clk`` 0.108 ns with insertion 1.962 ns, ``aclk`` 0.082 and 1.920 ns),
current density (Metal1 at 11.8% of its limit, every via at 4.6% or less),
the IR-drop share (0.135% at the slow corner and 0.131% at the typical one with feed points 200 um apart), utilization (53.1% at synthesis, 55.3% placed)
and the layers left to the chip. The five unit testbenches passed beside the
run, the SSS testbench with all 19 of its four-lane cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - F12, release 3.0
     - F13, release 3.1
     - F15, release 3.2
   * - setup, slow corner (ns)
     - +0.268
     - +0.275
     - +0.150
   * - hold, fast corner (ns)
     - +0.063
     - +0.062
     - +0.051
   * - cells, sign-off's synthesis count
     - 62,828
     - 63,642
     - 63,307
   * - placed cells
     - 73,756
     - not recorded here
     - 75,726
   * - wire (m)
     - not recorded here
     - 4.946
     - 4.840
   * - power, typical corner (mW)
     - 31.86
     - 31.77
     - 31.28
   * - IR drop, worse rail
     - 0.137%
     - 0.159%
     - 0.130% (1.56 mV)
   * - ``clk`` skew, insertion (ns)
     - 0.127, 1.907
     - 0.118, 1.645
     - 0.108, 1.962
   * - coverage, lines and branches
     - 97.6%, 97.0%
     - 97.6%, 97.1% (passing runs)
     - 97.6%, 97.1%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (passing runs)
     - 27 of 30, 17 of 20
   * - block cycles, bin latency
     - 8,233, 49
     - 8,224, 49
     - 8,224, 49

``runs/signoff.csv`` is F15's record. The ``--release`` run R8 on F15's build,
in a folder of its own, gave SIGNOFF PASS with 32 checks passed, the record
among them, in 30 min. Not run on release 3.2: ``make check-views`` against flat timing, the kit's extra DRC rules and
density deck, views at the typical corner and in shift mode, and Verilator on
the three new SSS cases.

CI run C7, ``.ci/run`` on a clean clone of ba7c33e, passed 7 of 7 targets in
9 min 12 s.
