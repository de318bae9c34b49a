V3, causes of the difference between the timing models and sign-off
===================================================================

Runs V1 and V2 left the view check failed, with the models of L4 up to
0.184 ns from sign-off run F3 at the slow corner and 0.071 ns at the fast one.
V3 took the port paths apart. Sign-off's timing was repeated in an OpenROAD
session on F3's layout database, with the same Liberty files, F3's SPEF and the
functional constraints, and it gave F3's slack at every port that was looked
at. The ports' paths were reported with ``report_checks -format
full_clock_expanded`` beside the models' arcs and the wrapper's paths. Each
cause was then changed alone in a copy of the check, and the change in each
port's difference is given below.

Findings
--------

Sign-off credits no clock reconvergence pessimism at the ports. Every port
path has a credit of 0.000 ns, because OpenSTA finds no common clock path
between an input or output delay's reference pin and the register at the
other end, although the two share the first levels of the tree::

   -0.2000    8.4028   clock uncertainty
    0.0000    8.4028   clock reconvergence pessimism
   -0.4420    7.9608   library setup time

The extraction is not a cause either. The SPEF files of the views and those of
F3 differ only in their date line.

The 5% derates are in the models in part. A model written without the
``set_timing_derate`` lines differs from the committed one in the setup and
hold arcs of all 149 inputs that have arcs (``in_i[0]`` at the slow corner,
setup -0.604 against -0.513 ns and hold 0.712 against 0.804 ns at zero slews),
but its clock-to-output arcs at all 179 outputs are the same. The model writer
therefore derates the data late and the clock early in a setup arc, and the
reverse in a hold arc, but writes every clock-to-output delay at nominal.
Models written from the constraints with their driving cells are the same
as the committed ones at both corners.

Four causes in the check's wrapper carried nearly all of the difference:

* The clock pins. Sign-off drives ``clk`` and ``aclk`` through the
  constraints' ``sg13g2_buf_8``, which adds 0.081 ns and a slew of 0.103 ns at
  ``clk`` at the slow corner (0.038 ns and 0.033 ns at the fast one). The mean
  arrival that the check takes from sign-off contains that delay, but the
  wrapper gave the block an ideal clock, so the chip's registers were late
  against the block by about 0.12 ns at the slow corner. Without the driving
  cell, sign-off's own slacks move by less than 0.01 ns, because the delay
  reaches both ends of every port path there.
* The drive at the inputs. A kit register's output drove each input in the
  wrapper, with a slower edge than the constraints' ``sg13g2_buf_4`` and none
  of its delay.
* The reference side at the outputs. Sign-off times an output against the
  reference pin's late arrival for setup and its early arrival for hold, the
  same side as the data. The wrapper clocked the chip's capture register early
  for setup and late for hold, which took 0.16 ns from the outputs at the slow
  corner.
* The clock-to-output arcs carry no derate, while sign-off derates the
  block's clock tree and output paths by 5%.

The difference is sign-off's slack less the wrapper's, so a positive figure
means that the model is the more pessimistic. The columns give the change
from each step, in the order listed.

.. list-table:: Slow corner (ns)
   :header-rows: 1

   * - Port and check
     - V2
     - Clock driving cell
     - Input drive
     - Output reference side
     - Output derate
     - V3
   * - ``in_i[0]`` setup
     - 0.130
     - -0.115
     - -0.022
     - 0
     - 0
     - -0.007
   * - ``in_i[0]`` hold
     - -0.104
     - 0.123
     - 0.013
     - 0
     - 0
     - 0.032
   * - ``rpt_ready`` setup
     - 0.184
     - -0.115
     - -0.013
     - 0
     - 0
     - 0.056
   * - ``bist_addr[0]`` hold
     - -0.060
     - 0.122
     - -0.053
     - 0
     - 0
     - 0.009
   * - ``s_axi_awvalid`` setup
     - 0.119
     - -0.016
     - -0.010
     - 0
     - 0
     - 0.093
   * - ``bin_i[7]`` setup
     - -0.052
     - 0.120
     - 0
     - -0.160
     - 0.136
     - 0.044
   * - ``bin_i[7]`` hold
     - 0.147
     - -0.118
     - 0
     - -0.159
     - 0.129
     - -0.001
   * - ``rpt_data[22]`` hold
     - 0.166
     - -0.118
     - 0
     - -0.159
     - 0.110
     - -0.001
   * - ``s_axi_rdata[0]`` setup
     - 0.050
     - 0.017
     - 0
     - -0.152
     - 0.109
     - 0.024

