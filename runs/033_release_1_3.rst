.. ===========================================================================
.. 033_release_1_3.rst : release 1.3, the drop_flags ECO
.. ===========================================================================

=====================
Run 033: release 1.3
=====================

Release 1.3 is commit 785f32b, tagged ``v1.3``. It adds the ``DROP``
register and the new ``ID`` by the ``drop_flags`` ECO on the routed top of
release 1.2.2 (run 032, design specification, section 12).

Sequence
========

The whole sequence ran on 785f32b from a clean clone with an empty build
folder, with four threads: ``make signoff SIGNOFF_FLAGS=--release``, ``make
handoff``, ``make check-top-liberty check-handoff-sdc`` and their failing
inputs, and ``make cell-classes``. CI ran on the same commit beside it.

``make signoff`` took 2 h 19 min (00:09 to 02:28), with the ECO level's
sign-off beside the frozen levels' own checks::

    verdict: demod_channel SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    verdict: pendant_demod SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt
    verdict: pendant_demod_drop_flags SIGNOFF PASS pendant_demod_drop_flags: 33 passed; not applicable: rebuilt
    verdict: own checks pass

``make handoff`` then stopped on 785f32b::

    collect_handoff: FAIL build/signoff/pendant_demod_drop_flags was signed
    off on another pendant_demod layout than
    build/pendant_demod_drop_flags/final.def

The ECO level's sign-off reads two ``final.def`` files, its start and its
result, and the script took the first input whose path ends in
``/final.def``, the frozen top's. Commit 3bd9966 matches the whole path.
The release clone was brought to that commit, which changes no input of any
stage, and ``make handoff`` ran again on the same build: 26 files, the
40,000-cycle run of the ECO'd netlist passed (20,168 stream words, sixteen
stops), and the abstract listing passed. The view checks passed::

    check_top_liberty: PASS      (largest difference 10.1 ps at slow,
                                  ahb_hwdata hold; 5.0 ps at fast)
    check_handoff_sdc: PASS      (largest difference 0.20 ps, func setup)
    check_top_liberty fails on a setup arc 0.5 ns too long, as it must
    check_handoff_sdc fails on an SDC that names a missing port, as it must

Against release 1.2.2's hand-off, the partition's files are equal but for
the GDS date records and the SPEFs' date line, which the hand-off now leaves
empty; the top's LEF is equal; the top's GDS, netlist, Liberty, SPEF and
SDC are new.

CI passed on the same commit in 1,525 s, over its 20-minute aim; it ran
beside the release sequence, and its function checks now run at the ECO
level, whose bench takes about twice as long to build.

The frozen design
=================

Both ``final.def`` files of the frozen design equal release 1.2.2's byte for
byte, so ``make top`` still builds release 1.2.2's top. The ECO's
``final.def`` equals that of run 032. The partition and the frozen top gave
the verdicts and figures of release 1.2.2::

    SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt

The ECO level
=============

The ECO added 86 cells (82 of logic, 4 hold buffers), moved, resized and
removed none, and took out 205 start fillers where the new cells stand
(``drop_flags.summary.txt``). Sign-off's frozen check counts 194 nets
routed again against its bound of 400, and 86 cells added against 140.
Equivalence with the patched RTL's netlist and with the patched RTL, the
crossings with the toggles' new entry, DRC, LVS and the faults passed. The
table compares the ECO level with the frozen top of the same run.

===============================  ====================  ====================
Figure                           Frozen top            ECO'd top
===============================  ====================  ====================
Verdict, release bars            PASS, 32 checks       PASS, 33 checks
Setup slack, worst (ns)          1.7186                1.0378
Hold slack, worst (ns)           0.0974                0.0657
Synthesized cells                9,823                 9,851
Standard cells placed            17,128                17,214
Hold buffers                     1,133                 1,137
Cell area (um2)                  471,080               473,078
Power at the workload (mW)       157.01                157.18
Static IR drop                   0.093%                0.093%
Mutants caught, all / control    29 of 30 / 20 of 20   29 of 30 / 20 of 20
Line / branch coverage           100% / 98.4%          100% / 98.5%
Faults planted                   2 of 2 caught         3 of 3 caught
===============================  ====================  ====================

The worst setup is now the AHB read path through the new multiplexer, and
the worst hold that of a new register. Flat timing across both levels, on
the ECO level's sign-off parasitics::

    func   slow  setup          0.892
    func   slow  fab_clk                  2.747     0.053     473
    func   fast  hold           0.061
    shift  slow  scan_clk                 4.046     0.363   13745
    shift  fast  hold           0.071
    flat_timing: PASS

Flat insertion and skew of every clock of the delivered layout, at slow,
are listed below, from the same check on the same layout rebuilt byte for
byte in run 034::

    mode   clock     insertion (ns)  skew (ns)  clock pins
    func   ch_clk0            2.880      0.291       3318
    func   ch_clk1            2.945      0.292       3318
    func   ch_clk2            2.671      0.291       3318
    func   ch_clk3            2.923      0.291       3318
    func   fab_clk            2.747      0.053        473
    shift  scan_clk           4.046      0.363      13745

The own checks of the ECO'd top passed: scan shift through all 13 chains
(lengths and inversion traced, chains unchanged), floorplan, four-state
after reset on the patched RTL and netlist, antenna with the stricter deck,
the 40,000-cycle run with sixteen stops, whose log is handed over, and its
failing input.

Placed cells by class
=====================

``make cell-classes`` counted each level's placed standard cells, without fill,
against its synthesized netlist (the ECO'd top against the frozen top's, its
new registers counted as ECO logic)::

    class                         partition   frozen top    ECO'd top
    ECO hold buffers                      0            0            4
    ECO logic                             0            0           82
    tie cells                         1,043            1            1
    synthesized logic                14,200        9,087        9,087
    clock tree                          566        2,148        2,148
    clock drives, pads, trunks            3           54           54
    clock mux select buffers              0            5            5
    hold buffers                        348        1,133        1,133
    timing repair                     1,925        3,563        3,563
    design repair buffers               237          404          404
    port buffers                         78          328          328
    scan output buffers                   2            5            5
    antenna repair diodes                 0           25           25
    partition pin diodes                  0          375          375
    total                            18,402       17,128       17,214

Not run or not checked
======================

The kit's extra DRC rules were not run on the ECO'd top. The correlation of
the flow against sign-off was not rerun. The ECO's 25 registers are on no
scan chain. A toggle fed from the combinational compare is not caught by the
bench, which has no delays. The specification of this commit gives the drop
edge one channel edge late (corrected after the release).
