.. ===========================================================================
.. release_notes.rst : releases of Pendant-DEMOD, newest first
.. ===========================================================================

============================
Pendant-DEMOD release notes
============================

Pendant-DEMOD is a four-channel phase demodulator in IHP SG13G2. The channel
partition ``demod_channel`` is hardened once and placed four times under the
top ``pendant_demod``. A release is a tagged commit on which every level passes
sign-off with the release bars, and its run record gives the verdicts, the
figures and what was not run. The dates below are those of the run table.

1 Release 1.3.1
===============

Release 1.3.1 is commit d4784c0, tagged ``v1.3.1``. Its record is run 034
(Release 1.3.1), dated 2026-12-25. Its layouts are release 1.3's, rebuilt
byte for byte.

The interface specification (section 8) and the integration notes (section
5) now state that in test mode ``rst_n`` rises only while ``scan_clk`` is
stopped low, from 20 ns before the rise to 20 ns after it, since no mode
times that release against ``scan_clk``. The top-level bench and the scan
bench check the rule, every bench run keeps it, and a planted fault that
breaks it is caught at the top and ECO levels. The constraints of both
levels give the rule as the reason for their waiver, in comments only.
Nine statements of the interface specification and the integration notes
were made exact, among them the length of a clock stop and the 40 ns
figure's condition, the first transfers after ``rst_n`` rises, and the
idle cycles needed between a ``CTRL`` write and a ``CFGk`` write.

The whole sequence ran on d4784c0 from a clean clone with an empty build
folder: the three levels gave SIGNOFF PASS with the release bars (31, 32
and 33 checks), and every own check and failing input behaved as it must.

Open at this release: the items of release 1.3 below, and CI took 2,260 s
beside the release sequence, over its 20-minute aim.

2 Release 1.3
=============

Release 1.3 is commit 785f32b, tagged ``v1.3``. Its record is run 033
(Release 1.3), dated 2026-12-25, and the ECO's development run 032. It adds
the ``DROP`` register, which flags per channel the words that a channel drops
when the sink breaks the stream's rules, and the ``ID`` value 0x50444D32.

The change was made as an ECO after hand-off. The RTL and bench changes are
patches that make applies to a copy, and a script adds 82 cells (25 flops,
57 gates) and 4 hold buffers to the routed top of release 1.2.2, which make
rebuilds from the unchanged sources byte for byte. No start cell moved,
changed size or went. The partition and its views, the top's outline,
ports and pins are release 1.2.2's. ``make handoff`` hands over the ECO'd
top with the unchanged partition.

The whole sequence ran on 785f32b from a clean clone with an empty build
folder: the partition, the frozen top and the ECO level gave SIGNOFF PASS
with the release bars, and every own check and failing input behaved as it
must. ``make handoff`` stopped on that commit, because its collecting script
took the ECO's start layout for the one signed off. Commit 3bd9966 mends the
script; with it the hand-off was built on the release build and its view
checks passed. The main figures of
the ECO level are listed below against the frozen top.

===============================  =====================  =====================
Figure                           Release 1.2.2 top      Release 1.3 top
===============================  =====================  =====================
Setup slack, worst (ns)          1.7186                 1.0378
Hold slack, worst (ns)           0.0974                 0.0657
Power at the workload (mW)       157.01                 157.18
Standard cells placed            17,128                 17,214
Mutants caught, all / control    29 of 30 / 20 of 20    29 of 30 / 20 of 20
===============================  =====================  =====================

Open at this release:

- The specifications of the release gave the drop edge one channel edge late
  (the 30th, not the 29th); they were corrected after the release, and the
  bench's deadline is one channel cycle looser than the specification's.
- The ECO's 25 registers are on no scan chain, and a toggle fed from the
  combinational compare is not caught by the zero-delay bench.
- CI took 1,525 s, over its 20-minute aim, run beside the release sequence.

3 Release 1.2.2
===============

Release 1.2.2 is commit 9ca1a8a, tagged ``v1.2.2``. Its record is run 031
(Release 1.2.2), dated 2026-12-24. The layouts are those of release 1.2.1,
and both ``final.def`` files are equal byte for byte.

The chip reset run of the testbench now enters and leaves test mode by the
rule of the integration notes (section 5). The last shift before test is
left is all ones, so every scan flip-flop of the final netlists, reset
synchronizers included, holds 1 when test is left. A failing input that
leaves test without asserting ``rst_n`` fails on the top's final netlist.
The release also holds the changes of run 030 (Open checks of release
1.2.1). The tree stages pass the layout tool's own options only through its
hook in ``tools/``, and a study bounds the coupling on channel 2's clock
leg.

