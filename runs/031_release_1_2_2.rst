.. ===========================================================================
.. 031_release_1_2_2.rst : release 1.2.2, test mode in the bench
.. ===========================================================================

======================
Run 031: release 1.2.2
======================

Release 1.2.2 is commit 9ca1a8a, tagged ``v1.2.2``. Its layouts are release
1.2.1's. It adds a bench sequence that enters and leaves test mode, which
design review finding 33 found missing, and the changes of run 030.

The bench sequence
==================

The sign-off allows twelve bench runs, and the bench had twelve, so the
sequence was added to the chip reset run (``+test=chip_reset``) after its
own resets and checks. The testbench was changed by an engineer who did not
write the RTL. In RTL simulation the run takes::

    chip reset asserted, released          31,646 / 31,902 ns
    channels restarted, two traces each    74,972 ns
    test entered                           117,393 ns
    1,300 shifts, a capture, 1,300 shifts  to 221,453 ns
    test left, rst_n released              221,788 ns
    end (8 traces checked per channel)     286 us

Test is entered and left by the rule of the integration notes (section 5):
``rst_n`` low, the channel clocks, ``fab_clk`` and ``scan_clk`` stopped,
then ``test_mode``. The first shift is random, and the second is all ones,
so that on the final netlists every scan flip-flop, the stages of the reset
synchronizers included, holds 1 when test is left. After the reset the run
reads every register against its reset value, configures again, and sends
three traces per channel, the first on a frequency used before test mode.
On the RTL the scan ports do nothing, so there the run checks the sequence
and the resets only.

The integration notes now name ``scan_clk`` among the stopped clocks, say
that ``scan_en`` is 1 only in test mode, and give the reason for releasing
``rst_n`` after ``test_mode`` returns. The specification (section 11) lists
the run.

Failing input
=============

``tests/faults/test_mode_leave_order.patch`` adds two plusargs to the
sequence: ``+leave=no_reset`` leaves test without asserting ``rst_n``, and
``+leave=early_release`` releases it before ``test_mode`` returns. The bench
was built on the top's final netlist of release 1.2.1 (the same layout)
from the sign-off's own gate-level build commands, once as committed and
once with the patch, and run from seed 1 and from all ones::

    bench   plusarg                 seed 1       all ones
    as is   none                    BENCH PASS   BENCH PASS
    patch   none                    BENCH PASS   BENCH PASS
    patch   +leave=no_reset         BENCH FAIL   BENCH FAIL
    patch   +leave=early_release    BENCH PASS   BENCH PASS

    BENCH FAIL unexpected word on channel 3 (freq 3 first 1 last 1) (t=221514.5 ns)

A first version shifted random data both times. Its leave without reset
failed in a separate run but passed once joined to the chip reset run: the
fab domain's reset synchronizer caught a 0 from the random data and reset
the domain by itself. The all-ones shift removed that chance.

The early release passes, as it must with every clock stopped. ``rst_n``
clears the synchronizers directly in test mode, and they stay cleared until
the clocks return. The rule's release order keeps ``test_mode``'s change
inside the reset; no run shows an error from breaking it. On the
synthesized netlist, which has no scan chains, the leave without reset
passes as well.

Runs on the bench
=================

Before the all-ones shift, on the release 1.2.1 build, with ``--only`` and
folders of their own: design, bench and coverage at both levels (PASS, 12
runs, 13.6 s of RTL simulation together at the top, coverage 100% of lines
and 98.4% of branches at the top, 97.9% at the partition), gatesim at both
levels (24 of 24 items each) and mutants at both levels. The mutants gave
the figures and survivors of run 019 (26 of 30 and 19 of 20 at the
partition, survivors 3, 10, 20, 27 and 104; 29 of 30 and 20 of 20 at the
top, survivor 29). With the all-ones shift, design and bench passed again
at the top before the release run.

How the release was run
=======================

On a clean clone of 9ca1a8a, with ``build/`` a link to an empty folder,
as for release 1.2.1 (run 029):

1. ``make signoff SIGNOFF_FLAGS=--release``.
2. ``make handoff``, ``make check-top-liberty check-handoff-sdc``, then
   ``make check-top-liberty-selftest check-handoff-sdc-selftest``.

CI (``.ci/run``, a clean clone of 9ca1a8a, an empty home folder) ran while
step 1 ran. A first start of the release on 6cfaa0e, the bench with two
random shifts, was stopped in its partition sign-off when the failing
input was seen to pass (below).

Verdicts
========

Step 1 ran from 17:22 to 19:11 and ended::

    SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt
    verdict: own checks pass

Both record checks passed, and every figure equals release 1.2.1's (top:
setup 1.7186 ns, hold 0.0974 ns, cell area 4.7108e5 um2, power 157.01 mW;
partition: 1.1802 ns, 0.0606 ns, 36.04 mW). Both ``final.def`` files equal
release 1.2.1's byte for byte; the GDS files differ only in the date
records of the library and its structures. The chip reset run passed on
the RTL and, at both levels, on the synthesized and final netlists from
seeds 1 to 3 and from all ones. Mutants: 26 of 30 and 19 of 20 at the
partition, 29 of 30 and 20 of 20 at the top, with the survivors of run 019.
Coverage: lines 100% at both levels, branches 97.9% and 98.4%. CI passed
in 821 s.

Step 2 ran from 19:11 to 19:25. ``make handoff`` built the same 25 files
as release 1.2.1 and the checksum list; the GDS and SPEF files differ from
release 1.2.1's hand-off in their checksums, which was not looked into
beyond the GDS date records above. The view checks read::

    slow  adc#_i           hold      48     0      -1.1       2.2
    slow: 600 arcs compared, 0 outside the limit
    fast: 600 arcs compared, 0 outside the limit
    check_top_liberty: PASS
    check_handoff_sdc: PASS
    check_top_liberty fails on a setup arc 0.5 ns too long, as it must
    check_handoff_sdc fails on an SDC that names a missing port, as it must

Not run or open
===============

- The sequence never breaks the rule with clocks running, and the bench has
  no delays, so a clock pulse cut at a multiplexer cannot show.
- The all-ones claim holds for chains without inversion and no longer than
  1,300 flops. The top's 5,312 scan data inputs were traced on release
  1.2.1's final netlist and none inverts; the longest chain has 1,214
  flops. The partitions' chains were not traced, and no check watches
  either property.
- The leave without reset is caught by the stream check 61 ns after the
  shift, so the register reads are not reached in the failing run.
- The other open items of run 030 stand.
