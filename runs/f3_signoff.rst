F3 and R1, full sign-off of L4
==============================

F3 is the full sign-off run (``make signoff SIGNOFF_ARGS=--record``, eight
threads, 51 minutes) on the layout after the ECO stage of run L4 (K2), with
the configuration and pending list of commit ffac072. It wrote the figures of
``runs/signoff.csv`` (commit 3235509). The configuration now reads the ECO's
DEF and GDS, holds them to the final stage's DEF with a ``[frozen]`` table,
runs the kit's density rules, and includes the locked limits with the
outline goal (die area at most 3,278,000 um2).

Result
------

::

  PASS  slack        39 of 39 items passed, 386 s
  PASS  frozen       6 of 6 items passed, 763 s
  PASS  ir           2 of 2 items passed, 1567 s
  PASS  gatesim      16 of 16 items passed, 1657 s
  PASS  routing      6 of 6 items passed, 1749 s
  PASS  lvs          12 of 12 items passed, 2450 s
  PASS  mutants      2 of 2 items passed, 2458 s
  OPEN  drc          3 of 4 items passed, 2840 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1280.16, 640.08) in jet_nwl [open: ...]
  PASS  rtl          7 of 7 items passed, 2950 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN jet_nwl (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

Every check passed but drc, whose only marker is the density rule TM2.c.
TopMetal2 is left to the chip by the requirements (Layers), so the block
draws none, and the rule's global minimum of 25% cannot be met on the block
alone. The row stands in the pending list with that reason, and the verdict
is therefore SIGNOFF OPEN, not PASS. The 590 main rules and every other
density rule found no marker on the filled GDS. The project's own checks
passed in the same run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - F2 (L3)
     - F3 (L4)
   * - worst setup, ``func`` at the slow corner
     - +0.162 ns (``u_pfb.s2_zero`` to ``u_pfb.product_i[0][22]``)
     - +0.433 ns (``u_fft.p1b_im[0]`` to ``u_fft.p1c_im[29]``)
   * - worst hold, fast corner
     - +0.037 ns (``bist_wdata[4]`` to ``u_bist.wdata_q[4]``)
     - +0.064 ns (``s_axi_wdata[6]`` to ``u_regs.write_data[6]``)
   * - worst hold, slow and typical corners
     - +0.191 ns, +0.100 ns
     - +0.250 ns, +0.137 ns
   * - clock latency, skew at the registers, skew at the port registers
     - 1.641 ns, 0.305 ns, 0.182 ns
     - 1.597 ns, 0.316 ns, 0.120 ns
   * - power, ``workload`` run
     - 37.7 mW (clock 8.4, SRAMs 3.7)
     - 37.0 mW (clock 8.0, SRAMs 3.7)
   * - static drop, ``VDD`` and ``VSS``
     - 0.153%, 0.152%
     - 0.152%, 0.150%
   * - placed cells, cell area
     - 76,257, 1,311,031 um2
     - 76,409, 1,312,098 um2 (632 spare gates and 158 tie cells among
       them)
   * - signal wire, vias
     - 4,587,968 um, 611,419
     - 4,473,397 um, 604,722
   * - DRC
     - 0 markers, main rules
     - 0 markers on the main rules; density deck: TM2.c only
   * - LVS, routing, antenna
     - 12 of 12, 6 of 6, pass
     - 12 of 12, 6 of 6, pass
   * - frozen (ECO against the final stage)
     - not run
     - 0 changes in logic, placement, clock tree, pins and outline
   * - goals
     - no outline goal
     - die 3,277,619 um2 (at most 3,278,000), block cycles 8,233, bin
       latency 49, spread 0
   * - gate-level runs, RTL comparison
     - 16 of 16; 362 of 34,402 points on random cycles
     - 16 of 16; 360 of 34,402 points on random cycles
   * - coverage, mutants
     - 97.5% lines, 97.0% branches; 27 of 30, 17 of 20
     - 97.5% lines, 97.0% branches; 27 of 30, 17 of 20

Own checks, in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - F2 (L3)
     - F3 (L4)
   * - scan shift
     - 8 chains, 10,813 flip-flops; ``scan_en`` on 2,074 buffers in 24
       levels
     - 8 chains (1,481 or 1,482 on ``clk``, 443 on ``aclk``), 10,813
       flip-flops; ``scan_en`` on 1,926 buffers in 20 levels, fanout at
       most 8
   * - reset, four-state
     - 0 unknown of 12,645 samples
     - 0 unknown of 12,645 samples
   * - port clock, slow corner
     - ``clk`` 0.260 ns skew, 1.840 ns insertion; ``aclk`` 0.028 ns,
       1.608 ns
     - ``clk`` 0.208 ns skew, 1.698 ns insertion; ``aclk`` 0.061 ns,
       1.561 ns
   * - current density
     - worst 15.8% (Metal1 rail)
     - worst 12.4% (Metal1 rail), 5.2% on a via stack
   * - utilization
     - 52.9% synthesized, 54.7% placed
     - 52.9% synthesized, 54.8% placed

R1, the release run
-------------------

R1 is ``signoff run signoff/jet_nwl.toml --release`` with its own output
folder, eight threads, 55 minutes, on the same layout and configuration, with
the record of commit 3235509::

  FAIL  drc          3 of 4 items passed, 3286 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1280.16, 640.08) in jet_nwl [open: ...]
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL jet_nwl (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

A release allows no open item, so the pending row of TM2.c counts as a
failure there. Every other check passed, and the record check found the main
figures within 2% of F3's. The block cannot be released while its
configuration runs the kit's density deck, whose TopMetal2 rule belongs to the
chip's whole die, since the requirements leave TopMetal2 to the chip.

Not checked
-----------

The kit's extra DRC rules were not run (``[decks] extra_rules = false``), as
at a release of this size; they also judge filler widths and spacings, which
the fill shapes were drawn to meet. Sign-off's extraction leaves the metal
fill out, so its timing does not show the fill's capacitance; the flow's own
extraction, which counts it, gave +0.454 ns and +0.070 ns (run L4). The
SRAMs are black boxes in DRC and LVS. ``levels``, ``faults`` and ``rebuilt``
had nothing to judge: the block has no hardened partition, no planted
fault and no committed view.
