E2, the metal-only ECO of revision 1
====================================

E2 is one run of ``make rev1`` on four threads, on the layout of release
1.0.1 after its ECO stage (L4). It planned eight gates from the spare
cells, wired and routed them on the ECO stage's final database, drew the
metal fill again, streamed the GDS and timed the patch on its own extraction
(flow chapter, Metal-only ECO with the spare cells). The whole target took
3 minutes 21 s, of which the wiring and routing session took 8 s. The
figures are those of ``plan.rpt``, ``changes.rpt`` and ``patch.rpt``.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Inputs
     - Drives
   * - ``spare_7_6_6``
     - ``sg13g2_a21o_1``
     - 1277.8, 1183.1
     - the ``PARAMS`` decode pair, the old data of ``s_axi_rdata[8]``
     - ``s_axi_rdata[8]`` D
   * - ``spare_8_5_2``
     - ``sg13g2_nand2_1``
     - 1439.5, 997.9
     - the ``STATUS`` decode pair
     - the inverter below
   * - ``spare_8_5_0``
     - ``sg13g2_inv_2``
     - 1437.6, 997.9
     - the NAND
     - the ``STATUS`` gate
   * - ``spare_13_5_1``, ``spare_11_5_1``, ``spare_10_6_0``,
       ``spare_8_6_1``
     - ``sg13g2_inv_2``
     - 2298.7, 1001.7 to 1438.6, 1175.6
     - ``rpt_valid``'s register, then each other
     - the next repeater, the last one the ``STATUS`` gate
   * - ``spare_6_6_6``
     - ``sg13g2_a21o_1``
     - 1128.5, 1179.4
     - the ``STATUS`` select, the repeated report flag, the old data of
       ``s_axi_rdata[2]``
     - ``s_axi_rdata[2]`` D

The address decodes came from the netlist by their function: two existing
nets whose AND is address 0x004 and two whose AND is 0x00C. ``rpt_valid``'s
register stands at 2337.1, 888.3 um near the east edge and the ``STATUS``
data register at 1208.6, 1236.1 um in the north, 1,500 um apart. The plan
put the first repeater 150 um from the register and the other three at
steps of 340 to 352 um. 624 spares are left.

Wiring and timing
-----------------

.. list-table::
   :header-rows: 1

   * - New net
     - Wire (um)
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``eco_params_8``
     - 111.9
     - +2.276
     - +1.194
     - +5.133
     - +0.288
   * - ``eco_status_sel_n``
     - 2.7
     - +8.448
     - +1.927
     - +12.107
     - +0.660
   * - ``eco_status_sel``
     - 494.9
     - +8.448
     - +1.927
     - +12.107
     - +0.660
   * - ``eco_report_waiting_1`` to ``_4``
     - 355.6, 342.1, 360.7, 316.6
     - +3.858
     - +2.062
     - +5.724
     - +0.605
   * - ``eco_status_2``
     - 147.3
     - +1.602
     - +1.480
     - +4.902
     - +0.411

The new path from ``rpt_valid``'s register on ``clk`` to ``s_axi_rdata[2]``
on ``aclk`` runs only through the four repeater nets, so their row is its
slack: +3.858 ns of setup and +2.062 ns of hold at the slow corner, +5.724 ns
and +0.605 ns at the fast one. It is timed as the other crossings between
the two clocks, with the 0.15 ns pin skew added to the uncertainty. The
other rows are set by the existing data paths into the two registers, which
the patch lengthens by one gate. The longest new wire is ``eco_status_sel``,
495 um from an ``sg13g2_inv_2`` on the ``aclk`` read path. The block's worst
slacks are those of the ECO stage: +0.432 ns of setup at the slow corner and
+0.064 ns of hold at the fast one.

.. code-block:: text

   spares_used 8
   nets_touched 22
   nets_rerouted 22
   nets_rerouted_beside_patch 0
   cells_changed 0
   router_violations 0
   antenna_violations 0
   metal_fill_removed 383006

The 22 nets are the eight new ones, the seven that gain or lose a pin
(``rpt_valid``'s register output, the four decode nets and the two old data
nets) and the seven tie nets that the spares' inputs left. No other net's
wiring changed. The fill step drew 382,891 metal fill shapes where 383,006
stood before: 910 were removed and 795 added, on Metal2 to Metal5, all within
83 um of a patch wire. Sign-off's frozen check, run on E2 with
``--only frozen``, passed 8 of 8 items and counted 23 nets rerouted. With
the start's fill copied into the DEF it counted 22, so the fill counts as
one.

Not checked in E2: the kit's density rules after the fill changed, which
are the chip's to run (integration notes, Density and fill).
