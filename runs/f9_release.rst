F9 and R5, release 1.2
======================

Release 1.2 is commit 078957c: revision 1 in a new layout of all layers, with
the clock gates of design review R17 and the flow settings of P7 to P12. It
was cloned into an empty folder beside the project's checkout, so that the
sign-off command compared the locked limits and the locked testbench, and
there ``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from
synthesis, wrote the views and ran the sign-off command, the project's own
checks and the unit testbenches (F9). The ``--release`` run R5 followed on
the same build. The working build of the same commit gave the same DEF,
netlist and models byte for byte, and its sign-off run F8 (``--only
power,slack,clocks``) the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - F8
     - ``signoff run --only power,slack,clocks``, working build, four threads
     - power 32.482 mW; setup +0.209 ns, hold +0.054 ns; clocks 16 of 16
   * - F9
     - ``make signoff SIGNOFF_ARGS=--record`` in the clean clone: flow from
       synthesis through the ECO stage, views, full sign-off on eight
       threads, own checks and unit testbenches, 58 minutes
     - SIGNOFF PASS, 31 checks pass, lock 3 of 3, rebuilt 3 of 3, goals 5 of
       5 with power 32.482 mW; own checks and the five unit testbenches
       pass
   * - R5
     - ``signoff run --release``, eight threads, 43 minutes
     - SIGNOFF PASS, 32 checks pass, lock 3 of 3, goals 5 of 5, record 19
       of 19
   * - V8
     - ``make check-views`` on the models of F9 against F9's sign-off timing
     - 23 of 24 port groups within 0.05 ns of sign-off at each corner; the
       ``s_axi_*`` hold group's worst port slack 0.301 ns in the model
       against 0.291 ns in sign-off, but 0.431 ns apart at
       ``s_axi_arvalid`` (slow) and 0.165 ns (fast)
   * - D3
     - the kit's density deck on the GDS of F8, two threads, 21 minutes
     - TM2.c only, as on every earlier layout; Metal2 36.56% against its
       minimum of 35%
   * - C2
     - ``.ci/run`` on a clean clone of 078957c
     - 7 of 7 targets in 980 s; mutants 27 of 30 and 17 of 20

The project's own checks in F9, on the final netlist and sign-off's
slow-corner parasitics and currents:

::

  scan: 10 of 10 passed in 1609 shift cycles
  PASS scan: enable tree, 10813 flip-flops and 187 clock gates behind 2127 buffers in 26 levels, fanout at most 8
  reset: 4 of 4 passed, 0 report words seen
  PASS clock: clk: skew 0.240 ns, at most 0.600
  PASS clock: clk: insertion delay 1.900 ns, at most 2.700
  PASS clock: aclk: skew 0.054 ns, at most 0.600
  PASS clock: aclk: insertion delay 1.930 ns, at most 2.700
  PASS current: Metal1 worst 12.0%, 0.05275 of 0.44 mA, VSS (2250.82, 895.86) to (2252.05, 895.86), 0.44 um wide
  PASS utilization: synthesized cells with scan flip-flops and macros fill 0.529 of the core, target 0.53
  PASS layers: the LEF abstract leaves TopMetal2 free

Before and after
----------------