.. list-table:: Fast corner (ns)
   :header-rows: 1

   * - Port and check
     - V2
     - Clock driving cell
     - Input drive
     - Output reference side
     - Output derate
     - V3
   * - ``in_i[0]`` setup
     - 0.041
     - -0.037
     - -0.004
     - 0
     - 0
     - 0.000
   * - ``in_i[0]`` hold
     - -0.020
     - 0.040
     - 0.001
     - 0
     - 0
     - 0.021
   * - ``rpt_ready`` setup
     - 0.072
     - -0.037
     - -0.002
     - 0
     - 0
     - 0.033
   * - ``bist_addr[0]`` hold
     - -0.006
     - 0.040
     - -0.028
     - 0
     - 0
     - 0.006
   * - ``s_axi_awvalid`` setup
     - 0.059
     - -0.005
     - 0
     - 0
     - 0
     - 0.054
   * - ``bin_i[7]`` setup
     - 0
     - 0.039
     - 0
     - -0.069
     - 0.056
     - 0.026
   * - ``bin_i[7]`` hold
     - 0.055
     - -0.038
     - 0
     - -0.069
     - 0.053
     - 0.001
   * - ``rpt_data[22]`` hold
     - 0.062
     - -0.037
     - -0.001
     - -0.068
     - 0.047
     - 0.003
   * - ``s_axi_rdata[0]`` setup
     - 0.028
     - 0.005
     - 0
     - -0.064
     - 0.045
     - 0.014

Fix
---

The check's wrapper now stands for the chip as sign-off does
(``scripts/check_views.tcl``). It holds the block alone, with a top port for
each pin. The clock pins are driven by ``sg13g2_buf_8``, the other inputs by
``sg13g2_buf_4``, and every output carries 12 fF. The input and output delays
are the budgets plus sign-off's mean arrival, late for an input's setup and
early for its hold, and on the data's own side at an output. Cell delays are
derated by 5% early and late, which reaches the model's clock-to-output arcs
and not its setup and hold arcs, so no derate is counted twice. The tolerance
stays at 0.05 ns. ``flow/views.tcl`` is unchanged, so the committed views stand.

::

   make -f Makefile -f scripts/views_check.mk check-views
   make -f Makefile -f scripts/views_check.mk check-views-cases

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, V2 (ns)
     - Failed group checks, V2
     - Largest difference, V3 (ns)
     - Failed group checks, V3
   * - slow
     - 0.184 (``rpt_ready``)
     - 12 of 12
     - 0.094 (``s_axi_arvalid``)
     - 4 of 12
   * - fast
     - 0.071 (``rpt_ready``)
     - 6 of 12
     - 0.055 (``s_axi_awvalid``)
     - 1 of 12

The check still fails::

   FAIL views: slow_1p08V_125C rpt_* setup: model and sign-off differ by at most 0.056 ns at rpt_ready (tolerance 0.05)
   FAIL views: slow_1p08V_125C s_axi_* setup: model and sign-off differ by at most 0.093 ns at s_axi_awvalid (tolerance 0.05)
   FAIL views: slow_1p08V_125C s_axi_* hold: model and sign-off differ by at most 0.094 ns at s_axi_arvalid (tolerance 0.05)
   FAIL views: slow_1p08V_125C scan_* setup: model and sign-off differ by at most 0.051 ns at scan_out[0] (tolerance 0.05)
   FAIL views: fast_1p32V_m40C s_axi_* setup: model and sign-off differ by at most 0.055 ns at s_axi_awvalid (tolerance 0.05)

The three cases of ``check-views-cases`` still fail as they must.

What remains
------------

After the fix the models are pessimistic against sign-off at nearly every
port. Of 627 comparisons at each corner, 29 at the slow corner and one at the
fast one are optimistic by more than 5 ps, and none by more than 0.021 ns
(``scan_in[7]`` in hold). The largest differences are at inputs that fan
out through logic to many registers. ``s_axi_awvalid`` reaches 12
registers, and F3's worst path to them needs a setup arc of 0.301 ns at the
slow corner, where the model gives 0.394 ns. The model written without
derates gives 0.247 ns, against about 0.16 ns for F3's path with its derates
taken out, so the excess lies in how the model writer builds the arc and not in
its derates. Pairing the longest data path with the earliest capture among
those registers accounts for 0.015 ns of it only. The cause was not found
in V3 (see V4 below).
The driving cell's delay at ``clk`` is 0.065 ns late in the wrapper, with the
pin's load lumped, against 0.085 ns in sign-off, and that part of the input
figures is left in. Reading the SPEF before the constraints, as sign-off
does, left both models unchanged. A model written by OpenROAD itself was
optimistic by up to 0.136 ns at the inputs at the slow corner in the same
check and was not taken further.

