Jet-NWL own sign-off checks
===========================

Jet-NWL is signed off by the installed ``signoff`` command, configured in
``signoff/``. A few targets of the requirements are outside what that command
measures, and the project checks them with scripts of its own in ``scripts/``:
a scan shift through every chain of the netlist, a four-state simulation of the
reset, the clock skew and insertion delay at the port registers, the DC
current density of the supply grid, and the layers left to the chip. The utilization of the floorplan is held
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
     - ``scan-shift``, ``reset-x``, ``clock-skew``, ``current-density``,
       ``utilization`` and ``top-layers``, each to its end, and fails if any
       of them failed
   * - ``make signoff-own-cases``
     - each script on its spoiled inputs, and passes only if every one of
       them fails with the expected line
   * - ``make signoff``
     - the sign-off command in full (``signoff run signoff/jet_nwl.toml -j 8
       --out build/signoff/full``), then ``signoff-own`` on the final
       netlist with the sign-off run's slow-corner SPEF, once the flow has
       built the GDS of the ECO stage and the views, with the unit
       testbenches running beside; ``SIGNOFF_ARGS=--record`` renews
       ``runs/signoff.csv``, which the sign-off command's ``record`` check
       compares later runs with

On main, ``make signoff`` signs off one layout, with
``signoff/jet_nwl.toml``. At commit 5bea48d (release 1.1) it also signs off
revision 1's metal-only layout with its own configuration
(``signoff/jet_nwl_rev1.toml``), and runs ``signoff-own`` and the unit
testbenches on that layout and its patched sources as well (Jet-NWL runs,
F7).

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
     - ``build/flow/final/jet_nwl.def``, no SPEF, and under ``make signoff``
       ``build/signoff/full/parasitics/slow_1p08V_125C.spef``
     - ``clock-skew``
   * - ``CURRENT_DEF``, ``CURRENT_DIR``
     - ``build/flow/final/jet_nwl.def``, ``build/signoff/full/ir``
     - ``current-density``
   * - ``UTILIZATION_DEF``
     - ``build/flow/place/jet_nwl.def``
     - ``utilization``
   * - ``TOP_LAYERS_GDS``, ``TOP_LAYERS_LEF``
     - ``build/flow/eco/jet_nwl.gds``, ``views/jet_nwl.lef``
     - ``top-layers``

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

The script then traces ``scan_en`` through the netlist's buffers, inverters
and delay cells. Every scan flip-flop's ``SCE`` and every clock gate's test
enable must be reached with the enable's own polarity, no net of the tree may
drive more than eight pins, and nothing but buffers and test enables may hang
on it. A third spoiled case ties one flip-flop's ``SCE`` low, and the check
must name one test enable that is not on the tree.

Results on the final netlist of run L3 (commit 6285ad6), in about 30 seconds:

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
flip-flops, in 1,609 shift cycles. ``scan_en`` reaches the 10,813 flip-flops
and 169 clock gates through 2,074 buffers and inverters in 24 levels, with no
driver above eight loads.

The simulation has no delays, so it shows connection and order, not shift
timing, which sign-off times in the ``shift`` mode. Both clocks are driven in
phase, so a chain that changes clock would still shift here. The floorplan
check finds that case from the netlist.

Reset
-----

``scripts/reset_x.py`` runs the RTL in the four-state simulator with the kit's
Verilog models of the clock gate and the SRAMs. Registers and memories start
unknown. The testbench, ``scripts/reset_x_tb.sv``, runs ``clk`` at 7.142 ns
and ``aclk`` at 14.284 ns with rising edges aligned, the periods of the
140 MHz grade. The run has no delays, so the period does not change its
outcome at 160 MHz. The testbench asserts ``rst_n`` and ``aresetn`` together
at time zero, holds them for 16 ``clk`` cycles and releases them. It then
sends a sample every nine cycles with the capture enable dropped for ten
cycles, toggles ``rpt_ready`` at random, and makes three AXI writes
(``CONTROL``, ``PEAK_THRESHOLD``, ``CARRIER_CFG0``) and six reads, one of
them to an unused address, for 800 cycles in all.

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

