S1, lane count
==============

The whole RTL of commit 883f4ca was synthesized at the slow corner with the
project's synthesis script, once for each accepted lane count, with every
register kept under its own name. The count includes the eight SRAMs and the
clock gates, and 2,957 buffers at four lanes.

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Cells
     - Cell area (um2, with SRAMs)
     - Carriers
   * - 3
     - 61,681
     - 1,474,567
     - 6
   * - 4
     - 64,862
     - 1,535,629
     - 8
   * - 5
     - 66,846
     - 1,571,461
     - 8
   * - 6
     - 68,392
     - 1,597,095
     - 8

Every count is about twice the 31,000 placed cells that the requirements plan.
Each lane adds about 1,500 to 3,200 cells, so the lane count cannot bring the
design near the plan. The rest of the size is in units whose width the
architecture fixes: the four multiply-accumulate units of the filter bank and
the FFT (about 17,500 cells), the SSS unit (about 14,000), the mixer and loop
(about 12,300) and the 16-word report FIFO (about 5,300).

Three lanes come nearest 31,000, but at three lanes the engine tracks six
carriers, and the requirements' sustained run needs eight carriers in every
64-sample block. ``NUM_LANES`` is therefore 4, the least count that carries
eight carriers. The synthesized count stays under the size ceiling of the
sign-off limits (1.5 times 62,000 logic cells).

Open: the planned size of 31,000 cells is missed by a factor of two. The unit
synthesis figures that make it up are in the specification (Units).
