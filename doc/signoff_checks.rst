Jet-NWL own sign-off checks
===========================

Jet-NWL is signed off by the installed ``signoff`` command, configured in
``signoff/``. A few targets of the requirements are outside what that command
measures, and the project checks them with scripts of its own in ``scripts/``:
a scan shift through every chain of the netlist, a four-state simulation of the
reset, the clock skew and insertion delay at the port registers, and the DC
current density of the supply grid. The utilization of the floorplan is held
by the floorplan check (Jet-NWL flow, Checks), which these targets call as it
is.

Every script prints one ``PASS`` or ``FAIL`` line per item and exits non-zero
on any failure. A script that cannot run fails too: a missing input, a line
that it cannot read, a tool that crashes or exits with an error, or a
simulation that times out or ends without its closing line.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make signoff-own``
     - ``scan-shift``, ``reset-x``, ``clock-skew``, ``current-density`` and
       ``utilization``, each to its end, and fails if any of them failed
   * - ``make signoff-own-cases``
     - each script on its spoiled inputs, and passes only if every one of
       them fails with the expected line
   * - ``make signoff``
     - the sign-off command in full (``signoff run signoff/jet_nwl.toml -j 8
       --out build/signoff/full``), then ``signoff-own`` on the final
       netlist, after the flow has built the final GDS

The inputs are make variables, so that the checks follow the flow's stages.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``SCAN_NETLIST``
     - ``build/flow/place/jet_nwl.v``, the final netlist under ``make
       signoff``
     - ``scan-shift``
   * - ``CLOCK_DEF``, ``CLOCK_SPEF``
     - ``build/flow/final/jet_nwl.def``, no SPEF
     - ``clock-skew``
   * - ``CURRENT_DEF``, ``CURRENT_DIR``
     - ``build/flow/final/jet_nwl.def``, ``build/signoff/full/ir``
     - ``current-density``
   * - ``UTILIZATION_DEF``
     - ``build/flow/place/jet_nwl.def``
     - ``utilization``

Outputs go to ``build/checks/``. The simulator and OpenROAD run on two
threads (``CHECK_THREADS``).

Scan shift
----------

``scripts/scan_shift.py`` simulates the stitched netlist in the ``shift``
mode. The cell models are written by Yosys from the kit's slow Liberty, which
gives each flip-flop non-blocking assignments, so that a clock edge that
reaches some flip-flops through a clock gate or a buffer a delta later loses
no bit. The Liberty describes ``sg13g2_slgcp_1`` by a state table that the
model writer leaves out, and ``scripts/sim_clock_gate.v`` stands in for it.
The SRAMs are empty modules with their Liberty pins.

The testbench, ``scripts/scan_shift_tb.sv``, holds ``test_mode`` and
``scan_en`` at 1, both resets released and every other input at 0, and runs
both clock pins together at 20 ns. It shifts a pseudo-random stream of its own
into each ``scan_in[k]``. Every flip-flop starts unknown, so the first known
bit at ``scan_out[k]`` is the first bit shifted in, and the cycle at which it
appears is the chain's length. The next 128 bits must then match the stream of
the same chain at that delay. The script also counts the scan flip-flops of the
netlist, and the lengths of the eight chains must add up to that count, so a
flip-flop that a broken chain skips is found.

Results on the placed netlist of commit 883f4ca, in about 5 seconds:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 (``aclk``)
   * - Length
     - 1,482
     - 1,481
     - 1,482
     - 1,481
     - 1,482
     - 1,481
     - 1,481
     - 443

All eight chains shift their pattern, and together they hold all 10,813 scan
flip-flops, in 1,609 shift cycles.

The simulation has no delays, so it shows connection and order, not shift
timing, which sign-off times in the ``shift`` mode. Both clocks are driven in
phase, so a chain that changes clock would still shift here. The floorplan
check finds that case from the netlist.

Reset
-----

