U6, U7, Y5, F16, R9, V12 and C8, windows of a dropped peak's cell
==================================================================

Release 3.2 knew a cell in the SSS unit's pending table only through a
waiting entry, the capture in progress or the served record. A carrier with
more cells than its two entries drops the PSS peaks of the cell captured
last, and a dropped peak left no record. When that cell's capture was
released and the next one armed, an entry freed, and the cell's weaker window
35 samples after its PSS window, found one visit later, took it as a new
cell. Its capture named a cell that is not in the signal, or the right cell
at the wrong frame timing (design review, RV5).

Each carrier now keeps the target of its last dropped peak. A peak that would
take a free entry but lies from 137 samples before to 132 samples after that
target, compared without the modulo, is dropped, counted and becomes the
record, which ends when its target is fewer than 70 samples ahead. A window
of a dropped cell therefore takes no entry that frees after it, and the
cell's turn comes in a later half-frame.

Cause-side experiments on the model
-----------------------------------

Two other versions of the record were tried on the model. Both kept the
dropped peak's metric and let a stronger peak in the record's span take a
free entry, so that a cell whose weaker window was dropped first could still
take a freed entry with its PSS peak. One kept the full 24-bit metric, the
other its bit length. On the 30 random runs of ``make check-three-cells``
(seed 31) all three versions pass 30 of 30:

.. list-table::
   :header-rows: 1

   * - Record
     - Kind 2 words in 30 runs
     - Fewest words for one cell in a run
     - Registers a carrier
   * - target and 24-bit metric
     - 515
     - 3
     - 38
   * - target and bit length of the metric
     - 515
     - 3
     - 19
   * - target alone (taken)
     - 489
     - 4
     - 14

The record without a metric names cells 5% less often but more evenly, and
costs the fewest registers. Even so, a first synthesis of it with the
working copies of the scanned slot kept gave 63,725 cells and filled 0.5354
of the held core, above the floorplan check's band of 0.525 to 0.535. The
metric versions were not synthesized. The RTL now loads an entry's N_ID2 and
metric straight into its slot through a clock gate of their own, instead of
through a working copy, and writes targets back as the working offset plus
the boundary's sample number. Synthesis then gives 63,542 cells and 0.5329
of the core (release 3.2: 63,315 and 0.5313).

Tests
-----

U7 runs the new SSS unit cases on release 3.2's RTL and on the repaired RTL,
the whole SSS unit testbench on the repaired RTL, the model checks on both
models, and the eleven top-level runs on the repaired RTL. The second case,
``three_cells_carrier1``, came after F16 (see Sign-off).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Case or check
     - Release 3.2
     - Release 3.3
   * - SSS unit ``three_cells``
     - BENCH FAIL: ``carrier 0 report names cell 7 at 19417, a cell that
       the stream does not hold``, the same for cell 408 at 20493,
       ``peak drops 25, expected 11``, ``CARRIER_CELL0`` 0x80000106 against
       0x800000c0, 8 reports of 9
     - 9 reports, 11 drops, BENCH PASS
   * - SSS unit ``three_cells_carrier1``
     - BENCH FAIL: cells 408 at 10,901, 458 at 14,612 and 207 at 15,701
       named, none in the stream
     - 9 reports, 10 drops, BENCH PASS
   * - SSS unit testbench
     - not run
     - BENCH PASS, the 20 cases of c0bb3ad in 114 s and all 21 of 730a890
       in 170 s
   * - ``make check-three-cells``, 2 listed streams
     - 0 of 2: cell 52 named at 9,817, 19,417 and 29,017 at four lanes
     - 2 of 2
   * - ``make check-three-cells``, 30 random runs (seed 31)
     - 5 of 30
     - 30 of 30
   * - ``make check-two-cells``, 8 listed and 56 random pairs
     - 8 of 8, 56 of 56
     - 8 of 8, 56 of 56
   * - ``make check-model``, one strong cell
     - 9 of 9
     - 9 of 9
   * - top-level runs in the simulator
     - 11 of 11 (U3)
     - 11 of 11, output identical to release 3.2's, ``frame_sync`` in 118 s

