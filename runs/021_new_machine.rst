.. ===========================================================================
.. 021_new_machine.rst : rebuild on a new machine, failing inputs of two checks
.. ===========================================================================

=====================================================================
Run 021: rebuild on a new machine, failing inputs of two more checks
=====================================================================

The build machine was replaced, and ``build/`` started empty. ``make
signoff SIGNOFF_FLAGS=--release`` at commit 8f190d0 rebuilt both levels
from the committed files and judged them with the release bars, 08:04 to
08:54 UTC. Continuous integration ran at the same time on the same commit in
a fresh clone with an empty home folder. Then the two own checks that had no
scripted failing input got one (commit 230f398).

1 Rebuild
=========

The rebuilt files equal those of runs 015 to 019 byte for byte, as their
SHA-256 sums show (the same prefixes as in run 017):

==============================================  ==============
File                                            SHA-256 prefix
==============================================  ==============
``demod_channel/final.def``                     bf0d941c5134
``demod_channel/final.v``                       d262f0454891
``demod_channel/views/demod_channel_slow.lib``  3a11433a49f7
``pendant_demod/synth.v``                       a89003fe53eb
``pendant_demod/final.def``                     8419de56bd63
``pendant_demod/final.v``                       e5100506a49a
==============================================  ==============

2 Sign-off
==========

::

    SIGNOFF PASS demod_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS pendant_demod: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed 16 of 16 items at each level, so every recorded
figure equals ``runs/signoff.csv``: setup and hold 0.906 and 0.075 ns at the
partition, 1.799 and 0.043 ns at the top; 14,926 and 9,809 cells; 36.7 and
161.2 mW. The mutants left the same survivors as in runs 018 and 019: 3, 10,
20, 27 and the control mutant 104 at the partition, 29 at the top.

The own checks of the same make run::

    check_floorplan: PASS                  (partition and top; 52.2% of rows)
    SCAN SHIFT PASS 13 chains, 4872 cycles
    SCAN CAPTURE PASS 12 regional reset flops at 0 and at 1
    check_reset_x: PASS rtl / netlist
    func   slow  ch_clk2                  3.105     0.360    3316
    shift  slow  scan_clk                 4.304     0.438   13720
    shift  fast  hold           0.013
    flat_timing: PASS
    run_long_stops: PASS (20,168 stream words, 0 errors)
    check_antenna: 31 rules, 0 violations
    check_scan_shift fails on a cut chain, as it must
    check_reset_x fails on an unknown st_valid in reset, as it must

The flat hold of 0.013 ns in ``shift`` at the fast corner is the check on
the D pin of channel 3's frequency input register from port
``fe3_freq[0]`` (``build/scan_checks/flat_timing/shift.fast.hold.rpt``);
in ``shift`` the scan enable selects that register's scan input, so the D
pin captures nothing there. The first path between registers has 0.043 ns,
as at the top's sign-off.

3 Continuous integration
========================

``.ci/run`` at commit 8f190d0, in a fresh clone with an empty home folder,
08:04 to 08:13 UTC: exit status 0. The function checks passed (bench 20 of
20 items, coverage, mutants with survivor 29 alone, ``bench_phase_gbps``
6.4), and every failing-input target of ``make ci`` failed its check as it
must.

4 Failing inputs of flat timing and the long-stops run
======================================================

Run 020 left two own checks without a scripted failing input. Two targets
now give them one, and ``make signoff`` runs both. On the layouts of this
run each failed its check as it must:

- ``check-flat-timing-selftest``: the top's slow-corner sign-off parasitics
  with every capacitance of the ``ch_clk1`` port net multiplied by 2,000,
  judged in ``func`` at the slow corner only::

      func   slow  ch_clk1                  8.674     0.406    3316  u_fifo1.g_entry[4].value[13]$_DFF_P_/CLK  FAIL
      flat_timing fails on a slow ch_clk1 port net, as it must

- ``long-stops-selftest``: the routed top with the data input of channel
  1's clock-present register tied to 1, so that its detector reports no
  stop (6.5 minutes)::

      BENCH FAIL channel 1 trace 2 word 0: freq/first/last 2/0/0, expected 1/1/0 (t=29642.5 ns)
      run_long_stops fails on a clock loss that is never reported, as it must

5 Not covered
=============

- The flat timing failing input trips the insertion limit only. The
  check's skew and hold verdicts failed on real layouts in runs 008 to 011;
  its setup and unclocked-pin verdicts have not been seen to fail.
- The surviving mutants and thin margins of run 019 stand.