Not checked: the ``shift`` mode, the typical corner, the 20 AXI address
inputs in setup and ``s_axi_awvalid`` in hold that F3 does not time from their
own port, and a chip-level run.

V4, the models' cell library
----------------------------

The excess at the AXI inputs lies in the models' tables and not in the
wrapper. The wrapper drives ``s_axi_awvalid`` with a slew of 0.045 ns and
``aclk`` with 0.024 ns, against 0.044 ns and 0.024 ns at the same pins in F3,
and the model's pin capacitance (0.0114 pF) is the load that F3 sees at that
pin (0.0113 pF). Every lookup falls inside the range of the tables' indices,
so nothing is extrapolated. At the AXI pins it falls in the first interval,
where the setup arc changes by 0.56 ns per ns of either slew, so the slews
account for 0.002 ns at most. Read at F3's own slews, the slow model still
gives 0.394 ns against F3's 0.300 ns.

The models are written from the kit's standard-cell Liberty
(``libs.ref/sg13g2_stdcell``, revision 0.1.4), but the flow, its ECO stage
and sign-off time the block with the copy in the flow's platform (revision
0.1.3). The two files differ in about 1,800 rows of their tables and in 24
pin capacitances. F3's worst setup path from ``s_axi_awvalid`` was timed with
each library in the model writer's own session, which has ideal edges at the
pins:

.. list-table:: ``s_axi_awvalid`` to ``u_regs.write_word[8]``, slow corner (ns)
   :header-rows: 1

   * - Part of the setup figure
     - Kit library
     - Platform library
     - F3
   * - data, pin to ``D``
     - 1.459
     - 1.386
     - 1.409
   * - clock, pin to ``CLK``
     - 1.434
     - 1.451
     - 1.464
   * - library setup time
     - 0.355
     - 0.355
     - 0.355
   * - setup figure
     - 0.380
     - 0.289
     - 0.300
   * - model table at zero slews
     - 0.382
     - 0.292
     -
   * - model table at F3's slews
     - 0.394
     - 0.303
     -

F3's data path is 0.023 ns longer than the platform column because of the
0.044 ns edge at its pin, which the tables add back. The kit's library makes
the data 0.073 ns slower and the clock 0.016 ns faster, which is the 0.09 ns
that V3 could not place.

Models were written by hand from L4 with the views commands of the Makefile at
1ff03d9, into a scratch folder, once with ``VIEWS_CELL_LIBS`` as it stands and
once set to ``$(FLOW_HOME)/platforms/$(PLATFORM)/lib``. The first pair is
identical to the committed models. The SRAM models were left as they are,
since the platform's copy of the 64x64 model differs in the format of one
limit and gave the same timing models. Both pairs were then checked::

   make -f Makefile -f scripts/views_check.mk check-views VIEWS_CHECK_DIR=DIR \
     VIEWS_CHECK_SLOW_LIB=DIR/jet_nwl_slow.lib VIEWS_CHECK_FAST_LIB=DIR/jet_nwl_fast.lib

.. list-table:: Largest difference of each group check that failed (ns)
   :header-rows: 1

   * - Corner and group check
     - Kit library (committed)
     - Platform library
   * - slow ``rpt_*`` setup
     - 0.056 (``rpt_ready``)
     - 0.024 (``rpt_data[28]``)
   * - slow ``s_axi_*`` setup
     - 0.093 (``s_axi_awvalid``)
     - 0.030 (``s_axi_rready``)
   * - slow ``s_axi_*`` hold
     - 0.094 (``s_axi_arvalid``)
     - 0.061 (``s_axi_arvalid``)
   * - slow ``scan_*`` setup
     - 0.051 (``scan_out[0]``)
     - -0.025 (``scan_in[1]``)
   * - fast ``s_axi_*`` setup
     - 0.055 (``s_axi_awvalid``)
     - 0.008 (``s_axi_rready``)
   * - failed group checks
     - 5 of 24
     - 1 of 24

