Jet-NWL floorplan and clocking
==============================

Jet-NWL was planned as one flat block of 2,180.00 by 1,089.74 um, from the
estimated cell count. The layout as built differs where the synthesized size
and the routed runs called for it (see As built, at the end). The sample
path runs west to east along a central channel. The two history SRAMs face each
other across the channel at the west end, with the filter bank's MAC units
between them, and the four carrier buffers face each other across it at the
east end, with the correlator lanes between them. The opening between the two
groups holds the FFT and the mixer and carries every north-south wire that
cannot cross an SRAM. The context SRAM lies on the north edge above the loop
unit and the SSS scratch SRAM on the south edge below the SSS unit, each with
its pins facing its unit.

Figures marked (estimate) rest on the cell count of the requirements and on
the kit's typical data, not on a synthesis or a layout of this design. The
floorplan generator recomputes the outline from the synthesized netlist by the
rule below. The power and clock figures of the signed-off layout are in the
run records (Jet-NWL runs, F2), and the As built section lists where the
layout departs from this plan.

Outline
-------

The core is sized so that standard cells and macros cover 53% of it, which is
the utilization that sign-off reports (cells and macros over the core area).
The macro areas are the sizes in the kit's LEF files under
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef``. Every flip-flop is a scan
flip-flop, counted as ``sg13g2_sdfrbpq_1`` (16.80 by 3.78 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Count and size
     - Area (um2)
   * - ``u_hist0``, ``u_hist1``
     - 2 x 702.83 x 136.97
     - 192,533
   * - ``u_cbuf0`` to ``u_cbuf3``
     - 4 x 416.64 x 118.78
     - 197,954
   * - ``u_ctx``, ``u_sss``
     - 2 x 784.48 x 64.36
     - 100,978
   * - scan flip-flops (estimate)
     - 7,500 x 63.50
     - 476,280
   * - other cells, including hold delay cells and clock buffers (estimate)
     - 23,500 x 11.0
     - 258,500
   * - total
     - 31,000 cells and 8 macros
     - 1,226,245

At 53% the core needs 2,313,671 um2, which at 2:1 is 2,151 by 1,076 um. It is
rounded to whole sites and rows, and a 10 um margin for the pins is added on
every side.

Once a layout is released, its die width is held (``FLOORPLAN_DIE_WIDTH``,
2,560.32 um in releases 1.0 to 1.3 and 2,538.24 um from release 2.0), so
that a new layout keeps the chip's floorplan and the abstract's outline and
pins. The generator then keeps that outline and reports the utilization
that the netlist gives in it. The floorplan check still requires 53% within
0.5 points. Revision 1's synthesis
(65,146 cells) would have widened the die by 6.72 um, and in the held outline
it fills 53.1%. With the clock gates of release 1.2 (64,395 cells) it fills
52.9%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 4,500 sites (2,160.00 um) by 283 rows (1,069.74 um), from (10.00, 10.00)
       to (2,170.00, 1,079.74)
   * - die
     - 2,180.00 by 1,089.74 um, 2:1 within 0.03%
   * - utilization
     - 53.07% (estimate)
   * - cell density outside the macros and their halos
     - 43% (estimate)

All coordinates in this chapter are die coordinates in um.

Macro places
------------

Every signal pin of the three macros is a 0.26 um square on Metal2 on the
macro's lower edge, so R0 turns the pins south and MX turns them north. Data
bits run from bit 0 at the west end to the highest bit at the east end, with
the address, enable and clock pins grouped at the middle of the edge. Two
macros that face each other across the channel therefore have their bits in the
same order. The clock pins lie at 336.7 to 366.1 um along the two-port macro,
201.1 to 202.6 um along the single-port 256x32 and 385.0 to 386.5 um along the
64x64.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Upper right
     - Pins face
   * - ``u_hist0``
     - R0
     - (20.08, 656.38)
     - (722.91, 793.35)
     - south, into the channel
   * - ``u_hist1``
     - MX
     - (20.08, 292.61)
     - (722.91, 429.58)
     - north, into the channel
   * - ``u_cbuf0``
     - R0
     - (1,116.40, 656.38)
     - (1,533.04, 775.16)
     - south, into the channel
   * - ``u_cbuf1``
     - R0
     - (1,593.04, 656.38)
     - (2,009.68, 775.16)
     - south, into the channel
   * - ``u_cbuf2``
     - MX
     - (1,116.40, 310.80)
     - (1,533.04, 429.58)
     - north, into the channel
   * - ``u_cbuf3``
     - MX
     - (1,593.04, 310.80)
     - (2,009.68, 429.58)
     - north, into the channel
   * - ``u_ctx``
     - R0
     - (1,224.88, 1,004.14)
     - (2,009.36, 1,068.50)
     - south, to the loop unit
   * - ``u_sss``
     - MX
     - (1,224.88, 21.34)
     - (2,009.36, 85.70)
     - north, to the SSS unit

The layout, not to scale:

.. code-block:: text

      north: AXI4-Lite pins
    +------------------------------------------------------------------------+
    | AXI slave, register file                    [ u_ctx  R0, pins down   ] |
    |                                               loop unit                |
    | [ u_hist0  R0, pins down  ]               [ u_cbuf0 ]   [ u_cbuf1 ]    |
  W | input, filter bank MACs       FFT, mixer    correlator lanes    bins,  | E
    | [ u_hist1  MX, pins up    ]               [ u_cbuf2 ]   [ u_cbuf3 ]    |
    |                                               SSS unit        reports  |
    | BIST registers, reset sync                  [ u_sss  MX, pins up     ] |
    +------------------------------------------------------------------------+
      south: scan and BIST pins            clocks and resets

Every corner lies on the 0.005 um manufacturing grid, every x on the core's
0.48 um site grid, and the edge of each macro that faces the channel or a unit on a row
boundary. The history pair sits against the west halo and the carrier buffers
and edge macros against the east strip, so no row is left as a sliver beside
them.

Halos and channels
------------------

Every macro has a 10 um halo on every side, in which no cell is placed and
wires may run. Each macro's pins are spread along 400 to 780 um of edge at
0.5 um or more, so the router reaches them from the channel without more room
than 10 um gives (24 Metal3 and 20 Metal2 tracks). The halo also holds the ends
of the SRAMs' Metal5 straps. A wider halo would push the hold delay cells away
from the SRAM inputs they serve.

The central channel is 60 rows (226.80 um) between the facing macro edges,
206.80 um of it placeable. At the east end the height left after the edge
SRAMs and the carrier buffers with their halos is
1,069.74 - 2 x (64.36 + 20) - 2 x (118.78 + 20) = 623.46 um. It is divided
about equally between the loop region, the channel and the SSS region, whose
units are of similar size (estimate), and the history pair uses the same
channel so that the sample path runs straight.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Holds
   * - channel, west
     - 10.00 to 732.91
     - 439.58 to 646.38
     - input registers, filter bank MACs, history read registers
   * - opening
     - 732.91 to 1,106.40
     - full height
     - FFT, mixer, the trunk of both clock trees
   * - channel, east
     - 1,106.40 to 2,019.68
     - 439.58 to 646.38
     - correlator lanes, window and preload, mixer write register
   * - buffer gap
     - 1,533.04 to 1,593.04
     - 300.80 to 785.16
     - north-south wires and enable buffers (40 um placeable)
   * - loop region
     - 1,106.40 to 2,170.00
     - 785.16 to 994.14
     - loop unit
   * - SSS region
     - 1,106.40 to 2,170.00
     - 95.70 to 300.80
     - SSS unit
   * - east strip
     - 2,019.68 to 2,170.00
     - full height
     - bin output register, report FIFO (16 words of 64 bits)
   * - north-west
     - 10.00 to 1,214.88
     - 803.35 to 1,079.74
     - AXI slave and register file
   * - south-west
     - 10.00 to 1,214.88
     - 10.00 to 282.61
     - BIST port registers, reset synchronizers

Signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4 over their
whole area, so only Metal5, which is horizontal, crosses them. A north-south
wire between the channel and the loop or SSS region must pass through the
opening, the buffer gap or the east strip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Over the SRAMs
   * - Metal1
     - horizontal
     - 0.42
     - blocked
   * - Metal2
     - vertical
     - 0.48
     - blocked, holds the SRAM pins
   * - Metal3
     - horizontal
     - 0.42
     - blocked
   * - Metal4
     - vertical
     - 0.48
     - blocked, holds the SRAM supply pins
   * - Metal5
     - horizontal
     - 0.42
     - free except for the SRAM straps (about a third of the tracks)

The opening gives 1,556 vertical tracks on Metal2 and Metal4 together, the
buffer gap 250 and the east strip 626. The channel gives about 490 horizontal
tracks on Metal3 and 430 on Metal5, whose straps take the rest.

Density caps
~~~~~~~~~~~~

Partial blockages cap the cell density of the areas that carry the most
through wires, so that global placement leaves their tracks to the nets
that pass. The buffer gap is held to 30% (see As built). The channel between
the carrier buffers, which carries the nets from the correlator lanes and the
bins to the east, is held to 50% (``FLOORPLAN_CHANNEL_DENSITY``).

Each TopMetal1 pair takes a Metal3 and a Metal5 track every 7.56 um for the
rail stacks under its straps. Where a channel full of horizontal nets crosses
a pair, the global router's edges there overflowed by a track or two (run
H4). Cells under each pair are therefore held to 40% over the pair's 20 um and 2 um on
each side (``FLOORPLAN_STRAP_DENSITY``, ``FLOORPLAN_STRAP_CLEARANCE``),
wherever the pair crosses one of these channels:

