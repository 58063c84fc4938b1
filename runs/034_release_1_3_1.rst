.. ===========================================================================
.. 034_release_1_3_1.rst : release 1.3.1, test-mode reset release
.. ===========================================================================

========================
Run 034: release 1.3.1
========================

Release 1.3.1 is commit d4784c0, tagged ``v1.3.1``. Its layouts are release
1.3's. It states the rule for releasing ``rst_n`` in test mode, checks it in
the benches, and corrects nine statements of the interface documents.

Rebuild on a new machine
========================

The build machine was replaced, and ``build/`` started empty. ``make channel
top drop-flags`` built the layouts at d4784c0 and, in a clean clone, at the
tag ``v1.3``. Every ``final.def`` and ``final.v`` is equal between the two,
so the comments added to the constraints changed no layout::

    SHA-256 prefix    File
    9b9468e18cff4429  demod_channel/final.def
    5bc90a79db160dd5  demod_channel/final.v
    0463c6140f81b77e  pendant_demod/final.def
    64c59eb4e7f90d82  pendant_demod/final.v
    44055b1931b1e8da  pendant_demod_drop_flags/final.def
    241792e776831c8a  pendant_demod_drop_flags/final.v

Reset release in test mode
==========================

With ``test_mode`` at 1, ``rst_n`` clears every register directly, and the
``shift`` constraints of both levels waive its removal check. No document
bounded the release against ``scan_clk``, and the capture run released it
5 ns after a falling edge of a running ``scan_clk``. The interface
specification (section 8), the integration notes (section 5) and the design
specification (section 4.6) now state that in test mode ``rst_n`` rises only
while ``scan_clk`` is stopped low: low, with no rising edge, from 20 ns
before the rise at the pin to 20 ns after it. The release's 10 ns bound and
the 4.046 ns flat insertion of ``scan_clk`` fit in that window. The waivers
give the rule as their reason; the constraints changed in comments only.

The top-level bench and the scan bench now fail any rise of ``rst_n`` in
test mode with ``scan_clk`` high or with an edge of it within 20 ns on
either side. Every test-mode release of the benches stops ``scan_clk`` low
and releases 40 ns clear of its edges: the capture run's bring-up and its
second chip reset, the chip-reset run's entry into test, and the scan
bench. The check failed on the old stimulus and passes on the new, in the
bench's sign-off runs of the frozen top (first line) and in a run of the
partition's scan check::

    fail run/test=chip_reset: BENCH FAIL rst_n rose in test mode with scan_clk running:
        scan_clk edge 10.0 ns after the rise (t=117393.5 ns)
    fail run/test=capture: BENCH FAIL rst_n rose in test mode with scan_clk running:
        scan_clk 1, last edge 5.0 ns before (t=1248.5 ns)
    SCAN SHIFT FAIL rst_n rose in test mode with scan_clk running:
        scan_clk 0, last edge 0.0 ns before (t=160.0 ns)

The top and ECO levels have a ``[[fault]]`` that restores the old release of
the capture run's second chip reset
(``tests/faults/rst_n_release_scan_clk_running*.patch``), and the sign-off's
faults check passed with it at both levels. The old release still passes
the capture run's own check that the first marker is taken on edge 1, so
only the new check catches it. ``make check-scan-release-selftest``
(commit 02370eb, after the release) shows the scan check failing on the old
release of the scan bench.

Sequence
========

The whole sequence ran on d4784c0 from a clean clone with an empty build
folder, with four threads: ``make signoff SIGNOFF_FLAGS=--release``, ``make
handoff``, ``make check-top-liberty check-handoff-sdc`` and their failing
inputs, and ``make cell-classes``. CI ran on the same commit beside it and
passed in 2,260 s, over its 20-minute aim.

``make signoff`` took 3 h 28 min (12:55 to 16:23), longer than run 033's
2 h 19 min, with CI beside it and one more bench fault at the top and ECO
levels::

    verdict: demod_channel SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    verdict: pendant_demod SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt
    verdict: pendant_demod_drop_flags SIGNOFF PASS pendant_demod_drop_flags: 33 passed; not applicable: rebuilt
    verdict: own checks pass

The record check passed 16 of 16 items at each level, so every recorded
figure equals ``runs/signoff.csv`` and release 1.3's. The faults check
caught 3 of 3 at the partition, 3 of 3 at the frozen top and 4 of 4 at the
ECO level.

===============================  ===========  ============  ============
Figure                           Partition    Frozen top    ECO'd top
===============================  ===========  ============  ============
Setup slack, worst (ns)          1.1802       1.7186        1.0378
Hold slack, worst (ns)           0.0606       0.0974        0.0657
Power at the workload (mW)       36.04        157.01        157.18
Static IR drop                   0.114%       0.093%        0.093%
Mutants caught, all / control    86.7% / 95%  96.7% / 100%  96.7% / 100%
Line / branch coverage           100 / 97.9%  100 / 98.4%   100 / 98.5%
===============================  ===========  ============  ============

Flat timing of the ECO'd top, on the ECO level's sign-off parasitics, with
every clock::

    mode   corner item       slack insertion  skew   pins
    func   slow  setup       0.892
    func   slow  ch_clk0                2.880  0.291   3318
    func   slow  ch_clk1                2.945  0.292   3318
    func   slow  ch_clk2                2.671  0.291   3318
    func   slow  ch_clk3                2.923  0.291   3318
    func   slow  fab_clk                2.747  0.053    473
    func   fast  hold        0.061
    shift  slow  scan_clk               4.046  0.363  13745
    shift  fast  hold        0.071
    flat_timing: PASS

The other own checks of the ECO'd top passed as in run 033: scan shift
through all 13 chains with the new release check, floorplan, four-state
after reset, antenna (31 rules, 0 violations), and the 40,000-cycle run
(20,168 stream words, 0 errors) with its failing input.

``make handoff`` then built 26 files with a ``CONTENTS`` file and a
SHA-256 manifest, and the abstract listing passed. The view checks and
their failing inputs passed::

    check_top_liberty: PASS      (600 arcs a corner; largest difference
                                  10.1 ps at slow, ahb_hwdata hold, the
                                  view asking for more hold than flat
                                  timing; 5.0 ps at fast)
    check_handoff_sdc: PASS      (largest difference 0.20 ps, func setup)
    check_top_liberty fails on a setup arc 0.5 ns too long, as it must
    check_handoff_sdc fails on an SDC that names a missing port, as it must

In the hand-off SDC's ``shift`` mode the release of ``rst_n`` into each
partition is bounded by the 10 ns maximum delay alone, with 3.70 ns of
slack at slow at the least (``u_channel1/rst_n``). ``make cell-classes``
counted 18,402, 17,128 and 17,214 placed cells, as in run 033.

Not run or not checked
======================

The kit's extra DRC rules were not run on the ECO'd top, and the
correlation of the flow against sign-off was not rerun. The benches judge
the test-mode release at the pins they drive; a rise of ``rst_n`` while
``test_mode`` is unknown is not judged. ``check-scan-release-selftest``
came after the release commit and ran on the development build.
