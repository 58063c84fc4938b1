.. ===========================================================================
.. 015_shift_skew.rst : SRAM clock lead and scan leg trim, both levels rebuilt
.. ===========================================================================

=====================================================
Run 015: the scan clock's flat skew closed in shift
=====================================================

Run 012 left one item open: the scan clock's flat skew in ``shift``, 0.803 ns
against 0.7 ns, with the insertion at 5.044 ns, too close to 5.1 ns for more
padding. This run rebuilt both levels from commit 201d9c3 (the partition from
its clock tree stage, the top from synthesis, since the partition's views
changed) and judged both.

1 What the pins showed
======================

A probe read run 012's sign-off netlists and extraction flat, as
``scripts/flat_timing.tcl`` does, and listed the late arrival of every clock
pin in both modes at the slow corner. Grouped by tree and level (ns)::

    tree     pins                 func min   func max   shift - func
    ch_clk0  partition SRAMs        3.247      3.426      0.994
    ch_clk0  partition registers    3.607      3.826
    ch_clk0  top registers          3.562      3.822
    ch_clk1  partition SRAMs        3.194      3.373      1.047
    ch_clk1  top registers          3.349      3.690
    ch_clk3  partition registers    3.680      3.899      1.088
    ch_clk3  top registers          3.761      3.956
    fab_clk  top registers          3.869      3.957      1.031

Two causes add up to the 0.80 ns:

- Each SRAM's clock pin had been moved up its branch to lead its read
  registers (``hoist_macro_clocks``). It skipped a whole leaf stage and led
  its earliest reader by 0.28 to 0.49 ns, so a channel tree alone spanned
  0.58 to 0.64 ns.
- The trees' windows ended up to 0.23 ns apart: the channel 1 tree's mean
  came out 0.20 ns under its estimate plus offset, and the legs, each
  balanced within 0.08 ns, spread 0.12 ns.

Delaying whole trees to align their means would have carried the insertion to
5.20 ns (computed on the same arrivals), so both causes were taken at their
source.

2 Changes
=========

- Partition (commit f36ed43): after the hoist, ``pad_macro_clocks`` puts
  delay cells and buffers in front of each SRAM clock pin until its lead over
  the earliest reader is 0.12 ns within 0.05 ns, by placement estimate. The
  cts log gave leads of 0.166, 0.087, 0.162, 0.160 and 0.112 ns (one pad
  each, two on ``u_ref2``), and the flow's check found no SRAM clocked after
  its readers.
- Top (commit 201d9c3): the ECO stage reads each tree's window on the routed
  stage's extraction (the top registers, and a partition's clock pin plus its
  view's ``min_clock_tree_path`` and ``max_clock_tree_path``) and pads each
  ``scan_clk`` leg at its multiplexer until the window ends with the latest
  one, 0.05 ns below it at most and 0.02 ns above. It padded the legs of
  channels 0, 1 and 3 (one, three and one cells); the flow's estimate
  after the trim put the five windows' ends at 4.048, 4.032, 4.068, 4.073
  and 3.977 ns.

The rebuilt top's trees also came out shorter than run 012's: the channel 1
tree, the longest, fell from 3.48 to 2.63 ns at the clock tree stage's
estimate. Its clock path shows why: in run 012 the multiplexer drove a long
wire to the tree's first inverter (0.84 ns in the multiplexer, 0.29 ns of
wire); here that inverter stands beside it (0.29 ns and 0.002 ns). The cause
of that placement was not traced further.

3 Sign-off
==========

``signoff run signoff/demod_channel.toml --record``: SIGNOFF PASS, 28
checks passed::

    figures: synth_cells=14926 cell_area_um2=2.909e+05 wire_length_um=9.7295e+05
             power_mw=36.748 setup_slack_ns=0.90603 hold_slack_ns=0.075393
    ir drop 0.125 %; coverage lines 100 %, branches 97.9 %
    mutants all 86.7 % (26 of 30), control 95 % (19 of 20)