``three_cells`` runs every sample at the real spacing. At the shorter spacing
that the generator gives the model's quiet stretches, release 3.2's RTL, which
keeps other captures, also fired the assertion that the detector finishes
before the release, so the case does not use it.

The expected register reads and report words of the top-level cases are
those of the repaired model: ``model/refresh_reads.py`` on all eleven cases
changed no read and no report word. The bin and signal files, the events
files and the testbench are unchanged.

Releases that hold RV5
----------------------

U6 ran ``three_cells`` on the RTL and ``make check-three-cells`` on the model
of every earlier release, in clones of their commits.

Every release holds RV5. Its ``nwl_sss`` port list is the same in each,
so the testbench elaborated unchanged, and a probe bound to ``nwl_sss``
outside the project logged each peak's outcome. The model check ran each
release's own model with the two-cell check of release 3.2, which releases
before 3.2 lack. In every release the pending table only counts a dropped
peak (``drop_table``) and keeps no record of it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Release
     - ``three_cells``
     - ``make check-three-cells``
   * - 3.2, 3.1
     - BENCH FAIL: cell 154's PSS peak at 14,582 is dropped, its window at
       14,617 takes the entry that the next arm frees and is named cell 7
       at 19,417; cell 192's at 15,642 likewise gives cell 408 at 20,493;
       25 drops against 11
     - listed 0 of 2 (cell 52 at 9,817, cell 207 at 25,293 and 34,893);
       random 5 of 30 (3.2) and 7 of 30 (3.1)
   * - 3.0, 2.0, 1.3, 1.2, 1.1, 1.0.1, 1.0
     - BENCH FAIL: cells 7 and 408 as above, with cells 90 at 4,922 and 16
       at 18,056 of RV3, 26 drops, cell 262 never reported
     - listed 0 of 2, among them cell 207 at 15,693 by the same route;
       random 0 of 30 on 3.0, 2.0 and 1.0 (24 runs name absent cells, 6
       name cells away from their PSS windows), not run on the others,
       whose models are those of 1.0 or 2.0

The unit testbench prints BENCH FAIL and exits with status 0, so only the
log, as ``make unit`` reads it, tells a failing case.

Layout Y5
---------

Y5 is release 3.0's flow on the repaired netlist, on the held die, at four
threads, from synthesis to the views in 4 min 25 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Y4, release 3.2
     - Y5
   * - synthesized cells
     - 63,315
     - 63,542
   * - synthesized cells, scan and macros in the core
     - 53.1%
     - 53.3%
   * - first global route, tracks over (edges)
     - 9 (9)
     - 12 (12)
   * - after the stage's repairs
     - 2 (2)
     - 3 (3)
   * - setup before the ECO, sign-off's parasitics (ns)
     - -0.100, one endpoint
     - -0.013, one endpoint
   * - setup and hold after the ECO (ns)
     - +0.1503, +0.0508
     - +0.0138, +0.0612

The twelve edges over capacity are vertical and all have free tracks: nine in
the channel between ``u_cbuf2`` and ``u_cbuf3`` at x 1,793 to 1,865 um and
y 475 to 504 um, and three east of ``u_cbuf3`` at x 2,311 to 2,326 um. The
three left after the repairs lie east of ``u_cbuf3`` (x 2,311 to 2,333 um,
y 490 to 504 um). Detailed routing ends with no violation.

The final stage missed setup on one endpoint on sign-off's parasitics,
``u_pfb.product_q[2][26]`` at -0.013 ns, a filter bank path that the RTL
change does not touch. The ECO stage resized ``_073536_`` to
``sg13g2_a21oi_2`` and ended at +0.0138 ns. The clock gates of the dropped
records have 0.068 ns of setup at the slow corner by the layout's estimate,
the least of any gate enable.

Sign-off
--------

F16 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
c0bb3ad, beside the project, from synthesis to sign-off in 43 min 21 s. It
gave SIGNOFF PASS, so release 3.3 is signed off. Its layout is Y5's: the
flow gave the same ECO report and the same DEF after the ECO stage (sha256
ccc42718) as the local build.

