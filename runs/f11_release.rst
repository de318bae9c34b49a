F11, release 2.0
================

Release 2.0 is the 140 MHz grade on its own outline, from layout N17
(``runs/n1_release_2_0.rst``). Commit c430d28 was cloned into an empty
folder beside the project's checkout, so that the sign-off command compared
the locked limits and the locked testbench, and there the flow built the
layout from synthesis. A first sign-off run on it failed the electrical
check on one pin, ``u_ctx.u_macro/A_DOUT[47]`` at 66.5 fF against its 64 fF
limit at the slow corner, and was stopped. Commit 669cadf repairs the design
rules in the ECO stage, and after ``git pull`` of it in the same clone ``make
signoff SIGNOFF_ARGS=--record`` reran the ECO stage and the views, then ran
the sign-off command, the project's own checks and the unit testbenches
(F11). The stages before the ECO stage were not rerun, since no input of
theirs changed. The committed views equal those that F11 built (rebuilt 3
of 3).

Release 2.0 is not signed off. Its die of 3,221,331 um2 misses the goal of
2,950,000 um2 (``signoff/pending``), so F11 gives SIGNOFF OPEN, and the
``--release`` run, which allows nothing open, was not made.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - F11
     - ``make signoff SIGNOFF_ARGS=--record`` in the clone, sign-off on eight
       threads, own checks and unit testbenches
     - SIGNOFF OPEN, 30 checks pass, goals 7 of 8 with the die goal open;
       lock 3 of 3, rebuilt 3 of 3, rtl 7 of 7, drc 3 of 3, lvs 12 of 12;
       own checks and the five unit testbenches pass
   * - C4
     - ``.ci/run`` on a clean clone of c430d28, beside F11's first attempt
     - 7 of 7 targets in 14 min 15 s; the placed netlist's equivalence proof
       took 40 s of its 300 s budget
   * - V10
     - ``make check-views`` on F11's models against F11's sign-off timing
       and parasitics
     - all 24 port groups within 0.05 ns of the same paths timed flat at both
       corners; no miss

Sign-off's report on F11:

