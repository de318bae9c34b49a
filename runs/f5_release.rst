F5 and R3, release 1.0.1
========================

Release 1.0.1 is commit 1604924, the layout of release 1.0 with the kit's
density rules left to the chip (integration notes, Density and fill). It was
cloned into an empty folder beside the project's own checkout, so that the
sign-off command found and compared the locked limits, and built and signed
off there in one sequence, the layout flow on four threads and the sign-off
command on eight:

#. ``make signoff SIGNOFF_ARGS=--record`` (run F5): synthesis, the layout flow
   through the ECO stage, the views, the sign-off command in full, the
   project's own checks and the unit testbenches, in 108 minutes. Its
   sign-off report was written 58 minutes after the start.
#. ``signoff run signoff/jet_nwl.toml -j 8 --release --out
   build/signoff/release`` (run R3), started once F5's sign-off run had
   written its report, beside the own checks and unit testbenches, in
   51 minutes.
#. ``make views``, which found the views of step 1 up to date and wrote
   nothing.

The DEF after the ECO stage is byte for byte that of L4, as built for F4 and
in the project's working build. The netlist is equal too, and the GDS differs
only in the dates of its 406 library and cell records. The LEF abstract and
both timing models equal the committed ones, and ``--record`` left
``runs/signoff.csv`` as it was.

F5, sign-off with the record
----------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  slack        39 of 39 items passed, 255 s
  PASS  frozen       6 of 6 items passed, 797 s
  PASS  ir           2 of 2 items passed, 1780 s
  PASS  lvs          12 of 12 items passed, 2186 s
  PASS  drc          3 of 3 items passed, 2347 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 2480 s
  PASS  rtl          7 of 7 items passed, 2906 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS jet_nwl: 31 passed; not applicable: levels, faults, record

All 31 checks passed, the lock with the locked limits compared. record is not
applicable in a run that writes it. The project's own checks passed: scan
shift 10 of 10, reset 4 of 4, the clock check (``clk`` skew 0.208 ns,
insertion 1.698 ns), current density (worst 12.4% on a Metal1 rail),
utilization 59 of 59 and the layer check. The five unit testbenches passed.

R3, the release bars
--------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2414 s
  PASS  rtl          7 of 7 items passed, 3031 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS jet_nwl: 32 passed; not applicable: levels, faults

Release 1.0.1 is signed off. The release bars passed every check, the record
among them, whose 19 figures agree with those that F5 wrote. The project's
own pending rows (``global_route_overflow`` and ``views_check``) have keys
of the project's own, which the sign-off command does not count, and they
stand as listed misses with their figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - F4 (release 1.0)
     - F5 (release 1.0.1)
   * - verdict
     - SIGNOFF OPEN (drc open on TM2.c)
     - SIGNOFF PASS
   * - ``--release``
     - SIGNOFF FAIL on TM2.c (R2)
     - SIGNOFF PASS (R3)
   * - lock
     - not applicable, no locked limits beside the checkout
     - 2 of 2
   * - setup, hold (ns)
     - +0.433, +0.064
     - +0.433, +0.064
   * - power (mW), drop (%)
     - 37.04, 0.152 and 0.150
     - 37.04, 0.152 and 0.150
   * - placed cells, wire (um)
     - 76,409, 4,473,397
     - 76,409, 4,473,397

Not run: the kit's extra DRC rules, as at a release of this size, and the
kit's density rules, which the chip runs over its whole die. The views were
not checked again with ``make check-views``, since they equal those of V6.