``signoff run signoff/pendant_demod.toml --record``: SIGNOFF PASS, 30
checks passed::

    figures: synth_cells=9809 cell_area_um2=5.2515e+05 wire_length_um=1.9356e+06
             power_mw=161.17 setup_slack_ns=1.7988 hold_slack_ns=0.043478
    ir drop/VDD 0.0445 % (at most 1), drop/VSS 0.079 %
    coverage lines 100 % (594 of 594), branches 98.4 % (251 of 255)
    mutants all 90 % (27 of 30), control 100 % (20 of 20)

The partition's setup slack fell from 1.039 to 0.906 ns, as its SRAMs now
read later; its hold slack rose from 0.019 to 0.075 ns. The top's synthesis
gave 9,809 cells against the 9,785 recorded at RTL freeze, with the RTL
unchanged: it read the partition's new views.

Global routing ended with no overflow at both levels, and detailed routing
and the ECO's routing with no violations.

4 Flat timing
=============

``make check-flat-timing`` on the sign-off netlists and extraction of both
levels::

    mode   corner item           slack insertion      skew    pins
    func   slow  hold           0.043
    func   slow  setup          0.849
    func   slow  ch_clk0                  2.962     0.395    3316
    func   slow  ch_clk1                  2.740     0.405    3316
    func   slow  ch_clk2                  3.105     0.360    3316
    func   slow  ch_clk3                  3.073     0.338    3316
    func   slow  fab_clk                  3.081     0.102     456
    func   fast  hold           0.037
    shift  slow  hold           0.224
    shift  slow  setup          3.007
    shift  slow  scan_clk                 4.304     0.438   13720
    shift  fast  hold           0.013
    limits: insertion 5.1 ns, skew 0.7 ns per domain, at slow
    flat_timing: PASS

The shift skew fell from 0.803 to 0.438 ns and the insertion from 5.044 to
4.304 ns; the functional skew of every domain is at most 0.405 ns. The
thinnest margin is hold in ``shift`` at the fast corner, 0.013 ns.

5 Before and after
==================

The figures that moved, from run 012's and this run's sign-off and flat
timing, are compared below.

=========================================  =========  =========
Figure (ns)                                 Run 012    Run 015
=========================================  =========  =========
Flat skew in ``shift``, slow                   0.803      0.438
Flat insertion in ``shift``, slow              5.044      4.304
Flat skew in ``func``, worst domain            0.636      0.405
Flat hold in ``shift``, fast                   0.018      0.013
Partition setup slack at sign-off              1.039      0.906
Partition hold slack at sign-off               0.019      0.075
Top setup slack at sign-off                    1.189      1.799
Top hold slack at sign-off                     0.018      0.043
=========================================  =========  =========

The trim reads the flow's own extraction and the partition's Liberty view,
not the sign-off extraction of both levels together, so its estimate of
each tree's window can differ from flat timing. The flat check above is what
judges the result. Why the channel 1 tree's first inverter moved was not
traced.

6 Other project checks
======================

``make -k check-floorplan-channel check-floorplan-top check-scan
check-reset-x check-flat-timing long-stops`` on the same build: floorplan
PASS at both levels (partition 52.2% of its rows, widest plain channel
39.84 um); scan shift PASS (2 chains in the partition over 4,200
cycles, 13 at the top over 4,872) and capture PASS (3 and 12 regional reset
flops loaded with 0 and with 1); four-state reset PASS on the RTL and the
netlists; flat timing PASS as above; the 40,000-cycle run of the routed
netlists with channel clock stops BENCH PASS (20,168 stream words, no
errors).

7 Antenna check across partition edges
======================================

The partitions' abstracts carry no antenna values, and the kit's antenna
deck counts a net as protected by any diode on it, even one that only a
higher metal reaches. ``make check-antenna`` (added after this run's
sign-off, on the same GDS) runs a copy of the deck in which a diode protects
only the levels that already reach it, over the top's merged GDS with the
four partitions inside::

    check_antenna: 31 rules, 0 violations
    check_antenna: PASS build/pendant_demod/final.gds

The check printed 7 violations (``Ant.b_Metal1`` to ``Ant.b_TopMetal2``) on
its bad input, a 0.13 um² gate under 100 um² of Metal1, as
``make check-antenna-selftest`` requires.
