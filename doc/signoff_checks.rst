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
       ``ir-share``, ``utilization`` and ``top-layers``, each to its end, and
       fails if any of them failed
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
   * - ``IR_SHARE_DEF``
     - ``build/flow/eco/jet_nwl.def``
     - ``ir-share``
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

IR-drop share
-------------

The block's share of the static drop is 1% of the supply from its TopMetal1
pins to its cells and SRAMs (integration notes, IR-drop share), and the
chip's TopMetal2 straps feed those pins only where they cross them, at most
200 um apart (integration notes, TopVia2 connection). ``make ir-share``
judges the block fed in that way at the fewest crossings. ``scripts/ir_share.py
config`` reads the TopMetal1 straps of both nets from the layout's DEF and
writes a sign-off configuration that includes ``signoff/jet_nwl.toml``, names
a corner and puts one feed point on every strap every 200 um, the first
100 um from the strap's south end. The sign-off command's own power and drop
analysis then runs with it at the slow and at the typical corner (``--only
power,ir``, in ``build/signoff/ir_CORNER``), and ``scripts/ir_share.py check``
reads each run's drop on each net from its report and fails above 1%, on a
report without the ``ir`` check or its drop items, and on a layout without
straps of a net. The sign-off run itself keeps the locked bar of 2% on the
block fed over its whole pins.

On release 2.0's layout in the release run F11, and before it on N16, which
has the same straps, with 152 feed points on ``VDD`` and 146 on ``VSS``:

.. list-table::
   :header-rows: 1

   * - Run and corner
     - Power (mW)
     - ``VDD`` drop
     - ``VSS`` drop
   * - F11, slow, 1.08 V, 125 C
     - 27.232
     - 0.165% (1.79 mV)
     - 0.153% (1.66 mV)
   * - F11, typical, 1.20 V, 25 C
     - 32.298
     - 0.162% (1.94 mV)
     - 0.150% (1.81 mV)
   * - N16, slow
     - 27.405
     - 0.167% (1.80 mV)
     - 0.182% (1.97 mV)
   * - N16, typical
     - 32.512
     - 0.164% (1.96 mV)
     - 0.176% (2.11 mV)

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
   * - IR-drop share
     - ``tests/cases/checks/ir_no_figures.json``, a report whose ``ir`` check
       has no drop items
     - the missing drop figures are named
   * - IR-drop share
     - ``tests/cases/checks/ir_report.json``, the drop report of release 1.3's
       layout (0.245% on ``VDD``), against a share of 0.1%
     - ``VDD`` and ``VSS`` over the share, with their drops
   * - IR-drop share
     - ``tests/cases/checks/grid.def``, which has no ``VSS`` straps
     - no feed points are written, and the missing net is named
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
LEF abstract and one Liberty model at a time, and compares every port arc of
the model with the same path timed flat in the block's own netlist.
``scripts/check_views.tcl`` runs in OpenROAD in two sessions at each corner,
first on the netlist and then on the model, because one session holds one
design. The slow corner uses ``jet_nwl_slow.lib`` and the platform's slow
cells, and the fast corner ``jet_nwl_fast.lib`` and the fast cells.

The flat session reads the netlist after the ECO stage
(``VIEWS_CHECK_NETLIST``), the kit's SRAM views of the corner and sign-off's
parasitics of the same corner (``VIEWS_CHECK_PARASITICS``, by default the
``parasitics`` folder of the sign-off run that ``VIEWS_CHECK_SIGNOFF`` names).
It reads the functional constraints as sign-off does, with propagated clocks
and on-chip variation, and every port net that it times must have
parasitics. For each input it takes the worst setup path and the worst hold
path from the port, and for each output the worst late and early paths to
the port. Each path's figure, slack, start and end are written to
``flat_CORNER.tsv`` in the output folder (``VIEWS_CHECK_DIR``).

The model session first requires that every signal pin of the LEF has a pin
of the same direction in the model and the reverse. It then writes a wrapper
netlist that holds the block alone, with a top port for each of its pins,
and times it with the chip around it as the functional constraints describe
it.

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

Both sessions take a port's figure from its worst path in the same way. An
input's figure is its setup or hold time at the pin, counted from the clock
edge and the data arrival ahead of the driving cells, so that the flat figure
holds the clock tree and the data path inside the block as the model's arc
does. An output's figure is its arrival at the pin, which is its
clock-to-output time from the clock edge. The difference is the model's
figure less the flat one, with the sign turned at an output in hold, so a
positive difference means that the model is the more pessimistic. Every row
of the comparison names the register at the other end of the path, which is
the endpoint for an input and the start for an output, so that both figures
come from one path.

