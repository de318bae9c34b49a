A1 to A12, where the area goes
==============================

Release 2.0 is the 140 MHz grade (``clk`` 7.142 ns, ``aclk`` 14.284 ns) on a
die of at most 2,950,000 um2, 10% below release 1.3's 3,277,619 um2. The
floorplan generator sizes the outline from the synthesized netlist at 53%
utilization and 2:1, with each flip-flop at its scan size and the eight SRAM
macros at 491,466 um2. A die of 2,950,000 um2 has a core of about
2,871,000 um2 inside its margins, which leaves about 1,030,000 um2 for the
standard cells with scan, 170,000 um2 (14%) below run A1.

Runs A1 to A12 find where the area goes before any fix. Each run but A9
synthesizes the RTL and constraints of release 1.3 (commit 5a99f7f, unchanged
since) at 7.142 ns, A1 with release 1.3's synthesis script and the others
with the changes in the table. The area profile (``scripts/area_profile.py``)
splits A1's area by unit and kind, with each combinational cell counted to
the unit that reads its output most. It also lists the register bits that A1
keeps and A2 does not, and the cells that each stage of A9 adds, where A9 is
release 1.3's layout flow at 140 MHz on A1's netlist.

Synthesis runs
--------------

Cells include the eight macros, and the area with scan is the floorplan
generator's. A7 gives A1's cells, registers and area, and A4, A6 and A8 give
A2's.

.. list-table::
   :header-rows: 1

   * - Run
     - Against A1
     - Cells (registers)
     - With scan (um2)
     - Die (um2)
   * - A1, A7
     - none, A7 with inferred clock gating
     - 64,395 (10,813)
     - 1,199,520
     - 3,277,619
   * - A2, A4, A6, A8
     - register policy that removes constant and unread registers and merges
       duplicates, with area mapping (A4), clock gating (A6) or both (A8)
     - 64,070 (10,743)
     - 1,191,489
     - 3,257,985
   * - A10
     - register policy, high mapping effort
     - 63,053 (10,743)
     - 1,184,927
     - 3,248,191
   * - A11
     - register policy, area mapping at high effort
     - 62,058 (10,743)
     - 1,177,275
     - 3,238,411
   * - A12
     - A11 with the copies that the RTL makes on purpose held
     - 62,949 (10,743)
     - 1,183,798
     - 3,243,299

No run inferred a clock gate, because the RTL's 187 instantiated gates
already hold every wide enable. The bits left are 20 in small sets and 184
with late or untimed enables, also when A8 allows gates of 8 bits. Area
mapping alone (A3, 64,234 cells) saves 1,104 um2 in synthesis and was not
floorplanned, and it saves nothing after the register policy (A4). A11 is
22,245 um2 (1.9%) below A1, but takes 153 s against 27 s, and synthesis
estimates that it meets 7.142 ns by 0.002 ns against A1's 0.13 ns. A5 keeps
the hierarchy for the module areas alone and is no candidate.

A12 has release 2.0's settings and holds the lanes' own reference and round
start (``u_corr.g_lane*.u_lane.first`` and ``signs``) and the bin output
stage ``u_bin_out.xfer_*``. It keeps ``u_bin_out.xfer_valid``, which A11
merges into ``u_mixer.bin_valid_q``, and removes one unread bit of
``u_corr.u_metric.g_hold[3].entries``. The rest of its 6,523 um2 over A11 is
the synthesis draw, since a change to the script's text redraws the cells.
A12 takes 99 s, with an estimated margin of 0.02 ns.

Area by unit and kind
---------------------

Scan flip-flops take 686,850 um2 of A1's 1,199,520 um2 (57.3%), AND-OR gates
and multiplexers 213,575 um2 (17.8%), other logic 144,238 um2 (12.0%), XOR
and XNOR cells 84,188 um2 (7.0%), inverters and buffers 64,799 um2 (5.4%),
and clock gates and ties 5,870 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - With scan (um2)
     - Scan flip-flops (um2)
   * - ``u_corr``
     - 255,743 (21.3%)
     - 158,816 (62%)
   * - ``u_sss_unit``
     - 238,028 (19.8%)
     - 132,569 (56%)
   * - ``u_pfb``
     - 176,804 (14.7%)
     - 82,691 (47%)
   * - ``u_fft``
     - 133,972 (11.2%)
     - 80,735 (60%)
   * - ``u_report``
     - 111,785 (9.3%)
     - 70,934 (63%)
   * - ``u_mixer``
     - 110,717 (9.2%)
     - 57,504 (52%)
   * - ``u_loop``
     - 105,257 (8.8%)
     - 59,197 (56%)
   * - ``u_regs`` and the smaller units
     - 67,214 (5.6%)
     - 44,404 (66%)

Registers that the policy removes
---------------------------------

A1 keeps 71 register bits (4,509 um2 with scan) that the register policy
removes or merges, and A2 is 8,031 um2 below A1 in all. Of these bits 59 are
constant: bits 63 and 62 of the 16 report FIFO words and two of
``u_report.rpt_data`` (34), fields of ``u_loop.loop_rpt_data`` and
``res_start`` (17), and the correlator's lag bases and metric squares (8).
The other 12 duplicate a kept register, six in ``u_corr.preload`` and
``vis_publish``, two each in the FFT's ``p1c`` and the BIST, and one each in
``u_bin_out`` and the SSS detector.

