P5, CI placement
================

P5 is the CI run of commit 9072288 from a clean clone, with the placement
density of 0.70 that run L1 introduced for routing. All seven CI targets
passed in about 12 minutes:

::

  == make lock passed in 57 s
  == make mutants passed in 412 s
  == make place passed in 88 s
  == make equiv passed in 33 s
  == make early passed in 108 s
  == make check-floorplan passed in 4 s
  == make check-floorplan-cases passed in 10 s
  ci: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Item
     - P4 (density 0.55)
     - P5 (density 0.70)
   * - setup, worst slack at the slow corner
     - -0.314 ns (FFT pass 1)
     - +0.405 ns (``u_ctx`` read into ``u_loop.ctx_rdata``)
   * - setup TNS
     - -1.582 ns
     - 0
   * - hold, worst slack at the fast corner
     - +0.361 ns
     - +0.346 ns
   * - capture enable, worst slack
     - +1.791 ns
     - +2.579 ns
   * - ``rpt_ready``, worst slack
     - +1.225 ns
     - +1.314 ns
   * - utilization after placement
     - 54.8%
     - 54.7%

The slacks are with ideal clocks. The mutation check caught 27 of 30 mutants
over all modules and 17 of 20 in control logic, after the bench's ``resets``
and ``sss_abort`` runs were given the stimulus described in the test plan
(Verification, Mutants). Coverage of the RTL by the bench was 97.5% of lines
and 97.0% of branches. The equivalence proof of the placed netlist took 33 s;
with the SSS sequence tables padded to 32 entries (commit 98bf03a, since taken
back) the same proof had taken 882 s.