``scripts/reset_x.py`` runs the RTL in the four-state simulator with the kit's
Verilog models of the clock gate and the SRAMs. Registers and memories start
unknown. The testbench, ``scripts/reset_x_tb.sv``, runs ``clk`` at 7.142 ns
and ``aclk`` at 14.284 ns with rising edges aligned, asserts ``rst_n`` and
``aresetn`` together at time zero, holds them for 16 ``clk`` cycles and
releases them. It then sends a sample every nine cycles with the capture
enable dropped for ten cycles, toggles ``rpt_ready`` at random, and makes
three AXI writes (``CONTROL``, ``PEAK_THRESHOLD``, ``CARRIER_CFG0``) and six
reads, one of them to an unused address, for 800 cycles in all.

From the fourth ``aclk`` edge of the reset on, every falling edge of ``clk``
checks that each one-bit output is 0 or 1: ``bin_valid``, ``rpt_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid`` and ``scan_out[7:0]``. The data of a valid must be known
while it is high: ``bin_index``, ``bin_i`` and ``bin_q`` with ``bin_valid``,
``rpt_data`` with ``rpt_valid``, ``s_axi_bresp`` with ``s_axi_bvalid``, and
``s_axi_rdata`` and ``s_axi_rresp`` with ``s_axi_rvalid``. Every AXI
transfer must be answered, and at least one bin must be seen.

On the RTL, 12,645 output samples over 816 cycles held no unknown, with 160
bins, three write responses and six reads. No report word is produced in so
short a run, so ``rpt_data`` is not checked. ``bist_rdata`` has no valid and is
not checked either.

Clock skew and insertion delay
------------------------------

``scripts/port_clock_skew.tcl`` runs in OpenROAD on a DEF with a built clock
tree, at the slow corner, with the functional constraints and clocks
propagated. It reads the SPEF named by ``CLOCK_SPEF``, or else estimates the
wires from placement with the platform's layer values.

The port registers are the flip-flops that an input reaches at a data pin, or
whose output reaches an output, through combinational arcs of the Liberty
alone. The clocks, the resets and the mode pins (``test_mode``, ``scan_en``)
are left out, since no port budget applies to them. Each port register's clock
pin is traced back to its clock port, and the arrival of the rising edge there
is read without the 5% derates of the constraints, so that the figures belong
to the tree. The insertion delay is the latest arrival, timed from the clock
source, so it includes the driving cell that the constraints put ahead of the
clock pin (0.15 to 0.17 ns on the trees measured). For each clock the script
reports the latest and earliest arrival and fails on a skew over 0.6 ns or an
insertion delay over 2.7 ns (the requirements, Targets). The sign-off command's
``clocks`` check holds the same registers to their mean arrival, which is a
different limit.

A layout without a tree would give small, meaningless arrivals, so the check
first requires that each clock port drive at most eight pins and that every
port register have at least one cell ahead of it. It fails otherwise and
measures nothing.

The flow has no clock tree yet. The figures below are from a trial tree built
on the placed DEF by a plain ``clock_tree_synthesis`` (clusters of eight, no
skew target), with wires estimated from placement. They are estimates and not
the flow's tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
     - Insertion delay (ns)
   * - ``clk``
     - 223
     - 2.204 (``u_input.smp_q[7]``)
     - 1.786 (``u_report.rpt_data[42]``)
     - 0.419
     - 2.204
   * - ``aclk``
     - 98
     - 1.558 (``u_regs.s_axi_rdata[28]``)
     - 1.309 (``u_regs.read_word[2]``)
     - 0.249
     - 1.558

On the trial tree the latest ``aclk`` port register is clocked 0.65 ns before
the latest ``clk`` one, where the floorplan chapter plans the two trees
balanced. The script judges each clock alone and does not measure that
balance.

Current density
---------------