The model session fails on a negative wrapper slack, on a pin of one view
that the other lacks, on a port that the model times and the netlist does
not or the reverse, and on a difference above 0.05 ns at any port. It also
fails on an input that is missing or cannot be read, on a flat table of
another corner or of other clock periods, and when no port is compared.
Sign-off's ``sta.tsv`` (``VIEWS_CHECK_SIGNOFF``) gives the mean clock
arrivals and serves as a cross-check. Where it holds a path with the same
start and end, its slack is listed beside the flat slack, and a difference
above the tolerance is printed. Sign-off keeps one path for each endpoint,
so it names a port's register only where that register's worst path starts
at the port. The result rests on the flat timing alone.

The tolerance is the hold uncertainty of the constraints. A model whose hold
figure is off by more than that can let the chip close hold at a port on the
model and miss it in the block's sign-off, and a setup error of that size is
2% of the 2.45 ns left to the block at the east edge at 160 MHz.

The table gives the results on release 1.3's models, with the netlist after
the ECO stage of that layout and the parasitics and ``sta.tsv`` of sign-off
run ``h9_quick`` on it, in 3 minutes for both corners. Each group shows the
port of its largest difference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Check
     - Model figure (ns)
     - Flat figure (ns)
     - Difference (ns)
     - Port
     - Register
   * - ``in_*``
     - slow
     - setup
     - -0.881
     - -0.864
     - -0.017
     - ``in_i[0]``
     - ``u_input.smp_i[0]$_DFF_P_/D``
   * - ``in_*``
     - slow
     - hold
     - 1.182
     - 1.170
     - 0.012
     - ``in_capture_en``
     - ``u_input.capture_q$_DFF_PN0_/D``
   * - ``bin_*``
     - slow
     - setup
     - 2.519
     - 2.503
     - 0.016
     - ``bin_i[1]``
     - ``u_bin_out.bin_i[1]$_DFF_P_/Q``
   * - ``bin_*``
     - slow
     - hold
     - 2.282
     - 2.264
     - -0.018
     - ``bin_q[15]``
     - ``u_bin_out.bin_q[15]$_DFF_P_/Q``
   * - ``rpt_*``
     - slow
     - setup
     - 0.172
     - 0.189
     - -0.017
     - ``rpt_ready``
     - ``u_report.read_pointer[4]$_DFFE_PN0P_/D``
   * - ``rpt_*``
     - slow
     - hold
     - 2.244
     - 2.226
     - -0.018
     - ``rpt_data[5]``
     - ``u_report.rpt_data[5]$_DFF_P_/Q``
   * - ``s_axi_*``
     - slow
     - setup
     - -0.662
     - -0.663
     - 0.002
     - ``s_axi_wdata[3]``
     - ``u_regs.write_data[3]$_DFF_P_/D``
   * - ``s_axi_*``
     - slow
     - hold
     - 0.880
     - 0.842
     - 0.037
     - ``s_axi_awvalid``
     - ``u_regs.write_word[2]$_DFFE_PP_/D``
   * - ``bist_*``
     - slow
     - setup
     - 3.061
     - 3.042
     - 0.019
     - ``bist_rdata[7]``
     - ``u_bist.bist_rdata[7]$_DFF_PP0_/Q``
   * - ``bist_*``
     - slow
     - hold
     - 2.717
     - 2.699
     - -0.018
     - ``bist_rdata[3]``
     - ``u_bist.bist_rdata[3]$_DFF_PP0_/Q``
   * - ``scan_*``
     - slow
     - setup
     - -0.441
     - -0.468
     - 0.027
     - ``scan_in[7]``
     - ``u_regs.peak_threshold[12]$_DFFE_PP_/SCD``
   * - ``scan_*``
     - slow
     - hold
     - 0.784
     - 0.827
     - -0.043
     - ``scan_in[7]``
     - ``u_regs.peak_threshold[12]$_DFFE_PP_/SCD``
   * - ``in_*``
     - fast
     - setup
     - -0.419
     - -0.408
     - -0.011
     - ``in_i[0]``
     - ``u_input.smp_i[0]$_DFF_P_/D``
   * - ``in_*``
     - fast
     - hold
     - 0.540
     - 0.531
     - 0.010
     - ``in_capture_en``
     - ``u_input.capture_q$_DFF_PN0_/D``
   * - ``bin_*``
     - fast
     - setup
     - 1.166
     - 1.156
     - 0.010
     - ``bin_i[14]``
     - ``u_bin_out.bin_i[14]$_DFF_P_/Q``
   * - ``bin_*``
     - fast
     - hold
     - 0.943
     - 0.932
     - -0.011
     - ``bin_valid``
     - ``u_bin_out.bin_valid$_DFF_PN0_/Q``
   * - ``rpt_*``
     - fast
     - setup
     - -0.043
     - -0.032
     - -0.011
     - ``rpt_ready``
     - ``u_report.read_pointer[4]$_DFFE_PN0P_/D``
   * - ``rpt_*``
     - fast
     - hold
     - 0.950
     - 0.940
     - -0.011
     - ``rpt_data[29]``
     - ``u_report.rpt_data[29]$_DFF_P_/Q``
   * - ``s_axi_*``
     - fast
     - setup
     - 0.882
     - 0.881
     - 0.001
     - ``s_axi_rdata[8]``
     - ``u_regs.s_axi_rdata[8]$_DFF_PP0_/Q``
   * - ``s_axi_*``
     - fast
     - hold
     - 0.347
     - 0.331
     - 0.016
     - ``s_axi_awvalid``
     - ``u_regs.write_word[2]$_DFFE_PP_/D``
   * - ``bist_*``
     - fast
     - setup
     - 1.257
     - 1.246
     - 0.011
     - ``bist_rdata[15]``
     - ``u_bist.bist_rdata[15]$_DFF_PP0_/Q``
   * - ``bist_*``
     - fast
     - hold
     - 1.182
     - 1.171
     - -0.011
     - ``bist_rdata[24]``
     - ``u_bist.bist_rdata[24]$_DFF_PP0_/Q``
   * - ``scan_*``
     - fast
     - setup
     - -0.182
     - -0.202
     - 0.020
     - ``scan_in[7]``
     - ``u_regs.peak_threshold[12]$_DFFE_PP_/SCD``
   * - ``scan_*``
     - fast
     - hold
     - 0.313
     - 0.334
     - -0.022
     - ``scan_in[7]``
     - ``u_regs.peak_threshold[12]$_DFFE_PP_/SCD``

