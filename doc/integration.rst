Jet-NWL integration notes
=========================

Jet-NWL is delivered as one flat hard macro of 2,560.32 by 1,280.16 um on IHP
SG13G2. Samples enter on the west edge, bins and reports leave on the east
edge, the AXI4-Lite slave is on the north edge, and clocks, resets, scan and the
SRAM test port are on the south edge. The block's supplies are vertical
TopMetal1 straps, and TopMetal2 over the block belongs to the chip. Signal pins
and routing stay on Metal1 to Metal5. The placement of pins and straps is given
in the floorplan chapter, and the ports and registers in the interface
description.

Views
-----

``make views`` writes the views below into ``build/views/`` from the final
layout. The timing models are written in one session for each corner.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS (``jet_nwl.gds``)
     - the routed block with the kit's SRAM and cell layouts merged
   * - LEF (``jet_nwl.lef``)
     - the abstract: outline, pins on Metal3, Metal4 and TopMetal1, and every
       layer that the block uses blocked over the die
   * - Liberty (``jet_nwl_slow.lib``, ``jet_nwl_fast.lib``)
     - timing models at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, with the
       block's clock insertion delay in the clock-to-pin arcs, written from
       the functional constraints without their driving cells
   * - netlist (``jet_nwl.v``)
     - the routed Verilog netlist, with the kit's SRAMs as instances
   * - DEF (``jet_nwl.def``)
     - the routed block
   * - SPEF (``jet_nwl.spef``)
     - parasitics extracted with the kit's nominal rules
   * - SDC (``jet_nwl_func.sdc``, ``jet_nwl_shift.sdc``)
     - the block's constraints for the ``func`` and ``shift`` modes

The kit characterizes its SRAMs at -55 C for the fast corner and its standard
cells at -40 C. The fast view uses both as the kit gives them. The kit's
extraction rules are nominal, and the block's sign-off takes 1.12 and 0.88
times their capacitance at the slow and fast corners, so the SPEF is the
nominal one. The timing models leave out path exceptions with ``-to``. The
only one is the two-cycle BIST read, which ends at the block's own
``bist_rdata`` registers, inside the model. The views have not been checked
against a chip-level run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 140 MHz (7.142 ns)
     - the chip's core clock
   * - ``aclk``
     - 70 MHz (14.284 ns)
     - ``clk`` divided by two in the chip's clock generator, with its rising
       edges on alternate rising edges of ``clk`` at the block's pins
   * - both, ``shift`` mode
     - 50 MHz (20 ns)
     - the chip's scan clock, on both pins

The two clocks are one synchronous family. Registers of the two clocks exchange
data as single-cycle paths of ``clk``, with hold checked on the same edge, so
the block has no synchronizer between them. The block contains no clock
divider and no other clock.

Inside the block the clock reaches the port registers about 2.2 ns after the
pin (at most 2.7 ns) at the slow corner, with at most 0.6 ns of skew among
them. The Liberty views carry this delay. The front end's and the modem's
registers should be clocked to match it, because the port budgets below count
from the mean clock arrival at the port registers.

Clock pin skew
~~~~~~~~~~~~~~

The arrival of ``aclk`` at its pin may differ from the arrival of ``clk`` at
its pin by at most 0.15 ns, early or late, at every corner. The block's
constraints add 0.15 ns to the setup and to the hold uncertainty of every path
between the two clocks (0.35 ns setup, 0.20 ns hold), and sign-off closes those
paths with it. A larger skew can break hold on those paths, with no failure
seen in the block's own sign-off.

The chip must check this skew in its own timing at the slow, typical and fast
corners, with its on-chip variation applied, as the difference between the
arrivals at the two pins. As a guide, two branches with 3 ns of separate delay
and 5% variation differ by 0.15 ns, so the divider should sit close to the
block and both branches should share as much of the tree as it allows.

Resets
------

``rst_n`` belongs to ``clk`` and ``aresetn`` to ``aclk``. Both are active low.
Each is asserted at once inside the block and released through a two-stage
synchronizer on its own clock, so the pins need no timing relation to any
clock. The logic behind a reset leaves it at the second rising edge of its
clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Pin
     - Effect
   * - ``rst_n`` low
     - The sample path, correlator, SSS unit, loop unit and report FIFO are
       reset, and the register file keeps its contents. ``bin_valid`` and
       ``rpt_valid`` fall at once.
   * - ``aresetn`` low
     - The AXI slave and register file are reset, and the AXI ready outputs
       fall at once. The core sees every carrier disabled from that carrier's
       next configuration point.
   * - ``bist_en`` high
     - The sample path is held in reset as by ``rst_n``, and the SRAMs are
       handed to the BIST port.