::

  SIGNOFF OPEN jet_nwl (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
  figures: bench_block_cycles=8233 bench_bin_latency=49 synth_cells=62913 die_area_um2=3.2213e+06
    power_mw=32.298 period_ns=7.142 setup_slack_ns=0.011749 hold_slack_ns=0.064376
  PASS  rtl          7 of 7 items passed, 2842 s
        note: not a full proof: 351 of 33560 compare points rest on 20000 random cycles

The project's own checks in F11, on the final netlist and sign-off's
slow-corner parasitics and currents:

::

  PASS scan: 10498 flip-flops on the chains, 10498 scan flip-flops in the netlist
  PASS scan: enable tree, 10498 flip-flops and 185 clock gates behind 1849 buffers in 23 levels, fanout at most 8
  PASS clock: aclk: skew 0.024 ns, at most 0.600
  PASS clock: aclk: insertion delay 1.837 ns, at most 2.700
  PASS clock: clk: skew 0.177 ns, at most 0.600
  PASS clock: clk: insertion delay 1.880 ns, at most 2.700
  PASS current: Metal1 worst 12.1%, 0.03154 of 0.26 mA, VSS (1333.82, 57.025) to (1333.85, 57.44), 0.26 um wide
  PASS current: Via1 worst 5.1%, 0.04082 of 0.8 mA, VDD via of 2 cuts at (1411.12, 423.36)
  PASS ir: slow_1p08V_125C VDD worst drop 0.165% (1.79 mV at _068637_ (1451.62, 423.525)) against 1%
  PASS ir: slow_1p08V_125C VSS worst drop 0.153% (1.66 mV at _059294_ (1368.85, 442.507)) against 1%
  PASS ir: typ_1p20V_25C VDD worst drop 0.162% (1.94 mV at _068637_ (1451.62, 423.525)) against 1%
  PASS ir: typ_1p20V_25C VSS worst drop 0.150% (1.81 mV at _059294_ (1368.85, 442.507)) against 1%

Chains 0, 2 and 4 on ``clk`` hold 1,437 flip-flops, chains 1, 3, 5 and 6
hold 1,436, and chain 7 on ``aclk`` holds 443.

Before and after
----------------

Release 1.2 is run F9 at 140 MHz (``runs/f9_release.rst``) and release 1.3
run F10 at 160 MHz with its power at 140 MHz from P13. Power is sign-off's at
the typical corner on the workload run, setup and hold are sign-off's worst
slack, skew and insertion the project's own clock check at the port
registers, and the cell figures ``make layout-figures`` on the layout after
the ECO stage. The area of the standard cells with scan flip-flops is the
floorplan generator's, from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (F9)
     - Release 1.3 (F10, P13)
     - Release 2.0 (F11)
   * - die
     - 2,560.32 x 1,280.16 um, 3,277,619 um2
     - the same
     - 2,538.24 x 1,269.12 um, 3,221,331 um2
   * - standard cells with scan flip-flops after synthesis
     - 1,199,520 um2 (A1, the same sources)
     - 1,212,563 um2 (synthesis at 6.25 ns)
     - 1,168,109 um2
   * - scan flip-flops among them
     - 686,850 um2 (57.3%)
     - the same 10,813 flip-flops
     - 666,957 um2 (57.1%)
   * - registers
     - 10,813
     - 10,813
     - 10,501 (10,498 after layout)
   * - cells after synthesis
     - 64,395
     - 66,011
     - 62,921
   * - placed cells, without fill, decap, antenna and tie cells
     - 74,620
     - 77,223
     - 73,827
   * - cell area, without the SRAMs
     - 1,290,247 um2
     - 1,308,538 um2
     - 1,258,911 um2
   * - utilization, synthesis and placed
     - 0.529
     - 0.533
     - 0.528 and 0.549
   * - power at 140 MHz
     - 32.482 mW
     - 32.802 mW
     - 32.298 mW
   * - workload energy
     - 21,092.6 nJ
     - 21,300.0 nJ
     - 20,972.7 nJ
   * - setup, slow corner
     - +0.209 ns
     - +0.057 ns (at 6.25 ns)
     - +0.012 ns
   * - hold, fast corner
     - +0.054 ns
     - +0.050 ns
     - +0.064 ns
   * - ``clk`` skew and insertion at the port registers
     - 0.240 ns, 1.900 ns
     - 0.107 ns, 1.671 ns
     - 0.177 ns, 1.880 ns
   * - ``aclk`` skew and insertion at the port registers
     - 0.054 ns, 1.930 ns
     - 0.037 ns, 1.523 ns
     - 0.024 ns, 1.837 ns
   * - signal wire length
     - 4.511 m
     - 4.916 m
     - 4.809 m
   * - global-route overflow, first route and after the stage's repairs
     - 4 tracks (first route)
     - 2 and 4 tracks
     - 8 and 3 tracks
   * - static IR drop, worse rail, fed over the pins
     - 0.184%
     - 0.245%
     - 0.158%
   * - worst Metal1 current, share of its DC limit
     - 12.0%
     - 22.6%
     - 12.1%

Setup at the slow corner is the thinnest of the three releases. Its worst
path runs from ``u_pfb.s2_tap`` through the coefficient select, which the RTL
change C1 moved ahead of the multiplier, to ``u_pfb.product_q``. F11's
``rtl`` check proves all but 351 of its 33,560 compare points and rests those
on random cycles, as release 1.3's did.

Not run: the ``--release`` run, the kit's extra DRC rules, the density deck
on release 2.0's GDS, the three-lane testbench at 7.142 ns on the new RTL,
views in shift mode or at the typical corner, and a chip-level run.