The wrapper meets every budget at both corners (worst slack 0.093 ns, in
hold at ``s_axi_awvalid`` and ``scan_in[7]`` at the fast corner), and all
648 port checks of each corner are within the tolerance. The largest
difference is -0.043 ns at ``scan_in[7]`` in hold at the slow corner. At
``s_axi_rready`` both views time the setup path to ``u_regs.s_axi_arready``,
and they differ by 0.001 ns at either corner, where the comparison with
sign-off's rows alone had paired that arc with the path to
``u_regs.s_axi_rvalid`` and failed by 0.140 ns (run V9). Sign-off holds the
same path for 626 of the 648 checks at each corner, and its slack is within
0.002 ns of the flat slack at every one of them. The netlist leaves out the
antenna diode ``ANTENNA_1`` at ``scan_in[7]``, which the parasitics name, so
the timer warns and leaves out its pin load. The port's flat slack is still
within 0.002 ns of sign-off's.

The models are written from the cell library that the flow and sign-off use,
the platform's copy (revision 0.1.3). Models from the kit's newer copy
(revision 0.1.4), as in runs V1 to V3, failed five group checks against
sign-off, by up to 0.094 ns. The two low address bits of each AXI address and
``s_axi_bresp`` and ``s_axi_rresp`` are untimed in the models and in the
netlist. Only the ``func`` mode is checked, and the models are not compared
with a chip-level run.

``make check-views-cases`` times the slow corner's netlist once and gives the
check these bad inputs, each of which must fail with the message shown.

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - slow model without ``rpt_valid``
       (``tests/cases/views/drop_rpt_valid.sed``)
     - ``LEF pin rpt_valid has no pin in the Liberty model``
   * - slow model whose setup arc at ``in_capture_en`` is 0.1 ns later
       (``tests/cases/views/late_capture_en.sed``)
     - ``in_*`` setup differs by 0.084 ns at ``in_capture_en``
   * - fast model against the slow corner's netlist
     - ``bin_*`` setup differs by 1.660 ns at ``bin_i[9]``
   * - missing model file
     - the missing file is named
   * - missing parasitics
     - the missing file is named
   * - design file without clock periods
     - ``gives no period for clk``
   * - flat table labelled with the fast corner
     - ``is timed at 'fast_1p32V_m40C', not at slow_1p08V_125C``
   * - flat table without paths
     - ``holds no path``