Registers that the other clock reads are cleared by a copy of the reset that
is synchronous to their own clock. A reset pin must therefore stay low for at
least four rising edges of its own clock, with that clock running, or the
values seen by the other domain are not cleared.

The resets may be asserted and released in either order, and each may be
pulsed alone while the other domain runs. At power-up both should be held low
until both clocks run. No port accepts a transfer while the logic behind it is
in reset. The AXI ready outputs stay low and samples are not counted until the
edge at which that logic leaves reset.

In functional operation ``test_mode``, ``scan_en`` and ``bist_en`` are held
low.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. An input
delay is the time the chip uses from its clock edge to the block's pin. An
output delay is the time the chip needs after the block's pin. Every port has
a register at its edge except ``rpt_ready``, which drives the report output
register's load enable and the FIFO read pointer in the same cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Left to the block (ns)
   * - ``in_valid``, ``in_capture_en``, ``in_i``, ``in_q``
     - ``clk``
     - 3.2
     -
     - 3.74
   * - ``bin_*``, ``rpt_valid``, ``rpt_data``
     - ``clk``
     -
     - 3.6
     - 3.34
   * - ``rpt_ready``
     - ``clk``
     - 3.6
     -
     - 3.34
   * - ``s_axi_*``
     - ``aclk``
     - 6.4
     - 6.4
     - 7.68
   * - ``bist_*``
     - ``clk``
     - 3.6
     - 3.6
     - 3.34
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in ``func`` mode
     - ``clk``
     - 3.6
     - 3.6
     - 3.34
   * - ``scan_in[7]``, ``scan_out[7]`` in ``func`` mode
     - ``aclk``
     - 6.4
     - 6.4
     - 7.68

Every minimum delay is 0 ns, so an input may change no earlier than the mean
clock arrival at the port registers, and the block's outputs change no earlier
than that either. The block was
closed with inputs driven by ``sg13g2_buf_4``, clock pins driven by
``sg13g2_buf_8`` and 12 fF on every output. ``rst_n`` and ``aresetn`` reach
their synchronizers within 3.0 ns of the pins. In ``shift`` mode the scan and
clock ports are timed by the block's shift constraints at 20 ns.

Supply pins
-----------

``VDD`` and ``VSS`` are 21 pairs of vertical TopMetal1 straps over the whole
core height, from y = 10.00 to 1,079.74. Each strap is 8 um wide, the two of a
pair are 4 um apart with ``VDD`` to the west, and pair centres lie at
x = 51.04 + 100.8 k for k = 0 to 20.

The chip's horizontal TopMetal2 straps must cross the block and connect to
every TopMetal1 strap of their net with TopVia2, at least once on each strap.
Crossings 200 um apart or closer keep the block's own drop to about 1 mV.

The 2% static IR drop allowed per rail is divided. The block takes 1% (10.8 mV
at 1.08 V) from its TopMetal1 pins to its cells and SRAMs, and was sized to
meet it with each strap fed at one end only. The chip keeps its own drop, from
its supply to the block's pins, within the other 1%. Until the sign-off power
figure replaces it, the block draws an estimated 50 mA per rail at 1.2 V.

The block's grid leaves TopMetal1 at about 16% density, below the kit's 25%
minimum, so TopMetal1 over the block needs fill, clear of the straps.

Chip checks
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Requirement
   * - ``clk`` to ``aclk`` pin skew
     - at most 0.15 ns either way, at every corner with on-chip variation
   * - ``aclk`` phase
     - ``clk`` divided by two, rising edges aligned at the pins
   * - port timing
     - the front end's and modem's clocks matched to the block's port
       registers, and every port within the budgets above, at the slow and
       fast corners
   * - drive and load
     - no weaker driver than ``sg13g2_buf_4`` on an input and no more than
       12 fF on an output
   * - resets
     - each low for at least four edges of its own clock with that clock
       running, and ``test_mode``, ``scan_en`` and ``bist_en`` low in functional
       operation
   * - supplies
     - every TopMetal1 strap joined to TopMetal2 of its net, and the chip's
       drop to the pins within 1% per rail
   * - density
     - TopMetal1 over the block filled to the kit's density rules
