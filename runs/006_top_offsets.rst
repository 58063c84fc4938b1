.. ===========================================================================
.. 006_top_offsets.rst : trees balanced with extraction offsets
.. ===========================================================================

===============================================
Run 006: trees balanced with extraction offsets
===============================================

Layouts J, K and K2 followed run 005 on the same RTL and partition views.

1 Layout J
==========

The ECO of run 005 was allowed to repair every port again. It put four
dlygate4sd3 cells (about 2.6 ns) on the path from ahb_haddr[5] into the
read data register for a hold miss in shift that the router's own timing
gave as 0.138 ns. Functional setup then missed by 0.845 ns at sign-off.
Once the repair has changed a net, the session no longer has extracted
wires for it, so its later steps misjudge the delay they add. The data
ports stay out of the ECO since.

2 Layouts K and K2
==================

The tree stage now adds to each tree's estimated mean arrival, and to each
scan_clk leg, the offset between extraction and estimate measured on
layout F (run 005). The offsets are listed below.

=========== ============ ================
Clock       Tree (ns)    scan_clk leg (ns)
=========== ============ ================
ch_clk0     -0.78        -0.23
ch_clk1     -0.34        -0.18
ch_clk2     -0.14        -0.11
ch_clk3     -0.19        -0.08
fab_clk     +0.18        -0.19
=========== ============ ================

With them the worst shift hold before the ECO rose from -0.558 to -0.123
ns, and the ECO added 20 cells where it had added 170 to 216. Global
routing of layout K ended with an overflow of 346 after the repairs and
stopped; with adjustments of 0.1, 0.1, 0 and 0 on Metal2 to Metal5 it
routed (K2).

3 Results
=========

The figures of layout K2 are listed below.

============ ========= ========= ========= =====
Stage        WNS (ns)  TNS (ns)  Hold (ns) DRC
============ ========= ========= ========= =====
Placement    0.859     0         0.169
Clock tree   0.768     0         0.100
Global route 1.492     0         0.100
Route        1.653     0         0.101     0
Final        1.653     0         0.101     0
============ ========= ========= ========= =====

Sign-off's slack and electrical checks passed, with 1.591 ns of setup
slack and 0.013 ns of hold slack over both modes and three corners.
