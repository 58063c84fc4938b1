.. ===========================================================================
.. 004_top_clock_balance.rst : top to GDS, scan shift as one domain
.. ===========================================================================

=====================================================
Run 004: top to GDS, and the scan clock as one domain
=====================================================

Three layouts of the top of commit 51e1a66, on the partition views of run
002, went to GDS and through the sign-off groups slack and electrical. Each
took about five minutes at 4 threads. They differ only in the flow's top
additions, so their figures are listed together.

1 Results
=========

The figures of the routed layouts, and of sign-off's slack check, are
listed below.

====== ========= ========= ======== ======== =========================== ============
Layout WNS (ns)  Hold (ns) DRC      Antenna  Shift hold at sign-off (ns) Electrical
====== ========= ========= ======== ======== =========================== ============
B      1.764     0.042     0        0        -1.228                      5 ports fail
C      0.816     0.089     0        0        -1.548                      PASS
D      1.172     0.100     0        0        -1.313                      PASS
====== ========= ========= ======== ======== =========================== ============

Functional setup and hold passed at every corner from layout C on (setup
0.76 ns in C, 1.17 ns in D at the slow corner).

2 Findings
==========

Layout B. Timing repair merged the buffers of five input ports (four
ahb_haddr bits and st_ready) into the gates behind them, and sign-off's
electrical check wants a buffer at every switching port. The flow now puts
a buffer back where one is missing and keeps every port buffer
(port_buffers.tcl). The fabric mux hung on the far end of the scan_clk
trunk, because its tap was found by its place along the trunk and the
fab_clk pin lies off the trunk's first leg; it now hangs on the scan_clk
pin's own net.

Layouts C and D. In shift, the capture flops of the FIFO pointer
synchronizers in the fab_clk domain read 1.3 to 1.5 ns later than the
channel flops that launch into them. The flow's own timing showed the five
trees and the five legs of scan_clk within 0.1 ns. A second balancing round
on global routes (layout D) changed nothing, and sign-off's log named the
cause: each trunk net had the name of the buffer that drives it, so the
SPEF nodes of the net (scan_clk_trunk_1:16) read as pins of the buffer and
the trunk lost all its wire at sign-off. The trunk nets now have names of
their own.