.. code-block:: text

   SIGNOFF PASS jet_nwl: 31 passed; not applicable: levels, faults, record
   PASS  bench        12 of 12    PASS  gatesim  16 of 16    PASS  coverage  3 of 3
   PASS  mutants       2 of 2     PASS  frozen    6 of 6     PASS  slack    39 of 39
   PASS  drc           3 of 3     PASS  lvs      12 of 12    PASS  rebuilt   3 of 3
   PASS  goals         8 of 8     PASS  rtl       7 of 7     PASS  equiv     6 of 6

The project's own checks passed on its sign-off parasitics and currents:
scan shift through 8 chains and 10,564 flip-flops, reset, port clock skew
(``clk`` 0.148 ns with insertion 1.538 ns, ``aclk`` 0.038 and 1.608 ns),
current density (Metal1 at 12.5% of its limit, every via at 4.5% or less),
the IR-drop share (0.139% at the slow corner and 0.136% at the typical one
with feed points 200 um apart), utilization (53.3% at synthesis, 55.6%
placed) and the layers left to the chip. The five unit testbenches passed
beside the run, the SSS testbench with its twenty four-lane cases of commit
c0bb3ad.

.. list-table::
   :header-rows: 1

   * - Figure
     - F12, release 3.0
     - F15, release 3.2
     - F16, release 3.3
   * - setup, slow corner (ns)
     - +0.268
     - +0.150
     - +0.014
   * - hold, fast corner (ns)
     - +0.063
     - +0.051
     - +0.061
   * - cells, sign-off's synthesis count
     - 62,828
     - 63,307
     - 63,534
   * - placed cells
     - 73,756
     - 75,726
     - 76,046
   * - wire (m)
     - not recorded here
     - 4.840
     - 4.974
   * - power, typical corner (mW)
     - 31.86
     - 31.28
     - 31.70
   * - IR drop, worse rail
     - 0.137%
     - 0.130% (1.56 mV)
     - 0.134% (1.61 mV)
   * - ``clk`` skew, insertion (ns)
     - 0.127, 1.907
     - 0.108, 1.962
     - 0.148, 1.538
   * - coverage, lines and branches
     - 97.6%, 97.0%
     - 97.6%, 97.1%
     - 97.6%, 97.0%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Setup is 14 ps above the period, against 150 ps in release 3.2. The worst
path is the filter bank's product register, which the repair does not touch,
and which the ECO stage resized to meet. Release 3.0's goals of 7.142 ns,
14.284 ns, 33.3 mW and 3,080,000 um2 are met, the bin latency is 49 enabled
cycles for every hop and the sustained run 8,224 cycles a block.

The mutant check's draw follows the RTL. It no longer holds the loop mutant
of ``next_in_pend`` and holds the carrier test of the clock gate that loads
carrier 1's dropped record (``nwl_sss.sv`` line 473, slot 1), which survives
because no locked top-level case needs carrier 1's record. U7 ran the SSS
unit testbench on a copy of the RTL with that mutant: ``three_cells`` passes
and the new case ``three_cells_carrier1``, the same cells on carrier 1, fails
with ``peak drops x, expected 10`` and 3 reports of 9. On release 3.2's RTL
the same case names cells 408, 458 and 207, none in the stream. The case
passes on the repaired RTL, and the SSS testbench passes all 21 cases.

R9 is ``signoff run --release`` on F16's build, in its clone brought to
commit c19f09f, which adds the record and the overflow row of Y5. It gave
SIGNOFF PASS with 32 checks passed, the record among them (20 of 20 items),
in 32 min.

``make check-views`` (run V12) timed the views of F16's build against the
flat netlist on sign-off's parasitics at both corners, in 1 min 58 s: all
checks passed at the slow and the fast corner, 646 port paths each. Ten
ports are untimed in both the model and the netlist (``rpt_data`` [63:62],
the two low address bits of each AXI channel and the response bits).

C8 is ``.ci/run`` on a clean clone of e8ae86e, with an empty home: 7 of 7
targets in 8 min 25 s (lock with bench and coverage, mutants, place, equiv,
early, the floorplan check and its cases). The commits after e8ae86e change
only this record and the run table.
