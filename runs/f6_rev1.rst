F6, V7 and D2, revision 1 in the working build
==============================================

Revision 1's layout from run E2 was signed off in the project's working
build before its release, with its own configuration
(``signoff/jet_nwl_rev1.toml``) on eight threads and ``--record``, in
48 minutes (run F6). The project's own checks then ran on its netlist,
layout and sign-off currents, with the patched sources for the reset check.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 275 s
  PASS  slack        39 of 39 items passed, 352 s
  PASS  frozen       8 of 8 items passed, 629 s
  PASS  routing      6 of 6 items passed, 1424 s
  PASS  lvs          12 of 12 items passed, 1919 s
  PASS  mutants      2 of 2 items passed, 2226 s
  PASS  drc          3 of 3 items passed, 2261 s
  PASS  rtl          7 of 7 items passed, 2881 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS jet_nwl_rev1: 31 passed; not applicable: levels, faults, record

The frozen check found no change to the base layers, the placement, the
clock tree, the pins and their order, the outline, TopVia1 and TopMetal1.
The goals on its figures passed: 0 cells added, removed, resized or moved,
and 23 nets rerouted against at most 23. ``equiv`` proved the routed netlist
equal to the synthesized netlist of the patched RTL, and ``rtl`` to the
patched RTL itself. The record's figures went into ``runs/signoff.csv``
under ``jet_nwl_rev1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - F5 (revision 0)
     - F6 (revision 1)
   * - setup, hold (ns)
     - +0.4328, +0.0643
     - +0.4329, +0.0642
   * - power (mW)
     - 37.040
     - 37.041
   * - wire (um)
     - 4,473,397
     - 4,476,200
   * - cells after synthesis
     - 64,728
     - 65,138
   * - bench cycles, bin latency
     - 8,233, 49
     - 8,233, 49
   * - own checks
     - scan 10 of 10, reset 4 of 4, ``clk`` skew 0.208 ns, current 12.4%,
       utilization 59 of 59, layers pass
     - the same, ``aclk`` latest 1.563 ns for 1.561 ns

Synthesis of the patched RTL gives 410 more cells than that of revision 0,
and none of them is in the layout: the routed netlist keeps its cells and
realizes the change with the spares. ``size`` counts the synthesized netlist
against the locked plan and passed.

V7, views
---------

``make views`` wrote revision 1's views (``make rev1-views``), and ``make
check-views`` timed them against F6 (``VIEWS_CHECK_LEF``, ``_SLOW_LIB``,
``_FAST_LIB`` and ``_SIGNOFF`` set to revision 1's). The result equals V6
on release 1.0: 23 of 24 port groups within 0.05 ns and ``s_axi_arvalid``
hold 0.061 ns from sign-off at the slow corner, the fast corner passing.
The LEF abstract is byte for byte that of release 1.0.1, which F6's
``rebuilt`` check holds. Of the models' 1,654 tables, 626 at the slow corner
and 627 at the fast one differ. At 12 fF, ``rpt_valid``'s clock-to-output is
0.054 ns later rising and 0.044 ns falling at the slow corner, and 0.022 ns
and 0.018 ns at the fast one, from the first repeater's load. Every other
table moves by at most 0.0024 ns at the slow corner and 0.0009 ns at the
fast one.

D2, density
-----------

The kit's density deck (``run_drc.py --density_only``, one thread,
25 minutes) on revision 1's GDS gave Metal4 41.92% and Metal5 46.35%, each
0.01 points under L4, and every other layer as on L4. Its only marker is
TM2.c, the chip's TopMetal2 minimum, as on L4.

Not run on F6: the kit's extra DRC rules, as at a release of this size, and
the density deck in sign-off, which the chip runs over its whole die.
