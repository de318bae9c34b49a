F10 and R6, release 1.3
=======================

Release 1.3 is commit 5a99f7f: revision 1 in a new layout of all layers,
signed off with ``clk`` at 6.25 ns and ``aclk`` at 12.5 ns, with the port
strips, density caps and Metal5 strap pitch of runs H2 to H9. It was cloned
into an empty folder beside the project's checkout, so that the sign-off
command compared the locked limits and the locked testbench, and there
``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from synthesis,
wrote the views and ran the sign-off command, the project's own checks and
the unit testbenches (F10). The ``--release`` run R6 followed on the same
build. The working build H9 gave the same DEF, netlist and models byte for
byte, and its GDS differs only in the dates that each structure carries.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - H9
     - flow to the ECO stage and views in the working build, four threads;
       ``signoff run --only power,slack,clocks,electrical``
     - power 37.481 mW; setup +0.057 ns, hold +0.050 ns; the four checks
       pass
   * - P13
     - ``signoff run --only power`` on H9 with both periods of the 140 MHz
       grade (``make power-140``), four threads
     - power 32.802 mW, 21,300.0 nJ over the 649,354 ns of the run
   * - F10
     - ``make signoff SIGNOFF_ARGS=--record`` in the clean clone: flow from
       synthesis through the ECO stage, views, full sign-off on eight
       threads, own checks and unit testbenches, 55 minutes
     - SIGNOFF PASS, 31 checks pass, lock 3 of 3, rebuilt 3 of 3, goals 7
       of 7 with ``period_ns`` 6.25, ``period_aclk_ns`` 12.5 and power
       37.481 mW; own checks and the five unit testbenches pass
   * - R6
     - ``signoff run --release``, eight threads, 45 minutes
     - SIGNOFF PASS, 32 checks pass, lock 3 of 3, goals 7 of 7, record 19
       of 19
   * - V9
     - ``make check-views`` on the models of F10 against F10's sign-off
       timing
     - 23 of 24 port groups within 0.05 ns of sign-off at each corner; the
       ``s_axi_*`` setup group 0.140 ns apart at ``s_axi_rready`` (slow) and
       0.053 ns (fast), where the model's arc and sign-off's row end at
       different registers; LEF outline, pins and obstructions equal to
       release 1.2's
   * - C3
     - ``.ci/run`` on clean clones of 5a99f7f and of def0ca7, the records'
       commit, side by side
     - 7 of 7 targets on each, in 1,592 and 1,602 s of targets; the
       equivalence proof of the placed netlist took 864 and 880 s of its
       1,200 s budget, which is now 2,400 s
   * - B2
     - ``tb/jet_nwl_lanes3_tb.sv`` with ``+test=lanes3`` and
       ``+period_ns=6.25`` on the RTL of commit 5a99f7f, with the kit's
       cell and SRAM models
     - BENCH PASS, 1,280 hops checked, bin latency 49
   * - D4
     - the kit's density deck on the GDS of H9, two threads, 17 minutes
     - TM2.c only, as on every earlier layout; Metal2 35.56% and Metal3
       35.48% against their minimum of 35%

The project's own checks in F10, on the final netlist and sign-off's
slow-corner parasitics and currents:

::

  scan: 10 of 10 passed in 1609 shift cycles
  PASS scan: enable tree, 10813 flip-flops and 187 clock gates behind 2200 buffers in 31 levels, fanout at most 8
  reset: 4 of 4 passed, 0 report words seen
  PASS clock: aclk: skew 0.037 ns, at most 0.600
  PASS clock: aclk: insertion delay 1.523 ns, at most 2.700
  PASS clock: clk: skew 0.107 ns, at most 0.600
  PASS clock: clk: insertion delay 1.671 ns, at most 2.700
  PASS current: Metal1 worst 22.6%, 0.09934 of 0.44 mA, VDD (1630.37, 385.56) to (1630.63, 385.56), 0.44 um wide
  PASS utilization: synthesized cells with scan flip-flops and macros fill 0.533 of the core, target 0.53
  PASS layers: the LEF abstract leaves TopMetal2 free

Before and after
----------------

