.. ===========================================================================
.. 010_clean_rebuild.rst : sign-off of both levels after the merge fix
.. ===========================================================================

=====================================================
Run 010: rebuild from an empty build folder, sign-off
=====================================================

The build folder was empty, so ``make signoff SIGNOFF_FLAGS=--record
NUM_THREADS=4`` on commit 8af4fc3 rebuilt both levels from RTL to GDS and ran
the sign-off command on each, then the project's own checks. This commit
holds the reference dither with XNOR feedback (cleared at reset), the GDS
merge with absolute LEF paths, and the directed tests of the second review.

1 Verdicts
==========

================= ============ ==============================================
Level             Verdict      Failed checks
================= ============ ==============================================
``demod_channel`` SIGNOFF FAIL electrical (13 of 19 items): fanout
``pendant_demod`` SIGNOFF FAIL electrical, lvs (pending row), levels
================= ============ ==============================================

Report lines of the partition::

    FAIL  electrical   13 of 19 items passed, 47 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_4_0__f_ch_clk/X 9 (at most 8)

Report lines of the top::

    FAIL  electrical   11 of 19 items passed, 456 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0__00238_/A 2.727 ns (at most 2.507), root_pad_ch_clk17339/X 2.651 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst root_pad_ch_clk17339/X 421.9 fF (at most 300), root_pad_ch_clk27314/X 343 fF (at most 300)
    PASS  drc          3 of 3 items passed, 710 s
    FAIL  lvs          10 of 11 items passed, 720 s
            fail pending/gds/macros: nothing fails under the pending row pendant_demod:lvs:gds/macros: remove the row
    FAIL  levels       0 of 1 items passed, 0 s

With the partitions' LEF found, the top's GDS holds the partitions' layout
(61.6 MB against 21.9 MB for one partition), and the top's DRC and LVS pass
with it. All other checks of both levels passed (partition setup +1.063 ns,
hold +0.070 ns; top setup +0.264 ns, hold +0.003 ns; figures in
``runs/signoff.csv`` as this run recorded them).

2 Causes
========

- Partition fanout: the SRAM clock hoist moved two macro clock pins onto one
  leaf net of 7 loads. Fixed in commit 55aceef: the hoist passes a full net.
- Top slew and capacitance: the balance set a long delay cell (drive 1)
  straight on a tree's root net, with its clock gates and long wires. The
  same delay cell carried ch_clk2 0.8 ns past the insertion target, and the
  second round raised every tree to that (mean register arrival 4.15 to
  4.51 ns). Fixed in commit 7c8dfc1 (root buffer, and no pad that overshoots).

3 Project checks
================

The own checks ran after the sign-off command. The partition had by then been
rebuilt from its clock tree stage with the fanout fix (the Makefile's stage
stamps saw the changed script), so the partition's floorplan and scan checks
below ran on that rebuilt partition, and flat timing on the sign-off copies.

======================= =========================================================
Check                   Result
======================= =========================================================
Floorplan, partition    PASS
Floorplan, top          PASS
Scan shift and capture  PASS, partition (2 chains, 3 regional reset flops at 0 and 1)
                        and top (13 chains, 12 regional reset flops)
Four-state reset        PASS, RTL and netlists
Flat timing             FAIL: func slow insertion 4.957 ns (ch_clk0) and
                        5.315 ns (ch_clk1, over 5.1), skew 0.728 ns (ch_clk0);
                        shift slow insertion 6.292 ns, skew 1.485 ns; shift
                        fast hold -0.035 ns
Long stops              not run (make stopped at the flat-timing failure)
======================= =========================================================

The flat insertion and skew follow from the raised trees above.