- the history channel between ``u_hist0`` and ``u_hist1`` and its east mouth
- the channel between the carrier buffers
- the channels north and south of the carrier buffers, below ``u_ctx`` and
  above ``u_sss``

Each channel is taken 100 um beyond its SRAMs at both ends
(``FLOORPLAN_STRAP_MOUTH``), except the history channel, which is extended at
its east end only. The pair in the buffer gap is left to the gap's own cap.
Like the buffer gap's, these caps steer global placement only and are lifted
before legalization (``flow/dpl_blockages.tcl``).

.. list-table::
   :header-rows: 1

   * - Run, 160 MHz
     - Layout
     - Overflow (tracks)
   * - H1
     - release 1.2's flow
     - 9
   * - H4
     - H1 with the port strips and the scan chain ends beside their pins
     - 25
   * - H9
     - H4 with the channel and strap caps and the Metal5 straps over the
       cells 90.72 um apart
     - 2

The overflow is the global router's final count over the adjusted capacities
(Jet-NWL runs, H1 to H10), against 4 tracks for release 1.2's layout at
140 MHz. H9's two tracks lie on edges that still have free tracks, and its
detailed routing ended with no violation.

Pins
----

Pins on the west and east edges are on Metal3 and those on the north and south
edges on Metal4, at a 4 um pitch. Buses keep their bit order along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Span
     - Order
   * - west
     - ``in_*``
     - 26
     - y 494.9 to 594.9, centred on the channel
     - ``in_q`` bit 0 at the south, then ``in_i``, then ``in_valid`` and
       ``in_capture_en`` at the north
   * - east
     - ``bin_*``
     - 37
     - y 473 to 617, on the channel
     - ``bin_q``, ``bin_i``, ``bin_index`` and ``bin_valid``, south to north
   * - east
     - ``rpt_*``
     - 66
     - y 660 to 920
     - ``rpt_data`` bit 0 at the south, then ``rpt_valid`` and ``rpt_ready``
   * - north
     - ``s_axi_*``
     - 106
     - x 200 to 620, above the AXI slave
     - write address, write data, write response, read address and read data
       channels, west to east
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_*``
     - 99
     - x 100 to 492
     - ``scan_in[7]`` and ``scan_out[7]`` (the ``aclk`` chain) at the west,
       the other chains, then the BIST port
   * - south
     - ``rst_n``, ``clk``, ``aclk``, ``aresetn``
     - 4
     - x 1,070 to 1,120
     - ``rst_n`` at 1,070, ``clk`` at 1,090 (the south centre), ``aclk`` at
       1,100, ``aresetn`` at 1,120

The two clock pins are 10 um apart so that the chip's two clock branches end
together. The resets stand off 20 um on either side.

Port strips
~~~~~~~~~~~

Each port's register stage is placed in a strip at its own edge, beside its
pins, so that a port path spends its budget on the pin and not on a wire
across the die. At 160 MHz an east output keeps 2.45 ns inside the block and
a west input 2.85 ns (Jet-NWL constraints, Port budgets). Release 1.2's
flow at 160 MHz placed the bin registers 1,882 um from their pins (Jet-NWL
runs, H1). ``flow/port_regions.tcl`` finds each stage by walking the netlist from
the ports through logic to the first registers, and holds it in an inclusive
region, in which other cells may be placed as well.

.. list-table::
   :header-rows: 1

   * - Strip
     - Edge
     - Cells held
     - Stage
   * - west inputs
     - west
     - 26 registers
     - the port registers of ``u_input``
   * - bins
     - east
     - 37 registers
     - the output registers of ``u_bin_out``
   * - reports
     - east
     - 70 registers
     - the report FIFO's read side: the ``rpt_valid`` and ``rpt_data``
       output registers and the read pointer, which ``rpt_ready`` advances
   * - AXI
     - north
     - 96 registers
     - the port registers of ``u_regs``
   * - BIST
     - south
     - 81 registers
     - the port registers of ``u_bist``
   * - resets
     - south
     - both synchronizers
     - ``u_core_reset`` and ``u_axi_reset``, beside ``rst_n`` and
       ``aresetn``

A strip spans its pins and 20 um beyond them at each end, within the core,
and is deep enough for its cells to fill 40% of it, but never less than
20 um (``PORT_REGION_MARGIN``, ``PORT_REGION_DENSITY``,
``PORT_REGION_DEPTH``). The script fails if a strip meets a macro or its
halo, or if the pins of one strip lie on more than one edge.

A reset reaches its registers through its synchronizer, so the synchronizer
alone is the reset's stage. Held beside the pins, it keeps the 3.0 ns bound
from ``rst_n`` and ``aresetn`` (Jet-NWL constraints, Exceptions), which the
``aclk`` synchronizer missed by 0.251 ns when it stood 1,333 um from
``aresetn`` (Jet-NWL runs, H3).

Each scan chain starts and ends at the flip-flops of its own clock nearest
its ``scan_in`` and ``scan_out`` pins, so that the scan port paths stay short
(``flow/scan_stitch.tcl``). The reset synchronizers are left out of the
search, since no chain may start or end on one. The flip-flops between the
two ends are stitched by location (Jet-NWL flow, Placement).

Power grid
----------

The cells are fed from vertical TopMetal1 straps, which are also the block's
supply pins, through via stacks down to the Metal1 rails. The SRAMs are fed
through horizontal Metal5 straps that cross their Metal4 supply pins and meet
the same TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Role
     - Width (um)
     - Pitch per net (um)
     - Placement
   * - Metal1
     - horizontal
     - cell rails
     - 0.44
     - 7.56
     - every row boundary, VDD and VSS alternating
   * - Metal5
     - horizontal
     - straps over the standard cells
     - 2.0
     - 90.72
     - midway between two rails, VSS 26.46 above VDD
   * - Metal5
     - horizontal
     - straps over each SRAM and its halo
     - 2.0
     - 15.12
     - VDD and VSS alternating every 7.56
   * - TopMetal1
     - vertical
     - block supply pins
     - 8.0
     - 100.8
     - VDD and VSS in pairs, 4 um apart, pair centres at
       x = 1,563.04 + 100.8 k for k = -15 to 5
   * - TopMetal2
     -
     - the chip's
     -
     -
     -

