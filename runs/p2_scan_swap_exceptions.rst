P2, exceptions lost at the scan swap
====================================

With the two-cycle BIST exception in the constraints (commit d553b48), the
placement still missed by 0.759 ns with a TNS of -64.93 ns. The worst paths
ended in the SSS unit's pending table, and the ``bist_rdata`` bits still failed
by up to 0.566 ns as single-cycle paths. The floorplan log showed why:

::

  [WARNING STA-3294] set_multicycle_path -setup -to {u_bist.bist_rdata[0]$_DFF_PP0_/D ...}
  is dropped: pin u_bist.bist_rdata[9]$_DFF_PP0_/D is gone, and -to names nothing else.

The scan swap replaces every flip-flop with a new scan instance, and
exceptions bound to the old pins are dropped. The swap hook now reads the
functional constraints again once the scan flip-flops are in place (commit
6726b64). Sign-off reads the constraints on the final netlist, whose
flip-flops are already scan flip-flops, so it was not affected.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - P2, before
     - -0.759
     - -64.93
     - 160 (SSS pending table, ``bist_rdata``, FFT pass 1)
   * - P3, after
     - -0.314
     - -1.582
     - 8 (FFT pass 1, one filter bank read register)

The SSS pending table's paths passed in P3 with no change to the RTL. Why the
placement now meets them was not analysed, so their margin must be watched
after the clock tree.
