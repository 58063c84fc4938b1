.. ===========================================================================
.. 007_top_current_views.rst : top on the rebuilt partition views
.. ===========================================================================

===========================================
Run 007: top on the rebuilt partition views
===========================================

The partition views were rebuilt after run 006, and the partition grew to
2,403.36 x 880.74 um. The top of commit 51e1a66 was laid out again around
them. Every size follows from the new LEF: the die is 4,966.56 x 2,778.30
um and the notch starts at (2,483.04, 1,409.94).

1 Changes
=========

Three changes were needed on the way, in layouts N to Q.

* Global routing overflowed by 492 to 632 at the foot of the vertical
  channel, now 389 um long between u_channel2 and u_channel3. That stretch
  of the channel takes no cells any more, so it has no rails and no supply
  vias in the way of the wires, and the global-route adjustments are 0 on
  every layer. The overflow fell to 0.
* Sign-off's grid check found 42 fill cells in the top row of the gap east
  of u_channel3 cut off VDD, since that row's rail lies on the notch's edge.
  The row now takes no cells.
* The ECO after routing also repairs functional hold on the extracted
  wires, and gives each data-input register that misses hold in shift one
  short delay cell. The routed SPEF serves both corners there, and the
  fast corner's minimum RC read up to 0.13 ns worse at sign-off, so the
  functional margin is 0.2 ns. That margin added 3,554 hold buffers.

2 Results
=========

The figures of the final layout (Q) are listed below.

============ ========= ========= ========= ========= =====
Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC
============ ========= ========= ========= ========= =====
Placement    1.108     0         0.141
Clock tree   -0.083    -0.083    0.100
Global route 1.388     0         0.100     0
Route        1.816     0         0.092               0
Final        1.703     0         0.157               0
============ ========= ========= ========= ========= =====

Sign-off's timing, layout and logic groups passed on layout Q, all 20 of
their checks, with 1.590 ns of setup slack and 0.005 ns of hold slack over
both modes and three corners. DRC and LVS were not run. Its figures are
listed below.

=========================== ===============
Figure                      Value
=========================== ===============
IR drop                     0.196% (2.35 mV)
Power, partitions included  162.4 mW
Clock latency               4.68 ns
Clock skew                  0.723 ns
Port skew                   0.344 ns
Cell area, top only         523,050 um2
=========================== ===============
