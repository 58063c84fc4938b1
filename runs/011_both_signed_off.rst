.. ===========================================================================
.. 011_both_signed_off.rst : both levels pass the sign-off command
.. ===========================================================================

================================================
Run 011: SIGNOFF PASS on the partition and top
================================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=4`` on commit 7e01ccb
(partition fanout fix, top clock balance without overshoot, channel 3's pins
beside the u_channel1/u_channel2 channel, region buffers). The top's
verdict was SIGNOFF FAIL on one item only, the pending row of the old
gds/macros fault, which no longer failed. The row was removed (commit
d3e2c76, which changed nothing else that the layout reads) and
``signoff run signoff/pendant_demod.toml --record`` was run again on the same
layout (run 011b).

1 Verdicts
==========

================= ============ =============================================
Level             Verdict      Notes
================= ============ =============================================
``demod_channel`` SIGNOFF PASS 28 passed (run 011)
``pendant_demod`` SIGNOFF PASS 30 passed (run 011b); in run 011: 29 passed,
                               lvs failed on the stale pending row alone
================= ============ =============================================

Figures recorded by the sign-off command::

    demod_channel: synth_cells=14926 cell_area_um2=2.893e+05 setup_slack_ns=1.0393
                   hold_slack_ns=0.018887 power_mw=36.692 bench_phase_gbps=6.4
    pendant_demod: synth_cells=9785 cell_area_um2=5.3015e+05 setup_slack_ns=1.3835
                   hold_slack_ns=0.048183 power_mw=161.43 bench_phase_gbps=6.4

Partition lines and branches covered 100% and 97.9%; mutants caught 86.7%
(26 of 30) of all and 95% (19 of 20) of control mutants; IR drop 0.125%
(VDD) and 0.110% (VSS).

2 Global routing of the top
===========================

Before this run the top's global routing overflowed (1,909 tracks, then 922
after moving channel 3's pins); the cause and the fixes are in design review
finding 19. This layout routed globally with no overflow at 15.8% usage, and
the router and sign-off found no DRC violation.

3 Project checks
================

======================= =========================================================
Check                   Result
======================= =========================================================
Floorplan, partition    PASS (utilization 51.9% of rows, limit 53%)
Floorplan, top          PASS (widest plain channel 39.84 um, limit 40)
Scan shift and capture  PASS, partition (2 chains) and top (13 chains)
Four-state reset        PASS, RTL and netlists
Flat timing             FAIL, see below
Long stops              not run in this run (make stopped at flat timing)
======================= =========================================================

Flat timing, as first run (scripts/flat_timing.tcl on the sign-off netlists
and extraction)::

    func   slow  ch_clk2    insertion 3.394  skew 0.724  FAIL
    func   slow  ch_clk3    insertion 3.455  skew 0.723  FAIL
    func   fast  hold      -0.075                        FAIL
    shift  slow  scan_clk   insertion 4.987  skew 1.339  FAIL
    shift  fast  hold      -0.074                        FAIL

The func fast hold paths all end inside u_channel1 on cfg_* crossings whose
hold exception the top's constraints end on the partition's pins. With
those exceptions applied through the pins (commit 34f574c), the same data
gave func fast hold +0.019 ns; the shift fast hold (-0.074 ns) is unchanged,
since the shift mode has no such exception. The skew came from trees
balanced with stale extraction offsets (top registers at mean 3.04 to
3.90 ns) and from each partition's registers about 0.2 ns ahead of the top
registers of their tree; commit 97dc322 answers both.
