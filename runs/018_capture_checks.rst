.. ===========================================================================
.. 018_capture_checks.rst : capture-run checks for two surviving mutants
.. ===========================================================================

=============================================
Run 018: capture-run checks for two survivors
=============================================

Two of the top's three surviving mutants had stood since run 014 as
invisible at the ports: the alignment stage's parity choice inverted
(mutant 9) and channel 1's test clock inverted at its multiplexer (mutant
22). Both were invisible only because the interface specification left the
behaviour open. It said that the result of a trace after a gap of one to
six cycles depends on a slot alignment "not visible at the ports", and it
did not state the first cycle of a capture run, in which the bench released
``rst_n`` 5 ns after a rising edge of ``scan_clk``, where a domain on the
falling edge takes the same first sample.

1 Fix
=====

Commit 0135807 numbers each channel's clock edges from its reset release
and gives each trace's alignment delay d and the loop gap g + d₂ − d₁
(interface specification, sections 3.4 and 3.5), and makes the first
rising edge of ``scan_clk`` after ``rst_n`` rises the first cycle of every
domain in test mode (section 8). Commit bbf9d86, written from the
specification, ends the bench's capture run with a second chip reset in
test mode, released 5 ns after a falling edge, with every channel's first
marker on the next rising edge. Nine traces per channel follow on one
frequency after gaps of one to six cycles with loop terms pending, and the
model takes the loop gap in place of a back-to-back flag. The RTL and the
layouts are those of run 015, unchanged.

The capture run's log shows that the odd gaps separate the two delays::

    chip reset released at 256348.5 ns, 5 ns after a falling edge of scan_clk
    channel 1: odd gaps whose phases depend on d, into d = 0: 3, into d = 1: 3

In a scratch copy of the bench whose model took the gap g alone, the
capture run failed (``BENCH FAIL channel 0 trace 5 (freq 0) bin 3: ph_data
-1259, expected -1275``). The run now simulates 1 ms, against 257 us.

2 Sign-off
==========

``signoff run ... --record`` on both levels, at commit 71b6fd0 (the bench
of bbf9d86; 71b6fd0 changed only documents), 05:31 to 06:00 UTC:

==================  ==============  ==============  ==============
Figure              demod_channel   pendant_demod   run 016 (top)
==================  ==============  ==============  ==============
Verdict             SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Bench items         15 of 15        20 of 20        20 of 20
Lines, branches     100%, 97.9%     100%, 98.4%     100%, 98.4%
Mutants, control    86.7%, 95%      96.7%, 100%     90%, 100%
Setup, hold (ns)    0.906, 0.075    1.799, 0.043    1.799, 0.043
==================  ==============  ==============  ==============

The recorded figures equal those of run 017, so ``runs/signoff.csv`` did
not change. The mutant report lists one survivor at the top::

    note: survivor 29 (all): rtl/offset_loop.sv:150: u_channel0.u_loop.mid_valid is never reset

Mutants 9 and 22 are caught by the capture run (channel 1 trace 5 bin 1,
``ph_data`` -1276 against -1260; channel 1 trace 3 delivered past the word
latency bound).

3 Not covered
=============

- The partition's survivors are those of run 015 (3, 10, 20, 27 and the
  control mutant 104), for the reasons in run 014's record.
- The first trace after the release is unprimed, so its phases are 0
  whatever its samples. It shows that the marker on edge 1 was taken, and
  the traces after it show which samples followed.
- The project's own checks were not rerun, since the layouts did not
  change. Run 017's results stand for them.
