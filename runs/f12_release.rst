F12, release 3.0
================

Release 3.0 is the 140 MHz grade with the 64-word history SRAMs, from layout
W6 (``runs/w1_release_3_0.rst``). Commit a328422 was cloned into an empty
folder beside the project's checkout, so that the sign-off command compared
the locked limits and the locked testbench. There ``make signoff
SIGNOFF_ARGS=--record`` built the layout from synthesis on four threads, ran
the sign-off command on eight, then the project's own checks, with the unit
testbenches beside (F12), in 44 min 32 s. The layout equals W6's DEF byte for
byte, and the committed views equal those that F12 built (rebuilt 3 of 3).
The ``--release`` run R7 on the same build followed in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - F12
     - ``make signoff SIGNOFF_ARGS=--record`` in the clone, sign-off on eight
       threads, own checks and unit testbenches
     - SIGNOFF PASS, 31 checks pass, goals 8 of 8 with the die goal met;
       lock 3 of 3, rebuilt 3 of 3, rtl 7 of 7, drc 3 of 3, lvs 12 of 12;
       own checks and the five unit testbenches pass
   * - R7
     - ``signoff run signoff/jet_nwl.toml -j 8 --release --out
       build/signoff/release`` on F12's build
     - SIGNOFF PASS, 32 checks pass, the record 20 of 20 among them, in
       27 min
   * - C5
     - ``.ci/run`` on a clean clone of commit fd56930, whose sources and
       flow are those of a328422
     - 7 of 7 targets in 8 min 56 s
   * - V11
     - ``make check-views`` on F12's models against F12's sign-off timing
       and parasitics
     - all 24 port groups within 0.05 ns of the same paths timed flat at both
       corners, the largest difference 0.039 ns, in hold at ``s_axi_awvalid``
       at the slow corner; the LEF and the models agree on 338 signal pins

Sign-off's report on F12:

::

  SIGNOFF PASS jet_nwl: 31 passed; not applicable: levels, faults, record
  figures: bench_block_cycles=8233 bench_bin_latency=49 synth_cells=62820 die_area_um2=3.0532e+06
    power_mw=31.863 period_ns=7.142 setup_slack_ns=0.26795 hold_slack_ns=0.063317
    die_area_r3_um2=3.0532e+06
  PASS  goals        8 of 8 items passed, 0 s
  PASS  rtl          7 of 7 items passed, 1737 s
        note: not a full proof: 349 of 33104 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 1414 s
  PASS  drc          3 of 3 items passed, 1099 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
        RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_64x32_c2 (the kit's)
  PASS  lvs          12 of 12 items passed, 1128 s

The mutant check caught 27 of 30 mutants and 17 of 20 in the control set,
with the six survivors of release 2.0 (``u_fft.y_im``,
``u_corr.u_metric.s2_square_i[31]``, ``u_loop.next_in_pend``,
``u_fft.quad_written``, the ``CORRELATE`` case match of the SSS detector and
``u_input.capture_q`` in the loop's report condition), none in code that
release 3.0 changed. Coverage is 97.6% of lines and 97.0% of branches, and
gatesim passed 16 of 16 runs on the synthesized and routed netlists with the
kit's model of the 64-word macro.

The project's own checks in F12, on the final netlist and sign-off's
slow-corner parasitics and currents:

::

  PASS scan: 10493 flip-flops on the chains, 10493 scan flip-flops in the netlist
  PASS scan: enable tree, 10493 flip-flops and 185 clock gates behind 2385 buffers in 36 levels, fanout at most 8
  PASS reset: 0 unknown of 12645 output samples over 816 cycles
  PASS clock: aclk: skew 0.043 ns, at most 0.600
  PASS clock: aclk: insertion delay 1.816 ns, at most 2.700
  PASS clock: clk: skew 0.127 ns, at most 0.600
  PASS clock: clk: insertion delay 1.907 ns, at most 2.700
  PASS current: Metal1 worst 14.3%, 0.02285 of 0.16 mA, VSS (979.375, 222.58) to (979.375, 224.247), 0.16 um wide
  PASS current: Via1 worst 4.6%, 0.03684 of 0.8 mA, VDD via of 2 cuts at (728, 241.92)
  PASS ir: slow_1p08V_125C VDD worst drop 0.141% (1.53 mV at _074903_ (693.358, 377.666)) against 1%
  PASS ir: slow_1p08V_125C VSS worst drop 0.128% (1.38 mV at clkbuf_8_2__f_clk (802.517, 426.837)) against 1%
  PASS ir: typ_1p20V_25C VDD worst drop 0.140% (1.68 mV at _074903_ (693.358, 377.666)) against 1%
  PASS ir: typ_1p20V_25C VSS worst drop 0.125% (1.50 mV at clkbuf_leaf_3_clk (1827.6, 411.63)) against 1%
  PASS utilization: synthesized cells with scan flip-flops and macros fill 0.529 of the core, target 0.53
  PASS utilization: after placement cells and macros fill 0.551 of the 2.973 mm2 core, at most 0.65

Chains 0, 1, 2, 4 and 5 on ``clk`` hold 1,436 flip-flops, chains 3 and 6
hold 1,435, and chain 7 on ``aclk`` holds 443.

Before and after
----------------

Release 1.2 is run F9 at 140 MHz (``runs/f9_release.rst``), release 1.3 run
F10 at 160 MHz with its power at 140 MHz from P13, and release 2.0 run F11
(``runs/f11_release.rst``). Power is sign-off's at the typical corner on the
workload run, setup and hold are sign-off's worst slack, skew and insertion
the project's own clock check at the port registers, and the cell figures
``make layout-figures`` on the layout after the ECO stage. The area of the
standard cells with scan flip-flops is the floorplan generator's, from the
synthesized netlist, and the macro area that of the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (F9)
     - Release 1.3 (F10, P13)
     - Release 2.0 (F11)
     - Release 3.0 (F12)
   * - die
     - 2,560.32 x 1,280.16 um, 3,277,619 um2
     - the same
     - 2,538.24 x 1,269.12 um, 3,221,331 um2
     - 2,470.08 x 1,236.06 um, 3,053,167 um2
   * - SRAM macros
     - 491,466 um2
     - 491,466 um2
     - 491,466 um2
     - 404,174 um2
   * - standard cells with scan flip-flops after synthesis
     - 1,199,520 um2 (A1, the same sources)
     - 1,212,563 um2 (synthesis at 6.25 ns)
     - 1,168,109 um2
     - 1,169,042 um2
   * - scan flip-flops among them
     - 686,850 um2 (57.3%)
     - the same 10,813 flip-flops
     - 666,957 um2 (57.1%)
     - 666,681 um2 (57.0%)
   * - registers
     - 10,813
     - 10,813
     - 10,501 (10,498 after layout)
     - 10,496 (10,493 after layout)
   * - cells after synthesis
     - 64,395
     - 66,011
     - 62,921
     - 62,828
   * - placed cells, without fill, decap, antenna and tie cells
     - 74,620
     - 77,223
     - 73,827
     - 73,756
   * - cell area, without the SRAMs
     - 1,290,247 um2
     - 1,308,538 um2
     - 1,258,911 um2
     - 1,260,803 um2
   * - utilization, synthesis and placed
     - 0.529
     - 0.533
     - 0.528 and 0.549
     - 0.529 and 0.551
   * - power at 140 MHz
     - 32.482 mW
     - 32.802 mW
     - 32.298 mW
     - 31.863 mW
   * - the two history SRAMs' share
     - not recorded; 2.256 mW in P6 on the same accesses
     - not recorded
     - not recorded
     - 1.785 mW
   * - workload energy
     - 21,092.6 nJ
     - 21,300.0 nJ
     - 20,972.7 nJ
     - 20,690.2 nJ
   * - setup, slow corner
     - +0.209 ns
     - +0.057 ns (at 6.25 ns)
     - +0.012 ns
     - +0.268 ns
   * - hold, fast corner
     - +0.054 ns
     - +0.050 ns
     - +0.064 ns
     - +0.063 ns
   * - ``clk`` skew and insertion at the port registers
     - 0.240 ns, 1.900 ns
     - 0.107 ns, 1.671 ns
     - 0.177 ns, 1.880 ns
     - 0.127 ns, 1.907 ns
   * - ``aclk`` skew and insertion at the port registers
     - 0.054 ns, 1.930 ns
     - 0.037 ns, 1.523 ns
     - 0.024 ns, 1.837 ns
     - 0.043 ns, 1.816 ns
   * - signal wire length
     - 4.511 m
     - 4.916 m
     - 4.809 m
     - 4.945 m
   * - global-route overflow, first route and after the stage's repairs
     - 4 tracks (first route)
     - 2 and 4 tracks
     - 8 and 3 tracks
     - 9 and 2 tracks
   * - static IR drop, worse rail, fed over the pins
     - 0.184%
     - 0.245%
     - 0.158%
     - 0.137%
   * - worst Metal1 current, share of its DC limit
     - 12.0%
     - 22.6%
     - 12.1%
     - 14.3%

The die is 0.9% under the goal of 3,080,000 um2, 5.2% below release 2.0's
and 6.8% below release 1.3's. The standard cells are those of release 2.0
within 0.1%, so the whole cut comes from the 87,292 um2 of macro area and the
outline that the generator sets from it. Setup at the slow corner has
+0.268 ns, where release 2.0 closed at +0.012 ns on ``u_pfb.product_q``. The
filter bank now sits between the history SRAMs in rows at 54% density, and
its multiplier outputs have +0.294 ns at worst (``u_pfb.product_i[2][23]``)
and ``u_pfb.product_q`` +0.362 ns. The worst path runs from
``u_corr.vr_pos[4]`` to ``u_loop.res_start[23]``.

Power falls by 0.435 mW against release 2.0. The history SRAMs take
1.785 mW, against 2.256 mW for the 256-word macros in P6, the power run on
release 1.0's layout, whose accesses are the same. Releases 1.2 to 2.0
recorded no figure for the history SRAMs alone.

Not run: the kit's extra DRC rules and the density deck on release 3.0's
GDS, the three-lane testbench at 7.142 ns on the new RTL, views in shift mode
or at the typical corner, and a chip-level run. The SRAMs are black boxes in
DRC and LVS, so the new macro's layout was not checked inside.
