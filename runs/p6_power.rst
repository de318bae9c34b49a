P6, where the power goes
========================

P6 is the first layout of revision 1 in all layers: the sources of commit
d2f7ad5 on the flow of release 1.1 with the released outline held (commit
6faf48b), built to the ECO stage and measured by the sign-off command alone
(``signoff run signoff/jet_nwl.toml --only power``). Release 1.1's own power
report was not kept on this machine, so this layout is the one the fixes are
weighed against. It gives **38.013 mW** at the typical corner on the
testbench's workload run, against 37.04 mW for release 1.1. A first layout of
the same sources before the outline was held, on a die 6.72 um wider, gave
36.891 mW, so two layouts of one netlist differ by about a milliwatt.

``make power-breakdown POWER_RUN=build/signoff/p6_outline`` sums the report's
``power/instances.tsv`` by unit and by group. The clock pin share of each
register and clock gate is the drop in its internal power when only its clock
pin's toggles are taken away, with the run's own activity, parasitics and
libraries (``scripts/power_clock_pins.tcl``). A cell without a unit in its
name takes the unit of the nearest named cell that its output reaches. A
clock buffer belongs to a unit when every register below it does, else to the
clock trunk.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - clock tree buffers
     - 8.560
     - 22.5%
   * - clock gates
     - 0.398
     - 1.0%
   * - flip-flop clock pins
     - 11.022
     - 29.0%
   * - flip-flop internal, with their output nets
     - 6.215
     - 16.3%
   * - combinational
     - 6.253
     - 16.4%
   * - SRAM macros
     - 3.687
     - 9.7%
   * - repair buffers
     - 1.817
     - 4.8%
   * - hold buffers
     - 0.043
     - 0.1%
   * - ``scan_en`` buffers
     - 0.000
     - 0.0%
   * - leakage, all cells
     - 0.018
     - 0.0%

Half of the power is the clock: the tree, the gates and the registers' clock
pins. The ``scan_en`` tree holds still in operation, and leakage is small at
25 C.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Share
   * - ``u_corr`` (correlator)
     - 12.580
     - 33.1%
   * - ``u_pfb`` (filter bank)
     - 7.933
     - 20.9%
   * - ``u_mixer``
     - 3.773
     - 9.9%
   * - clock trunk
     - 3.204
     - 8.4%
   * - ``u_fft``
     - 2.426
     - 6.4%
   * - ``u_sss_unit``
     - 1.399
     - 3.7%
   * - ``u_hist0``, ``u_hist1``
     - 2.256
     - 5.9%
   * - ``u_loop``
     - 0.809
     - 2.1%
   * - ``u_ctx``
     - 0.756
     - 2.0%
   * - ``u_bist``
     - 0.738
     - 1.9%
   * - all others
     - 2.13
     - 5.6%

The ten largest contributors, by unit and group:

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - mW
   * - ``u_corr``
     - flip-flop clock pins
     - 4.877
   * - clock trunk
     - clock tree buffers
     - 3.122
   * - ``u_corr``
     - combinational
     - 2.537
   * - ``u_corr``
     - clock tree buffers
     - 2.330
   * - ``u_corr``
     - flip-flop internal
     - 2.284
   * - ``u_pfb``
     - flip-flop internal
     - 2.237
   * - ``u_pfb``
     - combinational
     - 2.045
   * - ``u_pfb``
     - flip-flop clock pins
     - 1.902
   * - ``u_mixer``
     - flip-flop clock pins
     - 1.473
   * - ``u_hist1``
     - SRAM macros
     - 1.117

Clock gates and SRAMs
---------------------

A gate's enable duty is the toggles of its output over those of its clock.
Of the 169 gates, 10 are open in 40% of the cycles or more, and they clock
1,487 of the 9,973 registers behind gates. The largest, with the power of
their registers' clock pins and of the tree behind them:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable duty
     - mW
   * - ``u_corr.g_lane[0..3].u_lane.u_gate``
     - 144 each
     - 0.811
     - 0.82 to 0.90 each
   * - ``u_pfb.u_acc_gate``
     - 248
     - 0.410
     - 0.836
   * - ``u_pfb.u_read_gate``
     - 256
     - 0.410
     - 0.801
   * - ``u_corr.u_window_gate``
     - 136
     - 0.811
     - 0.795
   * - ``u_pfb.u_product_gate``
     - 224
     - 0.410
     - 0.759
   * - ``u_corr.u_metric.u_hold_gate``
     - 456
     - 0.165
     - 0.553
   * - ``u_pfb.u_tag_gate``
     - 30
     - 0.995
     - 0.238