``scripts/check_current_density.py`` reads the ``VDD.current.csv`` and
``VSS.current.csv`` files that the sign-off command's ``ir`` check writes.
Each row is one resistor of the solver's grid model: two nodes, each with its
layer and position in um, and the current in amperes. A resistor between two
nodes of one layer is a wire segment. It is matched to the shape of the
layout that holds it (a special wire, a block supply pin, or a supply pin of a
placed SRAM) and divided by that shape's width across the segment. The solver
threads each rail through the pins of the cells on it, so rail current also
flows in short segments that end in a cell pin. Such a segment is judged by the
grid shape that it touches, and one that touches only cell pins by the
narrowest of them. A resistor between two layers belongs to a via of the cut
layer between them. The solver joins a via to the nearest nodes of both
layers, so every such resistor is given to the nearest via within 3 um, and a
via's current is the sum over its resistors.

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of
``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``: mA per um of width on
routing layers, and mA per cut on cut layers, which is how the kit states its
via limits. The script reports the worst use of each layer and cut layer, with
its place, and fails above 100%, on a row or a file that it cannot read, and on
any resistor that no shape or via of the layout holds.

No sign-off run of a routed layout exists yet. As an estimate, OpenROAD's grid
analysis was run on the placed DEF at the typical corner, with its default
activity (0.2 at the inputs) and both nets fed over all of their TopMetal1
pins. That gives 136 mW, against the 60 mW that the grid is sized for, and
concentrates it in the filter bank channel:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst use
     - Current / limit (mA)
     - Place (um)
   * - Metal1 rail, 0.44 um
     - 104.7%
     - 0.461 / 0.44
     - ``VSS`` at (245.7, 699.3), beside a via stack
   * - Via1 to Via4, two cuts
     - 88.6%
     - 0.709 / 0.8
     - ``VDD`` stack at (233.8, 695.5)
   * - Metal4, SRAM supply pins
     - 0.3%
     - 0.019 / 5.62
     - ``VSS``, ``u_hist0``
   * - Metal5 strap, 2 um
     - 3.1%
     - 0.122 / 4.0
     - ``VDD`` at (230.4, 695.5)
   * - TopVia1, two cuts
     - 21.7%
     - 0.608 / 2.8
     - ``VSS`` at (245.8, 699.3)
   * - TopMetal1 strap, 8 um
     - 0.0%
     -
     - fed along its whole length as a pin

The estimate is not a sign-off figure, since its power and its feed points are
not those of the sign-off run. It does show that the two-cut stacks from the
rails to TopMetal1, and the rail beside them, carry the grid's highest use.

Utilization
-----------

``make utilization`` runs ``scripts/check_floorplan.py`` on the placed DEF.
Its outline group holds the synthesized cells, with every flip-flop counted as
its scan twin, and the macros to 53% of the core within 0.5%.

Seen to fail
------------

``make signoff-own-cases`` makes each bad input and expects the failure. The
figures are from the placed netlist of commit 883f4ca.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - scan shift
     - the 5,000th scan input of the netlist tied low
       (``tests/cases/checks/spoil_scan.py --cut``)
     - chain 2 passes its first known bit after 854 cycles and then a wrong
       bit; 10,185 flip-flops on the chains against 10,813
   * - scan shift
     - the 2,000th and 9,000th scan inputs exchanged (``--swap``)
     - chains 2 and 3 each carry the other's pattern
   * - reset
     - ``nwl_axi_regs`` without the reset of ``aw_held``
       (``tests/cases/checks/axi_no_reset.sed``)
     - ``s_axi_awready`` unknown from cycle 21, 2,364 unknown samples, no
       write answered
   * - clock skew
     - the placed DEF, which has no clock tree
     - ``clk`` port drives 966 pins, ``aclk`` 63; nothing is measured
   * - clock skew
     - the trial tree against limits of 0.3 ns and 2.0 ns (run by hand)
     - ``clk`` skew 0.419 ns and insertion delay 2.204 ns fail
   * - current density
     - ``tests/cases/checks/current_over`` on ``tests/cases/checks/grid.def``
     - Metal1 113.6%, Via2 112.5%
   * - current density
     - ``current_garbled``, a row cut short
     - the row is named and not read
   * - current density
     - a folder without ``VDD.current.csv``
     - the missing file is named
   * - all four
     - a missing input file
     - the missing file is named

The good inputs pass: the netlist, the RTL and the trial tree as above, and
``tests/cases/checks/current_good`` at 45.5% on Metal1 and 50% on each via
stack.