Under ``make signoff`` the check reads the slow-corner SPEF that the sign-off
run extracted. On run L3 with the parasitics of run F2:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
     - Insertion delay (ns)
   * - ``clk``
     - 225
     - 1.840 (``u_report.rpt_data[15]``)
     - 1.580 (``u_bist.addr_q[1]``)
     - 0.260
     - 1.840
   * - ``aclk``
     - 97
     - 1.608 (``u_regs.read_word[9]``)
     - 1.580 (``u_regs.g_carrier[3].g_present.toggle_q``)
     - 0.028
     - 1.608

With wires estimated from placement instead, the same layout gives 0.273 and
2.093 ns for ``clk`` and 0.036 and 1.797 ns for ``aclk``.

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

On run L3, with the currents of sign-off run F2 at 37.7 mW (typical corner,
the workload's activity, both nets fed over their TopMetal1 pins):

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst use
     - Current / limit (mA)
     - Place (um)
   * - Metal1 rail, 0.44 um
     - 15.8%
     - 0.0697 / 0.44
     - ``VDD`` at (1,327.9, 279.7)
   * - Via1 to Via4, two cuts
     - 5.3%
     - 0.0423 / 0.8
     - ``VSS`` stack at (1,243.6, 275.9)
   * - Metal4, SRAM supply pins
     - 0.3%
     - 0.0171 / 5.62
     - ``VSS`` at (440.2, 414.9)
   * - Metal5 strap, 2 um
     - 0.5%
     - 0.022 / 4.0
     - ``VDD`` at (2,039.7, 1,258.7)
   * - TopVia1, two cuts
     - 1.5%
     - 0.0423 / 2.8
     - ``VSS`` at (1,243.6, 275.9)
   * - TopMetal1 strap, 8 um
     - 0.0%
     -
     - fed along its whole length as a pin

The 415,313 resistors of ``VDD`` and 400,354 of ``VSS`` are all matched to a
wire or one of the 21,215 and 20,429 vias of the layout. An earlier estimate on
the placed design, with OpenROAD's default activity at 136 mW, had put the
Metal1 rail beside a via stack at 104.7%. The sign-off power is 3.6 times
lower, so the grid has that margin against a busier workload.

Utilization
-----------

``make utilization`` runs ``scripts/check_floorplan.py`` on the placed DEF.
Its outline group holds the synthesized cells, with every flip-flop counted as
its scan twin, and the macros to 53% of the core within 0.5%. On run L3 they
fill 52.9% of the core, and 54.7% after placement.

Layers left to the chip
-----------------------

TopVia2 and TopMetal2 belong to the chip (the requirements, Layers), and the
chip fills TopMetal2 over the block to the kit's global density rules TM2.c and
TM2.d. Those rules are judged on the chip's whole die, so the block's sign-off
runs no density deck. ``make top-layers`` (``scripts/check_top_layers.py``)
checks the block's side of the requirement. It fails if the GDS has any shape
on TopVia2 or TopMetal2, in the top cell or below it, or if the LEF abstract
puts either layer in a pin or the obstruction, so that the chip can draw and
fill both over the block. On the
layout of run L4 after its ECO stage it finds no shape on either layer and an
abstract on Metal1 to TopMetal1 only, in 7 s.

Seen to fail
------------

``make signoff-own-cases`` makes each bad input and expects the failure. The
figures are from the placed netlist of run L3 (commit 6285ad6), in 49 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - scan shift
     - the 5,000th scan input of the netlist tied low
       (``tests/cases/checks/spoil_scan.py --cut``)
     - chain 2 passes its first known bit after 475 cycles and then a wrong
       bit; 9,806 flip-flops on the chains against 10,813
   * - scan shift
     - the 2,000th and 9,000th scan inputs exchanged (``--swap``)
     - chains 2 and 6 each carry the other's pattern
   * - scan shift
     - the 7,000th scan enable tied low (``--tie-enable``)
     - one of 10,982 test enables is not on the ``scan_en`` tree
   * - reset
     - ``nwl_axi_regs`` without the reset of ``aw_held``
       (``tests/cases/checks/axi_no_reset.sed``)
     - ``s_axi_awready`` unknown, 2,364 unknown samples of 12,639, no write
       answered
   * - clock skew
     - the placed DEF, which has no clock tree
     - ``clk`` port drives 966 pins; nothing is measured
   * - current density
     - ``tests/cases/checks/current_over`` on ``tests/cases/checks/grid.def``
     - Metal1 113.6%, Via2 112.5%
   * - current density
     - ``current_garbled``, a row cut short
     - the row is named and not read
   * - current density
     - a folder without ``VDD.current.csv``
     - the missing file is named
   * - layers
     - a small GDS with one TopMetal2 square
       (``tests/cases/checks/topmetal2_gds.py``) and the LEF abstract with a
       TopMetal2 obstruction (``tests/cases/checks/lef_topmetal2.sed``)
     - one TopMetal2 shape in the GDS, and TopMetal2 in the obstruction
   * - all five
     - a missing input file
     - the missing file is named

The good inputs pass: the netlist, the RTL and the routed layout as above, and
``tests/cases/checks/current_good`` at 45.5% on Metal1 and 50% on each via
stack.

Hand-off views
--------------

``make check-views`` times the block as chip integration sees it, through the
LEF abstract and one Liberty model at a time. ``scripts/check_views.tcl`` runs
in OpenROAD, once with ``jet_nwl_slow.lib`` and the platform's slow cells and once
with ``jet_nwl_fast.lib`` and the fast cells. It first requires that every
signal pin of the LEF has a pin of the same direction in the model and the
reverse. It then writes a wrapper netlist into ``build/viewcheck/`` that holds
the block alone, with a top port for each of its pins, and times it with the
chip around it as the functional constraints describe it.

The wrapper's clocks are propagated, because OpenSTA takes the model's own
clock tree out of its arcs when the clock at the block is ideal. The clock
pins are driven by ``sg13g2_buf_8``, the other inputs by ``sg13g2_buf_4``, and
each output carries 12 fF. ``test_mode`` and ``scan_en`` are held at 0, and
``rst_n`` and ``aresetn`` are left untimed. Each port with a budget (Jet-NWL
integration notes, Port budgets) gets an input or output delay of its budget
plus sign-off's mean clock arrival at the port registers. An input counts from
that arrival raised by 5% for setup and lowered by 5% for hold. An output
counts from the arrival on the side of its own data, raised for setup and
lowered for hold, because sign-off times an output's reference pin that way.

Cell delays are derated by 5% early and late, and checks are not. The model
writer derates the data and clock shares of the models' setup and hold arcs,
but writes their clock-to-output arcs at nominal, so this counts every derate
once.

For each port the script reads sign-off's slack from the ``sta.tsv`` of the
sign-off run (``VIEWS_CHECK_SIGNOFF``), where an output is an endpoint of its
own and an input is the start of the worst path to its register. Because
that file keeps one path for each register, an input's figure comes only from
the registers whose worst path starts at the port. It can be less pessimistic
than the port's own worst path (``s_axi_arvalid`` in hold, 0.620 ns recorded
against 0.587 ns to ``u_regs.read_word[3]``). The model's figure is the
setup or hold constraint at an input and the clock-to-output delay at an
output, counted from the clock source behind the driving cell.
Sign-off's figure is the model figure that would give sign-off's slack against
the same budget, so the difference of the figures is the difference of the
slacks. The script fails on a negative wrapper slack, on a pin of one view
that the other lacks, on a port that one side times and the other does not,
on an input that it cannot read, and on a difference above 0.05 ns at any
port.

