P1, BIST read path
==================

The first placement of the full RTL (flow of commit 1d40c5a) missed setup by
1.20 ns (TNS -7.78 ns). Every failing endpoint was a bit of ``bist_rdata``:

::

  Startpoint: u_cbuf3.u_macro (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_bist.bist_rdata[17]$_DFF_PP0_
  -1.225   slack (VIOLATED)

The read data of all eight SRAMs crosses the die to one mux in the BIST unit.
The macros' clock-to-output is 5.2 to 5.4 ns at the slow corner, so the wire
and the mux cannot fit the rest of the cycle.

The BIST unit already spaces its accesses two cycles apart and captures the
read data two edges after the read. An assertion was added to ``nwl_bist``
that no memory is accessed on the edge between the read and the capture; a
copy without the access spacing fails it in the control unit test. The
functional constraints then time the path as a two-cycle path (setup 2, hold
1), with that reason written beside the exception. No logic was added.