The 21 pairs run the full core height, from x = 51.04 to 2,067.04. In each pair
VDD lies from the centre -10 to -2 um and VSS from +2 to +10 um.

Metal1 and Metal5 are both horizontal, so the rails reach TopMetal1 only through
via stacks where a strap crosses them. Each stack has two cuts on each of Via1
to Via4 and TopVia1, because the current is small and a stack the full width of
the strap would take some 17 Metal2 and Metal4 tracks from every row under it.
Two cuts take about three. The Metal5 straps over the standard cells lie
midway between two rails, 0.67 um clear of the stacks of both nets, because a
strap centred on a rail put its TopVia1 array over that rail's stack (see As
built). Those straps only tie the TopMetal1 straps together, so they stand
90.72 um apart per net, twice the pitch of release 1.2. Each strap takes about
six horizontal tracks from its row of gcells, and at 160 MHz those rows were
where the channels between the SRAM rows overflowed in global routing
(Jet-NWL runs, H9). The straps over the SRAMs keep their 15.12 um pitch.

Over each SRAM, the Metal5 straps cross every Metal4 supply pin (``VDD``,
``VDDARRAY`` and ``VSS``) and join them with Via4 at each crossing, and
TopVia1 arrays join the straps to every TopMetal1 strap above. The pitch is set
by the shortest supply band. The 64x64 macro's ``VDDARRAY`` pins span only
18.90 um of its height (45.47 to 64.36 in R0), and a strap pattern covers
every such band with a whole strap only if pitch plus width is at most that
height. 15.12 + 2.0 = 17.12 um meets it for any offset, and so for both
orientations. A 30 um pitch would leave ``u_ctx``'s array unconnected at some
offsets.

Every row segment between halos or core edges must be crossed by a strap of
each net. A pair spans 20 um, so any segment of 120.8 um or more is crossed.
The only shorter ones are the 40 um rows in the buffer gap, and the pattern is
anchored so that the pair at x = 1,563.04 lies in the middle of the gap.

Current
~~~~~~~

The grid is sized for 60 mW, 50 mA per rail at 1.2 V, which is the estimate
below with a fifth added. The SRAM energies are the kit's typical Liberty
values per access.

.. list-table::
   :header-rows: 1

   * - Consumer (estimate)
     - Basis
     - mW
   * - flip-flop clock pins
     - 7,500 flip-flops, 60% of them clocked in a cycle, 26 fJ a cycle
     - 16.4
   * - flip-flop outputs
     - 15% toggle rate, 20 fJ a toggle
     - 1.9
   * - clock tree wires and buffers
     - 50 pF at 1.2 V and 140 MHz
     - 10.1
   * - logic
     - 23,500 cells, 20% toggle rate, 15 fJ a toggle
     - 9.9
   * - history SRAMs
     - 128 reads (26.0 pJ) and 8 writes (33.4 pJ) a hop, 1.92 M hops a second
     - 6.9
   * - carrier buffers
     - 121 M reads and 7.7 M writes a second
     - 3.4
   * - context SRAM
     - one read (39.1 pJ) and one write (50.5 pJ) per carrier a hop
     - 1.4
   * - SSS SRAM and context swaps
     -
     - 0.1
   * - leakage
     -
     - 0.5
   * - total
     -
     - 50.5

The estimate is for 140 MHz. At 160 MHz the terms that follow the clock (the
flip-flops, the clock tree and the logic, 38.3 mW) grow by 160/140, while the
SRAM terms follow the sample rate. The total becomes about 56 mW (estimate),
still within the 60 mW that the grid is sized for. H9's clock tree stage
draws 33.7 mW on the workload at the typical corner (Jet-NWL runs, H9).

Static IR drop
~~~~~~~~~~~~~~

The requirements allow 2% per rail, and the chip's drop from its supply to the
block's pins adds to the block's own. The block takes 1% from its TopMetal1
pins to the cell rails and SRAM pins (10.8 mV at 1.08 V, 12.0 mV at 1.2 V) and
leaves 1% to the chip. The estimate below uses twice the mean current density,
43 mA/mm2 against 21.6, to stand for the filter bank and correlator channel.
Sheet and via resistances are those of
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef`` (Metal1
0.135 ohm/sq, Metal2 to Metal5 0.103, TopMetal1 0.021, Via1 to Via4 20 ohm and
TopVia1 4 ohm per cut).

.. list-table::
   :header-rows: 1

   * - Segment (VDD, VSS alike)
     - Model
     - mV
   * - rail between stacks
     - 1.64e-4 mA/um, 0.307 ohm/um, over 100.8 um fed at both ends
     - 0.06
   * - rail end, 93 um fed from one side
     - same rail
     - 0.22
   * - via stack, 42 ohm
     - 0.0165 mA
     - 0.69
   * - TopMetal1 strap, chip crossings 200 um apart
     - 4.36e-3 mA/um, 2.6e-3 ohm/um
     - 0.06
   * - TopMetal1 strap fed at one end only
     - same strap over 1,069.74 um
     - 6.55
   * - SRAM Metal5 strap to the nearest TopMetal1 strap
     - 0.32 mA along 702.83 um, 0.052 ohm/um
     - 0.03
   * - worst path, chip crossings every 200 um
     -
     - 0.97 (0.09%)
   * - worst path, each strap fed at one end only
     -
     - 7.46 (0.69%)

The strap width of 8 um is what keeps the one-end case within the share. The
pitch of 100.8 um is set by the via stacks' cost in tracks and by the row
segments that each pair must cross, not by the drop.

Current density
~~~~~~~~~~~~~~~

The limits are the DC averages of the same technology LEF.

.. list-table::
   :header-rows: 1

   * - Element
     - Worst current (mA)
     - Limit (mA)
     - Used
   * - Metal1 rail, 0.44 um
     - 0.015
     - 0.44
     - 3.5%
   * - Via1 to Via4 and TopVia1 cut in a stack
     - 0.008
     - 0.4 (TopVia1 1.4)
     - 2%
   * - TopMetal1 strap, fed at one end
     - 4.7
     - 120
     - 3.9%
   * - SRAM Metal5 strap, 2.0 um
     - 0.32
     - 4.0
     - 8%

TopMetal1 density from the grid alone is 16%, below the kit's 25% minimum, so
that layer needs fill over the block.

Clock tree
----------

``clk`` enters at the south centre, at (1,090, 0). A root buffer at the pin
drives a trunk north through the opening to the channel, where it splits east
and west to four quadrant taps, one for each quarter of the core. The trunk's
vertical legs run only in the opening and the buffer gap, since no vertical
layer is free over the SRAMs. Its branches are matched in delay, so each tap is
about 1,400 um of wire from the pin (estimate).

.. list-table::
   :header-rows: 1

   * - Stage, slow corner (estimate)
     - To a register (ns)
     - To an SRAM clock pin (ns)
   * - pin, root buffer and trunk to the quadrant tap
     - 1.10
     - 1.10
   * - three quadrant levels
     - 0.45
     - 0.45
   * - SRAM branch buffer
     -
     - 0.20
   * - clock gate (``sg13g2_slgcp_1``, CLK to GCLK)
     - 0.40
     -
   * - leaf buffer
     - 0.25
     -
   * - insertion delay
     - 2.20
     - 1.75

