F13, the repaired RTL
=====================

F13 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
0efe267, beside the project, from synthesis to sign-off in 47 min 42 s. It
rebuilt layout Y2 (runs U1, U2 and Y0 to Y3) and gave SIGNOFF FAIL, so the
repaired RTL is not signed off.

.. code-block:: text

   SIGNOFF FAIL jet_nwl (not signed off): 24 passed; failed: coverage, mutants,
   gatesim, power, ir, goals; open: bench; not applicable: levels, faults, record
   OPEN  bench        11 of 16 items passed
   FAIL  gatesim      14 of 24 items passed
   PASS  slack        39 of 39    PASS  drc  3 of 3    PASS  lvs  12 of 12
   PASS  rebuilt       3 of 3     PASS  rtl  7 of 7    PASS  equiv 6 of 6

Every layout, timing, equivalence, DRC, LVS and views check passed: setup
+0.275 ns at the slow corner, hold +0.062 ns at the fast corner, 63,642
synthesized cells, 1,278,540 um2 of cells and 4.946 m of wire on release
3.0's die of 3,053,167 um2. The committed views equal those built.

The bench and gatesim items that fail are the five locked sign-off cases
whose expected register reads are release 3.0's values (runs U1 and U2,
Top-level cases). On the RTL and on both netlists, from every start, each
stops at the first such read with the repaired model's value, for example
``register 0x1d0 at cycle 90548: 00001479, expected 000013f8`` in
``workload``, and the four repaired copies that the bench runs pass on all
three. Coverage and mutants need every run to pass, so neither ran. The
power, IR-drop and power goal checks stopped on the configuration's name for
the power run, ``test=repaired/workload``, which the bench calls
``test=workload#9``.

After F13, on the same build:

* ``signoff run --only power,ir,goals --record`` with the run named
  ``test=workload#9``: power 4 of 4 and ir 2 of 2 pass, 31.767 mW (the
  history SRAMs 1.787 mW), 20,628 nJ over the run, IR drop 0.159%
  (1.906 mV). The goals item fails for want of the figures of the other
  checks; with F13's, all eight goals are met.
* ``signoff run --only bench,coverage,mutants`` with a copy of design.json
  whose runs are the passing ones and the five repaired cases: coverage
  97.6% of lines and 97.1% of branches, mutants 27 of 30 and 17 of 20
  caught, the six survivors of release 3.0.
* the project's current-density check on that IR run: Metal1 at 13.8% of
  its limit at worst, every via at 4.8% or less.

The project's own scan shift (10 chains, 10,542 flip-flops), reset and port
clock skew checks passed in F13 (``clk`` skew 0.118 ns and insertion
1.645 ns, ``aclk`` 0.038 and 1.579 ns), as did the utilization and layer
checks; the current-density and IR-share checks failed there for want of the
IR run. The unit testbenches passed beside the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - F12, release 3.0
     - F13
   * - setup, slow corner (ns)
     - +0.268
     - +0.275
   * - hold, fast corner (ns)
     - +0.063
     - +0.062
   * - synthesized cells
     - 62,820
     - 63,642
   * - cell area (um2)
     - 1,275,200
     - 1,278,540
   * - wire (m)
     - 4.945
     - 4.946
   * - power (mW)
     - 31.863
     - 31.767
   * - IR drop, worse rail
     - 0.137%
     - 0.159%
   * - block cycles, ``workload``
     - 8,233
     - 8,224
   * - bin latency
     - 49
     - 49

Not run: the ``--release`` run, which needs SIGNOFF PASS, the views check
against flat timing (``make check-views``), the IR-share check at the typical
and slow corners, the kit's extra DRC rules and density deck, views in shift
mode or at the typical corner, and a chip-level run.
