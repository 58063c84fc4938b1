.. ===========================================================================
.. 008_release.rst : clean-checkout sign-off of both levels
.. ===========================================================================

======================================
Run 008: sign-off from a clean checkout
======================================

Commit e29f69a was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=4`` rebuilt the
partition and the top from RTL to GDS and ran the sign-off command on both
levels, then the project's own checks. The recorded figures are
``runs/signoff.csv``.

1 Verdicts
==========

The verdicts of the sign-off command are listed below.

================= ============ ==============================================
Level             Verdict      Failed checks
================= ============ ==============================================
``demod_channel`` SIGNOFF PASS none (28 passed)
``pendant_demod`` SIGNOFF FAIL gatesim (0 of 24 items), lvs (gds/macros)
================= ============ ==============================================

The top's report gave these lines::

    FAIL  lvs          8 of 9 items passed, 408 s
            fail gds/macros: 1 macros differ from their own GDS files: demod_channel
    FAIL  gatesim      0 of 24 items passed, 508 s
            fail synth/test=workload: fails from seed1, seed3: %Error: sram_1024x64.sv:45:
            Assertion failed in pendant_demod_tb.dut.u_u_channel1.u_unwrap.u_phase.write_in_write_slot

2 Diagnosis
===========

At the top the partition is simulated as its RTL, so the slot assertions of
the SRAM wrapper take part in the gate-level runs. From a random start the
memory enable and the slot toggle hold random values until the regional
reset clears them, and the assertion fires on the first channel edge. The
stream, register and partition outputs showed no fault, and the same runs
pass from all ones and at the partition level. The fix is to disable the
assertions while the region is in reset. It was not made in this run.

The LVS item compares the partition cell inside the top's merged GDS with
the partition's own GDS file. Opens, shorts, ports and devices of the top
pass, so the difference is in the merge. The two cells have not yet been
compared shape by shape.

3 Project checks
================

The project's own checks on the same build gave the following results.

======================= =========================================================
Check                   Result
======================= =========================================================
Scan shift, partition   PASS, 2 chains, 4,168 cycles
Scan shift, top         PASS, 13 chains, 4,872 cycles
Four-state reset        PASS on the RTL and on both synthesized netlists
Floorplan, partition    PASS (utilization 52.9% of rows)
Floorplan, top          PASS
Flat timing             FAIL, 3 problems (below)
40,000-cycle run        BENCH PASS on the routed netlists, sixteen stops
======================= =========================================================

The first run of ``check-scan`` stopped on a wrong argument order of the top
call in the Makefile, which was corrected and the check repeated on the same
build. Flat timing and the 40,000-cycle netlist run were started on this
build. Flat timing, which links both levels' routed netlists and
parasitics, found three misses that the top's sign-off, timed on the
partition's Liberty views, does not see::

    func   slow  ch_clk0     insertion 3.174  skew 0.957  FAIL
    shift  slow  hold        -0.339                      FAIL
    shift  slow  scan_clk    insertion 5.283  skew 0.957  FAIL
    limits: insertion 5.1 ns, skew 0.7 ns per domain, at slow

The latest pin is a FIFO storage flop of channel 0 behind its clock gate,
so the gated FIFO branches are the next thing to balance against the
partition's tree.
