F4 and R2, release 1.0
======================

Release 1.0 is commit e648bbf. It was checked out into an empty folder, with
no ``build/``, and built and signed off there in one sequence, the layout flow
on four threads and the sign-off command on eight:

#. ``make signoff SIGNOFF_ARGS=--record`` (run F4): synthesis, the layout flow
   through the ECO stage, the views, the sign-off command in full, the
   project's own checks and the unit testbenches, in 69 minutes. Its
   sign-off report was written 51 minutes after the start.
#. ``signoff run signoff/jet_nwl.toml -j 8 --release --out
   build/signoff/release`` (run R2), started once F4's sign-off run had
   written its report, beside the own checks and unit testbenches, in
   45 minutes.
#. ``make views``, which found the views of step 1 up to date and wrote
   nothing.

The release's layout is L4 again. Its DEF after the ECO stage is byte for byte
that of L4, and its GDS differs only in the dates of its 406 library and cell
records (the other 13,052,544 records are equal). The LEF abstract and both
timing models that it wrote are equal to the committed ones.

F4, sign-off with the record
----------------------------

::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  slack        39 of 39 items passed, 358 s
  PASS  frozen       6 of 6 items passed, 692 s
  PASS  ir           2 of 2 items passed, 1780 s
  PASS  lvs          12 of 12 items passed, 2084 s
  PASS  mutants      2 of 2 items passed, 2343 s
  OPEN  drc          3 of 4 items passed, 2579 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1280.16, 640.08) in jet_nwl [open: tool: ...]
  PASS  rtl          7 of 7 items passed, 2659 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN jet_nwl (not signed off): 29 passed; open: drc; not applicable: lock, levels, faults, record

Every check passed but drc, which is open on TM2.c alone, the kit's global
minimum of 25% TopMetal2, which the block leaves to the chip. The rule is
judged on the chip's whole die, and the configuration of release 1.0 still ran
the kit's density deck on the block, so the rule stood in its pending list.
Release 1.0.1 leaves the density deck out of the block's sign-off (F5). The
project's layer check passed. ``rebuilt`` passed, so the committed views equal those
that the release built. The lock was not compared, because the checkout had
no locked limits beside it. ``signoff run --only lock`` in the project's own
checkout, with the same limits file, passed 2 of 2. The record was written to
``runs/signoff.csv`` and came out equal to the committed one, figure for
figure.

The figures equal F3's in every digit that the report gives:

.. list-table::
   :header-rows: 1

   * - Quantity
     - F3 (L4, commit ffac072)
     - F4 (release 1.0, commit e648bbf)
   * - worst setup, ``func`` at the slow corner
     - +0.433 ns
     - +0.433 ns
   * - worst hold, fast corner
     - +0.064 ns
     - +0.064 ns
   * - clock latency, skew at the registers, skew at the port registers
     - 1.597 ns, 0.316 ns, 0.120 ns
     - 1.597 ns, 0.316 ns, 0.120 ns
   * - power, ``workload`` run
     - 37.0 mW
     - 37.0 mW
   * - static drop, ``VDD``
     - 0.152%
     - 0.152%
   * - placed cells, cell area
     - 76,409, 1,312,098 um2
     - 76,409, 1,312,098 um2
   * - signal wire, vias
     - 4,473,397 um, 604,722
     - 4,473,397 um, 604,722
   * - DRC markers
     - 1 (TM2.c)
     - 1 (TM2.c)
   * - coverage, mutants
     - 97.5% and 97.0%, 90% and 85%
     - 97.5% and 97.0%, 90% and 85%

The project's own checks passed in the same run: the scan shift through all
eight chains (1,481 or 1,482 flip-flops on ``clk``, 443 on ``aclk``), the
four-state reset (0 unknown of 12,645 samples), the port clock check (``clk``
skew 0.208 ns and insertion 1.698 ns, ``aclk`` 0.061 ns and 1.561 ns), the
current density (worst 12.4% on Metal1), the utilization (0.529 of the core)
and the layer check (no TopVia2 or TopMetal2). The five unit testbenches
(``control``, ``correlator``, ``filter_bank``, ``mixer_loop`` and ``sss``)
passed.

R2, the release run
-------------------

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  slack        39 of 39 items passed, 290 s
  PASS  lvs          12 of 12 items passed, 1890 s
  FAIL  drc          3 of 4 items passed, 2507 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1280.16, 640.08) in jet_nwl [open: tool: ...]
  PASS  rtl          7 of 7 items passed, 2688 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL jet_nwl (not signed off): 30 passed; failed: drc; not applicable: lock, levels, faults

R2 passed 30 checks, the record among them, whose 19 figures agree with
those that F4 wrote. It fails on drc alone, at the same TM2.c marker, because
a release holds no item open. The verdict is therefore the same as that of R1
on L4 before the release. No figure differs from F3 or F4, so the release run
brings no finding beyond TM2.c. Release 1.0 is not signed off.

Views
-----

``make check-views`` on the release's views against F4's timing (run V6)
gave the figures of V5: 23 of 24 port groups within 0.05 ns, and the slow
model's hold at ``s_axi_arvalid`` 0.061 ns from sign-off, on the pessimistic
side. The fast corner passes. ``make check-views-cases`` failed its three
spoiled cases as it must.

Not checked
-----------

The kit's extra DRC rules are left out, as at a release of this size. The
SRAMs are black boxes in DRC and LVS. No view was checked in a chip-level run,
in the ``shift`` mode or at the typical corner.