Release 1.2 is runs F8 and F9 at 140 MHz (``runs/f9_release.rst``). Power is
sign-off's, at the typical corner on the workload run, and the groups are
those of ``make power-breakdown``. Setup and hold are sign-off's worst slack,
skew and insertion the project's own clock check at the port registers, and
the cell figures ``make layout-figures`` on the layout after the ECO stage.
The endpoints under 0.1 ns are counted on the ECO stage's own extraction, in
a session of the layout tool with the constraints of each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 140 MHz
     - Release 1.3, 160 MHz
   * - power
     - 32.482 mW
     - 37.481 mW (32.802 mW at 140 MHz, P13)
   * - workload energy
     - 21,092.6 nJ
     - 21,298.6 nJ (21,300.0 nJ at 140 MHz)
   * - clock tree buffers
     - 5.379 mW
     - 6.086 mW
   * - clock gates
     - 0.438 mW
     - 0.494 mW
   * - flip-flop clock pins
     - 8.627 mW
     - 9.861 mW
   * - flip-flop internal
     - 6.071 mW
     - 7.162 mW
   * - combinational
     - 6.498 mW
     - 7.560 mW
   * - SRAM macros
     - 3.696 mW
     - 4.201 mW
   * - repair buffers
     - 1.699 mW
     - 2.052 mW
   * - hold buffers
     - 0.057 mW
     - 0.048 mW
   * - leakage
     - 0.017 mW
     - 0.017 mW
   * - cells after synthesis
     - 64,395
     - 66,011
   * - placed cells, without fill, decap, antenna and tie cells
     - 74,620
     - 77,223
   * - cell area, without the SRAMs
     - 1,290,247 um2
     - 1,308,538 um2
   * - buffers and inverters off the clock tree
     - 17,308
     - 18,407
   * - clock tree buffers and inverters
     - 2,143
     - 2,185
   * - clock tree levels, gates included
     - 8
     - 8
   * - signal wire length
     - 4.511 m
     - 4.916 m
   * - global-route overflow
     - 4 tracks
     - 2 tracks
   * - setup, slow corner
     - +0.209 ns
     - +0.057 ns
   * - hold, fast corner
     - +0.054 ns
     - +0.050 ns
   * - setup endpoints under 0.1 ns, slow corner
     - 0
     - 3 (worst +0.055 ns)
   * - hold endpoints under 0.1 ns, fast corner
     - 93 (worst +0.054 ns)
     - 184 (worst +0.051 ns)
   * - ``clk`` skew and insertion at the port registers
     - 0.240 ns, 1.900 ns
     - 0.107 ns, 1.671 ns
   * - ``aclk`` skew and insertion at the port registers
     - 0.054 ns, 1.930 ns
     - 0.037 ns, 1.523 ns
   * - clock slew at the registers, typical corner
     - 120 ps
     - 113 ps
   * - static IR drop, worse rail
     - 0.184%
     - 0.245%
   * - worst Metal1 rail current, share of its DC limit
     - 12.0%
     - 22.6%

Sign-off's worst slack by path group, in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 setup, slow
     - 1.3 setup, slow
     - 1.2 hold, fast
     - 1.3 hold, fast
   * - ``clk``
     - +0.311
     - +0.057
     - +0.054
     - +0.050
   * - ``aclk``
     - +1.027
     - +0.282
     - +0.074
     - +0.094
   * - ``rpt_ready``
     - +0.500
     - +0.544
     - +0.417
     - +0.128
   * - reset bounds (``path``)
     - +0.209
     - +0.694
     -
     -
   * - recovery and removal
     - +1.753
     - +0.580
     - +0.240
     - +0.322

By unit, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - ``u_corr``
     - 11.328
     - 12.619
   * - ``u_pfb``
     - 7.218
     - 8.440
   * - ``u_mixer``
     - 2.901
     - 3.296
   * - clock trunk
     - 2.017
     - 2.341
   * - ``u_fft``
     - 2.252
     - 2.651
   * - ``u_hist0``, ``u_hist1``
     - 2.292
     - 2.579
   * - ``u_sss_unit``
     - 0.759
     - 0.955
   * - ``u_loop``
     - 0.502
     - 0.654
   * - ``u_ctx``
     - 0.757
     - 0.852
   * - ``u_bist``
     - 0.632
     - 0.796
   * - all others
     - 1.82
     - 2.30

At 160 MHz the power rose by 5.0 mW, or 15.4% for a clock 14.3% faster: the
energy of the workload run rose by 1.0%. At 140 MHz the new layout draws
0.32 mW more than release 1.2, with 2,603 more placed cells and 0.40 m more
signal wire. The goal of 38.0 mW is met with
0.52 mW to spare.

The port groups' slack, which the integration notes give in full (Release
1.3), rose at the bins by 0.32 ns and at the reports by 0.39 ns at the slow
corner, although the period is 0.89 ns shorter, and fell at the west inputs
by 0.61 ns and at the AXI ports by 1.68 ns, which keep most of their
budgets.

Open and not run
----------------

``views_check`` stays open with the traced cause at ``s_axi_rready``, and
``global_route_overflow`` with 2 tracks (``signoff/pending``). The extra DRC
rules were not run, the SRAMs are black boxes in DRC and LVS, and the views
are checked in the functional mode at the slow and fast corners only, as
for the earlier releases. Power at 140 MHz was measured on the working
build H9, whose layout is F10's.
