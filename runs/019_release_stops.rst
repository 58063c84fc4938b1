.. ===========================================================================
.. 019_release_stops.rst : enable set during stops, release sign-off
.. ===========================================================================

=====================================================
Run 019: enable set during stops, release sign-off
=====================================================

No bench run had set a channel's enable again while its clock was stopped,
so a release in which the enable comes before the clock-activity detector's
report was never reached, and the interface specification counted the
64 restart cycles only from an enable set with the clock running. Commit
71b6fd0 counts them from the later of the enable write and the clock's first
edge back (interface specification, section 6.4). Commit 0c531f0, written
from the specification, adds four stops to the bench's stop run, each with
the enable cleared before the stop and set again during it. The RTL and the
layouts are those of run 015, unchanged.

1 Bench
=======

The stop run's log shows the new stops::

    channel 1 clock stopped for 150 ns with its enable cleared, loss shown 110 ns and enable set by 140 ns into the stop, restarted at 91802.5 ns
    channel 1: STATUS shows the clock present and the channel out of reset 80 ns after the first edge back
    channel 0 clock stopped for 90 ns with its enable cleared, enable set 60 ns into the stop, loss shown 110 ns after the clock stopped
    channel 1 clock stopped for 50 ns with its enable cleared, enable set 40 ns into the stop, loss not reported
    channel 2 clock stopped for 30 ns with its enable cleared, enable set 20 ns into the stop, loss not reported

After the 150 ns stop the detector released the channel after the enable.
The 90 ns stop was reported 20 ns after its clock had returned, which the
specification did not mention. Section 6.3 now says that a report can come
that late, and gives the bounds that the bench holds STATUS to after a
restart (110 ns for the clock present, 150 ns for the channel no longer
held; 80 ns measured). Each restarted channel took the marker 64 of its
cycles after the first edge back, and its traces matched the model. In
scratch copies of the bench, a marker 3 cycles after the first edge back
(``BENCH FAIL STATUS 0x00000d0f channel 1``) and a held bound of 20 ns
(``STATUS 0x00000d2d 20 ns after the first edge back shows the channel
held``) each failed the stop run. The top's mutants on this bench left
survivor 29 alone, as in run 018.

2 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--release`` at commit 0c531f0, 06:39 to
07:37 UTC: both levels with the release bars, which compare every recorded
figure with ``runs/signoff.csv``, then the project's own checks on the same
layouts::

    SIGNOFF PASS demod_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS pendant_demod: 31 passed; not applicable: frozen, rebuilt, faults

==================  ==============  ==============
Figure              demod_channel   pendant_demod
==================  ==============  ==============
Verdict             SIGNOFF PASS    SIGNOFF PASS
Release bars        yes             yes
Bench items         15 of 15        20 of 20
Lines, branches     100%, 97.9%     100%, 98.4%
Mutants, control    86.7%, 95%      96.7%, 100%
Setup, hold (ns)    0.906, 0.075    1.799, 0.043
==================  ==============  ==============

The own checks::

    check_floorplan: PASS                  (partition and top)
    SCAN SHIFT PASS 13 chains, 4872 cycles
    SCAN CAPTURE PASS 12 regional reset flops at 0 and at 1
    check_reset_x: PASS rtl / netlist
    func   slow  ch_clk2                  3.105     0.360    3316
    shift  slow  scan_clk                 4.304     0.438   13720
    shift  fast  hold           0.013
    flat_timing: PASS
    run_long_stops: PASS (20,168 stream words, 0 errors)
    check_antenna: 31 rules, 0 violations

3 Not covered
=============

- The surviving mutants are those of run 018: 3, 10, 20, 27 and the
  control mutant 104 at the partition, 29 at the top.
- The STATUS bounds after a restart rest on the detector's and the
  synchronizers' cycle counts and are checked after the 150 ns stop only.
