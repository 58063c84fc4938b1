.. ===========================================================================
.. 016_band_stops.rst : stops inside the detector's band, sign-off again
.. ===========================================================================

==================================================
Run 016: clock stops inside the detector's band
==================================================

The bench had run channel clock stops of 30 ns, which the clock-activity
detector never reports, and of 150 ns, which it always reports, but none
between 40 ns and 120 ns, where either outcome is allowed (interface
specification, section 6.3). Commit 072f704 adds two stops under software
control to the bench's stop run, the enable cleared before the stop and set
after the restart. The layouts are run 015's, unchanged.

1 Bench
=======

The stop run's log shows both sides of the band::

    channel 2 clock stopped for 80 ns with its enable cleared, loss reported, enabled at 53431.5 ns
    channel 2 restarted: trace 3 (freq 2) accepted at 54062.5 ns
    channel 3 clock stopped for 60 ns with its enable cleared, loss not reported, enabled at 87191.5 ns
    channel 3 restarted: trace 5 (freq 1) accepted at 87822.5 ns

Each restarted channel took the marker placed 64 of its cycles after the
enable and its traces matched the model. In scratch copies of the bench
with the marker queued 2 edges (80 ns stop) or 4 edges (60 ns stop) after
the enable, the bench failed (``BENCH FAIL STATUS 0x00000b0f channel 2``,
and ``BENCH FAIL channel 3 trace 5 (freq 1) bin 0: ph_data 0, expected
1136``). The stop run grew from 95 to 150 us of simulated time. In
scratch runs with every clock at 10 ns, stops of 40, 50 and 60 ns were not
reported, and stops of 70, 80, 90 and 110 ns were.

2 Sign-off
==========

Both levels were judged again on commit 072f704:

==================  ==============  ===============
Figure              demod_channel   pendant_demod
==================  ==============  ===============
Verdict             SIGNOFF PASS    SIGNOFF PASS
Checks passed       28              30
Bench items         15 of 15        20 of 20
Lines, branches     100%, 97.9%     100%, 98.4%
Mutants, control    86.7%, 95%      90%, 100%
Setup, hold (ns)    0.906, 0.075    1.799, 0.043
==================  ==============  ===============

The surviving mutants are those of run 015 at both levels.

3 Not covered
=============

- The 60 ns stop falls between traces, so a trace cut by a stop inside the
  band is seen only on the reported side.
- Which side of the band a stop falls on is logged, not checked, as the
  specification allows both. A design change that moved it would leave
  one side untested without a failure.
- In both stops the detector reports the clock present before the enable
  is set, so a release that waits for the detector after the enable is
  not run.
- Setting the enable again during the stop, against the specification's
  rule, passed in a scratch run, because the detector then held the channel
  in reset again.
