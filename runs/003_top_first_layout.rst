.. ===========================================================================
.. 003_top_first_layout.rst : first top layout on the partition views
.. ===========================================================================

============================================
Run 003: first top layout, to detailed route
============================================

The top of commit 51e1a66 was laid out around four copies of the partition
views of run 002 (2,403.36 x 839.16 um). Synthesis gave 9,848 cells, 5,312
of them registers. Synthesis to detailed route took under four minutes at
4 threads.

1 Floorplan
===========

The die is 4,966.56 x 2,653.56 um. The west arm holds u_channel0 to
u_channel2 with 37.8 um channels between them and along the south edge,
and a strip of 39.84 um along the west edge. The vertical channel is
39.84 um wide. The notch starts at (2,483.04, 1,368.36). The top logic
region under u_channel3 is 2,483.52 x 529.2 um.

2 Global routing
================

Three changes took the first global route from failing to nearly clean.
The overflow of each attempt is listed below.

======================================================= ==========
Attempt                                                 Overflow
======================================================= ==========
Tree built by the tool, pins at one-track spacing       5,610
Buffers kept out of the vertical channel's foot         20,745
Buffers of the top logic drawn back into its region     589
Lighter layer adjustments, TopMetal1 pitch 37.5 um      223
======================================================= ==========

Two causes were found. First, placement, the tree and repair add buffers
that belong to no group, and the legalizer set about 300 of them in the
vertical channel next to the top logic, so that each net of the top logic
crossed the channel's foot twice. Adding every such set of cells whose
connections all lie in the region to the region's group (regroup.tcl)
removed these crossings. A plain blockage on the channel's foot only moved
them further west. Second, about 230 nets must still pass from the west
arm to the south quarter through the strip and the vertical channel, which
give about 215 tracks at the stock adjustments. Adjustments of 0.2, 0.15,
0.05 and 0.05 on Metal2 to Metal5 and a TopMetal1 pitch of 37.5 um gave
enough.

3 Results
=========

The figures of each stage are listed below.

============ ========= ========= ========= ========= =====
Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC
============ ========= ========= ========= ========= =====
Placement    0.768     0         0.168
Clock tree   1.166     0         0.076
Global route 1.043     0         0.051     223
Route        1.008     0         -0.001              12
============ ========= ========= ========= ========= =====

The worst setup path runs from adc3_i into u_channel3, over the 3.3 mm from
the south-west corner. The worst hold end is a scan input into a FIFO word
(-1 ps). All five trees were brought to one mean register arrival of about
2.8 ns, but after the repairs the fab_clk tree read 3.43 ns, 0.6 ns over
the others, because legalization moved its root pads.

All 12 router violations were shorts between the front-end pins and the
notch's blockage, which the pins touched.

4 Changes
=========

The front-end pins now keep their layer's spacing from the notch, and the
tree roots and scan clock legs are balanced a second time after
legalization.