Sign-off allows at most eight loads on any net of this kit, clock nets
included, so each quadrant tap feeds about 2,000 sinks through three levels of
buffers and a clock gate drives eight flip-flops at most, or a leaf buffer that
does. The tree is built to a skew of 0.4 ns among the registers, against the
limit of 0.6 ns, and its insertion delay of 2.2 ns leaves 0.5 ns under the
2.7 ns limit at the port registers. Registers that run without a clock gate (the port
registers, ``capture_en``, ``bin_valid`` and the report FIFO's output side) are
balanced to the same insertion delay.

SRAM clock lead
~~~~~~~~~~~~~~~

The 20 SRAM clock pins (``A_CLK``, ``B_CLK`` and their BIST clocks) are taken
from the quadrant level through one buffer, so they are 0.45 ns ahead of the
registers that drive and capture the SRAMs, within a window of 0.3 to 0.5 ns.
The kit's slow Liberty gives hold times that no ordinary path meets. The table
takes the hold times at the smallest slews, and a launching flip-flop
(``sg13g2_sdfrbpq_1``) with 0.29 ns from clock to output at the slow corner and
0.12 ns at the fast one (the kit's Liberty with a 0.08 ns clock slew and 4 fF).
The lead is 0.20 ns at the fast corner (estimate), and hold uncertainty is
0.05 ns.

.. list-table::
   :header-rows: 1

   * - SRAM input
     - Hold, slow (ns)
     - Slack with the lead, slow (ns)
     - Hold, fast (ns)
     - Slack with the lead, fast (ns)
   * - data, two-port and 64x64
     - 1.03, 1.05
     - -0.36
     - 0.40, 0.41
     - -0.14
   * - data, single-port 256x32
     - 0.91
     - -0.22
     - 0.36
     - -0.09
   * - address
     - 0.85
     - -0.16
     - 0.34
     - -0.07
   * - enables
     - 0.38 to 0.42
     - +0.27
     - 0.18 to 0.19
     - +0.08

Data and address inputs, functional and BIST, therefore each get one delay
cell, ``sg13g2_dlygate4sd3_1``. Its 0.61 ns at the slow corner and 0.26 ns at
the fast one (same conditions) turn the worst slacks to +0.25 and +0.12 ns.
At the low end of the window, a 0.3 ns lead, one cell still leaves +0.10 ns at
the slow corner. The enables need none. Up to 990 SRAM inputs switch, fewer
where a port's inputs are tied, which matches the 900 delay cells (15,000 um2)
in the cell estimate. Hold repair runs with the slow and fast corners both
loaded.

The lead is bounded at 0.5 ns because it comes off the setup budget of the SRAM
inputs. The enables need 0.46 ns of setup at the slow corner, which leaves
6.25 - 0.2 - 0.5 - 0.46 = 5.09 ns for the path into them at 160 MHz (5.98 ns
at 140 MHz). On the read side the lead is a gain. The data out arrives 5.32 ns
after the SRAM clock, and the read register then has 0.93 ns of slack at the
slow corner at 160 MHz (1.82 ns at 140 MHz).

``aclk``
~~~~~~~~

``aclk`` enters at (1,100, 0) and has its own small tree, up the opening to the
north-west region, for about 1,200 flip-flops (estimate). It is padded so that
its insertion delay at the register file equals ``clk``'s mean insertion delay
of 2.2 ns, and the registers of the two clocks that exchange data form one skew
group with the 0.6 ns limit. The skew between the two clock pins outside the
block is covered by the integration notes and by the constraints' uncertainty
on the crossing paths.

Scan enable
~~~~~~~~~~~

``scan_en`` drives the scan enable of every flip-flop and the test enable of
every clock gate, about 7,800 loads (estimate). With at most eight loads on
each driver it is buffered as a tree of five levels, about 1,100 buffers
(estimate), which the cell estimate of the outline includes. Both modes hold it constant by case analysis, so the tree is built
to the library's slew and capacitance limits, not to a delay.

Capture enable
--------------

``capture_en`` is registered at the west end of the channel and must reach
every clock gate and SRAM enable of the sample path in the next cycle, with no
timing exception. A clock gate's clock pin is ahead of the enable register's
clock by the gate and leaf buffer delay (0.65 ns) and, at worst, by the
register skew limit as well.

.. list-table::
   :header-rows: 1

   * - Budget, slow corner
     - 160 MHz (ns)
     - 140 MHz (ns)
   * - period
     - 6.25
     - 7.142
   * - setup uncertainty
     - -0.20
     - -0.20
   * - clock gate's clock lead over the enable register's clock, 0.65 + 0.6
     - -1.25
     - -1.25
   * - clock gate setup (GATE with a 0.5 ns slew)
     - -0.30
     - -0.30
   * - left for the enable register and the net
     - 4.50
     - 5.39
   * - enable register clock to output (estimate)
     - 0.50
     - 0.50
   * - net, 2.4 mm to the farthest gate (estimate)
     - 2.05
     - 2.05
   * - margin (estimate)
     - 1.95
     - 2.84

The SRAM enables are the other end point. Their clock leads by 0.45 ns plus the
0.6 ns skew limit and they need 0.46 ns of setup, so with an AND gate in the
path the margin is 1.79 ns at 160 MHz and 2.68 ns at 140 MHz (estimate).

The net is buffered as a tree from the enable register, with at most eight
loads on each driver. Its trunk runs east
along the channel at about y = 545, with a repeater every 350 um. Branches turn
north and south in the opening (FFT, mixer) and in the buffer gap (loop unit,
``u_ctx``, SSS unit, ``u_sss``), and the trunk ends in the east strip at the
report writer and ``bin_valid``. The history and carrier buffer enables are
reached from the trunk, since their pins face the channel. The net's worst path
is reported on every run as its own group.

Metal fill
----------

The block's LEF abstract blocks every layer over the die, so the chip cannot
fill inside the block. The block is therefore filled to the kit's density
rules before hand-off, on every layer but TopMetal2, which is left to the chip
as the requirements state (Layers).

Metal1 to Metal5 and TopMetal1 are filled in the final stage, on the routed
database, by the flow's density fill. Its fill shapes are written into the DEF
and streamed to the GDS on the kit's filler datatype (22). Like every other
shape of the database, fill keeps its spacing to the signal wires, the supply
straps and the macros' obstructions, so it joins no net. The kit's own fill
rules keep 1 um from every wire, which leaves Metal2 and Metal3 of the routed
block under the 35% minimum, so ``flow/metal_fill.tcl`` writes a run-time copy
of them into the results folder with the settings below
(``flow/metal_fill.py``).

.. list-table::
   :header-rows: 1

   * - Layers
     - Fill shapes (um), tried in this order
     - Fill to fill (um)
     - Fill to wires (um)
   * - Metal1 to Metal5
     - 5 x 5, 2 x 5, 1 x 5, 1 x 2, the long side along the preferred
       direction
     - 1.0
     - 0.5
   * - TopMetal1
     - 10 x 5, 5 x 5
     - 3.0
     - 4.9
   * - TopMetal2
     - none
     -
     -

The database holds no Activ, so the front-end layers are filled in the GDS
alone. After the GDS is streamed, ``flow/metal_fill.py gds`` draws Activ
filler tiles of 3.4 by 3.4 um, each crossed by a GatPoly filler bar of 1.4 by
3.8 um that overhangs it by 0.2 um at both ends, into the block's top cell.
Tiles stand 1.2 um apart across and 1.4 um along the bar. They go only where
no cell or macro stands, at least 1.1 um from the front-end shapes of the
cells (Activ, GatPoly, contacts, implants and wells) and 1 um inside the die
edge. The rows themselves get no front-end filler, because every fill cell of
the kit carries a dummy GatPoly bar, at most 0.96 um from the next, which
leaves no room for filler 1.1 um away from it. The free area (macro halos,
channels and the margin around the core) is about 0.72 mm2, and the tiles fill
about half of it.

The density figures before and after fill, sign-off's checks of the filled
layout and the margin that fill takes are in the run records (Jet-NWL runs,
D1), and those of the final layout in F3 and F4. TopMetal2 holds no shape, so
the kit's rule TM2.c (at least 25% TopMetal2 over the die) fails on the block
alone. The kit's density rules are global minima and maxima over a die, so
they are met at chip level, where the chip's own TopMetal2 straps and fill
cover the block, and the block's sign-off leaves them out. A check of the
project's own shows that the block leaves TopVia2 and TopMetal2 free (Jet-NWL
own sign-off checks, Layers left to the chip). Metal2, at 36.3% against a
minimum of 35%, has the least margin of the block's layers.

Spare cells
-----------

The layout keeps an array of spare gates so that a logic change after tape-out
can be made in the metal layers alone. The spares stand in clusters on a
regular grid over the standard-cell area. They are added right after global
placement, so that they take no part in it, and the repair and detailed
placement that follow legalize them around the placed logic.

Reach of a patch
~~~~~~~~~~~~~~~~

A patch puts a spare gate between existing nets, so new wire runs from the
nets that drive it to its inputs and from its output to the loads. The
output wire costs the most, because a small spare gate drives it. The table
gives the delay that a wire adds behind each spare at the slow corner, with
the layout's wire estimate of 0.173 fF per um and one ``sg13g2_inv_2`` input
at its end, against the same gate with no wire.

.. list-table::
   :header-rows: 1

   * - Spare gate
     - Added delay, 100 um (ns)
     - 200 um (ns)
     - 400 um (ns)
     - Output slew, 200 um (ns)
   * - ``sg13g2_inv_2``
     - 0.09
     - 0.17
     - 0.28
     - 0.19
   * - ``sg13g2_nand2_1``
     - 0.18
     - 0.32
     - 0.57
     - 0.41
   * - ``sg13g2_nor2_1``
     - 0.22
     - 0.39
     - 0.73
     - 0.55
   * - ``sg13g2_a21o_1``
     - 0.10
     - 0.19
     - 0.36
     - 0.27
   * - ``sg13g2_mux2_1``
     - 0.10
     - 0.17
     - 0.32
     - 0.27

A patch wire may run 200 um. The weakest spare, the NOR2, then adds 0.39 ns,
about 6% of the ``clk`` period at 160 MHz (5% at 140 MHz), and its slew stays
far below the kit's limit. At 400 um it would add 0.73 ns, which few paths of
this design have to spare. A patch on a path with less slack than the table
gives needs a spare nearer than the reach, or an inverter pair as a buffer on
the long wire.

Release 1.1 made revision 1 from eight spares at 140 MHz (Jet-NWL runs, E2).
Its report flag crosses 1,500 um of the die through four ``sg13g2_inv_2`` at
steps of 340 to 352 um, which left +3.9 ns of setup slack on its path from
``clk`` to ``aclk``. One ``sg13g2_inv_2`` drives 495 um on the register read
path, whose 14.284 ns period left over 8 ns, so the reach above binds only
where slack is short.

Pitch and count
~~~~~~~~~~~~~~~

A cluster at the centre of a grid cell of width *px* and height *py* is
reached from every point of the cell with at most (*px* + *py*) / 2 of wire
along the two routing directions. A reach of 200 um therefore sets the largest
pitch at about 200 um in both directions.

The array should hold about 1% of the logic, at least 600 gates against the
64,736 cells of the synthesized netlist. Each cell of the grid gets one
cluster at its centre, or, where the centre falls on a macro, a halo or a
blockage, at the free place in the cell's rows nearest to it. A grid cell
with less than a quarter of its area in free rows gets none, because its few
cells are in reach of the neighbouring clusters. The pitch starts at 200 um
and is stepped down by 5 um until the clusters hold 600 gates. Macros and
blockages are read from the database, so the grid follows the floorplan.

The buffer gap, whose density cap steers global placement, is kept out like
the full blockages. In a trial on the floorplan of L3, in which the areas
behind the history SRAMs still had a cap and the legalizer emptied them, the
twelve clusters there were moved up to 470 um, across the SRAMs.

.. list-table::
   :header-rows: 1

   * - Pitch tried (um)
     - Grid cells
     - Cell size (um)
     - Clusters
     - Gates
   * - 200, 195
     - 13 by 6
     - 195.4 by 209.8
     - 62
     - 496
   * - 190
     - 13 by 7
     - 195.4 by 179.8
     - 67
     - 536
   * - 185, 180
     - 14 by 7
     - 181.4 by 179.8
     - 74
     - 592
   * - 175
     - 15 by 7
     - 169.3 by 179.8
     - 79
     - 632

The core of 2,540.16 by 1,258.74 um is thus divided into 15 columns of
169.3 um and 7 rows of 179.8 um, and 79 of the 105 grid cells hold a cluster.
The farthest point of a grid cell is 174.6 um of wire from its centre.

Each cluster holds eight gates and the two tie cells that hold their inputs
low. An inverter pair makes a buffer or a delay, the NAND2 and NOR2 with the
inverters give any function of two inputs, the AND-OR adds a term to an
enable or a select, and the MUX2 builds a hold or a choice of two values.
The inverters are of double drive, so that a pair can also buffer a long
patch wire.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - In the layout
     - Area (um2)
   * - ``sg13g2_inv_2``
     - 2
     - 158
     - 1,146.7
   * - ``sg13g2_nand2_1``
     - 2
     - 158
     - 1,146.7
   * - ``sg13g2_nor2_1``
     - 2
     - 158
     - 1,146.7
   * - ``sg13g2_a21o_1``
     - 1
     - 79
     - 1,003.4
   * - ``sg13g2_mux2_1``
     - 1
     - 79
     - 1,433.4
   * - ``sg13g2_tielo``
     - 2
     - 158
     - 1,146.7
   * - total
     - 10
     - 790
     - 7,023.5

The 632 gates are 0.98% of the synthesized cells. With the tie cells they add
7,023.5 um2, 0.22% of the core. A cluster is 23.52 um wide in one row. Its 16
gate inputs share two tie cells, eight on each, because the kit's sign-off
allows no net more than eight loads. Legalization moved the spare cells by
9 um on average and by 63 um at most, in the crowded west channel.

The flow takes the largest pitch, the least count and the cells of a cluster
from its settings ``SPARE_PITCH``, ``SPARE_COUNT``, ``SPARE_CLUSTER`` and
``SPARE_TIE``.

Repair and scan
~~~~~~~~~~~~~~~

The spare gates, their tie cells and the tie nets are marked dont_touch, so
that repair neither resizes nor removes gates that drive nothing. Repair also
merges tie cells whose loads a neighbour can serve (8,641 of the design's own
in the placement run), which would join the clusters' tie nets. The outputs
are left unconnected, so a patch adds only new nets and never has to cut one.

The spares hold no flip-flop. The scan chains are stitched before global
placement, so a flip-flop added afterwards stands outside every chain, and the
specification has every flip-flop in one of the eight chains. In a trial with
eight spare scan flip-flops on ``clk``, inputs tied and outputs open, the
floorplan check failed with 10,813 of 10,821 scan flip-flops in a chain.
Sign-off's structure, equivalence, RTL and crossing checks passed, but only
because the comparisons leave out registers that feed nothing. The clock tree
took the flip-flops as sinks without trouble, since they were not dont_touch.
The chains keep their lengths with the spare gates (1,481 or 1,482 flip-flops
on each ``clk`` chain and 443 on the ``aclk`` chain).

Release 2.0
-----------

Release 2.0 is the 140 MHz grade on an outline of its own, sized from its
synthesized netlist instead of the width that releases 1.0 to 1.3 held. The
rules of this chapter are kept, and the figures below are those of the
release layout N17 (Jet-NWL runs, N1 to N17) unless another run is named.
N16, the layout before it, has the same outline, grid and pins.

Outline from the netlist
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan generator counts the netlist of N17 as below, with every
flip-flop at its scan size.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells as synthesized
     - 1,015,685
   * - growth of the 10,501 flip-flops to scan flip-flops
     - 152,424
   * - the eight SRAMs
     - 491,466
   * - total
     - 1,659,574

At 53% the core needs 3,131,273 um2, 2,503 um wide at 2:1. The die grows in
steps of two sites until its core, cut to whole rows, holds that area, and
the first to do so is 2,538.24 um wide. The step below it gives a core of
3,130,341 um2, which is 932 um2 too small. The width was first set in this
way from N16's netlist (1,661,746 um2, 0.529 of the core), and N17's netlist
gives the same width and fills 0.528 of the core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 2.0 (N17)
     - Release 1.3 (H9)
   * - die
     - 2,538.24 x 1,269.12 um (3,221,331 um2)
     - 2,560.32 x 1,280.16 um (3,277,619 um2)
   * - core
     - 5,246 sites (2,518.08 um) by 330 rows (1,247.40 um), from
       (10.08, 11.34) to (2,528.16, 1,258.74)
     - 5,292 sites (2,540.16 um) by 333 rows (1,258.74 um)
   * - starting utilization
     - 52.8%
     - 53.3%
   * - placed cells after the ECO stage
     - 76,134, covering 56% of the core
     - 77,223 (F10)

The die is 1.7% smaller than release 1.3's and 9.2% larger than the goal of
2,950,000 um2 for this grade. Its width is now held
(``FLOORPLAN_DIE_WIDTH`` = 2538.24), so that the later 2.x layouts keep this
outline and its pins.

Macro places and the opening
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator keeps the arrangement of Macro places, with the macros in the
same rows and orientations. The history pair stays at x = 60.48, behind the
west passage, the carrier buffers and the edge SRAMs are placed from the east
strip inward, and the opening between the two groups takes what is left of
the width. The whole width cut therefore comes out of the opening. It runs
from the history SRAMs' east edge at x = 763.31 to the carrier buffers' west
edge, which moves from 1,486.56 to 1,464.48, so the opening narrows from
723.25 to 701.17 um (681.17 um between the halos). The 22.08 um lost are
46 vertical tracks on each of Metal2 and Metal4, 3% of the opening's.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Upper right
     - Moved from release 1.3 (um)
   * - ``u_hist0``
     - R0
     - (60.48, 786.24)
     - (763.31, 923.21)
     - 0, -3.78
   * - ``u_hist1``
     - MX
     - (60.48, 346.87)
     - (763.31, 483.84)
     - 0, -3.78
   * - ``u_cbuf0``
     - R0
     - (1,464.48, 748.44)
     - (1,881.12, 867.22)
     - -22.08, -3.78
   * - ``u_cbuf1``
     - R0
     - (1,961.28, 748.44)
     - (2,377.92, 867.22)
     - -22.08, -3.78
   * - ``u_cbuf2``
     - MX
     - (1,464.48, 402.86)
     - (1,881.12, 521.64)
     - -22.08, -3.78
   * - ``u_cbuf3``
     - MX
     - (1,961.28, 402.86)
     - (2,377.92, 521.64)
     - -22.08, -3.78
   * - ``u_ctx``
     - R0
     - (1,593.12, 1,190.70)
     - (2,377.60, 1,255.06)
     - -22.08, -11.34
   * - ``u_sss``
     - MX
     - (1,593.12, 15.02)
     - (2,377.60, 79.38)
     - -22.08, 0

The core is three rows lower. The channels keep their heights, so the cut
falls on the loop region, which loses two rows, and the SSS region, which
loses one. Both are now 323.48 um between their macros.

Channels, halos and port strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history channel stays at 302.4 um (80 rows), the channel between the
carrier buffers at 226.8 um (60 rows), the buffer gap at 80 um, the east
strip at 150 um, the west passage at 40 um and every halo at 10 um. Each is
set by what it holds or carries, and the RTL changes of the release alter
none of it. The filter bank's sample bank, which sets the history channel,
is unchanged (C1 removes only registers of the multiplier stage's read
side), the lanes and bins send the same nets east, and the SRAM pins need the
same reach. Halos of 15 um (N7) gave the same first-route overflow as N5,
5 tracks, and were not kept.

The port strips keep their settings (``PORT_REGION_MARGIN`` 20 um,
``PORT_REGION_DENSITY`` 40%, ``PORT_REGION_DEPTH`` 20 um) and follow their
pins, which keep their edges and order and move with the outline
(integration notes, Pins).

Caps at the SRAM ends
~~~~~~~~~~~~~~~~~~~~~

The caps of Density caps are kept and follow the macros. Two more caps hold
the cells at 50% in a column 30 um wide at the SRAM ends where wires leave a
channel (``FLOORPLAN_EAST_PASSAGE``, ``FLOORPLAN_EAST_PASSAGE_DENSITY``).
Like the others they steer global placement only, are lifted before
legalization and are kept out of the spare grid.

.. list-table::
   :header-rows: 1

   * - Cap
     - x
     - y
     - Cause
     - Runs
   * - east column
     - 2,387.92 to 2,417.92
     - 89.38 to 1,180.70
     - North-south wires from the channel pass the carrier buffers' east
       ends beside the loop and SSS regions, and the gcells at those SRAM
       corners were a track or two over in N1.
     - N2 on
   * - history mouth
     - 773.31 to 803.31
     - 473.84 to 796.24
     - The filter bank's wires leave the history channel round the history
       SRAMs' east ends, where gcells were over in every run from G1 on.
     - N5 on

N3, with the east column and no pin swap in the floorplan's repair, ended
its first global route 4 tracks over and its repairs 3 over. N5 added the
history mouth and ended its repairs 2 over, with setup at global routing at
+0.384 ns against +0.217 ns. Both caps at 30% (N6) gave 10 tracks, and the
channel cap at 40% (N8) gave 8.

Grid pitches
~~~~~~~~~~~~

The grid is that of release 1.3 on the new outline: TopMetal1 pairs of 8 um
straps 4 um apart every 100.8 um, centred on the buffer gap (offset
90.64 um), Metal5 straps of 2.0 um at 90.72 um per net over the cells, the
SRAMs' Metal5 straps at 15.12 um, and stacks from Metal1 to TopMetal1 with
one row and two columns of cuts at each level.

The TopMetal1 pitch and the stack cuts follow from the rail current. On
release 1.3's layout the current was traced at the stacks under F10's
conditions, with sign-off's drop analysis at the typical corner (run
ir_h9). The worst Metal1 piece was a rail's feed into the stack at
(1,632.96, 385.56), under a TopMetal1 ``VDD`` strap, with 0.0993 mA or 22.6%
of the 0.44 mA limit of a 0.44 um rail. That stack carried 0.048 mA up, from
Via1 to TopVia1 alike, which is 0.024 mA a cut against 0.4 mA (6%). On N16
the same analysis was run at both corners with the grid fed only at TopVia2
crossings 200 um apart, the fewest that the chip may give (``make
ir-share``), and the project's current check read its currents (``make
current-density``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical corner
     - Slow corner
   * - worst Metal1 piece, a 0.16 um piece at a cell pin on ``VSS`` at
       (1,504.97, 162.10)
     - 0.0227 mA, 14.2% of its 0.16 mA limit
     - 13.1%
   * - worst stack, two cuts a level, at (1,120.72, 230.58) under a ``VSS``
       strap
     - 0.046 mA, 5.7% of the cuts' limit
     - 5.4%
   * - static drop, ``VDD``
     - 0.164% (1.96 mV)
     - 0.167% (1.80 mV)
   * - static drop, ``VSS``
     - 0.176% (2.11 mV)
     - 0.182% (1.97 mV)