The tolerance is the hold uncertainty of the constraints. A model whose hold
figure is off by more than that can let the chip close hold at a port on the
model and miss it in the block's sign-off, and a setup error of that size is
2% of the 2.45 ns left to the block at the east edge at 160 MHz.

Results on the committed views of L4 against sign-off run F3 (run V5), in
5 s for both corners. The slacks are the worst of the group, the figures are the group's
worst, and the difference is the largest at any one port of the group. A
positive difference means that the model is the more pessimistic, except at an
output in hold, where the sign is turned.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Check
     - Wrapper slack (ns)
     - F3 slack (ns)
     - Model figure (ns)
     - F3 figure (ns)
     - Difference (ns)
   * - ``in_*``
     - slow
     - setup
     - 2.139
     - 2.114
     - -0.037
     - -0.012
     - -0.025
   * - ``in_*``
     - slow
     - hold
     - 0.351
     - 0.337
     - 1.202
     - 1.216
     - -0.034
   * - ``bin_*``
     - slow
     - setup
     - 2.020
     - 2.042
     - 2.999
     - 2.977
     - 0.024
   * - ``bin_*``
     - slow
     - hold
     - 0.800
     - 0.776
     - 2.368
     - 2.343
     - 0.025
   * - ``rpt_*``
     - slow
     - setup
     - 1.238
     - 1.215
     - 2.770
     - 2.747
     - 0.024
   * - ``rpt_*``
     - slow
     - hold
     - 0.425
     - 0.401
     - 0.926
     - 0.913
     - 0.025
   * - ``s_axi_*``
     - slow
     - setup
     - 5.760
     - 5.760
     - 2.579
     - 2.579
     - 0.030
   * - ``s_axi_*``
     - slow
     - hold
     - 0.276
     - 0.268
     - 1.166
     - 1.174
     - 0.061
   * - ``bist_*``
     - slow
     - setup
     - 1.789
     - 1.813
     - 3.230
     - 3.206
     - -0.025
   * - ``bist_*``
     - slow
     - hold
     - 0.368
     - 0.388
     - 1.128
     - 1.130
     - 0.025
   * - ``scan_*``
     - slow
     - setup
     - 1.488
     - 1.510
     - 3.664
     - 3.664
     - -0.025
   * - ``scan_*``
     - slow
     - hold
     - 0.370
     - 0.390
     - 1.050
     - 1.088
     - -0.038
   * - ``in_*``
     - fast
     - setup
     - 3.161
     - 3.148
     - -0.125
     - -0.112
     - -0.013
   * - ``in_*``
     - fast
     - hold
     - 0.098
     - 0.091
     - 0.530
     - 0.538
     - -0.015
   * - ``bin_*``
     - fast
     - setup
     - 2.857
     - 2.869
     - 1.204
     - 1.192
     - 0.014
   * - ``bin_*``
     - fast
     - hold
     - 0.262
     - 0.248
     - 0.962
     - 0.949
     - 0.014
   * - ``rpt_*``
     - fast
     - setup
     - 2.554
     - 2.543
     - 1.155
     - 1.142
     - 0.013
   * - ``rpt_*``
     - fast
     - hold
     - 0.154
     - 0.163
     - 0.442
     - 0.432
     - 0.013
   * - ``s_axi_*``
     - fast
     - setup
     - 6.930
     - 6.930
     - 1.041
     - 1.041
     - 0.008
   * - ``s_axi_*``
     - fast
     - hold
     - 0.068
     - 0.064
     - 0.512
     - 0.515
     - 0.019
   * - ``bist_*``
     - fast
     - setup
     - 2.789
     - 2.802
     - 1.272
     - 1.259
     - -0.013
   * - ``bist_*``
     - fast
     - hold
     - 0.116
     - 0.123
     - 0.498
     - 0.501
     - 0.013
   * - ``scan_*``
     - fast
     - setup
     - 2.654
     - 2.666
     - 1.417
     - 1.417
     - 0.018
   * - ``scan_*``
     - fast
     - hold
     - 0.116
     - 0.128
     - 0.480
     - 0.484
     - -0.021