P6 is the same sources on release 1.1's flow with the outline held
(``runs/p6_power.rst``). Power is sign-off's, at the typical corner on the
workload run, and the groups are those of ``make power-breakdown``. Setup and
hold are sign-off's worst slack, skew and insertion the project's own clock
check at the ``clk`` port registers, and the cell figures ``make
layout-figures`` on the layout after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - Release 1.2
   * - power
     - 38.013 mW
     - 32.482 mW
   * - clock tree buffers
     - 8.560 mW
     - 5.379 mW
   * - clock gates
     - 0.398 mW
     - 0.438 mW
   * - flip-flop clock pins
     - 11.022 mW
     - 8.627 mW
   * - flip-flop internal
     - 6.215 mW
     - 6.071 mW
   * - combinational
     - 6.253 mW
     - 6.498 mW
   * - SRAM macros
     - 3.687 mW
     - 3.696 mW
   * - repair buffers
     - 1.817 mW
     - 1.699 mW
   * - hold buffers
     - 0.043 mW
     - 0.057 mW
   * - leakage
     - 0.018 mW
     - 0.017 mW
   * - cells after synthesis
     - 65,146, 169 clock gates
     - 64,395, 187 clock gates
   * - placed cells, without fill, decap, antenna and tie cells
     - 75,375
     - 74,620
   * - cell area, without the SRAMs
     - 1,306,261 um2
     - 1,290,247 um2
   * - buffers and inverters off the clock tree
     - 17,799
     - 17,308
   * - clock tree buffers and inverters
     - 2,138
     - 2,143
   * - clock tree levels, gates included
     - 10
     - 8
   * - signal wire length
     - 4.708 m
     - 4.511 m
   * - setup, slow corner
     - +0.038 ns
     - +0.209 ns
   * - hold, fast corner
     - +0.058 ns
     - +0.054 ns
   * - ``clk`` skew and insertion at the port registers
     - 0.239 ns, 1.948 ns
     - 0.240 ns, 1.900 ns
   * - ``aclk`` skew and insertion at the port registers
     - 0.103 ns, 1.728 ns
     - 0.054 ns, 1.930 ns
   * - clock slew at the registers, typical corner
     - 63 ps
     - 120 ps

By unit, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - P6
     - Release 1.2
   * - ``u_corr``
     - 12.580
     - 11.328
   * - ``u_pfb``
     - 7.933
     - 7.218
   * - ``u_mixer``
     - 3.773
     - 2.901
   * - clock trunk
     - 3.204
     - 2.017
   * - ``u_fft``
     - 2.426
     - 2.252
   * - ``u_hist0``, ``u_hist1``
     - 2.256
     - 2.292
   * - ``u_sss_unit``
     - 1.399
     - 0.759
   * - ``u_loop``
     - 0.809
     - 0.502
   * - ``u_ctx``
     - 0.756
     - 0.757
   * - ``u_bist``
     - 0.738
     - 0.632
   * - all others
     - 2.13
     - 1.82

The clock tree buffers and the registers' clock pins gave 5.6 of the
5.5 mW, and the rest moved by a few tenths either way. The combinational
power rose by 0.25 mW, the logic of the new enables among it. The SRAMs draw
what they did, since their accesses did not change.

What moved at the ports
-----------------------

The views check times the models in a wrapper of registers against the port
budgets. Release 1.1's models and those of release 1.2, at each group's worst
port, in ns of slack:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - 1.1, slow
     - 1.2, slow
     - 1.1, fast
     - 1.2, fast
   * - ``in_*``
     - setup
     - 1.964
     - 2.526
     - 3.089
     - 3.237
   * - ``in_*``
     - hold
     - 0.509
     - 0.342
     - 0.164
     - 0.092
   * - ``bin_*``
     - setup
     - 2.194
     - 0.892
     - 2.929
     - 2.491
   * - ``bin_*``
     - hold
     - 0.642
     - 1.063
     - 0.196
     - 0.372
   * - ``rpt_*``
     - setup
     - 1.062
     - 0.520
     - 2.482
     - 2.221
   * - ``rpt_*``
     - hold
     - 0.267
     - 0.907
     - 0.112
     - 0.314
   * - ``s_axi_*``
     - setup
     - 5.371
     - 5.555
     - 6.822
     - 6.835
   * - ``s_axi_*``
     - hold
     - 0.059
     - 0.301
     - 0.043
     - 0.079
   * - ``bist_*``
     - setup
     - 1.963
     - 1.328
     - 2.814
     - 2.624
   * - ``bist_*``
     - hold
     - 0.524
     - 0.305
     - 0.155
     - 0.082
   * - ``scan_*``
     - setup
     - 1.662
     - 1.525
     - 2.726
     - 2.652
   * - ``scan_*``
     - hold
     - 0.528
     - 0.272
     - 0.171
     - 0.059

Every group keeps positive slack at both corners. The outputs leave later,
by up to 1.3 ns on the bins at the slow corner, although the insertion at
the port registers fell a little. That cause was not traced further. The
chip must take the new models.

Open and not run
----------------

``views_check`` stays open with the new figure (``signoff/pending``). The
extra DRC rules were not run, the SRAMs are black boxes in DRC and LVS, and
the views are checked in the functional mode at the slow and fast corners
only, as for the earlier releases.