In the release run F11 on N17 the project's current check read 12.1% on
its worst Metal1 piece (0.0315 of 0.26 mA, at a cell pin) and 5.1% on its
worst stack (0.041 mA over two cuts), on the currents of the pin-fed drop
analysis, and ``make ir-share`` read at most 0.165% at the slow corner and
0.162% at the typical one. On N16 the worst piece and the worst stack are the
same at both corners. Two cuts
a level and a pair every 100.8 um therefore carry the current several times
over, and a wider pitch would still meet the limits. The pitch of 100.8 um is
held for the drop, which grows with the length of rail that each stack feeds
and stays within the block's 1% share (integration notes, IR-drop share),
and for the pins, since the pairs are the block's supply pins and every row
segment between halos must be crossed by one. The current does not set it.

The Metal5 straps over the cells run the same way as the rails and only tie
the TopMetal1 straps together, and in ir_h9 they carry none of the rail
current. Their pitch is therefore set by the routing tracks alone. A 2.0 um
strap takes about six of Metal5's horizontal tracks at 0.42 um. At 90.72 um
per net the two nets take 12 of every 216 tracks (5.6%), and at 45.36 um
they would take 12 of every 108 (11.1%), as they did before run H9, when the
channels between the SRAM rows overflowed at 160 MHz (Jet-NWL runs, H1 to
H10). The pitch stays at 90.72 um.