The wrapper meets every budget at both corners, and the check fails on one
group check, ``s_axi_*`` in hold at the slow corner, by 0.061 ns at
``s_axi_arvalid``. About half of that is the reference, since F3 names another
register for that port than its worst hold path, and the rest comes from the
router's timer on ``sg13g2_a22oi_1`` and the model's lumped pin load. The
models are written from the cell library that the flow and sign-off use, the
platform's copy (revision 0.1.3). Models from the kit's newer copy (revision
0.1.4), as in runs V1 to V3, failed five group checks, by up to 0.094 ns.

Twenty address inputs (``s_axi_araddr[11:2]`` and ``s_axi_awaddr[11:2]``) in
setup and ``s_axi_awvalid`` in hold are not compared, because F3 names another
start at their registers. Their wrapper slacks are checked. The two low
address bits of each AXI address and ``s_axi_bresp`` and ``s_axi_rresp`` are
untimed in the models and in F3. Only the ``func`` mode is checked, and the
models are not compared with a chip-level run.

``make check-views-cases`` makes the check fail three ways: a slow model
without ``rpt_valid`` (``tests/cases/views/drop_rpt_valid.sed``) is named as
``LEF pin rpt_valid has no pin in the Liberty model``, the fast model timed
against the slow corner's sign-off differs by 1.723 ns at ``bin_i[1]``, and a
missing model file is named.