The whole sequence ran on 9ca1a8a from a clean clone with an empty build
folder. Both levels gave SIGNOFF PASS with the release bars (31 and 32
checks), every own check and failing input behaved as it must, the hand-off
was built and both view checks passed. CI passed in 821 s. The record checks
found the figures equal to release 1.2.1's. The main figures are listed
below.

===============================  =====================  =====================
Figure                           ``demod_channel``      ``pendant_demod``
===============================  =====================  =====================
Setup slack, worst (ns)          1.1802                 1.7186
Hold slack, worst (ns)           0.0606                 0.0974
Power at the workload (mW)       36.04                  157.01
Mutants caught, all / control    26 of 30 / 19 of 20    29 of 30 / 20 of 20
Line / branch coverage           100% / 97.9%           100% / 98.4%
Top Liberty against flat timing                         2.2 ps at slow
===============================  =====================  =====================

Open at this release:

- The bench never breaks the test-mode rule and has no delays, so a clock
  pulse cut at a multiplexer cannot show (design review, No. 33).
- The all-ones shift relies on chains without inversion of at most 1,300
  flops, which were traced at the top only.
- The flow misses its 20 ps aim against sign-off at the partition's shift
  setup (83 ps) and the top's func setup (25 ps).
- Synthesis still reads the platform's wire values.
- Why the hand-off's GDS and SPEF checksums differ from release 1.2.1's
  was not looked into beyond the GDS date records.

4 Release 1.2.1
===============

Release 1.2.1 is commit a24f0e2, tagged ``v1.2.1``. Its record is run 029
(Release 1.2.1), dated 2026-12-24. It removes the deviation of release 1.2.

``test_mode``, held at 0 by case analysis, reached the five clock
multiplexers' selects over nets of up to 0.93 pF with 1.1 ns of transition
at slow. The sign-off timer carried that transition into the clocks of
channels 1 and 3, and the views' writer did not. The top's ECO now inserts
an ``sg13g2_buf_2`` on each select pin, marked do-not-touch, and the selects
see 0.077 to 0.089 ns. The specification (section 7.1) states the buffer,
and the change was reviewed (design review, section 8). The partition is
unchanged.

The whole sequence ran on a24f0e2 from an empty build folder. Both levels
gave SIGNOFF PASS with the release bars (31 and 32 checks), every own check
and failing input behaved as it must, the hand-off was built and both view
checks passed. CI passed in 658 s. The table below compares release 1.2
with release 1.2.1.

======================================  =================  =================
Figure                                  Release 1.2        Release 1.2.1
======================================  =================  =================
Top setup / hold, sign-off (ns)         1.711 / 0.097      1.719 / 0.097
Flat insertion and skew, shift (ns)     4.062, 0.376       4.046, 0.363
Placed standard cells, top              17,122             17,128
Top cell area, sign-off (um²)           471,036            471,082
Top Liberty against flat, slow / fast   16.2 / 5.7 ps      2.2 / 5.7 ps
======================================  =================  =================

Open at this release were the kit's extra DRC rules on the top, whose run
stopped unfinished, the correlation on this build, coupling on channel 2's
clock leg (design review, No. 31) and a bench case that switches
``test_mode``. The other open items of release 1.2 stood, its deviation
aside. Run 030 then found 0 violations with the extra rules, measured the
correlation and bounded the coupling's effect on insertion to 3 ps on the
release build.

5 Release 1.2
=============

Release 1.2 is commit fb9e87f, tagged ``v1.2``. Its record is run 028
(Release 1.2), dated 2026-12-24. It holds the flow of run 027 (Flow
parasitics matched to sign-off, one view set), and both levels were laid
out again.

The layout sessions take each layer's and cut's resistance and capacitance
from the kit, scaled per corner as sign-off scales them, where the
platform's values priced wires up to 5.8 times too resistive and cuts at
0.002 ohm. One set of partition views, on the sign-off's extraction, serves
the top's layout, sign-off and hand-off. The SRAM Liberty reaches the layout
sessions with its capacitance limit in pF. Each top clock tree starts at a
clock buffer beside its multiplexer, and each partition's clock pin hangs on
a leg of its own, with no hand-set offset (design review, section 7). The
top's ECO repairs hold to 0.05 ns instead of 0.2 ns.