The generated strap table (integration notes, Supply pins) lists 25 ``VDD``
and 24 ``VSS`` straps at 100.8 um over the full core height, from x = 100.72
and 112.72 um to x = 2,519.92 and 2,431.12 um. The easternmost ``VDD`` strap
has no ``VSS`` strap beside it, because that would lie beyond the core edge.
One more strap of each net, at x = 24.26 (``VDD``) and 37.94 um (``VSS``),
lies in the west passage in two pieces, one beside each history SRAM (y 332.01
to 499.59 and 770.49 to 938.07), so the block has 26 ``VDD`` and 25 ``VSS``
TopMetal1 straps as before.

Spare grid
~~~~~~~~~~

The rule of Spare cells is unchanged. The pitch starts at 200 um and steps
down by 5 um until the grid cells with at least a quarter of their area in
free rows hold 600 gates. On the new outline it steps down to 165 um, which
gives a grid of 15 columns of 167.9 um and 8 rows of 155.9 um. Its 86
clusters hold 688 gates with 172 tie cells, 7,645.9 um2 (0.24% of the
core), and the farthest point of a grid cell is 161.9 um of wire from its
centre. Release 1.3 had 688 gates in 86 clusters as well, and release 1.2
had 632 in 79.

Global routing
~~~~~~~~~~~~~~

