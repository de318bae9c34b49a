F7 and R4, release 1.1
======================

Release 1.1 is commit 5bea48d, revision 1 of the block on the layout of
release 1.0.1 (interface description, Revisions). It was cloned into an
empty folder beside the project's own checkout, so that the sign-off command
compared the locked limits, and built and signed off there, the layout flow
on four threads and the sign-off command on eight:

#. ``make signoff SIGNOFF_ARGS=--record`` (run F7): synthesis, the layout
   flow through the ECO stage, the metal-only ECO of revision 1 and the views
   of both layouts in 9 minutes, then the sign-off command in full on each
   layout with its own configuration, the project's own checks on each and
   the unit testbenches of both, in 87 minutes.
#. ``signoff run signoff/jet_nwl_rev1.toml -j 7 --release --out
   build/signoff/release_rev1`` (run R4), started once both layouts and
   their views were built, beside F7's sign-off run of revision 0, in
   42 minutes. Its record check compared the figures that F6 wrote.

Revision 0's DEF after the ECO stage is byte for byte that of L4 and F5, and
revision 1's DEF, netlist and timing models are those of E2 and F6 byte for
byte, its GDS differing only in the dates of its 406 library and cell
records. Revision 1's LEF abstract is that of release 1.0.1. The plan chose
the same eight spares, and the patch rerouted the same 22 nets, none beside
them.

F7, both layouts
----------------

::

  signoff 1.6d: jet_nwl (block, ihp-sg13g2); logs in build/signoff/full
  SIGNOFF PASS jet_nwl: 31 passed; not applicable: levels, faults, record
  signoff 1.6d: jet_nwl_rev1 (block, ihp-sg13g2); logs in build/signoff/rev1
  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        39 of 39 items passed, 208 s
  PASS  frozen       8 of 8 items passed, 546 s
  PASS  lvs          12 of 12 items passed, 1501 s
  PASS  drc          3 of 3 items passed, 2005 s
  PASS  rtl          7 of 7 items passed, 2194 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS jet_nwl_rev1: 31 passed; not applicable: levels, faults, record

Both sign-off runs passed all 31 checks, with the lock compared. The
project's own checks passed on each layout: scan shift 10 of 10, reset 4 of
4 (revision 1 on its patched RTL), the clock check (``clk`` skew 0.208 ns,
insertion 1.698 ns, ``aclk`` latest 1.561 ns on revision 0 and 1.563 ns on
revision 1), current density (worst 12.4% on a Metal1 rail), utilization
59 of 59 and the layer check, which on revision 1 read its GDS and the LEF
abstract that its views built. The five unit testbenches passed on the
sources of revision 0 and on revision 1's patched copy. ``--record`` left
``runs/signoff.csv`` as committed.

R4, the release bars on revision 1
----------------------------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  equiv        6 of 6 items passed, 385 s
  PASS  slack        39 of 39 items passed, 444 s
  PASS  frozen       8 of 8 items passed, 632 s
  PASS  lvs          12 of 12 items passed, 1766 s
  PASS  drc          3 of 3 items passed, 1820 s
  PASS  rtl          7 of 7 items passed, 2526 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS jet_nwl_rev1: 32 passed; not applicable: levels, faults

Release 1.1 is signed off. The release bars passed every check on revision
1, the frozen table and its goals among them (0 cells added, removed,
resized or moved, 23 nets rerouted against at most 23), and the record, whose
19 figures agree with F6's. The lock compared the project's copy of the
locked limits, which revision 1's configuration includes, with the locked
file (1 item, where revision 0's configuration, whose name is that of the
limits file, also counts its own inclusion). The project's own pending rows
(``global_route_overflow`` and ``views_check``) are not counted by the
sign-off command and stand as listed misses, on revision 1 as on revision 0
(run V7).

.. list-table::
   :header-rows: 1

   * - Figure
     - F5, release 1.0.1
     - F7 and R4, release 1.1
   * - verdicts
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS
     - SIGNOFF PASS on both layouts, ``--release`` SIGNOFF PASS
   * - setup, hold (ns)
     - +0.4328, +0.0643
     - +0.4329, +0.0642
   * - power (mW), wire (um)
     - 37.040, 4,473,397
     - 37.041, 4,476,200
   * - new path, ``rpt_valid`` to ``STATUS`` [2]
     -
     - +3.858 ns setup and +2.062 ns hold slow, +5.724 ns and +0.605 ns fast

Not run: the kit's extra DRC rules, as at a release of this size, and the
kit's density rules, which the chip runs over its whole die (run D2 ran the
kit's density deck on revision 1's GDS). The views of revision 1 were checked
on F6 (V7), which has the same layout.
