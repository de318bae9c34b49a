Jet-NWL flow
============

The block is built by ``make`` from the committed sources, the kit under
``$PDK_ROOT/ihp-sg13g2`` and the installed tools. Synthesis writes a netlist
at the slow corner, a floorplan generator derives the outline, macro places
and pins from that netlist, and OpenROAD-flow-scripts then builds the
floorplan, scan, power grid, placement, clock tree, routing and the final
views, with the project's own scripts as hooks. Every stage writes its results under ``build/flow/``, which is never
committed. The tool that runs each step, and its version, is listed in the
tool notes (Jet-NWL tools, Steps).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Builds or checks
   * - ``make synth``
     - the netlist ``build/flow/synth/jet_nwl.v`` and its cell report
   * - ``make floorplan``
     - the floorplan plan, the floorplan with scan flip-flops and the power
       grid, saved as ``build/flow/floorplan/jet_nwl.def``
   * - ``make place``
     - scan stitching, placement, the placed DEF ``build/flow/place/jet_nwl.def``
       and the placed timing reports
   * - ``make cts``
     - the clock tree with the SRAM clock lead, timing repair on the built
       tree, ``build/flow/cts/jet_nwl.def`` and the clock and hold reports;
       the SRAM hold summary is copied to ``runs/sram_hold_cts.rpt``
   * - ``make grt``
     - global routing, repair on its wires and antenna diodes,
       ``build/flow/grt/jet_nwl.def``
   * - ``make route``
     - fill and detailed routing, ``build/flow/route/jet_nwl.def``
   * - ``make final``
     - metal fill and the final database, ``build/flow/final/jet_nwl.def``,
       ``jet_nwl.v`` and ``jet_nwl.gds`` with the front-end fill, with
       timing on extracted wires and the endpoints near their limit by kind
   * - ``make eco``
     - the timing ECO on the final database, ``build/flow/eco/jet_nwl.def``,
       ``jet_nwl.v`` and ``jet_nwl.gds`` and ``eco.rpt``; this is the layout
       that sign-off reads and the views are made from
   * - ``make views``
     - the hand-off views in ``build/views/``: the GDS, DEF and netlist
       after the ECO stage, the LEF abstract, Liberty models at the slow and
       fast corners, each written in a session of its own on the parasitics
       of its corner (``flow/views.tcl``), the SPEF of each corner and the two
       SDC files
   * - ``make update-views``
     - copies the LEF abstract and both Liberty models into ``views/``, where
       they are committed and sign-off holds them to the views just built
   * - ``make check-views``
     - the block's LEF and Liberty models timed in a wrapper against the
       port budgets, with each port arc compared with the same path timed
       flat in the netlist on sign-off's parasitics (Jet-NWL own sign-off
       checks, Hand-off views)
   * - ``make workload-vcd``
     - the workload's port activity, ``build/flow/power/workload.vcd`` and
       ``window.vcd`` (Power)
   * - ``make power-place``, ``power-cts``, ``power-grt``
     - the power of the saved stage on the workload at the typical corner
   * - ``make power-breakdown``
     - a sign-off power report summed by unit and group, with the duties of
       the clock gates and SRAMs
   * - ``make layout-figures``
     - cells, buffers and clock tree levels after the ECO stage
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make early``
     - the early sign-off run on the placed DEF
   * - ``make check-floorplan``
     - the placed design and the flow settings against the floorplan and scan
       targets
   * - ``make check-floorplan-cases``
     - the same check on two spoiled inputs, which it must fail
   * - ``make image``, ``make final-image``
     - a picture of the placed or the routed layout, ``jet_nwl.png`` beside
       the stage's DEF
   * - ``make lock``
     - sign-off's lock, design, testbench and coverage checks
   * - ``make mutants``
     - sign-off's mutation check of the testbench, on eight cores
   * - ``make unit``
     - every unit testbench listed in ``tb/unit/*.f``
   * - ``make ci``
     - what CI runs: ``lock``, ``mutants``, ``place``, ``equiv``, ``early``,
       ``check-floorplan`` and ``check-floorplan-cases``
   * - ``make``
     - ``place``, ``equiv``, ``early`` and ``check-floorplan``

``RTL_FILES`` defaults to the file list of the design description, and
``THREADS`` (4) sets the threads of every step. Runs of the flow must not
overlap in one checkout, because each rebuilds ``build/flow/`` from the
synthesis that it finds. Every stage from placement on starts from the
database of the stage before it and writes its own database and DEF, so a
change to a stage's scripts or settings reruns that stage and the ones after
it. The settings of the clock tree are in ``flow/cts.mk`` and those of
routing and the final views in ``flow/route.mk``. A change to
``flow/config.mk`` rebuilds from the floorplan.

Synthesis
---------

The sources are copied to ``build/flow/synth/sources`` first, so that the
netlist and the equivalence reference come from the same text while the
working tree changes. Synthesis reads the slow Liberty of the cells and the
three SRAMs, and the technology LEF for its wire estimates, and times the
design with the functional constraints. Every register of the RTL is kept
under its own name and polarity, including constant and duplicate ones, so
that sign-off and the equivalence check pair registers by name. The clock
gates instantiated in ``nwl_clock_gate`` are kept, and no others are
inferred. Delay cells are barred, since hold repair places its own.

Floorplan
---------

``flow/floorplan.py`` reads the netlist and the LEF views, finds the eight
SRAMs by instance name and the ports by name, and writes the die and core
areas, a macro placement script, a pin placement script and the plan as
JSON into ``build/flow/floorplan/``. The rules and the sizes behind them are
derived in the floorplan chapter (Jet-NWL floorplan and clocking).

- The core holds the cells of the netlist, every flip-flop counted as its scan
  twin, and the macros at 53% utilization, as a 2:1 rectangle. The die is the
  core with a 10 um margin. Its width is a whole number of two sites
  (0.96 um) and its height a whole number of rows (3.78 um), each snapped on
  its own, and the ratio may differ from 2:1 by 0.1%
  (``FLOORPLAN_RATIO_TOLERANCE``). A held width (``FLOORPLAN_DIE_WIDTH``) must
  lie on the two-site grid, and the generator fails if the utilization then
  leaves 53% +/- 0.005 (``FLOORPLAN_UTILIZATION_BAND``) or the die exceeds the
  limit.
- The history SRAMs stand flush with the north (``u_hist0``, R0) and south
  (``u_hist1``, MX) core edges at the west end, with their pins facing each
  other across the rows between them. The carrier buffers face each other
  across the central channel at the east end, 226.80 um apart and 150 um from
  the east edge, with a 100 um gap between the two columns. ``u_ctx`` (R0)
  and ``u_sss`` (MX) stand on the north and south edges, aligned with the
  carrier buffers' east edge. Every macro edge that faces the channel or a
  unit lies on a row boundary.
- Every macro has a 10 um halo. The rows are cut around macro and halo, so no
  cell is placed there.
- A placement blockage holds the buffer gap to 30% cell density
  (``FLOORPLAN_GAP_DENSITY``), so that it keeps room for the wires between the
  channel and the loop and SSS regions.
- The history SRAMs stand 40 um east of their halo's place at the core edge
  (``FLOORPLAN_WEST_PASSAGE``), and the passage between is kept free of cells
  for the wires that pass their west ends.
- Pins are placed one by one at a 4 um pitch, in bus order, on Metal3 at the
  west and east edges and Metal4 at the north and south edges: ``in_*`` centred
  on the channel, ``bin_*`` centred on the channel, ``rpt_*`` above it,
  ``s_axi_*`` along the north edge and scan and SRAM test pins along the
  south edge, each group starting east of the history SRAMs past the port
  strip's margin, and the clocks and resets at the south centre.

The stock floorplan step reads the netlist and the areas. Its post-floorplan
hook, ``flow/scan_swap.tcl``, replaces every flip-flop with its scan twin
(``SCAN_TWINS``), connects its scan enable to ``scan_en`` and fails on any
flip-flop left without one. This runs before the power grid, as the stock
scan replacement fails on this kit once the grid exists.

Power grid
----------

``flow/pdn.tcl`` builds three grids in the core domain.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Placement
   * - Metal1 rails
     - 0.44
     - 7.56
     - every row boundary
   * - Metal5 straps over the cells
     - 2.0
     - 90.72
     - midway between two rows' rails, VSS 26.46 um above VDD
   * - Metal5 straps over each SRAM
     - 2.0
     - 15.12
     - VDD and VSS alternating every 7.56 um
   * - TopMetal1 straps, the supply pins
     - 8.0, pairs 4 um apart
     - 100.8
     - one pair centred in the gap between the carrier buffer columns

The rails join TopMetal1 through via stacks of two cuts a level, and the
Metal5 straps join TopMetal1 with their own vias. A strap lies 0.67 um clear
of the rail stacks on either side. Straps centred on rails put their TopVia1
arrays over the rail stacks of the same net, whose cuts then overlapped
(1,130 markers of TV1.a in the first full sign-off run). Over the SRAMs the Metal5
straps also join the Metal4 supply pins. Nothing is drawn on TopMetal2. The
post-grid hook ``flow/check_grid.tcl`` fails if a shape of either supply is
cut off or a supply pin of any instance has no net.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - port strips
     - ``flow/port_regions.tcl`` holds each port's register stage and the
       reset synchronizers in a strip at their own edge, and where the
       margins of two groups on one edge meet, both strips end halfway
       between the groups' nearest pins (floorplan chapter, Port strips and
       Release 3.0)
   * - first global placement
     - without pins, at a density of 0.70
   * - scan stitching
     - ``flow/scan_stitch.tcl`` starts and ends each chain at the flip-flops
       of its clock nearest its own pins, the reset synchronizers aside. It
       shares the other ``clk`` flip-flops out over chains 0 to 6 in stripes
       of equal length from west to east, and puts the other ``aclk``
       flip-flops in chain 7. Each chain runs up the west half of its stripe
       and down the east half. A flip-flop whose output feeds only the data
       pin of another is followed by that one, so a synchronizer's first
       stage is never the end of a chain and feeds nothing else. The tie cells
       on ``scan_out`` are removed.
   * - pins
     - the generated pin script, before the stock pin placer, which then has
       nothing left to move
   * - global placement
     - timing and routability driven, at a density of 0.70, after buffering
       of the ports, with the routing capacities of global routing, and
       priced on the power of the workload's port activity (Power)
   * - spare cells
     - ``flow/spare_cells.tcl`` adds the spare gates and their tie cells
       (floorplan chapter, Spare cells)
   * - repair
     - electrical repair, which also builds the ``scan_en`` tree
   * - detailed placement
     - ``flow/dpl_blockages.tcl`` lifts every density cap, then legal
       placement, then ``flow/place_report.tcl``

The placement hook writes ``jet_nwl.def`` and ``jet_nwl.v`` into
``build/flow/place/``, checks both supplies again with every cell placed,
and fails if any port lacks a delay or any endpoint is unconstrained. It
reports setup at the slow corner and hold at the fast corner with the
constraints' derates and uncertainty, ideal clocks, the ``rpt_ready`` group
and the capture enable group. The capture enable group runs from the input
unit's ``capture_en`` register to the enable of every clock gate and every
SRAM, and lists the slack of each endpoint. The same timing reports are
written at every later stage by ``flow/timing_report.tcl``.

The target density is set above the 53% utilization on purpose. At 0.55 the
placer spread the filter bank evenly over the west half of the core, put
about a thousand of its cells north and south of the history SRAMs, and some
300 of its nets then ran past the SRAMs' west ends, where global routing
overflowed by 974 tracks. At 0.70 the products stay in the channel, and the
wider channel and the west passage keep the sample bank there too (runs G1 to
G14).

Up to release 2.0 the areas behind the history SRAMs held no cell. The
legalizer takes a placement blockage with a density cap as a full one, and in
L3 it moved the
1,864 cells that global placement had put into such areas by up to 590 um,
across the SRAMs, which left the placed layout at -0.564 ns. The gap between
the carrier buffers keeps its cap for global placement, and the cap is lifted
before legalization, so that the cells placed there stay (runs G15 to G18).
The channel and strap caps of the floorplan chapter (Density caps) are
lifted in the same way.

Power
-----

``make workload-vcd`` runs the testbench's workload on the RTL with
``scripts/workload_vcd.sv`` around it, and writes the block's ports and
top-level nets as ``build/flow/power/workload.vcd``, and from 285,680 ns on,
once the carriers are tracked, as ``window.vcd``. Global placement and the
repair after it price the power of ``window.vcd`` (2,048 cycles at most), with
1% of power worth 1% of area, which also lines the registers up by their
clocks. They give slack beyond their target to area and power, so the
repairs after the clock tree and on the global routes keep 0.1 ns of setup in
hand (``SETUP_SLACK_MARGIN``) for the routed wires.

``make power-place``, ``power-cts`` and ``power-grt`` report the power of the
saved stage on ``workload.vcd`` at the typical corner, with the layout tool's
own run of the netlist and the stage's wire estimates. They judge a change
before routing. The clock tree at placement is ideal, and the estimates read
11 to 12% under sign-off after the clock tree (runs P6 and P9). ``make
power-breakdown POWER_RUN=FOLDER`` sums a sign-off run's power report by unit
and group, and gives each clock gate's enable duty and each SRAM port's
duties. ``make layout-figures`` counts the cells, buffers and clock tree
levels of the layout after the ECO stage.

Clock tree
----------

``flow/cts_prepare.tcl`` takes the 20 SRAM clock pins off ``clk`` before the
tree is built, so that the tree builder balances the registers alone. Both
trees are built with at most eight sinks on a driver and a skew bound of
0.3 ns (``CTS_MAX_SKEW``). The leaves aim at a slew of 180 ps at the
registers at the slow corner (``CTS_MAX_SLEW``), which gives about 116 ps at
the typical corner against sign-off's 150 ps. The libraries' own pace of
84 ps built the ``clk`` tree with more and larger buffers, at 1.9 mW more
(runs P7 to P10). ``flow/cts.tcl`` then works in this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - ``aclk`` padding
     - buffers go in at the root of ``aclk`` until the mean arrival of the
       ``aclk`` registers that exchange data with ``clk`` registers is within
       0.05 ns of the mean arrival of those ``clk`` registers
   * - SRAM branches
     - each SRAM gets one buffer beside its clock pins, fed from the ``clk``
       tree net whose arrival puts the pins ``SRAM_CLOCK_LEAD`` (0.4 ns) ahead
       of the mean arrival of the registers that drive and read that SRAM, at
       the slow corner. A tap must carry the clock uninverted, have fewer than
       eight loads and lie within 600 um. Taps are chosen twice, the second
       time with every branch loading the tree.
   * - constraints again
     - the functional constraints are read again with ``::clock_tree_built``
       set, so that the port budgets count from the mean arrival at the
       registers
   * - repair
     - setup and hold repair with the slow and fast corners loaded, a setup
       margin of 0.1 ns and a hold margin of 0.1 ns, then legal placement
   * - reports
     - the lead of each SRAM (``sram_clock.rpt``), the clock arrivals
       (``clock.rpt``), the timing reports and the SRAM hold report

The branch buffers and the ``aclk`` pads are marked don't-touch, so that later
repairs keep them. ``clock.rpt`` gives, for each clock, the late arrival at
the slow corner of the registers at the sample, bin, report, control and SRAM
test ports, of the registers that cross between the clocks and of all
registers. The skew and insertion limits of the requirements are read from
its port register lines. ``sram_hold_summary.rpt`` gives, for each SRAM and
each kind of input (data, mask, address, enable and BIST), the worst hold
slack at the slow corner. The functional masks are tied high in the wrappers
and have no path. The same clock and hold reports are written after global
routing and on the final database.

Routing
-------

Signals are routed on Metal2 to Metal5. TopMetal1 holds only the grid and
TopMetal2 is left to the chip. The tracks follow the cells' grid, 0.48 um
across the sites and 0.42 um along the rows (``flow/tracks.tcl``), where the
platform's script had the two pitches swapped.

Global routing keeps 50% of the Metal2 and Metal3 capacity and 15% of
Metal4 and Metal5 free for pin access, and placement plans with the same
figures (``flow/grt_layers.tcl``). Detailed routing takes under 20 s here, so
Metal2 needs no more reserve than that to keep it short. It then repairs slew, capacitance and
timing on its own wires, with the same hold margin, and puts diodes on
antenna violations. Detailed routing is started only when global routing
meets setup with the flow's 0.1 ns repair margin and its overflow is no
worse than release 1.2's 4 tracks, all on edges that still have free tracks.
Whether the layout is kept is then decided by the detailed router's
violation count. The make targets do not enforce the start condition, so it
is judged from the global routing log before ``make route``.

Plain fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) go in before
detailed routing, since the kit's decap cells break rule M1.b. Detailed
routing cures the antenna violations that remain with metal bridges and
diodes.

Final views
-----------

The final stage first fills Metal1 to TopMetal1 (floorplan chapter, Metal
fill). It then writes the database, the DEF
``build/flow/final/jet_nwl.def``, the netlist without fill cells and the GDS,
which KLayout streams with the kit's layer map and the SRAM layouts merged,
and ``flow/metal_fill.py`` adds the front-end fill to the GDS.
Pin shapes keep the kit's pin datatype. It then extracts the wires and writes
the timing, clock and SRAM hold reports into ``build/flow/final/``. Its own
drop analysis is left out, since sign-off computes the drop from the block's
supply pins. ``path_classes_max.rpt`` and ``path_classes_min.rpt`` count the
endpoints within 0.5 ns of setup at the slow corner and within 0.15 ns of
hold at the fast corner by kind (logic, port, SRAM input, scan shift, clock
gate, ``clk`` to ``aclk`` crossing), with the worst of each.

ECO stage
---------

The ECO stage closes the last timing misses on the routed layout without
running placement or routing again. ``make eco`` starts from the final
stage's database and DEF and writes the patched layout into
``build/flow/eco/``: ``jet_nwl.def``, ``jet_nwl.v``, ``jet_nwl.gds``, the
reports that the final stage writes, and ``eco.rpt``, which lists what the
ECO changed and the slack before and after at both sign-off corners. The
stage runs no earlier stage itself, and make rebuilds the final stage first
only where that is out of date. A change to the stage's scripts, its margins
or its repair options runs it again. The sign-off configuration and the
hand-off views read the stage's output.
On four threads it takes about four minutes.

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Does
   * - extraction
     - ``flow/eco_extract.tcl``
     - extracts the final DEF in OpenROAD as sign-off does, with the kit's
       nominal rules and the technology LEF's via resistances, and writes
       one SPEF a corner with the capacitance scaled by 1.12 for the slow
       corner and by 0.88 for the fast one
   * - repair
     - ``flow/eco.tcl``
     - loads both corners with the functional constraints and the
       extracted parasitics, repairs setup and hold, legalizes the new and
       resized cells, reroutes the nets whose pins changed, puts the filler
       cells back and routes in detail
   * - final views
     - the final stage's own steps
     - put the metal fill in, and write the database, DEF, netlist and
       final reports of the flow variant ``eco``, and the GDS through the
       stock merge
   * - timing after
     - ``flow/eco_extract.tcl``, ``flow/eco_report.tcl``
     - extract the new DEF, time it as before and write ``eco.rpt``

The parasitics are sign-off's own. On L3 the extracted SPEF equals the one
that sign-off run F2 wrote, and the timer then reads the worst setup path
(``u_pfb.product_i[0][22]``) at +0.161 ns, against +0.162 ns in F2. The
layout tool's own extraction, with the same rules, read +0.056 ns on that
path, so the stage does not use it. The constraints are read with the
clock tree built and the clocks propagated, and the parasitics are read
again after them, as sign-off does.

In the repair session every placed cell is locked before the repair, so the
repair cannot move it, and only new and resized cells are legalized. Setup
is repaired by sizing alone, with no new buffers, no cloned gates and no
buffers taken out. The repair weighs the area of a larger cell against the
slack it gains, and can leave a miss that sizing mends, so each
combinational driver on a path that still fails at the slow corner and whose
output slew passes 0.4 ns then takes the next drive strength of its cell, in
up to three rounds. Hold is repaired by buffers and sizing, and only at
endpoints that miss the hold margin. Both corners are loaded in one
session, so one hold repair serves both. The layout tool's options for this
are in ``tools/eco.mk`` (Jet-NWL tools).

Filler cells and metal fill are removed before the repair, so that new and
larger cells find room and new wires meet no fill. The pins of each net,
with their cells, places and orientations, are compared before and after,
and every net that differs loses its wires. The incremental global route
then routes those nets again, and each filler cell that no new, resized or
moved cell covers is put back under its own name in its own place. Only the
gaps left around the changes get new filler cells (``ECO_FILL_*``). Detailed
routing follows, then ``global_connect`` and the antenna check. The routed
database goes to the final stage's steps as its routed result, so the metal
fill is made by the same step and rules as in the final stage.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - ``ECO_SETUP_MARGIN``
     - 0.05 ns
     - setup slack that the repair keeps at the slow corner
   * - ``ECO_HOLD_MARGIN``
     - 0.05 ns
     - hold slack that the repair keeps at both corners

The margins cover the wires of the patch, which the repair can only
estimate until they are routed. On L3 the two new hold buffers reached
+0.049 ns where the repair aimed at +0.050 ns.

A setup repair that adds buffers on a routed layout is not used. In a trial
with margins of 0.25 ns for setup and 0.1 ns for hold, the repair buffered
the filter bank's multiplier paths with 249 new cells and counted on
+0.223 ns. A new inverter pair stood 60 um from its driver, its routed wire
was 211 um long, and after routing eight endpoints failed by up to
0.313 ns. With the same margins and sizing alone, setup stayed at
+0.161 ns, and 1,582 hold buffers raised the worst hold slack to
+0.101 ns.

Report
~~~~~~

``eco.rpt`` counts the cells added, resized and removed, the unchanged cells
that legalization moved, the nets whose pins changed, the nets whose wiring
changed (the router also moves wires of neighbouring nets), the clock nets
among those, the router's and the antenna checker's violations, and the
metal fill shapes removed. It then gives the worst slack, the total negative
slack and the failing endpoints before and after, for setup and hold at the
slow and the fast corner. ``changed_cells.rpt`` names each changed cell.
When no endpoint misses a margin, the repair changes nothing, and the report
says so. With both margins at 0 on L3 it reports no change, all 209,024
filler cells kept, and every slack as before.

The result of each run is in the run records (Jet-NWL runs, K1 on L3 and K2
on the final layout).

Metal-only ECO with the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A logic change after the base layers are made is built from the spare
gates alone (Spare cells). No cell is added, moved, resized or removed, so
the transistors, Metal1 inside the cells and every placed instance are
those of the signed-off layout. The signal wiring on Metal1 to Metal5 and
its vias change, and the metal fill around the new wires. The frozen
design's RTL and scripts stay as they are, so that ``make`` still rebuilds
its database. The change to the RTL, the model and the testbenches is a
patch in ``eco/`` that make applies to a copy of the sources, and a plan
names the spares and the nets that they join. ``flow/eco_metal.tcl`` wires
the plan into the database after the ECO stage, and
``flow/eco_metal_report.tcl`` times the result.

Release 1.1 made revision 1 this way (Jet-NWL runs, E2). Its make rules
(``eco/rev1.mk``, with the targets ``rev1-sources``, ``rev1-synth``,
``rev1`` and ``rev1-views``), patch, plan script and sign-off configuration
stay at commit 5bea48d (release 1.1). Revision 1 is now in the sources, so main
has no metal-only change and no target for one. The next change adds its
own make rules in ``eco/`` for these steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - copy of ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
       ``design.json``, with the patch applied
     - the change's make rules
     - the patched sources and a design description with paths from the
       project's root
   * - synthesis of the patched RTL with the flow's script and constraints
     - the flow's synthesis
     - the reference netlist of the equivalence check
   * - plan of the gates from the netlist and DEF after the ECO stage
     - the change's plan script
     - a Tcl list (``eco_gates``) of spares, their input nets, their new
       output nets and the pins that those nets take over
   * - wiring and routing on the ECO stage's final database
     - ``flow/eco_metal.tcl``
     - the routed database, ``changes.rpt`` and ``nets.rpt``
   * - fill, reports and GDS
     - the final stage's steps, in a flow variant of the change, and
       ``flow/metal_fill.py`` for the front-end fill
     - the DEF, netlist and GDS of the changed layout
   * - timing of the patch
     - ``flow/eco_extract.tcl``, ``flow/eco_metal_report.tcl``
     - ``patch.rpt`` and ``slack_after.rpt``
   * - views of the changed layout
     - ``flow/views.tcl``
     - the LEF abstract and the timing models

``flow/eco_metal.tcl`` takes the folder for its reports
(``ECO_METAL_DIR``), the database that it starts from
(``ECO_METAL_START``), the plan (``ECO_METAL_PLAN``) and the results folder
of the flow variant (``ECO_METAL_RESULTS``). ``flow/eco_metal_report.tcl``
takes the plan too, and times the changed layout's database on its own
extraction with the ECO stage's timing settings.

The plan should find the nets that it needs by their function, not by
name. Revision 1's plan script found the address decodes by evaluating the
cone of every net driven from the read address register over all 1,024
addresses with the cells' Liberty functions, and took the pair of nets whose
AND is the wanted address, with their drivers nearest the load. Each gate
took the nearest free spare of its function. A signal that crosses the die
was repeated by spare inverters, the first one next to its driver and the
rest at even steps of at most 350 um along the line to its load, in an even
number.

``flow/eco_metal.tcl`` applies the plan on the ECO stage's final database,
in a session of its own with no timing loaded, and runs these commands in
order:

#. ``odb::dbFill_destroy`` on the metal fill, which would stand in the way
   of the new wires.
#. ``global_route -start_incremental``.
#. For each spare, ``setDoNotTouch 0``. Each input leaves its tie net
   (``spare_<column>_<row>_low<index>``) and is connected to its patch net
   (``$iterm disconnect``, ``$iterm connect $net``). The output drives a
   new net (``odb::dbNet_create``), and the pins that the patch moves are
   taken off their old net and connected to it.
#. ``odb::dbWire_destroy`` on every net whose pins changed: the new nets,
   the nets that gain or lose a pin and the tie nets.
#. ``global_route -end_incremental``, then ``detailed_route -no_timing``.

The repair, ``detailed_placement``, ``filler_placement`` and
``global_connect`` are not run, because any of them could add or move a
cell. The routed database then goes through the final stage's fill, report
and GDS steps as a flow variant of its own (``eco_rev1`` in release 1.1),
so that the fill is drawn again by the same step and rules. It comes back
the same except in the tiles that the new wires cross. The patch is timed
on its own extraction as in the ECO stage, and ``patch.rpt`` gives each new
net's wire length and its worst setup and hold slack at both corners.

The script compares every net's wiring with the start, and the router
moved no wire of a net outside the patch in revision 1, so the patch
stayed within its nets. A spare gate drives a short wire best (Spare cells,
Reach of a patch). Where a path has slack to spare, as the read data path
on ``aclk`` has, a longer wire from a spare is acceptable. In revision 1 an
``sg13g2_inv_2`` drives 495 um to the ``STATUS`` gate with over 8 ns of
setup slack, and the report flag crosses 1,500 um of the die through four
repeaters, with 3.9 ns of setup slack at the slow corner (Jet-NWL runs, E2).

Sign-off of an ECO
~~~~~~~~~~~~~~~~~~

A metal-only ECO is signed off with a configuration of its own beside
``signoff/jet_nwl.toml``, and ``make signoff`` must then sign off both
layouts, as it did at release 1.1 (Jet-NWL runs, F7). Both configurations
include the locked limits and ``signoff/jet_nwl_common.toml``, which holds
the settings that they share. ``[files]`` names the layout's DEF and GDS and the
synthesized netlist of its RTL, which for a metal-only ECO comes from the
patched copy. ``[frozen]`` holds what the ECO must keep, against the DEF that
it started from.

.. list-table::
   :header-rows: 1

   * - ECO
     - ``start``
     - ``keep``
   * - timing (this stage)
     - the final stage's DEF
     - ``logic``, ``placement``, ``clock_tree``, ``pins``, ``pin_order``,
       ``outline``
   * - metal-only, with the spares
     - the ECO stage's DEF
     - ``base_layers``, ``placement``, ``clock_tree``, ``pins``,
       ``pin_order``, ``outline``, and ``layers`` TopVia1 and TopMetal1

``logic`` allows only sizes, buffers, inverter pairs, cloned gates and swaps
of like pins, which is all that the stage's repair makes. ``placement`` does
not count the filler cells that gave way to new cells, so they need no
``except``. A metal-only patch changes the logic, so ``logic`` is left out,
and ``base_layers`` holds every cell and filler cell in its place.
``layers`` holds the supply straps. The configuration also sets goals on the
frozen figures. That of revision 1 allowed no cell added, removed, resized
or moved, and at most 23 nets rerouted. These were the 22 nets whose pins
the patch changed and the metal fill, which sign-off counts as one more when
it differs from the start.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the netlist, the LEF
views and ``flow/config.mk``, and prints one line per check.

.. list-table::
   :header-rows: 1

   * - Group
     - Holds the design to
   * - settings
     - 53% utilization, 2:1, signals on Metal1 to Metal5, eight chains
   * - outline, utilization
     - a 2:1 die, 53% within 0.5% from the netlist with scan twins, and at
       most 65% after placement
   * - macros
     - the orientation of each SRAM, fixed, on the manufacturing grid, inside
       the core, halos clear of each other, the arrangement of the first
       floorplan
   * - keepouts
     - no cell inside a macro or its halo, no cell unplaced
   * - pins
     - each port on its edge and on Metal2 to Metal5, supply pins on TopMetal1
   * - layers
     - no supply shape on TopMetal2
   * - chains
     - no plain flip-flop, eight chains traced from ``scan_in`` to
       ``scan_out`` through buffers, every scan flip-flop in one chain, one
       clock per chain (``aclk`` in chain 7), ``clk`` chains within 10% of
       each other, every scan enable connected

The two spoiled cases in ``tests/cases/flow/`` turn ``u_hist1`` back to R0 in
the placed DEF and raise the top routing layer to TopMetal2 in the settings.
``make check-floorplan-cases`` passes only if the check fails on each with
the expected line.

The equivalence check compares the placed, stitched netlist with the RTL
copy that synthesis read, in the functional mode with ``scan_en`` at 0 and
``scan_out`` left out. The early sign-off run holds the constraints of both
modes to the limits on the placed DEF.

Results
-------

The figures are those of run L3 (``runs/g1_global_route.rst``), on four
threads. Setup is at the slow corner, hold the worst of both corners, and
clock arrivals the late ones at the slow corner. Wires are estimated up to
global routing and extracted by the flow at the final stage, so the figures
are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Other
     - Time
   * - placement, ideal clocks
     - -0.564
     - -0.687
     - 55% of the core
     - 37 s with the floorplan
   * - clock tree and repair
     - +0.465
     - +0.100
     - SRAM leads 0.37 to 0.48 ns, 559 hold buffers
     - 33 s
   * - global routing and repair
     - +0.378
     - +0.100
     - overflow 9 tracks, 454 hold buffers
     - 15 s
   * - detailed routing
     -
     -
     - 0 violations, 0 antenna violations
     - 20 s with fill
   * - final, extracted
     - +0.290
     - +0.049
     - 1,802,497 um2 of cells, 56% of the core
     - 8 s, and 20 s for the GDS

The placed setup miss is one multiplier gate of the filter bank placed far
from its driver, which the repair after the clock tree mends (see the run
record). At the final stage the port registers of ``clk`` see the clock 1.494
to 1.769 ns after the pin and those of ``aclk`` 1.541 to 1.566 ns, so the
skew at the ports is 0.275 ns and the insertion delay at most 1.769 ns,
against limits of 0.6 and 2.7 ns. No SRAM input misses hold at the slow
corner.

Open items
----------

- Global routing of release 1.3's layout ends with 2 tracks over its reduced
  capacities, one at the east end of ``u_cbuf2`` and one at the mouth of the
  history channel (run H9). Both edges have free tracks and detailed routing
  ends clean, within the rule of Routing above. L3 had 9 tracks and release
  1.2 had 4. None of the floorplan runs G1 to G18 and H1 to H10 reached zero.
- The cell count is twice the planned 31,000 and just above the 62,000 of the
  locked limits, so the die is 2,560.32 um wide against the first
  estimate of 2,100 um.