N17's first global route ends 8 tracks over the adjusted capacity, on eight
edges that all have free tracks. Five lie under the TopMetal1 pairs at
x = 1,618.7 and 2,122.7 um north of the carrier buffers (x 1,605.6 to
1,627.2, y 1,108.8 to 1,173.6, and x 2,109.6 to 2,131.2, y 1,058.4 to
1,072.8), where the rail stacks take horizontal tracks. The other three lie
at ``u_cbuf3``'s north-east corner (x 2,383.2 to 2,419.2, y 511.2). The
stage's repairs and incremental routes leave 3 tracks over on three edges,
and detailed routing ends with no violation. N16's first route had ended
5 tracks over, on other edges at ``u_hist1`` and under pairs in the history
channel and north of ``u_cbuf0``, and its repairs had left none.

.. list-table::
   :header-rows: 1

   * - Layout
     - First global route (tracks over)
     - After the stage's repairs (tracks over)
   * - release 1.3 (H9)
     - 2
     - 4
   * - N16
     - 5
     - 0
   * - release 2.0 (N17)
     - 8
     - 3

Release 3.0
-----------

Release 3.0 is the 140 MHz grade with the two history SRAMs replaced by the
kit's 64-word two-port macro RM_IHPSG13_2P_64x32_c2, 702.83 by 74.87 um
(52,621 um2), whose signal pins lie on its lower edge like those of the
256-word macro. The other six SRAMs are unchanged. The west end of the plan
was designed again before the RTL changed, in trial runs on release 2.0's
netlist with the new macros (Jet-NWL runs, W0 to W2), and the figures below
are those of the release layout W6 (runs W3 to W6) unless another run is
named.

History SRAMs at the core edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history macros are 62.1 um shorter than the 256-word ones, but at 53% the
core is only about 34 um lower. Kept at release 2.0's places, 302.4 um apart
at the west end of the channel, the pair would have freed height behind
itself, where the plan holds no cell, and the rows that cells use would have
shrunk east of the channel. The pair therefore moves to the core edges:
``u_hist0`` stands flush with the north edge in R0 and ``u_hist1`` flush with
the south edge in MX, each with its pins facing the other across the rows
between them, and no row lies behind either SRAM. The filter bank, the input
stage and the west part of the FFT have 1,063.64 um of height between the
SRAMs, where they had a channel of 302.4 um. The history channel's setting,
the caps behind the SRAMs, the history mouth cap and the strap caps in the
history channel go. The west passage of 40 um stays, with its blockage cut at
the core edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (W0)
     - Trial, 100 um gap (W2)
     - Release 3.0 (W6)
   * - free rows, the core less SRAMs, halos and hard blockages (um2)
     - 2,038,924
     - 2,477,015
     - 2,477,015
   * - cell density over the free rows after global routing
     - 62.6%
     - 51.5%
     - 51.5%
   * - east of the history SRAMs' halo (x = 773.31 um)
     - 62.6%
     - 50.4%
     - 50.3%
   * - west of it
     - 62.0%
     - 53.9%
     - 54.0%
   * - opening between history SRAMs and carrier buffers
     - 701.17 um (1,460 tracks a vertical layer)
     - 612.85 um (1,276)
     - 612.85 um (1,276)
   * - first global route, tracks over
     - 8
     - 13
     - 9
   * - after the stage's repairs
     - 3
     - 1
     - 2

The opening narrows by 88.32 um, because the carrier buffers are placed from
the east strip inward and the history SRAMs keep their east edge at
x = 763.31 um. The east loses no density for it, since the rows once held
behind the history SRAMs are now rows that cells use.

Outline from the netlist
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan generator counts the netlist of W6 as below, with every
flip-flop at its scan size.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells as synthesized
     - 1,016,690
   * - growth of the 10,496 flip-flops to scan flip-flops
     - 152,352
   * - the eight SRAMs
     - 404,174
   * - total
     - 1,573,216

At 53% the core needs 2,968,332 um2. The width is a whole number of two
sites (0.96 um) and the height the whole number of rows (3.78 um) nearest to
half the width, so that both edges lie on the Metal1 to Metal5 tracks
(0.48 um in x and 0.42 um in y), and the ratio may differ from 2:1 by 0.1%.
An exact 2:1 on both grids would move in steps of 30.24 um in height and
60.48 um in width, about 2.5% of each side. The generator widens the die in steps of 0.96 um until the
core holds the area within that ratio. At 2,469.12 um the core holds
2,971,519 um2 but the die is 0.121% off 2:1, and 2,470.08 um is the first
width that meets both.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 3.0 (W6)
     - Release 2.0 (N17)
   * - die
     - 2,470.08 x 1,236.06 um (3,053,167 um2), ratio 1.9984
     - 2,538.24 x 1,269.12 um (3,221,331 um2)
   * - die in tracks
     - 5,146 of 0.48 um by 2,943 of 0.42 um
     - 5,288 by 3,021.7
   * - core
     - 5,104 sites (2,449.92 um) by 321 rows (1,213.38 um), from
       (10.08, 11.34) to (2,460.00, 1,224.72)
     - 5,246 sites by 330 rows
   * - starting utilization
     - 52.9%
     - 52.8%

The die is 0.9% under the goal of 3,080,000 um2, 5.2% below release 2.0 and
6.8% below release 1.3 (3,277,619 um2). Its width is now held
(``FLOORPLAN_DIE_WIDTH`` = 2470.08) for the later 3.x layouts. The generator
refuses a held width off the two-site grid, one whose nearest whole-row
height is more than 0.1% off 2:1, and one at which the utilization leaves
53% +/- 0.005, and ``make check-floorplan-cases`` holds a case of each, with
widths of 2,540.16 um (50.1%), 2,396.16 um (56.3%), 2,470.5 um and
2,474.88 um (0.11% off).

Macro places
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Upper right
   * - ``u_hist0``
     - R0
     - (60.48, 1,149.85)
     - (763.31, 1,224.72)
   * - ``u_hist1``
     - MX
     - (60.48, 11.34)
     - (763.31, 86.21)
   * - ``u_cbuf0``
     - R0
     - (1,376.16, 729.54)
     - (1,792.80, 848.32)
   * - ``u_cbuf1``
     - R0
     - (1,893.12, 729.54)
     - (2,309.76, 848.32)
   * - ``u_cbuf2``
     - MX
     - (1,376.16, 383.96)
     - (1,792.80, 502.74)
   * - ``u_cbuf3``
     - MX
     - (1,893.12, 383.96)
     - (2,309.76, 502.74)
   * - ``u_ctx``
     - R0
     - (1,524.96, 1,156.68)
     - (2,309.44, 1,221.04)
   * - ``u_sss``
     - MX
     - (1,524.96, 15.02)
     - (2,309.44, 79.38)

