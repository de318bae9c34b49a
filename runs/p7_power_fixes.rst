P7 to P12, power fixes
======================

The fixes chosen from the breakdown of P6 were judged at placement and after
the clock tree with ``make power-place`` and ``make power-cts``, which play
the whole workload's port activity through the saved stage at the typical
corner, and the ones that paid were carried to the ECO stage and measured by
the sign-off command. P7 to P10 are trials of the flow on P6's netlist, each
started from the stage before the change. P11 and P12 add the clock gates of
design review R17 (commit 30aee33) and start from synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed (mW)
     - Clock tree (mW)
     - Total (mW)
     - Setup (ns)
     - Global route (mW)
     - Setup (ns)
   * - P6
     - release 1.1's flow, outline held
     - 25.7
     - 9.26
     - 33.7
     - +0.101
     - not run
     - +0.220
   * - P7
     - placement priced on the workload's power, registers lined up by
       their clocks
     - 25.6
     - 8.20
     - 32.5
     - +0.103
     - 32.3
     - +0.153
   * - P8
     - P7 and leaves aimed at 150 ps
     - 25.6
     - 7.19
     - 31.4
     - -0.274
     - 31.1
     - +0.228
   * - P9
     - P7 and leaves aimed at 120 ps
     - 25.6
     - 7.34
     - 31.6
     - +0.112
     - 31.3
     - +0.238
   * - P10
     - P7 and leaves aimed at 180 ps
     - 25.6
     - 6.67
     - 31.0
     - +0.058
     - 30.7
     - +0.223

The clock tree column is the clock group of the report after the tree, whose
total it is part of. Setup is the flow's worst slack at the slow corner after
each stage's repair. Placement alone changed little, since its clocks are
ideal there, and the gain of P7 shows once the trees are built: the registers
of each gate now stand together, so the trees behind the gates are shorter.
The slower aim lets the tree builder drive the same leaves with fewer and
smaller buffers. P8's miss after the tree was on the reset ports'
``set_max_delay`` paths into the synchronizers, which the repair on the
global routes mended.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Clock slew at typical (ps)
   * - P6
     - release 1.1's flow on revision 1, outline held
     - 38.013
     - +0.037
     - +0.058
     - not run
   * - P9
     - P9's flow to the ECO stage
     - 35.920
     - +0.163
     - +0.057
     - 78
   * - P11
     - the clock gates of R17 on P9's flow
     - 32.983
     - -0.053
     - +0.058
     - not run
   * - P12
     - the clock gates of R17 on P10's flow
     - 32.404
     - -0.025
     - +0.068
     - 116

Power is sign-off's ``power`` check alone
(``signoff run signoff/jet_nwl.toml --only power`` with ``-D layout=`` the
run's folder), and setup and hold are the ECO report's on sign-off's
parasitics, for P12 sign-off's ``slack`` check. P9's ``slack``, ``clocks``
and ``electrical`` checks passed, and P12's ``clocks`` check passed. The
flow fixes alone took 2.09 mW (5.5%) off P6, mostly from the clock tree
buffers (8.56 to 6.69 mW), and the clock gates took about 2.9 mW more.

P11 and P12 missed setup at the slow corner, P12 by 0.025 ns on three
endpoints:

::

  fail setup/func/slow_1p08V_125C: -0.025477 ns (at least 0),
    u_regs.gains[5]$_DFFE_PP_/Q to u_loop.work_ctx[66]$_DFFE_PP_/D;
    3 of 22831 endpoints miss, by 0.03574 ns in all

That path crosses from ``aclk`` to ``clk`` and ends in three hold buffers
(0.56 ns). Both had met at global routing. The repairs after the tree and on
the global routes had no setup margin, and with the placer's setting to give
spare slack to power they left every path at its target, so the routed wires
took the last 0.03 to 0.05 ns. The ECO stage's repair by sizing alone could
not mend them, and its report still said that every endpoint had met. The
flow's repairs now keep 0.1 ns of setup in hand (``SETUP_SLACK_MARGIN``),
and the ECO report says so when the repair leaves a miss. The leaves aim at
180 ps, as in P10 and P12, which gave 116 ps at the typical corner against
sign-off's 150 ps.
