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
those registers accounts for 0.015 ns of it only. The cause was not found.
The driving cell's delay at ``clk`` is 0.065 ns late in the wrapper, with the
pin's load lumped, against 0.085 ns in sign-off, and that part of the input
figures is left in. Reading the SPEF before the constraints, as sign-off
does, left both models unchanged. A model written by OpenROAD itself was
optimistic by up to 0.136 ns at the inputs at the slow corner in the same
check and was not taken further.

Not checked: the ``shift`` mode, the typical corner, the 20 AXI address
inputs in setup and ``s_axi_awvalid`` in hold that F3 does not time from their
own port, and a chip-level run.