.. list-table::
   :header-rows: 1

   * - SRAM
     - Port
     - Enable duty
     - Write duty
     - Read duty
     - mW
   * - ``u_hist0``, ``u_hist1``
     - A
     - 0.407
     - 0.051
     - 0.356
     - 1.12 each
   * - ``u_hist0``, ``u_hist1``
     - B
     - 0.356
     - 0
     - 0.356
     -
   * - ``u_cbuf0`` to ``u_cbuf3``
     - A
     - 0.212
     - 0.012
     - 0.200
     - 0.18 each
   * - ``u_ctx``
     - A
     - 0.296
     - 0.148
     - 0.149
     - 0.722
   * - ``u_sss``
     - A
     - 0
     - 0
     - 0
     - 0

Every SRAM cycle with the enable high is a read or a write, and the kit's
model draws almost nothing while the enable is low, so the SRAMs' power
follows the accesses that the filter bank, the carrier buffers and the loop
make. Whether the data of every read is used was not traced.

890 registers are clocked in every cycle of their clock: 270 in ``u_corr``,
152 in ``u_mixer``, 121 in ``u_sss_unit``, 84 in ``u_loop``, 79 in
``u_bist``, 62 in ``u_pfb``, 39 in ``u_regs`` and the rest in the port and
reset registers. The activity shows which of them hold their value. The
correlator's ``fill`` counts (56 flip-flops) change in 0.07% of the cycles,
``block_current``, ``block_cycles_last`` and ``block_cycles_max`` (50) once
a block, the mixer's ``epoch``, ``active_bin``, ``active``, ``dsn``,
``first_pending`` and ``toggle_seen`` (112) at each carrier configuration,
the loop's ``epoch_seen`` (32) never in the run, and the SSS unit's
``peak_drops``, ``sss_addr`` and cell flags (30) at a few events. Behind
gates, the metric unit's ``hold`` (456) is clocked in 16.5% of the cycles
while its bits change in at most 3.6%, and the filter bank's ``bank_q`` (96)
in 41% while they change in 1.4%.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Cause
     - Estimated saving
     - Taken
   * - gates for registers that hold their value
     - about 400 registers that the RTL loads rarely are clocked with the
       trunk or with a broad gate, at 4 to 5 uW each at the clock pin
     - 2.9 mW at the clock pins, and the trunk's leaves to them
     - yes, an RTL change (design review R17)
   * - a slower slew aim for the clock tree
     - the tree builder aims at 84 ps at the registers, the libraries' own
       pace, with 1,962 buffers for ``clk``; sign-off allows 150 ps at the
       typical corner
     - about 1 mW of the 8.56 mW tree, judged after the clock tree
     - yes, a flow setting
   * - placement by clock
     - registers of one gate spread over the die make the trees behind the
       gates long
     - about 1 mW, judged after the clock tree
     - yes, the placer's power pricing on the workload's ports
   * - gates for the BIST port registers
     - ``wdata_q``, ``addr_q`` and their neighbours sample the ``bist_*``
       pins in every cycle, 0.3 mW at their clock pins
     - 0.3 mW
     - no: gated, they would differ from the pins while BIST is off, which
       the RTL defines
   * - fewer repair buffers
     - 9,153 buffers that the timing-driven placement's repair leaves, not
       traced further
     - part of 1.8 mW
     - only through the placer's power pricing
   * - ``scan_en`` and hold buffers
     - the ``scan_en`` tree holds still in operation, and 1,082 hold buffers
       draw 0.04 mW
     - under 0.1 mW
     - no
   * - SRAM accesses
     - every enabled cycle is a read or write that the datapath uses
     - none found
     - no

The correlator's lanes are clocked in 81% of the cycles, and a lane adds a
sample in every one of them (``s3_compute``). Their accumulators' bits change
in at most 17.5% of the cycles, but a lane clocked without work was not
found, so their gates stay as they are. The fixes and their runs are in the record of
P7 to P12.
