F2, full sign-off of L3
=======================

F2 is the full sign-off run (``make signoff SIGNOFF_ARGS=--record``, eight
threads) on the routed layout of run L3, commit 6285ad6, with the sign-off
configuration of commit 745fd7b and the pending list committed with this
record. It wrote the figures of ``runs/signoff.csv``. A run of the same layout the hour before,
without ``--record``, had failed only where F1's pending rows no longer
matched a failure, and on the missing record.

Changes since F1
----------------

.. list-table::
   :header-rows: 1

   * - F1 failure
     - Cause
     - Fix
   * - gatesim, final netlist, every run
     - the bench judged ``bin_valid`` at the first edge of a reset held from
       time 0, before the reset had cleared the random start state
     - the bin and report streams are judged from the second edge of the
       first reset (commit 6b02941)
   * - rtl, 107 registers
     - the SSS pending table and work registers were unpacked arrays, and
       the entries written under another enable took other names in the
       comparison's reading of the RTL
     - packed arrays, with one name from RTL to netlist (commit 6064fa7)
   * - drc, 1,130 TV1.a
     - Metal5 straps over the rails' via stacks
     - straps midway between rails (commit 049d6ed, first signed off here)
   * - structure, crossings
     - undeclared cases
     - configuration (commit b0bdf0e, run X1)

The kit's extra DRC rules, which had not finished after two and a half hours
in F1, are left out, as a release of this size does (``[decks]``).

Result
------

::

  PASS  slack        39 of 39 items passed, 419 s
  PASS  clocks       16 of 16 items passed, 758 s
  PASS  lvs          12 of 12 items passed, 1649 s
  PASS  routing      6 of 6 items passed, 1763 s
  PASS  gatesim      16 of 16 items passed, 1869 s
  PASS  ir           2 of 2 items passed, 2076 s
  PASS  mutants      2 of 2 items passed, 2192 s
  PASS  drc          3 of 3 items passed, 2431 s
  PASS  rtl          7 of 7 items passed, 2573 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jet_nwl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - F1 (L1)
     - F2 (L3)
   * - worst setup, ``func`` at the slow corner
     - +0.572 ns
     - +0.162 ns (``u_pfb.s2_zero`` to ``u_pfb.product_i[0][22]``)
   * - worst hold, fast corner
     - +0.067 ns
     - +0.037 ns
   * - clock latency, skew at the registers, skew at the port registers
     - not kept
     - 1.641 ns, 0.305 ns, 0.182 ns
   * - power, ``workload`` run
     - 37.5 mW
     - 37.7 mW (clock 8.4, SRAMs 3.7)
   * - static drop, ``VDD`` and ``VSS``
     - 0.13%, 0.14%
     - 0.153%, 0.152%
   * - DRC markers, main rules
     - 1,130 (TV1.a)
     - 0
   * - router's checker
     - not kept
     - 0
   * - cells after synthesis, placed cells
     - 64,862
     - 64,728, 76,257
   * - wire length, vias
     - not kept
     - 4.59 m, 611,419
   * - lines and branches covered
     - 97.5%, 97.0%
     - 97.5%, 97.0%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

F2's worst setup path is a multiplier of the filter bank, from
``u_pfb.s2_zero`` through 38 cells to ``u_pfb.product_i[0][22]``, 6.39 ns of
data with no net above 47 fF. F1's worst path was not kept, so the smaller
margin of F2 has not been traced to a cause.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, and
all passed: the scan shift through the eight chains and the ``scan_en`` tree,
the four-state reset, the clock skew and insertion delay on the sign-off
run's slow-corner parasitics, the DC current density on its currents, and the
utilization. Their figures are in the own checks' description (Jet-NWL own
sign-off checks).

Not checked
-----------

The kit's extra DRC rules and its density rules were not run; the layout
has filler cells and no metal fill. Power and drop use the activity of
the ``workload`` run without cell delays, so glitch power is left out. The
SRAMs are black boxes to DRC and LVS.