The carrier buffers, ``u_ctx`` and ``u_sss`` keep their arrangement, placed
from the east strip inward. The central channel stays at 226.8 um (60 rows),
the east strip at 150 um, the west passage at 40 um and every halo at
10 um, each set by what it holds or carries as before.

Buffer gap and caps
~~~~~~~~~~~~~~~~~~~

With the narrower opening, more of the wires between the central channel and
the SSS region turn through the buffer gap. At 80 um (60 um, 125 tracks a
vertical layer between the halos) the trial's first route ended 120 tracks
over, 55 edges of it vertical edges at the gap's south end (run W1). At
100 um (80 um, 166 tracks) the hot spot went (run W2), so the gap is 100 um
(``FLOORPLAN_BUFFER_GAP``), and it keeps its cap of 30%.

The TopMetal1 pair in the middle of the gap was left out of the strap caps,
since the gap has a cap of its own, but the gap's cap ends at the carrier
buffers' outer halo edges, and the pair runs on into the loop and SSS
regions uncapped. Release 3.0's first layout ended its first route 26 tracks
over, 22 of its 23 edges under that pair in the SSS region (run W3). The pair
is now capped at 40% wherever it runs outside the gap's cap, like every other
pair, and the first route ended 6 tracks over (run W4). The column cap east
of the carrier buffers and the channel cap of 50% are kept. The release
layout W6 ends its first route 9 tracks over, all on horizontal edges under
the capped pairs at x = 1,439.6 and 1,540.4 um in the SSS region, and its
repairs leave 2, against release 2.0's 8 and 3.

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

Every port group keeps its edge and its pin order at the 4 um pitch. The
north and south groups start east of the history SRAMs, past the port strip's
margin (``PORT_REGION_MARGIN``), at x = 804.0 um. The west group lies from
y = 566.14 to 666.14 um, the east groups from 544.14 to 989.54 um, the north
group up to x = 1,224.0 um and the south group, with the clocks and resets,
up to 1,265.04 um (integration notes, Release 3.0).

The north and south groups now start 20 um further east than in release
2.0, so the strip of the test pins reached the strip of the reset pins on
the south edge, and the reset synchronizer's cells stood in both. Sign-off's
placement check failed on them (run W4). Where the margins of two groups on
one edge meet, both strips now end halfway between the groups' nearest pins
(``flow/port_regions.tcl``), and the pins keep their places (run W6).

The grid keeps release 2.0's pitches and cuts. The TopMetal1 pairs stand at
100.8 um, centred on the buffer gap at x = 1,842.80 um (offset 12.32 um).
The rail current and the drop stay far within their limits (integration
notes, Release 3.0), and the pitch is held for the drop and the pins.

The spare grid's pitch steps down from 200 um to 188.5 by 173.3 um, where the
grid cells with a quarter of their area in free rows hold 608 gates in 76
clusters with 152 tie cells (6,756.8 um2).

Earlier sections
~~~~~~~~~~~~~~~~

The earlier sections of this chapter describe the 256-word history macro
where they give its size (702.83 by 136.97 um in Outline), its place across
the history channel, its 20 SRAM clock pins with the BIST clocks (16 in
release 3.0), the up to 990 SRAM inputs that switch in BIST, and its read and
write energy in the power estimate (26.0 and 33.4 pJ). Those figures hold
for releases 1.0 to 2.0, and release 3.0's power is that of sign-off's run
on its layout (integration notes, Release 3.0).

As built
--------

The flow keeps the rules of this chapter but not every figure, because the
synthesized design is about twice the estimated size and the routed runs
(Jet-NWL runs, L1 to L3, G1 to G14, H1 to H10 and N1 to N17) changed these
settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned here
     - As built
   * - die
     - 2,180.00 x 1,089.74 um
     - 2,560.32 x 1,280.16 um, sized by the floorplan generator from the
       synthesized cells with scan flip-flops at 53%
   * - die, release 2.0
     - 2,180.00 x 1,089.74 um
     - 2,538.24 x 1,269.12 um, sized by the same rule from release 2.0's
       netlist and held for the later 2.x layouts (run N17, Release 2.0)
   * - history SRAMs
     - 226.8 um apart, against the west halo
     - 302.4 um apart (80 rows), so that the filter bank's 453-register
       sample bank fits between them with the MAC units, and 40 um further
       east, at x = 60.48
   * - passage west of the history SRAMs
     - none
     - 40 um between the core edge and each SRAM's halo, kept free of cells,
       for the wires that pass the SRAMs' west ends
   * - area north of ``u_hist0`` and south of ``u_hist1``, west of the
       opening
     - no limit
     - no cells, since a cell there reaches the channel only round an
       SRAM's end (run G18)
   * - buffer gap
     - 60 um, no limit
     - 80 um, held to 30% cells in global placement; the cap is lifted
       before legalization, which would otherwise empty the gap (run G18)
   * - north and south pin groups
     - AXI4-Lite from x = 200 um, scan and BIST from x = 100 um
     - both from x = 784 um, east of the areas that hold no cells (run G18);
       every pin's place is in the integration notes (Pins)
   * - spare cells
     - none
     - 632 gates in 79 clusters (Spare cells)
   * - spare cells, releases 1.3 and 2.0
     - none
     - 688 gates in 86 clusters, in release 2.0 on a grid of 15 by 8 cells
       of 167.9 by 155.9 um (run N17, Release 2.0)
   * - TopMetal1 straps
     - 21 pairs, x = 51.04 to 2,067.04 um
     - one pair every 100.8 um over the wider core, centred on the buffer
       gap: 26 ``VDD`` and 25 ``VSS`` straps (integration notes, Supply
       pins)
   * - TopMetal1 straps, release 2.0
     - 21 pairs, x = 51.04 to 2,067.04 um
     - 25 ``VDD`` and 24 ``VSS`` straps at 100.8 um over the full core
       height, and one short strap of each net in the west passage, 26
       ``VDD`` and 25 ``VSS`` in all (run N17, Release 2.0)
   * - clock insertion delay at the port registers, slow corner
     - 2.2 ns (estimate)
     - 1.698 ns for ``clk`` and 1.561 ns for ``aclk``, skew 0.208 ns and
       0.061 ns (run F3)
   * - metal fill
     - none
     - Activ to TopMetal1 filled, TopMetal2 left empty (Metal fill)
   * - Metal5 straps over the cells
     - each centred on a rail of its own net, 45.36 um apart per net (the
       first plan)
     - midway between two rails, because a strap's TopVia1 array on a rail
       overlapped the rail's via stack (4,520 cut shorts in L1), and 90.72 um
       apart per net, which gives their horizontal tracks back to the nets
       (run H9, Power grid)
   * - port register stages
     - in the regions of their units
     - in strips at their own edges beside their pins, the reset
       synchronizers too, and each scan chain ends at the flip-flops nearest
       its pins (runs H2 to H4, Port strips)
   * - channels between the SRAM rows
     - no limit
     - the channel between the carrier buffers held to 50% cells and the
       cells under the TopMetal1 pairs to 40% in global placement (runs H5
       to H9, Density caps)
   * - placement density
     - the utilization, 0.55
     - 0.70, which keeps the filter bank's products in the channel

With the sample bank between the history SRAMs, global routing of L3 ended
with 9 tracks over the adjusted capacity, against 714 in L2. The final layout
L4 ends with 9 as well. They are single tracks on Metal3 and Metal5 in the
column of the TopMetal1 pair at x = 1,842 um, between the carrier buffers,
where the pair's rail stacks take horizontal tracks, and each such edge still
has free tracks. Detailed routing ends with no violation.