.. list-table:: Ports of the analysis, slow corner (ns)
   :header-rows: 1

   * - Port and check
     - Kit library
     - Platform library
     - F3
   * - ``s_axi_awvalid`` setup
     - 0.394
     - 0.304
     - 0.301
   * - ``s_axi_awvalid`` hold
     - 0.980
     - 0.942
     - 0.904 (not in F3's table)
   * - ``s_axi_arvalid`` hold
     - 0.865
     - 0.833
     - 0.772 (0.804 on its worst path)
   * - ``rpt_ready`` setup
     - 0.517
     - 0.440
     - 0.463
   * - ``scan_out[0]`` setup (clock to output)
     - 2.981
     - 2.954
     - 2.930

With the platform's library only the slow ``s_axi_*`` hold check fails::

   FAIL views: slow_1p08V_125C s_axi_* hold: model and sign-off differ by at most 0.061 ns at s_axi_arvalid (tolerance 0.05)
   views: fast_1p32V_m40C: all checks passed

Of the 0.061 ns, 0.032 ns is in the reference. F3's ``sta.tsv`` holds the
worst path of each register only. The register that ``s_axi_arvalid`` reaches
worst in hold (``u_regs.read_word[3]``, 0.587 ns in a repeat of F3's timing)
has a worse hold path from inside the block, so the only row that names the
port is ``u_regs.ar_held`` at 0.620 ns. The other 0.029 ns lies in the
router's timer, which writes the models. On an early path through an
AND-OR-invert cell it takes the faster time of the cell's conditional arc,
where the sign-off timer takes the unconditional one. ``sg13g2_a22oi_1`` gives
0.157 ns from ``A1`` in the router's timer and 0.186 ns in sign-off's, at the
same slew and load. The same cell on the hold path of ``s_axi_awvalid`` (from
``B2``, 0.094 against 0.128 ns) makes that model 0.039 ns pessimistic.

With the library's excess gone, two effects of the model's lumped pin
capacitance remain, and both are below the tolerance:

* The clock pin. F3's ``sg13g2_buf_8`` drives the routed ``clk`` net in
  0.085 ns (late), with 0.103 ns at the pin and 0.120 ns at the root buffer.
  The wrapper's drives the model's lumped 0.109 pF in 0.066 ns, and the model
  holds the net's own wire delay, taken from an ideal edge (0.025 ns). The
  ``clk`` ports come out about 0.02 ns late in the wrapper, so outputs differ
  by 0.022 to 0.025 ns at the slow corner (0.013 ns fast) and inputs by
  -0.018 ns on average in setup. ``aclk`` has a short net, and its outputs
  agree within 0.001 ns.
* Long input nets. At ``scan_in[7]`` (0.161 pF) F3's ``sg13g2_buf_4`` takes
  0.181 ns and the wrapper's 0.168 ns, and F3's edge reaches the first cell
  with 0.245 ns against the 0.219 ns that the wrapper puts on the model's pin.
  The model is 0.038 ns optimistic in hold there, and at ``in_capture_en``
  (0.212 pF) 0.034 ns.

The platform-library models are therefore closer to sign-off at every group,
but no longer pessimistic throughout. Of 627 comparisons, 241 at the slow
corner and 210 at the fast one are optimistic by more than 5 ps, most of them
``clk`` outputs in hold, against 33 and 1 with the committed models. None is
optimistic by more than 0.038 ns slow and 0.021 ns fast.

The fix belongs to the Makefile's views rule, where ``VIEWS_CELL_LIBS`` now
names ``$(FLOW_HOME)/platforms/$(PLATFORM)/lib``, the library that the flow
and sign-off use (commit e648bbf, which also commits the models it writes).
V4 itself wrote its models by hand. The check's wrapper was not changed, because the
wrapper was not the cause: kit and platform driving cells gave the same
figures, and the lumped pin capacitance is all that a LEF and Liberty view can
offer a chip. The three cases of ``check-views-cases`` fail as they must with
both pairs.

Not checked: the conditional arcs beyond ``sg13g2_a22oi_1``, the typical
corner, the ``shift`` mode and a chip-level run.

V5, the committed models from the platform's library
-----------------------------------------------------

``make update-views`` on L4 after the change of commit e648bbf wrote models
equal to those of V4, and ``make check-views`` on them fails one group check
of 24, in 5 s a corner::

   FAIL views: slow_1p08V_125C s_axi_* hold: model and sign-off differ by at most 0.061 ns at s_axi_arvalid (tolerance 0.05)
   views: fast_1p32V_m40C: all checks passed

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, V3 models (ns)
     - Largest difference, V5 models (ns)
     - Group checks failed, V3 / V5
   * - slow
     - 0.094 (``s_axi_arvalid`` hold)
     - 0.061 (``s_axi_arvalid`` hold)
     - 4 / 1
   * - fast
     - 0.055 (``s_axi_awvalid`` setup)
     - 0.021 (``scan_in[7]`` hold)
     - 1 / 0

About half of the remaining 0.061 ns is the check's reference, since F3 names
``u_regs.ar_held`` for that port and not its worst hold path, and the rest is
the router's timer on ``sg13g2_a22oi_1`` and the lumped pin load. The check
stays failed as a listed miss. The LEF abstract did not change. The three
spoiled cases fail as they must.

