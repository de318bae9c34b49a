D1, metal fill and density
==========================

D1 is layout L3 filled by the final stage's metal fill and the front-end fill
of the GDS (``flow/metal_fill.tcl``, ``flow/metal_fill.py``), as the
floorplan chapter describes (Metal fill), run from L3's routed database on
four threads. The kit's density deck was run with ``run_drc.py
--density_only`` (22 minutes), and sign-off's drc, routing and lvs checks on a
copy of the sign-off configuration with ``[decks] density = true`` and D1's
files (drc 49 minutes on two threads).

The kit's density rules were run on the GDS of layout L3 before fill and on
the same layout filled as above.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule, global (%)
     - Before (%)
     - After (%)
   * - Activ
     - 35 to 55
     - 27.92
     - 38.33
   * - GatPoly
     - at least 15
     - 14.41
     - 19.20
   * - Metal1
     - 35 to 60
     - 27.03
     - 43.82
   * - Metal2
     - 35 to 60
     - 11.70
     - 36.54
   * - Metal3
     - 35 to 60
     - 15.66
     - 36.90
   * - Metal4
     - 35 to 60
     - 13.50
     - 41.43
   * - Metal5
     - 35 to 60
     - 18.07
     - 45.26
   * - TopMetal1
     - 25 to 70
     - 15.68
     - 48.97
   * - TopMetal2
     - 25 to 70
     - 0
     - 0

The local rules ask at least 25% of Activ and of each of Metal1 to Metal5 in
every 800 um window, at a step of 400 um. Before fill, 18 windows on each of
Metal2 to Metal5, 2 on Metal1 and 3 on Activ fell short, down to 9.3% on
Metal2. After fill no window breaks a local rule, and the only rule that the
density deck still reports is TM2.c.

Sign-off's checks on the filled L3 give the results below. The drc check ran
with the density deck added to the main rules, and without the kit's extra
rules, as the sign-off configuration has it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - 590 rules and the density deck, one marker (TM2.c), no other rule broken,
       the GDS holds every shape and cell of the database
   * - routing
     - no short, open or router violation among 76,749 signal nets, fill
       included
   * - lvs
     - no open, short, port or device fault over 285,289 instances

Fill adds capacitance to the wires beside it. On L3 the final stage's
extraction, which counts the fill, gives the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
   * - wire capacitance of all signal nets (pF)
     - 724.2
     - 770.6
   * - setup slack, slow corner (ns)
     - +0.290
     - +0.270
   * - hold slack (ns)
     - +0.049
     - +0.056
   * - clock insertion delay at the ``clk`` registers, mean and largest (ns)
     - 1.594, 1.781
     - 1.659, 1.863
   * - ``clk`` skew over all registers (ns)
     - 0.310
     - 0.312

Sign-off's own extraction leaves the fill out. Its slack check on the filled
L3 gives +0.162 ns of setup and +0.037 ns of hold with the same 707.4 pF of
slow-corner wire capacitance as the unfilled layout in run F2, so the margin
that fill takes is seen only in the final stage's reports above.

TopMetal2 stays empty, so rule TM2.c (at least 25% TopMetal2 over the die)
fails on the block alone. The rule is the chip's, over its whole die. Not run on D1:
the kit's extra rules, which also judge filler width and spacing (the tile
sizes were chosen to meet them), and sign-off's checks other than drc,
routing, lvs and slack.