Cells added by the layout
-------------------------

A9 reached the ECO stage in 8 min 47 s on four threads, with setup slack
0.000 ns worst and hold +0.084 ns. Its stages added 18,258 cells
(149,931 um2), 13,712 of them at placement, and removed 5,579. These cells
fill the core but do not set the outline.

.. list-table::
   :header-rows: 1

   * - Purpose
     - Cells (area)
   * - placement and timing repair
     - 9,634 (67,915 um2)
   * - clock tree
     - 2,244 (31,955 um2)
   * - ties
     - 2,360 (17,128 um2)
   * - ``scan_en`` tree
     - 1,927 (12,973 um2)
   * - hold buffers
     - 1,077 (11,186 um2)
   * - spares, port buffers and antenna diodes
     - 1,016 (8,775 um2)

The ``scan_en`` tree drives about 11,000 loads, which at a fanout of 8 need
at least about 1,570 buffers, so about 2,400 um2 of it could go.

RTL candidates
--------------

The candidates come from a reading of the largest units against A1 and A5.
Three were synthesized in full with A1's script, and the others are
estimates. The saving with scan is the change in synthesis plus 14.5 um2 for
each flip-flop removed. The die at 53% is taken as 3,277,619 um2 x
(1,690,986 - saving) / 1,690,986, with A1's cells, scan and macros at
1,690,986 um2. It is approximate, because the margins and the site grid do
not scale, and for A2 to A12 it lies within 0.13% of the floorplan
generator's die. The table is ordered by risk, then by saving.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Saving, die (um2)
     - Risk
   * - C2 to C5 (127 bits): SSS ``incoming_*`` from the correlator's peak,
       one correlator ``vis_dsn``, constant report and loop report bits
     - 7,130 measured (about 4,200 on A12's settings), about 3,264,000
     - low, but the register policy already removes the 46 bits of C4 and C5
   * - C1 (160 bits): the filter bank's ``coeff_q`` and ``bank_q`` dropped
     - 5,250 measured (``bank_q`` alone 1,330), about 3,267,000
     - low, if no new hop overwrites a hop-bank entry before it is read
   * - C7 (39 bits): the SSS unit's ``work_rel`` recomputed
     - about 2,500, about 3,273,000
     - low, with logic added where it is read
   * - C8 (about 24 bits): the FFT's ``p1c`` narrowed
     - about 2,000, about 3,274,000
     - low, but on one of the tightest paths
   * - C9: the FFT's ``quad_written`` after the 4:1 read selection
     - about 2,000, about 3,274,000
     - low, logic only
   * - C10: the correlator's rounding bias in the accumulator start
     - about 1,800, about 3,274,000
     - low, if the rounding stays bit-exact
   * - C6 (59 bits): the SSS unit's ``sample_*`` taken from ``mix_*``
     - about 4,000, about 3,270,000
     - medium, a change of the interface from the mixer
   * - C11: one correlator read register for the four carrier buffers
     - about 6,000, about 3,266,000
     - high, logic before the register breaks the rule for SRAM read data
   * - C12 (37 bits): the mixer's ``bin_*_q`` merged with
       ``u_bin_out.xfer_*``
     - about 2,300, about 3,273,000
     - high, the copy is the east port stage that A12 holds
   * - C1 to C12 with A12's settings
     - about 45,800, about 3,189,000
     -

The reading rejected narrowing ``result_publish`` (a result that never
publishes would behave differently) and sharing the CORDIC units (the mixer's
beats and the visit and report timing at the ports would move). A single hop
bank was rejected because a new hop would overwrite position 0 before group 3
reads it. A shorter report FIFO or SSS table, narrower metrics and no preload
each change a port's behaviour, cut function or need more SRAM reads. The
pipeline registers stay, since the FFT's ``p1c`` to ``g_y`` and the filter
bank's multiplier are 1.3 to 1.8 ns short before repair.

What limits the die
-------------------

A12's settings give 1.3%, A11's 1.9%, and A12 with every candidate about
3.8%, against the 14% that the die needs. Most flip-flops hold state that the
architecture requires: the report FIFO (1,088 bits), the FFT's input and
pass-1 stores (1,024), the SSS pending table (800), the correlator lanes'
accumulators (576), metric hold (456) and window and preload (272), the
mixer's per-carrier bins (256) and the loop's context sets (212). These are
4,684 bits, about 297,000 um2 with scan. At 63.5 um2 a bit, 170,000 um2 is
about 2,700 bits of this state removed with no logic added, and only 25
flip-flops in A1 have a tied data input. The die of release 2.0 therefore
takes an architecture change, with fewer stores or stores placed
differently, not synthesis settings or small RTL changes, and such a change
gets the same design review as the plan.

Not run
-------

No layout of A2 to A12 was run in this series, so their timing and routing
at 140 MHz are not known. The layouts of release 2.0 are their own series.
A3 to A8 were not floorplanned. The candidates were synthesized or estimated
only, and none was simulated, proved equivalent or landed. C1, C2, C3 and
C5 landed later and C9 was dropped (N1 to N17, release 2.0's layout).
A9's global-route overflow and DRC count were not kept.
