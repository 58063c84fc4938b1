.. ===========================================================================
.. 012_tree_calibration.rst : top trees on measured offsets, partition lag
.. ===========================================================================

==================================================
Run 012: top clock trees calibrated on extraction
==================================================

Commit 97dc322 rebuilt the top from its clock tree stage with the tree and
leg offsets measured on run 011 and with each partition's clock pin delayed
by its measured lag (one clock buffer, about 0.11 ns, on u_channel0, 2 and
3). The partition is run 011's, unchanged. ``signoff run
signoff/pendant_demod.toml --record`` judged the top, and
``make check-flat-timing`` and ``make long-stops`` ran after it. (A first
attempt at this sign-off read a GDS that was being written by a make of the
same top and failed LVS on it; it was stopped and run again on the finished
GDS.)

1 Sign-off
==========

``pendant_demod``: SIGNOFF PASS, 30 checks passed::

    figures: synth_cells=9785 cell_area_um2=5.3122e+05 wire_length_um=1.9546e+06
             power_mw=161.6 setup_slack_ns=1.1892 hold_slack_ns=0.018334
    ir drop/VDD 0.077 % (at most 1), drop/VSS 0.112 %
    coverage lines 100 % (594 of 594), branches 98.4 % (251 of 255)
    mutants all 86.7 % (26 of 30), control 95 % (19 of 20)

2 Flat timing
=============

scripts/flat_timing.tcl on the sign-off netlists and extraction of run 011's
partition and this top::

    mode   corner item           slack insertion      skew    pins
    func   slow  hold           0.139
    func   slow  setup          0.952
    func   slow  ch_clk0                  3.826     0.579    3316
    func   slow  ch_clk1                  3.772     0.578    3316
    func   slow  ch_clk2                  3.865     0.602    3316
    func   slow  ch_clk3                  3.956     0.636    3316
    func   slow  fab_clk                  3.957     0.088     456
    func   fast  hold           0.018
    shift  slow  hold           0.074
    shift  slow  setup          1.936
    shift  slow  scan_clk                 5.044     0.803   13720  FAIL
    shift  fast  hold           0.018

Against run 011 the channel domains' skew fell from 0.72 to at most
0.64 ns, the shift skew from 1.34 to 0.80 ns and all hold slacks are
positive. The shift skew still exceeds 0.7 ns: in shift, scan_clk reaches
every domain, and the spread of the five trees' means (about 0.2 ns) adds to
the spread within one domain (about 0.6 ns, from a partition's SRAM clock
pins to the latest top register). Shift insertion is 5.044 ns against the
5.1 ns limit, so the balance, which only adds delay, has no room to even the
trees further; shorter trees, or SRAM clock pins less far ahead inside the
partition, are needed.

3 Long stops
============

``make long-stops`` (the 40,000-cycle run of the routed netlists with
channel clock stops): BENCH PASS, 20,168 stream words, no errors.

4 Other project checks
======================

``make -k check-floorplan-channel check-floorplan-top check-scan
check-reset-x`` on the same build: floorplan PASS at both levels, scan
shift and capture PASS (2 chains in the partition, 13 at the top, 12
regional reset flops loaded with 0 and with 1), four-state reset PASS on
the RTL and the netlists.
