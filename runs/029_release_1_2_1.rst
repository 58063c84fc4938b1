.. ===========================================================================
.. 029_release_1_2_1.rst : release 1.2.1, the clock multiplexer selects
.. ===========================================================================

======================
Run 029: release 1.2.1
======================

Release 1.2.1 is commit a24f0e2, tagged ``v1.2.1``. It removes the
deviation of release 1.2 (run 028): the top Liberty check now passes at both
corners. The partition is unchanged, and its ``final.def`` equals release
1.2's byte for byte. The top's ECO gains one step, a buffer beside each
clock multiplexer's select.

Cause
=====

In release 1.2 the top's Liberty asked for up to 15.8 ps less hold than
flat timing at the ADC inputs of channels 1 and 3 at slow. The check was
split in two on the release build. The top's netlist timed on the
partition views by the open timer agreed with flat timing within 1.2 ps, so
the partition views were sound and the difference arose where the top's
own Liberty was written. The same hold path, timed in a session set up as
the view writer's, read the model's slack (0.1243 ns for bit 7 of
``adc3_q``, against 0.1089 ns in flat timing). The two sessions differed in
one place, the transition at the output of ``u_clock_mux_ch3``: 0.038 ns in
the writer's session, 0.067 ns in flat timing, with equal delay through
the multiplexer. The next cell of the tree then took 16 ps longer.

``test_mode``, held at 0 by case analysis in both sessions, reaches the
multiplexers' selects over nets of up to 0.93 pF (``rebuffer838``, an
``sg13g2_inv_8``), at 1.1 ns of transition at slow. The open timer takes the
transition of the held select's arcs into the output's, and the writer's
timer takes the clock input's alone (tools notes, section 4). Disabling the
select's arcs in the open timer's session on the partition views moved each
channel's hold slack (ns, bit 7 of ``adc*_q``, slow) to the model's within
0.5 ps::

    channel   flat    on views   on views, S arcs disabled   top Liberty
    ch0       0.2065  0.2053     0.2151                      0.2152
    ch1       0.1194  0.1184     0.1343                      0.1343
    ch2       0.6925  0.6914     0.6937                      0.6941
    ch3       0.1089  0.1080     0.1243                      0.1243

Channels 0 and 2 differ less because their multiplexers drive larger loads,
whose own transition exceeds the select's. Run 028's pad experiment moved
cells after the multiplexer, which is why it did not help.

Fix
===

The top's ECO inserts an ``sg13g2_buf_2`` at each of the five
multiplexers, on the select pin alone, marked do-not-touch, before its
repairs (``eco: 5 clock multiplexer selects buffered``). At slow the
selects then see 0.077 to 0.089 ns, and each multiplexer's output has its
clock input's transition (0.0383 ns on ``ch_clk3``). The specification
(section 7.1) states the buffer. The change was reviewed by a reviewer who
had no part in it (design review, section 8). The review also led to a rule
in the integration notes (section 5) for when ``test_mode`` may change.

How the release was run
=======================

On a clean clone of a24f0e2, with ``build/`` a link to an empty folder:

1. ``make signoff SIGNOFF_FLAGS=--release`` (10:30 to 12:15): both levels
   built from RTL, both sign-offs with the release bars, then every own
   check and failing input. Exit 0.
2. ``make handoff``, ``make check-top-liberty check-handoff-sdc``, then
   ``make check-top-liberty-selftest check-handoff-sdc-selftest`` (12:15 to
   14:21). Exit 0.

CI (``.ci/run``, a clean clone of a24f0e2, an empty home folder) passed in
658 s while step 1 ran.

Verdicts
========

::

    SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt
    verdict: own checks pass

Both record checks passed (16 of 16 items), so the figures lie within 2%
of ``runs/signoff.csv``, and they were not recorded again.

``make check-top-liberty`` passed at both corners, and ``make
check-handoff-sdc`` passed. Both failing inputs failed as they must.
``make handoff`` built 25 files and the manifest::

    slow  adc#_i           hold      48     0      -1.1       2.2
    slow  adc#_q           hold      48     0      -1.2       1.2
    slow: 600 arcs compared, 0 outside the limit
    fast: 600 arcs compared, 0 outside the limit
    check_top_liberty: PASS

Before and after
================

The table compares release 1.2 (run 028) with release 1.2.1. Sign-off
figures are the sign-off command's. Flat figures are from flat timing,
insertion and skew at slow and hold at fast.

==========================================  =====================  =====================
Figure                                      Release 1.2            Release 1.2.1
==========================================  =====================  =====================
Partition setup / hold, sign-off (ns)       1.180 / 0.061          1.180 / 0.061
Top setup / hold, sign-off (ns)             1.711 / 0.097          1.719 / 0.097
Top shift setup / hold, sign-off (ns)       3.718 / 0.097          3.718 / 0.097
Flat insertion, func, per domain (ns)       2.674 to 2.960         2.671 to 2.945
Flat skew, func, per domain (ns)            0.291 to 0.292         0.291 to 0.292
Flat insertion and skew, fab_clk (ns)       2.737, 0.037           2.730, 0.037
Flat insertion and skew, shift (ns)         4.062, 0.376           4.046, 0.363
Flat hold, func / shift at fast (ns)        0.061 / 0.097          0.061 / 0.097
Flat recovery / removal, least (ns)         6.351 / 0.783          6.355 / 0.783
Hold buffers, partition / top               348 / 1,128            348 / 1,128
Placed standard cells, top                  17,122                 17,128
Placed standard cells in the block          90,730                 90,736
Top cell area, sign-off (um2)               471,036                471,082
Power, partition / top (mW)                 36.04 / 157.0          36.04 / 157.0
Static IR drop, partition / top             0.114% / 0.093%        0.114% / 0.093%
Top Liberty against flat, slow / fast (ps)  16.2 / 5.7 (FAIL)      2.2 / 5.7 (PASS)
==========================================  =====================  =====================

The top gained the five select buffers and one shift-hold pad (five data
inputs padded in the ECO, four in release 1.2), and the later clock inputs
of channels 1 and 3 lowered their insertion by up to 16 ps.

Not run or open
===============

- The kit's extra DRC rules were not run again on the partition, whose
  layout equals release 1.2's (0 violations in run 028).
  The top's run of them was started after step 2 and stopped unfinished at
  the session's end, so the top's GDS of this release has not been through
  the extra rules.
- ``make correlation`` was not run on this build. The top's layout moved by
  six cells and ten rerouted nets.
- No bench case switches ``test_mode`` (design review, No. 33).
- The other open items of run 028 stand.