Both levels gave SIGNOFF PASS with the release bars (31 and 32 checks) on
fb9e87f from an empty build folder. Every own check and failing input
behaved as it must, the hand-off SDC check passed and CI passed in 678 s.
The kit's extra DRC rules found 0 violations at both levels. The top
Liberty check failed at slow on 43 ADC hold arcs of channels 1 and 3, by up
to 15.8 ps against 10 ps, which was listed as the release deviation. The
table below compares release 1.1 with release 1.2.

======================================  =================  =================
Figure                                  Release 1.1        Release 1.2
======================================  =================  =================
Partition setup / hold, sign-off (ns)   0.906 / 0.075      1.180 / 0.061
Top setup / hold, sign-off (ns)         1.347 / 0.034      1.711 / 0.097
Hold buffers in the block               7,005              2,520
Placed standard cells in the block      96,428             90,730
Power, partition / top (mW)             36.75 / 156.7      36.04 / 157.0
======================================  =================  =================

Open at this release were the cause of the top Liberty deviation, the flow's
gaps to sign-off at the partition's shift setup (83 ps) and the top's scan
outputs (up to 0.25 ns), the platform's wire values in synthesis, and the
coupling on channel 2's 2.6 mm clock leg, which was not yet judged.

6 Release 1.1
=============

Release 1.1 is commit 2cf56a9, tagged ``v1.1``. Its record is run 026
(Release 1.1), dated 2026-12-24. It holds release 1.0's layouts with the
partition's timing views written on the sign-off's parasitics, and it is
the first release whose whole sequence ran on the release commit itself.

Run 025 (Partition views on the sign-off parasitics) traced the top Liberty
failure of release 1.0 to the partition's Liberty views. They had been
written on the flow's own extraction, with cuts at 0.002 ohm where the
technology LEF gives 20 ohm for Via1 to Via4, and with nominal capacitance
at every corner. The partition now writes each corner's Liberty on that
corner's sign-off SPEF. A top laid out on these views failed shift hold and
insertion, so the top's layout stages kept a second set of views on the
flow's extraction. The top's sign-off, hand-off Liberty and SDC read the
timing views.

Both levels gave SIGNOFF PASS with the release bars (31 and 32 checks) on
2cf56a9 from an empty build folder. Every own check and failing input
behaved as it must, both view checks passed and CI passed in 563 s. The
kit's extra DRC rules found 0 violations at both levels. The build equals
the development build of run 025. Its main figures are listed below.

===============================  =================  ========================
Figure                           ``demod_channel``  ``pendant_demod``
===============================  =================  ========================
Setup slack, worst (ns)          0.906              1.347
Hold slack, worst (ns)           0.075              0.034
Power at the workload (mW)       36.7               156.7
Static IR drop                   0.125%             0.088%
Top Liberty against flat timing                     9.1 ps slow, 5.5 ps fast
===============================  =================  ========================

Open at this release were the density rules at either level, any
chip-level use of the views, and the top's layout on the partition's timing
views. Run 028 later timed this build's flow against sign-off, and the
worst slacks lay 17 to 226 ps apart.

7 Release 1.0
=============

Release 1.0 is commit 24722b7, tagged ``v1.0``. Its record is run 024
(Release 1.0), dated 2026-12-23. It holds the channel-ordered top floorplan
of run 023 (Channel-ordered top floorplan), with channels 0 to 3 in order
down the west edge, the stitched flat timing and the hand-off views of both
levels.

The whole sequence ran from an empty build folder on df06589, whose build
inputs equal those of 24722b7. There the top failed only its record check,
which held 161.66 mW from before the partition's power for the top's IR
drop changed from 37.99 to 36.75 mW. Commit 24722b7 differs from df06589
in that one recorded figure, now 156.7 mW. Both release sign-offs were
repeated on 24722b7 and gave SIGNOFF PASS (31 and 32 checks). CI passed on
df06589 in 11 minutes, and the kit's extra DRC rules found 0 violations at
both levels. The main figures are listed below.

===============================  =================  ===================
Figure                           ``demod_channel``  ``pendant_demod``
===============================  =================  ===================
Setup slack, worst (ns)          0.906              1.347
Hold slack, worst (ns)           0.075              0.034
Power at the workload (mW)       36.7               156.7
Static IR drop                   0.125%             0.088%
Die (um)                         2,403.36 x 880.74  4,966.56 x 2,778.30
Placed standard cells            18,682             21,700
===============================  =================  ===================

Every own check passed but the top Liberty check, which found 432 problems.
Its ADC and front-end arcs lay 90 to 110 ps early at slow and 37 to 44 ps at
fast against flat timing, with the cause not established at this release.
The whole sequence was not run on 24722b7 itself, and neither density rules
nor chip-level use of the views were checked.
