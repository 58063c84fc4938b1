.. ===========================================================================
.. 024_release_1_0.rst : release 1.0 of both levels and the hand-off
.. ===========================================================================

====================
Run 024: release 1.0
====================

Release 1.0 is commit 24722b7, tagged ``v1.0``. It holds the
channel-ordered top floorplan of run 023, the stitched flat timing and the
hand-off views.

How the release was run
=======================

1. A clean clone of commit df06589 with an empty ``build/`` ran ``make
   signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, then the view
   checks and their failing inputs (17:57 to 19:51). The partition gave
   SIGNOFF PASS. The top gave SIGNOFF FAIL on its record alone::

       FAIL  record       15 of 16 items passed, 0 s
               fail power_mw: 156.7, recorded as 161.66 (within 3.23)

   The recorded 161.66 mW came from the run 023 sign-off, which had started
   before the partition's power for the top's IR drop changed from 37.99 to
   36.75 mW, so the record held a figure of the old setting.
2. Commit 24722b7 records 156.7 mW. It differs from df06589 in that one
   line of ``runs/signoff.csv`` alone (``git diff --stat df06589 24722b7``),
   which no build stage, own check, hand-off rule or the partition's
   sign-off reads.
3. A clean clone of 24722b7 took a copy of the step 1 build (both levels'
   layouts and the partition's sign-off) and ran ``signoff run
   signoff/pendant_demod.toml --release`` (18:59 to 19:30): SIGNOFF PASS.
   The partition's ``signoff run signoff/demod_channel.toml --release`` on
   the same clone then also gave SIGNOFF PASS (20:09 to 20:31, 31 checks).

So the whole of ``make signoff`` and ``make handoff`` did not run on the
release commit itself from an empty folder. It ran on df06589, whose build
inputs are those of 24722b7, and both release sign-offs were repeated on
24722b7. The build of step 1 also equals the development build of run 023:
netlists, DEFs and Liberty views byte for byte, and both GDS record by
record once the date fields of their library and structure headers are set
aside.

Verdicts
========

::

    SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt

The partition's checks, from the step 1 run::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       3 of 3 items passed, 406 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  drc          3 of 3 items passed, 577 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 963 s
            note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 34 pin shapes on TopMetal1

The top's checks, from the step 3 run::

    PASS  slack        45 of 45 items passed, 464 s
    PASS  lvs          10 of 10 items passed, 748 s
            note: black boxes, not checked inside: demod_channel (passed in .../signoff/demod_channel/report.json)
    PASS  drc          3 of 3 items passed, 771 s
    PASS  ir           2 of 2 items passed, 892 s
            note: static, with ideal supplies: VDD over its 176 pin shapes on TopMetal2; VSS over its 175 pin shapes on TopMetal2
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 910 s
    PASS  record       16 of 16 items passed, 0 s

Figures
=======

==================================  =================  =================
Figure                              ``demod_channel``  ``pendant_demod``
==================================  =================  =================
Setup slack, worst (ns)             0.906              1.347
Hold slack, worst (ns)              0.075              0.034
Power at the workload (mW)          36.7               156.7
Static IR drop                      0.125%             0.088%
Die (um)                            2,403.36 x 880.74  4,966.56 x 2,778.30
Die area (um²)                      2,116,735          13,798,600
Synthesized cells                   14,926             9,809
Placed standard cells               18,682             21,700
Timed endpoints                     9,440              22,881
==================================  =================  =================

Own checks
==========

From step 1 (``make signoff``, after both sign-offs):

Every own check and every failing input passed as it must. ``make
signoff`` itself exited non-zero, because the top had given SIGNOFF FAIL
(record) in that run, which is the gate working::

    check_floorplan: PASS                 (partition, top)
    check_scan_shift: PASS channel        check_scan_shift: PASS top
    check_reset_x: PASS rtl               check_reset_x: PASS netlist
    flat_timing: PASS
    run_long_stops: PASS
    check_antenna: PASS
    check_scan_shift fails on a cut chain, as it must
    check_reset_x fails on an unknown st_valid in reset, as it must
    flat_timing fails on a slow ch_clk1 port net, as it must
    run_long_stops fails on a clock loss that is never reported, as it must
    check_floorplan fails on a west edge out of channel order, as it must
    flat_timing fails on a slow reset net into u_channel1, as it must
    flat_timing fails on a net without parasitics, as it must
    verdict: demod_channel SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    verdict: pendant_demod FAIL (SIGNOFF FAIL pendant_demod (not signed off): 31 passed; failed: record; ...)
    verdict: own checks pass

Flat timing's figures equal run 023's stitched ones. CI (``.ci/run``, clean
clone, empty home folder) passed on df06589 in 11 minutes.

The top's deck with the kit's extra rules
=========================================

The release sign-off runs each level's deck without the kit's extra rules
(590 rules). ``make drc-extra-top`` ran the top's with them (862 rules) on
the run 023 layout, which the release build equals, in 24 minutes::

    PASS  drc          3 of 3 items passed, 1430 s
    ran 862 KLayout rules, drc_violations 0

The partition's deck with the extra rules ran the same way from a copy of
its configuration with ``[decks] extra_rules = true`` (``--only drc --out
build/signoff_drc_extra_channel``), in 13 minutes: 862 rules, 0
violations. Density was checked in neither run.

Hand-off
========

``make handoff`` built 25 files and their manifest in ``build/handoff``;
the top's abstract read back with the notch obstructed on all 14 layers
and 176 VDD and 175 VSS pins on TopMetal2 (``list_abstract: PASS``). The
SHA-256 of each file, first 16 digits:

================  ===================================================
SHA-256           File
================  ===================================================
d2be4da82ca25871  demod_channel/demod_channel.fast_1p32V_m40C.lib
2cf66be954d2af24  demod_channel/demod_channel.fast_1p32V_m40C.spef
460e048fadfe610c  demod_channel/demod_channel.func.fast_1p32V_m40C.sdc
ac0193b27268c97e  demod_channel/demod_channel.func.slow_1p08V_125C.sdc
80c736fbc948b16b  demod_channel/demod_channel.gds
a75be8843e25ea32  demod_channel/demod_channel.lef
43efb5642ea13ea1  demod_channel/demod_channel.shift.fast_1p32V_m40C.sdc
c4e9b17874804854  demod_channel/demod_channel.shift.slow_1p08V_125C.sdc
3a11433a49f70b07  demod_channel/demod_channel.slow_1p08V_125C.lib
8c66b72305e9abb9  demod_channel/demod_channel.slow_1p08V_125C.spef
bfef36f9c8411f9b  demod_channel/demod_channel.typ_1p20V_25C.lib
d262f045489169e9  demod_channel/demod_channel.v
3b55feeb6677b967  pendant_demod/pendant_demod.fast_1p32V_m40C.lib
bd91df5110560187  pendant_demod/pendant_demod.fast_1p32V_m40C.spef
720ea9b0de9af469  pendant_demod/pendant_demod.func.fast_1p32V_m40C.sdc
2439bd9ff4c266f7  pendant_demod/pendant_demod.func.slow_1p08V_125C.sdc
1351e6d355f5c641  pendant_demod/pendant_demod.gds
7b726e3d243c8a5c  pendant_demod/pendant_demod.lef
93379378789cae28  pendant_demod/pendant_demod.long_stops.log
490bd3c57d4eda04  pendant_demod/pendant_demod.shift.fast_1p32V_m40C.sdc
717afdf48cd85290  pendant_demod/pendant_demod.shift.slow_1p08V_125C.sdc
59307383a5b81419  pendant_demod/pendant_demod.slow_1p08V_125C.lib
9bcb2d850828258d  pendant_demod/pendant_demod.slow_1p08V_125C.spef
43558dcf7c7fa74c  pendant_demod/pendant_demod.typ_1p20V_25C.lib
0236a53988fcd85a  pendant_demod/pendant_demod.v
================  ===================================================

The GDS carry their write dates, so their SHA-256 change with each build.

View checks::

    check_handoff_sdc: PASS
    slow: 600 arcs compared, 216 outside the limit
    fast: 600 arcs compared, 216 outside the limit
    check_top_liberty: FAIL 432 problems
    check_handoff_sdc fails on an SDC that names a missing port, as it must
    check_top_liberty fails on a setup arc 0.5 ns too long, as it must

The top's Liberty check is the one own check that fails. Its ADC and
front-end arcs lie 90 to 110 ps early at slow and 37 to 44 ps at fast
against flat timing, as in run 023, and the cause is not established. It
stays open in the README and in the integration notes.

Not run
=======

- The whole of ``make signoff`` and ``make handoff`` on commit 24722b7
  from an empty folder (see above).
- Density rules, at either level, in any run.
- Chip-level use of the views: no chip placement with the front-end
  controller in the notch, and no chip-level timing with the hand-off SDC
  and Liberty.
