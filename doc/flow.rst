Jet-NWL flow
============

The block is built by ``make`` from the committed sources, the kit under
``$PDK_ROOT/ihp-sg13g2`` and the installed tools. Synthesis writes a netlist
at the slow corner, a floorplan generator derives the outline, macro places
and pins from that netlist, and OpenROAD-flow-scripts then builds the
floorplan, scan, power grid and placement, with the project's own scripts as
hooks. Every stage writes its results under ``build/flow/``, which is never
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
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make early``
     - the early sign-off run on the placed DEF
   * - ``make check-floorplan``
     - the placed design and the flow settings against the floorplan and scan
       targets
   * - ``make check-floorplan-cases``
     - the same check on two spoiled inputs, which it must fail
   * - ``make image``
     - a picture of the placed layout, ``build/flow/place/jet_nwl.png``
   * - ``make lock``
     - sign-off's lock, design and testbench checks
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
synthesis that it finds.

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
  core with a 10 um margin, and both are on the site grid. If the macro
  arrangement needs more room than that, the outline grows and the floorplan
  check fails on utilization.
- The history SRAMs face each other across a central channel of 226.80 um at
  the west end (``u_hist0`` R0, ``u_hist1`` MX), and the carrier buffers face
  each other across it at the east end, 150 um from the east edge, with a
  60 um gap between the two columns. ``u_ctx`` (R0) and ``u_sss`` (MX) stand
  on the north and south edges, aligned with the carrier buffers' east edge.
  Every macro edge that faces the channel or a unit lies on a row boundary.
- Every macro has a 10 um halo. The rows are cut around macro and halo, so no
  cell is placed there.
- Pins are placed one by one at a 4 um pitch, in bus order, on Metal3 at the
  west and east edges and Metal4 at the north and south edges: ``in_*`` centred
  on the channel, ``bin_*`` centred on the channel, ``rpt_*`` above it,
  ``s_axi_*`` from 200 um along the north edge, scan and SRAM test pins from
  100 um along the south edge, and the clocks and resets at the south centre.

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
     - 45.36
     - VDD centred on a VDD rail, VSS 26.46 um above on a VSS rail
   * - Metal5 straps over each SRAM
     - 2.0
     - 15.12
     - VDD and VSS alternating every 7.56 um
   * - TopMetal1 straps, the supply pins
     - 8.0, pairs 4 um apart
     - 100.8
     - one pair centred in the gap between the carrier buffer columns

The rails join TopMetal1 through via stacks of two cuts a level, and the
Metal5 straps join TopMetal1 with their own vias. Over the SRAMs the Metal5
straps also join the Metal4 supply pins. Nothing is drawn on TopMetal2. The
post-grid hook ``flow/check_grid.tcl`` fails if a shape of either supply is
cut off or a supply pin of any instance has no net.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - first global placement
     - without pins, at a density of 0.55
   * - scan stitching
     - ``flow/scan_stitch.tcl`` shares the ``clk`` flip-flops out over chains
       0 to 6 in stripes of equal length from west to east, and puts the
       ``aclk`` flip-flops in chain 7. Each chain runs up the west half of its
       stripe and down the east half. A flip-flop whose output feeds only the
       data pin of another is followed by that one, so a synchronizer's first
       stage is never the end of a chain and feeds nothing else. The tie cells
       on ``scan_out`` are removed.
   * - pins
     - the generated pin script, before the stock pin placer, which then has
       nothing left to move
   * - global placement
     - timing and routability driven, at a density of 0.55, after buffering
       of the ports
   * - repair
     - electrical repair, which also builds the ``scan_en`` tree
   * - detailed placement
     - legal placement, then ``flow/place_report.tcl``

The placement hook writes ``jet_nwl.def`` and ``jet_nwl.v`` into
``build/flow/place/``, checks both supplies again with every cell placed,
and fails if any port lacks a delay or any endpoint is unconstrained. It
reports setup at the slow corner and hold at the fast corner with the
constraints' derates and uncertainty, ideal clocks, the ``rpt_ready`` group
and the capture enable group. The capture enable group runs from the input
unit's ``capture_en`` register to the enable of every clock gate and every
SRAM, and lists the slack of each endpoint. Signals are routed on Metal2 to
Metal5.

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

First runs on the full RTL at four lanes, on 4 threads. The figures are from
placement with ideal clocks and estimated wires, so they are not sign-off
figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after synthesis
     - 63,461, of them 10,309 registers
   * - cell area after synthesis, with scan twins
     - 1,013,244 and 1,162,882 um2
   * - die
     - 2,530.56 by 1,265.28 um
   * - utilization, planned and placed
     - 53.0% and 55%
   * - setup WNS and TNS, slow corner
     - -1.20 ns and -7.78 ns
   * - capture enable group, worst slack
     - +1.81 ns
   * - ``rpt_ready`` group, worst slack
     - +1.43 ns
   * - synthesis, floorplan and placement
     - about 3 minutes
   * - equivalence check
     - 31 s, equivalent
   * - early sign-off
     - 2 minutes

The negative slack is on the SRAM test read path, where the read data of all
eight SRAMs pass through the read multiplexer into the BIST output register
in the cycle after the SRAM clock. The SRAMs' 5.4 ns from clock to output
leaves the wire across the die no time. The design rule that SRAM read data
are registered with no logic ahead of the register is broken there, and the
fix belongs in the RTL.

Open items
----------

- The cell count is twice the planned 31,000 and just above the 62,000 of the
  locked limits, so the outline is 2,531 um wide against the first estimate
  of 2,100 um.
- The clock tree, the SRAM clock lead, hold repair and routing are not part of
  this flow yet, so nothing here measures skew, insertion delay or hold.
- The early sign-off run needs port entries in the project's sign-off
  configuration for the SRAM test, scan and reset ports, for the ``shift``
  budgets and for drivers and loads. Without them it fails on ``sdc``.
